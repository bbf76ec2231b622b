source flow/aml/setup.tcl

# REVISION B
# B is cut from the final database of A and keeps A's coordinate frame, so its die starts the strip's
# height above A's and every kept edge stays where A has it.
set base_build [expr {[info exists ::env(BASE_BUILD)] ? $::env(BASE_BUILD) : "build/aml"}]
set strip_rows 39                              ;# 147.42 um, FLW-0012 of A's floorplan
set die_area   {0 147.42 2333.76 1666.98}      ;# um, in A's frame
set core_area  {10.08 158.76 2323.68 1655.64}  ;# um, 396 rows

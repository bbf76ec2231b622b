source flow/lib/common.tcl
read_db $build/3_1_global_place.odb
read_flow_sdc
source $rc_file
set_dont_use $dont_use

# DESIGN AND TIMING REPAIR
# Long nets out of the rotate networks need buffers that slew repair alone does not add.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
if {[remove_buffer_chains detail_place]} {
    repair_timing -setup -setup_margin 0.05 -skip_buffering
}
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement
write_db $build/3_place.odb
write_def $build/3_place.def

# REPORTS
source flow/lib/report.tcl
report_stage place
write_boxes $build/reports/place_boxes.txt

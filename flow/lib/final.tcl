source flow/lib/common.tcl
source flow/lib/corners.tcl
read_db $build/5_2_eco.odb
set ::clock_tree_built 1
read_flow_sdc
hold_test_mode

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches
check_placement -verbose
check_supplies
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fill_cells $build/6_final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/6_final.spef
read_corner_parasitics $build/6_final.spef

# REPORTS
source flow/lib/report.tcl
report_stage final
report_clock_skew > $build/reports/final_clock_skew.rpt
check_antennas -report_file $build/reports/final_antennas.rpt
set drc_markers 0
if {[file exists $build/reports/detail_route_drc.rpt]} {
    set file [open $build/reports/detail_route_drc.rpt]
    set drc_markers [regexp -all -line {^violation type:} [read $file]]
    close $file
}

# Cells and utilization without the fill
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ni $fill_cells} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set file [open $build/reports/final_routing.txt w]
puts $file [format "%-28s %d" "router DRC markers" $drc_markers]
puts $file [format "%-28s %d" "antenna violations" [check_antennas]]
puts $file [format "%-28s %d" "cells without fill" $cells]
puts $file [format "%-28s %.0f um2" "cell area without fill" $cell_area]
puts $file [format "%-28s %.2f %%" "utilization without fill" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $file

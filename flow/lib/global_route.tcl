source flow/lib/common.tcl
source flow/lib/corners.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_sdc
hold_test_mode
source $rc_file
set_dont_use $dont_use

# GLOBAL ROUTE
# Timing was repaired at both corners after the tree, so this stage routes and mends antennas only.
# A little overflow is left to the detailed router, which has the room the adjustments reserve.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose -allow_congestion

# CHECKS
# Antennas are repaired after detailed routing, since each repair here reroutes incrementally and
# that did not end within an hour with the overflow left above.
global_connect
check_placement -verbose
check_supplies
check_antennas -report_file $build/reports/global_route_antennas.rpt
estimate_parasitics -global_routing
write_db $build/5_1_global_route.odb

# REPORTS
source flow/lib/report.tcl
report_stage global_route
report_corners global_route

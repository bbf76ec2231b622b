source flow/lib/common.tcl
source flow/lib/corners.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_flow_sdc
hold_test_mode
source $rc_file
set_dont_use $dont_use

# GLOBAL ROUTE
# A little overflow is left to the detailed router, which has the room the adjustments reserve.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose -allow_congestion

# REPAIR ON THE GLOBAL ROUTES
# No vertical signal layer crosses an SRAM, so a net with pins above and below one is routed around
# it, and the placement estimate misses that detour. Slew, load, setup and hold are repaired on the
# global routes, with each corner's capacitance scaled as the extraction corners are, and the nets
# that the repair touched are routed again.
if {$route_repair} {
    scale_layer_rc
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $route_setup_margin -verbose
    if {[remove_buffer_chains global_route]} {
        repair_timing -setup -setup_margin $route_setup_margin -skip_buffering -verbose
    }
    repair_timing -hold -hold_margin $route_hold_margin -verbose
    detailed_placement
    global_route -end_incremental -allow_congestion

    # The buffers of that repair drive new nets, first routed here, and some of them also go around an
    # SRAM (r37: a buf_1 fanout buffer with 1,328 um of wire for 311 um of span, 1.91 ns of slew), so
    # design repair runs again on their routes.
    for {set pass 0} {$pass < $route_repair_passes} {incr pass} {
        estimate_parasitics -global_routing
        set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        utl::info FLW 81 "design repair pass $pass on the global routes: $violations slew and load violations"
        if {!$violations} {
            break
        }
        global_route -start_incremental
        repair_design
        detailed_placement
        global_route -end_incremental -allow_congestion
    }

    # The incremental router can leave overflow where a whole route of the same placement has none: in
    # trial x8 the second pass above stopped on it (GRT-0116), and a whole global route of that
    # database had none, at 15.4% usage. Left to the detailed router instead (r39's third global
    # route), the incremental routes reported 5.2 million overflow on Metal5 (808% usage, 65,523 in
    # one gcell, a count below zero read as unsigned), so their guides cannot be trusted. The design
    # is therefore routed again as a whole after the repair, with the first route's allowance. That
    # moves some nets onto longer routes (r39: setup +0.039 ns after the repair, -0.389 ns after the
    # whole route, a nor2b_1 at 1.01 ns of slew); the ECO repairs them on the extracted wires.
    global_route -congestion_report_file $build/reports/global_route_repair_congestion.rpt -verbose -allow_congestion
}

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

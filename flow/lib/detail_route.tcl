source flow/lib/common.tcl
read_db $build/5_1_global_route.odb
set_routing_layers -signal $signal_layers

# FILL
# Plain fill only, placed ahead of the router. The kit's decap cells break M1.b beside some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# DETAILED ROUTE
# ROUTE_END_ITERATION cuts the router short when a trial run only has to reach the later stages.
set route_arguments [list -output_drc $build/reports/detail_route_drc.rpt -verbose 1]
if {[info exists ::env(ROUTE_END_ITERATION)]} {
    lappend route_arguments -droute_end_iter $::env(ROUTE_END_ITERATION)
}
detailed_route {*}$route_arguments

# ANTENNAS
# Each round frees the fill, adds diodes where the routed wires break a ratio, fills again and lets
# the router patch the nets it touched.
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_arguments
}
check_antennas -report_file $build/reports/detail_route_antennas.rpt
check_placement -verbose
write_db $build/5_route.odb

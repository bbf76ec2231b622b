source flow/lib/common.tcl
read_db $base_build/6_final.odb
set_routing_layers -signal $signal_layers

# OUTLINE CHANGE
# The block's floorplan script changes the outline in place and lists the nets that must be routed again
source flow/$::env(BLOCK)/floorplan.tcl
if {![info exists reroute_nets]} {
    utl::error FLW 130 "flow/$::env(BLOCK)/floorplan.tcl lists no nets to reroute"
}
dict for {name net} $reroute_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# GLOBAL ROUTE
# The global router leaves every net that has a wire, so it routes just the listed nets, on a grid laid
# over the new die. The incremental mode would not do, since it routes a net again only where its pins
# have moved, and most of these nets keep theirs.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/outline_change_congestion.rpt -verbose -allow_congestion

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# DETAILED ROUTE
set route_arguments [list -output_drc $build/reports/outline_change_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# ANTENNAS
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route {*}$route_arguments
}
check_antennas -report_file $build/reports/outline_change_antennas.rpt

# CHECKS
set open_nets {}
dict for {name net} $reroute_nets {
    if {[$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
}
if {[llength $open_nets]} {
    utl::error FLW 132 "[llength $open_nets] rerouted nets have no wire: [join [lrange $open_nets 0 9] {, }]"
}
global_connect
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/5_route.odb

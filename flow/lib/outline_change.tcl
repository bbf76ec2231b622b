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

# ROUTE GUIDES ON THE NEW GRID
# The nets that keep their wires keep A's route guides, laid on A's gcells, which start at A's die
# edge. B's die starts 147.42 um higher, 20.475 gcells of 7.2 um, so those guides fall across B's
# gcells, and in r39 B's ECO stopped when the resizer read one of them back (RSZ-0074: the route of
# _21536_ reached 1 of its 5 pins). Each guide is widened to the B gcells that it overlaps.
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [$block getGCellGrid]
# Each axis: its first line, its pitch, its last line and the die edge beyond it
set axes {}
foreach lines [list [$grid getGridX] [$grid getGridY]] edge [list [$die xMax] [$die yMax]] {
    lappend axes [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}] [lindex $lines end] $edge]
}
proc snap_down {value axis} {
    lassign $axis first pitch last edge
    return [expr {min($last, max($first, $first + ($value - $first) / $pitch * $pitch))}]
}
proc snap_up {value axis} {
    lassign $axis first pitch last edge
    set line [expr {$first + ($value - $first + $pitch - 1) / $pitch * $pitch}]
    return [expr {$line > $last ? $edge : max($first, $line)}]
}
lassign $axes axis_x axis_y
set moved 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set snapped [list [snap_down [$box xMin] $axis_x] [snap_down [$box yMin] $axis_y] \
            [snap_up [$box xMax] $axis_x] [snap_up [$box yMax] $axis_y]]
        if {$snapped eq $old} {
            continue
        }
        set layer [$guide getLayer]
        set via_layer [$guide getViaLayer]
        set congested [$guide isCongested]
        odb::dbGuide_destroy $guide
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$snapped] $congested
        incr moved
    }
}
utl::info FLW 151 "$moved route guides widened to the gcells of the new outline"

global_connect
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/5_route.odb

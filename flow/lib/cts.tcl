source flow/lib/common.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/corners.tcl
read_db $build/3_scan.odb
read_flow_sdc
source $rc_file
set_wire_rc -clock -resistance [lindex $clock_wire_estimate 0] -capacitance [lindex $clock_wire_estimate 1]
set_dont_use $dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set gate_master [$db findMaster $clock_gate_cell]

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# CLOCK REGIONS
# No vertical layer crosses a macro, so a tree branch between two sinks on either side of one would
# detour far around it. Sinks are grouped by the macros right below and right above them, and each
# group gets its own subtree, fed from the side that faces the middle of the die.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc region_of {x y} {
    set below -
    set above -
    set below_edge -Inf
    set above_edge Inf
    foreach box $::macro_boxes {
        lassign $box name xa ya xb yb
        if {$x <= $xa || $x >= $xb} {
            continue
        }
        if {$yb <= $y && $yb > $below_edge} {
            set below $name
            set below_edge $yb
        } elseif {$ya >= $y && $ya < $above_edge} {
            set above $name
            set above_edge $ya
        }
    }
    return "$below/$above"
}

proc inside_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box name xa ya xb yb
        if {$x > $xa && $x < $xb && $y > $ya && $y < $yb} {
            return 1
        }
    }
    return 0
}

proc iterm_region {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [region_of $x $y]
}

# CLOCK GATE CLONES
# A gate whose registers are spread over the die gets a deep subtree, and the tree builder pads every
# other branch to match it. Such a gate is split by k-means on its sinks' places, one copy a cluster,
# each copy placed at its cluster's centre and sharing the gate's enable and test inputs.
# A gate that stays whole moves to the centre of its registers, where that is clear of the macros:
# in r38's third tree the solver's gate sat 700 um from most of its registers, and its subtree was the
# latest by 0.35 ns at global route.
set clones 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [input_loads $gated_net]
    if {![llength $sinks]} {
        continue
    }
    set sx 0
    set sy 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {int($sx / [llength $sinks])}]
    set cy [expr {int($sy / [llength $sinks])}]
    if {![inside_macro $cx $cy]} {
        $gate setLocation $cx $cy
        $gate setPlacementStatus PLACED
    }
    if {[$gate getName] in $clock_gate_whole} {
        continue
    }
    set groups {}
    foreach iterm $sinks {
        dict lappend groups [iterm_region $iterm] $iterm
    }
    set parts {}
    dict for {region members} $groups {
        set count [expr {int(ceil([llength $members] / double($clock_gate_sinks)))}]
        set points [lmap iterm $members {lrange [$iterm getAvgXY] 1 2}]
        set by_x [lsort -integer -index 0 $points]
        set centres {}
        for {set index 0} {$index < $count} {incr index} {
            lappend centres [lindex $by_x [expr {int(($index + 0.5) * [llength $points] / $count)}]]
        }
        for {set round 0} {$round < 20} {incr round} {
            set nearest {}
            set sums [lrepeat $count {0 0 0}]
            foreach point $points {
                lassign $point x y
                set best 0
                set best_distance Inf
                for {set index 0} {$index < $count} {incr index} {
                    lassign [lindex $centres $index] cx cy
                    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                    if {$distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                lappend nearest $best
                lassign [lindex $sums $best] sx sy number
                lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [incr number]]
            }
            set centres [lmap sum $sums centre $centres {
                lassign $sum sx sy number
                expr {$number ? [list [expr {$sx / $number}] [expr {$sy / $number}]] : $centre}
            }]
        }
        for {set index 0} {$index < $count} {incr index} {
            set part {}
            foreach iterm $members member $nearest {
                if {$member == $index} {
                    lappend part $iterm
                }
            }
            if {[llength $part]} {
                lappend parts [list [lindex $centres $index] $part]
            }
        }
    }
    if {[llength $parts] < 2} {
        continue
    }
    set index 0
    foreach entry $parts {
        lassign $entry centre part
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_clone$index"]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr clones
        }
        lassign $centre cx cy
        $copy setLocation [expr {int($cx)}] [expr {int($cy)}]
        $copy setPlacementStatus PLACED
        incr index
    }
    utl::info FLW 61 "clock gate [$gate getName] with [llength $sinks] sinks in [dict size $groups] regions split in $index"
}
utl::info FLW 62 "$clones clock gate copies added"

# MACRO CLOCK PINS
# Macro clock pins leave the tree while it is built and hang on an earlier tap afterwards, so the
# tree builder neither balances them with the registers nor pads the registers to them.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![llength [$net getBTerms]]} {
            continue
        }
        set port [[lindex [$net getBTerms] 0] getName]
        if {[llength [get_clocks -quiet $port]]} {
            dict lappend macro_pins $inst [list $iterm $net]
            $iterm disconnect
        }
    }
}
utl::info FLW 63 "[dict size $macro_pins] macros leave the tree"

# SUBTREES
# The tree builder grows a binary H-tree below each net, about eight levels of large buffers for a
# region of a thousand registers, and pads every other branch to its depth. Every clock region and every
# clock gate gets a short tree of our own instead: leaves of at most eight registers within
# subtree_leaf_span, then a level of branch buffers for every eight nodes, until eight or fewer remain.
# The tree builder then joins only the region roots and the gates, so every register sits about the
# same number of stages below the port.
proc split_groups {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set left_count [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($left_count) / $count))}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $left_count] \
        [split_groups [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

# Groups of at most size points, halved again while wider than span (um, half perimeter). A cut falls
# on a multiple of size, so that no group is left a few points short.
proc compact_groups {points size span} {
    if {![llength $points]} {
        return {}
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $points]
    if {$count == 1 || ($count <= $size && ($width + $height) / double($::dbu) <= $span)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set groups [expr {int(ceil($count / double($size)))}]
    if {$groups > 2} {
        set cut [expr {$size * int(round(($groups / 2) * $count / double($groups * $size)))}]
    } else {
        set cut [expr {$count / 2}]
    }
    set cut [expr {max(1, min($cut, $count - 1))}]
    return [concat [compact_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [compact_groups [lrange $sorted $cut end] $size $span]]
}

proc centre_of {points} {
    set sx 0
    set sy 0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

# Each buffer is the smallest of subtree_buffers whose load limit covers its pins and its wire, the
# wire taken as the larger of the group's half perimeter and 0.6 of its star length from the buffer.
# Every stage then switches about the same slew, so stages of any size take about the same delay.
set input_caps {}
proc input_cap {iterm} {
    set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $::input_caps $key]} {
        dict set ::input_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return [dict get $::input_caps $key]
}

proc buffer_for {x y points} {
    set pins 0.0
    set star 0.0
    set xs {}
    set ys {}
    foreach point $points {
        lassign $point px py iterm
        set pins [expr {$pins + [input_cap $iterm]}]
        set star [expr {$star + abs($px - $x) + abs($py - $y)}]
        lappend xs $px
        lappend ys $py
    }
    set half_perimeter [expr {[tcl::mathfunc::max $x {*}$xs] - [tcl::mathfunc::min $x {*}$xs]
        + [tcl::mathfunc::max $y {*}$ys] - [tcl::mathfunc::min $y {*}$ys]}]
    set wire [expr {max($half_perimeter, 0.6 * $star) / $::dbu}]
    set load [expr {$pins + $wire * $::clock_wire_cap}]
    foreach {master limit} $::subtree_buffers {
        if {$load <= $limit} {
            break
        }
    }
    return $master
}

set tree_index 0
proc subtree_buffer {name x y points} {
    set buffer [odb::dbInst_create $::block [$::db findMaster [buffer_for $x $y $points]] $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach point $points {
        [lindex $point 2] connect $net
    }
    return $buffer
}

# Points are {x y input-pin}. Returns the eight or fewer nodes left at the top. No group joins pins on
# either side of an SRAM: in r38's first tree a leaf of the solver with five registers above the fit
# SRAM's corner and three below it had 0.17 pF of routed wire and launched 0.47 ns after a capture
# register of the same subtree, and in its third tree a branch across the fit SRAM took 0.44 ns of
# wire delay at global route.
proc build_subtree {points} {
    set span $::subtree_leaf_span
    set by_side 1
    while {[llength $points] > $::clock_cluster_size} {
        set sides {}
        foreach point $points {
            dict lappend sides [expr {$by_side ? [region_of [lindex $point 0] [lindex $point 1]] : "all"}] $point
        }
        set nodes {}
        dict for {side members} $sides {
            foreach group [compact_groups $members $::clock_cluster_size $span] {
                lassign [centre_of $group] cx cy
                set buffer [subtree_buffer "subtree_$::tree_index" $cx $cy $group]
                incr ::tree_index
                lappend nodes [list [expr {int($cx)}] [expr {int($cy)}] [$buffer findITerm A]]
            }
        }
        # A level that joins no two nodes leaves the sides to the level above
        if {[llength $nodes] >= [llength $points]} {
            set by_side 0
        }
        set points $nodes
        set span Inf
    }
    return $points
}

proc sink_points {net} {
    set points {}
    foreach iterm [input_loads $net] {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $x $y $iterm]
        $iterm disconnect
    }
    return $points
}

# GATE SUBTREES
# The gate's own drive is the smallest, so a buffer beside it drives the subtree
set gate_subtrees 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set points [sink_points $gated_net]
    if {![llength $points]} {
        continue
    }
    set start $tree_index
    lassign [$gate getLocation] gx gy
    set top [build_subtree $points]
    set root [subtree_buffer "subtree_$tree_index" $gx $gy $top]
    incr tree_index
    [$root findITerm A] connect $gated_net
    utl::info FLW 72 "[$gate getName]: [llength $points] sinks, [expr {$tree_index - $start}] buffers"
    incr gate_subtrees
}

# REGION SUBTREES
# Each region hangs its registers on a root buffer at its sink nearest the die's middle column, the
# side from which the tree builder reaches it between the macros. The gates stay on the port net.
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set tree_nets {}
foreach clock [lmap object [all_clocks] {get_name $object}] {
    set clock_net [[$block findBTerm $clock] getNet]
    lappend tree_nets [$clock_net getName]
    set groups {}
    foreach iterm [input_loads $clock_net] {
        if {[[$iterm getInst] getMaster] eq $gate_master} {
            continue
        }
        dict lappend groups [iterm_region $iterm] $iterm
    }
    set index 0
    dict for {region members} $groups {
        set nearest [lindex $members 0]
        foreach iterm $members {
            if {abs([lindex [$iterm getAvgXY] 1] - $die_middle) < abs([lindex [$nearest getAvgXY] 1] - $die_middle)} {
                set nearest $iterm
            }
        }
        lassign [$nearest getAvgXY] found x y
        set points {}
        foreach iterm $members {
            lassign [$iterm getAvgXY] found px py
            lappend points [list $px $py $iterm]
            $iterm disconnect
        }
        set start $tree_index
        set top [build_subtree $points]
        set root [subtree_buffer "${clock}_region${index}_root" $x $y $top]
        [$root findITerm A] connect $clock_net
        utl::info FLW 68 "$clock region $region: [llength $members] sinks, [expr {$tree_index - $start + 1}] buffers"
        incr index
    }
}
utl::info FLW 73 "$tree_index subtree buffers under $gate_subtrees clock gates and the regions"

global_connect
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# TREE
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -distance_between_buffers $clock_buffer_distance -branching_point_buffers_distance $clock_branch_distance \
    -macro_clustering_size [lindex $clock_gate_clusters 0] -macro_clustering_max_diameter [lindex $clock_gate_clusters 1] \
    -buf_list $clock_buffers -root_buf $clock_root_buffer -tree_buf $clock_tree_buffer \
    -sink_clustering_buffer $clock_sink_buffer -repair_clock_nets -apply_ndr none {*}$clock_tree_options \
    -clk_nets $tree_nets
report_cts -out_file $build/reports/cts_tree.txt
set ::clock_tree_built 1
read_flow_sdc
hold_test_mode
estimate_parasitics -placement

proc pin_arrival {inst pin} {
    return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# BUFFER RECENTRING
# The tree builder puts branch buffers where an H-tree wants them, and in the narrow bands between
# SRAMs that is often across a macro, so the wire detours around it. Each tree buffer moves to the
# centre of its loads where that centre is clear of the macros, leaves first, and is then legalized.


set recentred 0
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [input_loads $net]
        if {![llength $loads]} {
            continue
        }
        set sx 0
        set sy 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {int($sx / [llength $loads])}]
        set cy [expr {int($sy / [llength $loads])}]
        lassign [$inst getLocation] x y
        if {abs($cx - $x) + abs($cy - $y) > $clock_recentre_distance * $dbu && ![inside_macro $cx $cy]} {
            $inst setLocation $cx $cy
            incr recentred
        }
    }
}
detailed_placement
utl::info FLW 71 "$recentred tree buffer moves to the centre of their loads"

# PADDING TRIM
# The tree builder pads branches by its own estimate of their latency and overshoots some of them.
# A padding buffer is taken out where its registers would all still arrive no earlier than the
# earliest register of the clock does now, latest first and one a branch per round.
proc branch_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_sdf* $master]} {
                lappend pins "[$inst getName]/CLK"
            } elseif {$master eq $::clock_gate_cell || [string match sg13g2_buf_* $master]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $pins
}

set trimmed 0
for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set floor [lindex [spread [lindex [register_clock_arrivals clk] 0]] 0]
    set candidates {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set pins [branch_registers [[$inst findITerm X] getNet]]
        if {![llength $pins]} {
            continue
        }
        set earliest [lindex [spread [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]] 0]
        set delay [expr {[pin_arrival $inst X] - [pin_arrival $inst A]}]
        if {$earliest - $delay > $floor} {
            lappend candidates [list $earliest $inst $pins]
        }
    }
    set taken {}
    set removed 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate earliest inst pins
        if {[llength [lmap pin $pins {expr {[dict exists $taken $pin] ? $pin : [continue]}}]]} {
            continue
        }
        foreach pin $pins {
            dict set taken $pin 1
        }
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm X] getNet]
        foreach iterm [input_loads $output_net] {
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr removed
    }
    incr trimmed $removed
    if {!$removed} {
        break
    }
}
utl::info FLW 69 "$trimmed padding buffers taken out"

# CLOCK BALANCE
# Subtrees whose registers all arrive earlier than the latest register by more than the balance
# window get a buffer at their top, so hold repair has less skew to absorb. Starting from the port,
# the highest such subtree takes the buffer, and no register is pushed past the latest arrival.
proc tree_loads {net} {
    set outputs {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_cell || [string match sg13g2_buf_* $master]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend outputs [$output getNet]
            }
        }
    }
    return $outputs
}

proc balance_buffer {net} {
    set name "clock_balance_$::balance_index"
    incr ::balance_index
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    lassign [$driver getAvgXY] found x y
    set buffer [odb::dbInst_create $::block [$::db findMaster $::clock_balance_buffer] $name]
    set output [odb::dbNet_create $::block "${name}_net"]
    $output setSigType CLOCK
    foreach iterm [input_loads $net] {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
}

set balance_index 0
if {$clock_balance_window > 0} {
    set root [[$block findBTerm clk] getNet]
    for {set round 0} {$round < $clock_balance_rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [get_property $pin arrival_max_rise]
        }
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        if {$round == 0} {
            set ceiling $latest
        }
        set floor [expr {$ceiling - $clock_balance_window}]
        set inserted 0
        set nets [tree_loads $root]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            set times [lmap pin [branch_registers $net] {
                expr {[dict exists $arrivals $pin] ? [dict get $arrivals $pin] : [continue]}
            }]
            if {![llength $times]} {
                continue
            }
            set early [tcl::mathfunc::min {*}$times]
            set late [tcl::mathfunc::max {*}$times]
            if {$early < $floor && $ceiling - $late >= $clock_balance_step} {
                balance_buffer $net
                incr inserted
            } else {
                lappend nets {*}[tree_loads $net]
            }
        }
        utl::info FLW 73 "clock balance round $round: latest register arrival [format %.3f $latest] ns,\
            $inserted subtrees delayed"
        if {!$inserted} {
            break
        }
    }
    detailed_placement
}

# EARLY MACRO TAPS
# Each macro gets a buffer beside its clock pins, fed from the ungated tree net whose arrival puts the
# pins macro_clock_advance ahead of the mean register arrival. The wire to the tap is counted at
# 0.2 ns a millimetre, and the buffer first at 0.15 ns, then at the delay measured in the first round.
proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}

# A tap must reach its buffer by one of the two L-shaped routes whose upright leg passes no macro

proc upright_clear {x y1 y2} {
    set low [expr {min($y1, $y2)}]
    set high [expr {max($y1, $y2)}]
    foreach box $::macro_boxes {
        lassign $box name xa ya xb yb
        if {$x > $xa && $x < $xb && $low < $yb && $high > $ya} {
            return 0
        }
    }
    return 1
}

proc reachable {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {[upright_clear $x1 $y1 $y2] || [upright_clear $x2 $y1 $y2]}]
}

set macro_buffer_master [$db findMaster $macro_clock_buffer]
set taps {}
dict for {inst pins} $macro_pins {
    lassign [lindex $pins 0] iterm net
    set buffer [odb::dbInst_create $block $macro_buffer_master "[$inst getName]_clock_tap"]
    set tap_net [odb::dbNet_create $block "[$inst getName]_clock"]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $tap_net
    foreach pair $pins {
        [lindex $pair 0] connect $tap_net
    }
    dict set taps $inst [list $buffer [[lindex [$net getBTerms] 0] getName] [[$iterm getMTerm] getName] 0.15]
}
detailed_placement

set tree_buffers {}
foreach clock [lsort -unique [lmap {inst tap} $taps {lindex $tap 1}]] {
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match *_clock_tap [$inst getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                dict lappend tree_buffers $clock $inst
                lappend nets $output
            }
        }
    }
}

set wire_delay 0.0002                           ;# ns per um
for {set round 0} {$round < 2} {incr round} {
    set means {}
    dict for {inst tap} $taps {
        lassign $tap buffer clock pin delay
        if {![dict exists $means $clock]} {
            dict set means $clock [lindex [spread [lindex [register_clock_arrivals $clock] 0]] 1]
        }
        set target [expr {[dict get $means $clock] - $macro_clock_advance}]
        set best ""
        set best_error Inf
        foreach driver [dict get $tree_buffers $clock] {
            set length [distance $driver $buffer]
            if {$length > $macro_tap_radius || ![reachable $driver $buffer]} {
                continue
            }
            set error [expr {abs([pin_arrival $driver X] + $delay + $wire_delay * $length - $target)}]
            if {$error < $best_error} {
                set best $driver
                set best_error $error
            }
        }
        if {$best eq ""} {
            utl::error FLW 64 "no $clock tree buffer within $macro_tap_radius um reaches [$inst getName] around the macros"
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [[$best findITerm X] getNet]
        dict set sources $inst $best
    }
    estimate_parasitics -placement
    dict for {inst tap} $taps {
        lassign $tap buffer clock pin delay
        set source [dict get $sources $inst]
        set delay [expr {[pin_arrival $inst $pin] - [pin_arrival $source X] - $wire_delay * [distance $source $buffer]}]
        dict set taps $inst [list $buffer $clock $pin $delay]
    }
}

# A tap's wire of up to macro_tap_radius hangs on the tap buffer rather than on the tree net, since in
# r38's second tree three taps of 520 to 894 um on one balance buffer delayed its registers by up to
# 0.16 ns after the balance step. Each tap buffer moves beside its source.
set tap_lengths {}
dict for {inst tap} $taps {
    set source [dict get $sources $inst]
    dict set tap_lengths $inst [distance $source [lindex $tap 0]]
    lassign [$source getLocation] x y
    [lindex $tap 0] setLocation $x $y
}
detailed_placement
estimate_parasitics -placement

set file [open $build/reports/cts_macro_taps.txt w]
puts $file [format "%-34s %-5s %-6s %8s %8s  %-34s %8s" macro clock pin arrival advance tap distance]
dict for {inst tap} $taps {
    lassign $tap buffer clock pin delay
    set advance [expr {[dict get $means $clock] - [pin_arrival $inst $pin]}]
    set source [dict get $sources $inst]
    puts $file [format "%-34s %-5s %-6s %8.3f %8.3f  %-34s %8.0f" [$inst getName] $clock $pin \
        [pin_arrival $inst $pin] $advance [$source getName] [dict get $tap_lengths $inst]]
    if {abs($advance - $macro_clock_advance) > 0.2} {
        utl::warn FLW 65 [format "%s clock is %.3f ns ahead of the registers" [$inst getName] $advance]
    }
}
close $file

# INSERTION DELAY
global_connect
detailed_placement
estimate_parasitics -placement
foreach clock [lmap object [all_clocks] {get_name $object}] {
    lassign [spread [lindex [register_clock_arrivals $clock] 0]] low mean high
    utl::info FLW 66 [format "%s register arrival %.3f to %.3f ns, mean %.3f ns" $clock $low $high $mean]
    if {$high > $max_insertion_delay} {
        utl::warn FLW 67 [format "%s insertion delay %.3f ns is over %.1f ns" $clock $high $max_insertion_delay]
    }
}

# TIMING REPAIR
repair_design
repair_timing -setup -verbose
if {[remove_buffer_chains cts]} {
    repair_timing -setup -skip_buffering -verbose
}
repair_timing -hold -hold_margin $hold_margin -verbose
global_connect
detailed_placement
check_placement -verbose
check_supplies
estimate_parasitics -placement
write_db $build/4_cts.odb

# REPORTS
source flow/lib/report.tcl
report_stage cts
report_corners cts

source flow/lib/common.tcl
source flow/$::env(BLOCK)/clock.tcl
source flow/lib/corners.tcl
read_db $build/3_scan.odb
read_flow_sdc
source $rc_file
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

proc iterm_region {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [region_of $x $y]
}

# CLOCK GATE CLONES
# A gate whose registers are spread over the die gets a deep subtree, and the tree builder pads every
# other branch to match it. Such a gate is split by k-means on its sinks' places, one copy a cluster,
# each copy placed at its cluster's centre and sharing the gate's enable and test inputs.
set clones 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master || [$gate getName] in $clock_gate_whole} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks [input_loads $gated_net]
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

# REGION ROOTS
# Each region but the largest hangs its registers and gates on a buffer of its own, at its sink
# nearest the die's middle column, so the tree builder makes one subtree a region and joins them
# where no macro is. The largest region stays on the clock port and sets the insertion delay.
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set root_master [$db findMaster $clock_root_buffer]
set tree_nets {}
foreach clock [lmap object [all_clocks] {get_name $object}] {
    set clock_net [[$block findBTerm $clock] getNet]
    lappend tree_nets [$clock_net getName]
    set groups {}
    foreach iterm [input_loads $clock_net] {
        dict lappend groups [iterm_region $iterm] $iterm
    }
    if {[dict size $groups] < 2} {
        continue
    }
    set largest ""
    dict for {region members} $groups {
        if {$largest eq "" || [llength $members] > [llength [dict get $groups $largest]]} {
            set largest $region
        }
    }
    set index 0
    dict for {region members} $groups {
        if {$region eq $largest} {
            utl::info FLW 68 "$clock region $region: [llength $members] sinks on the port"
            continue
        }
        set nearest [lindex $members 0]
        foreach iterm $members {
            if {abs([lindex [$iterm getAvgXY] 1] - $die_middle) < abs([lindex [$nearest getAvgXY] 1] - $die_middle)} {
                set nearest $iterm
            }
        }
        set buffer [odb::dbInst_create $block $root_master "${clock}_region${index}_root"]
        set region_net [odb::dbNet_create $block "${clock}_region$index"]
        lappend tree_nets [$region_net getName]
        lassign [$nearest getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm X] connect $region_net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $region_net
        }
        utl::info FLW 68 "$clock region $region: [llength $members] sinks"
        incr index
    }
}

# GATED SUBTREES
# The tree builder grows a binary H-tree under each clock gate, five levels for 64 registers, and pads
# every other branch to match. Each gate gets a short tree of its own instead: a buffer beside the
# gate, then a level of buffers for every eight groups, then a leaf buffer for every eight registers,
# the groups cut by halving the sinks along their longer side. The tree builder is then given the
# ungated nets only.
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

proc centre_of {points} {
    set sx 0
    set sy 0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

set tree_index 0
proc gate_tree_buffer {master x y input_net} {
    set name "gatetree_$::tree_index"
    incr ::tree_index
    set buffer [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $net
    return $net
}

if {$clock_gate_trees} {
    set leaf_master [$db findMaster $clock_sink_buffer]
    set branch_master [$db findMaster $clock_tree_buffer]
    set gated_nets {}
    foreach gate [$block getInsts] {
        if {[$gate getMaster] ne $gate_master} {
            continue
        }
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks [input_loads $gated_net]
        if {![llength $sinks]} {
            continue
        }
        # Points carry their sink so that a group keeps its members through the sorting
        set points [lmap iterm $sinks {concat [lrange [$iterm getAvgXY] 1 2] [list $iterm]}]
        foreach iterm $sinks {
            $iterm disconnect
        }
        lassign [$gate getLocation] gx gy
        set root_net [gate_tree_buffer $branch_master $gx $gy $gated_net]
        set leaf_count [expr {int(ceil([llength $points] / double($clock_cluster_size)))}]
        if {$leaf_count == 1} {
            foreach point $points {
                [lindex $point 2] connect $root_net
            }
            lappend gated_nets [$gated_net getName]
            continue
        }
        set leaves {}
        foreach group [split_groups $points $leaf_count] {
            lassign [centre_of $group] cx cy
            lappend leaves [list $cx $cy $group]
        }
        set branch_count [expr {int(ceil([llength $leaves] / double($clock_cluster_size)))}]
        foreach branch [split_groups $leaves $branch_count] {
            if {$branch_count > 1} {
                lassign [centre_of $branch] bx by
                set branch_net [gate_tree_buffer $branch_master $bx $by $root_net]
            } else {
                set branch_net $root_net
            }
            foreach leaf $branch {
                lassign $leaf cx cy group
                set leaf_net [gate_tree_buffer $leaf_master $cx $cy $branch_net]
                foreach point $group {
                    [lindex $point 2] connect $leaf_net
                }
            }
        }
        lappend gated_nets [$gated_net getName]
    }
    utl::info FLW 72 "$tree_index buffers in the subtrees of [llength $gated_nets] clock gates"
}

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
    {*}[expr {$clock_gate_trees ? [list -clk_nets $tree_nets] : {}}]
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
proc inside_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box name xa ya xb yb
        if {$x > $xa && $x < $xb && $y > $ya && $y < $yb} {
            return 1
        }
    }
    return 0
}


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

set file [open $build/reports/cts_macro_taps.txt w]
puts $file [format "%-34s %-5s %-6s %8s %8s  %-34s %8s" macro clock pin arrival advance tap distance]
dict for {inst tap} $taps {
    lassign $tap buffer clock pin delay
    set advance [expr {[dict get $means $clock] - [pin_arrival $inst $pin]}]
    set source [dict get $sources $inst]
    puts $file [format "%-34s %-5s %-6s %8.3f %8.3f  %-34s %8.0f" [$inst getName] $clock $pin \
        [pin_arrival $inst $pin] $advance [$source getName] [distance $source $buffer]]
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

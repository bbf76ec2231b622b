source flow/lib/common.tcl
source flow/$::env(BLOCK)/eco.tcl
source flow/lib/corners.tcl
# A session started for the passes alone reads the database that the rounds kept
set kept_database [expr {[info exists ::env(ECO_KEPT)] ? $::env(ECO_KEPT) : ""}]
read_db [expr {$kept_database eq "" ? "$build/5_route.odb" : $kept_database}]
set ::clock_tree_built 1
read_flow_sdc
hold_test_mode
source $rc_file
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# TIMING ECO ON THE ROUTED DATABASE
# Timing is read with the routed wires extracted. Where setup or hold fails at either corner, the
# fill is taken out, timing is repaired, the new and changed cells are legalized, the wires of every
# net whose pins were added, moved or resized are destroyed, and only those nets are routed again.
# Extraction drops the router's patches from the wires it reads, and the router then refuses the
# database, so the routed wires are extracted from a copy in a session of its own.
proc read_routed_parasitics {} {
    global build rcx_rules
    write_db $build/5_2_eco_work.odb
    set script [open $build/5_2_eco_extract.tcl w]
    puts $script "read_db $build/5_2_eco_work.odb"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $rcx_rules"
    puts $script "write_spef $build/5_2_eco.spef"
    close $script
    exec openroad -exit -no_init -threads $::env(THREADS) $build/5_2_eco_extract.tcl \
        > $build/logs/eco_extract.log 2>@1
    read_corner_parasitics $build/5_2_eco.spef
    file delete $build/5_2_eco_work.odb
}

proc worst_slacks {} {
    return [list [worst_slack -max] [worst_slack -min]]
}

# Fanout is left out, since counting it crashes the timer on this database
proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# MACRO PIN DRIVE
# The resizer judges slew at the driver, but the SRAM inputs have a tighter limit of their own at the
# far end of long channel wires, and an SRAM output cannot be resized. Every macro pin over its slew
# or load limit, with macro_pin_margin of it in hand, gets a buffer beside it.
proc macro_pins_over {margin} {
    set_max_transition [expr {$margin * [lindex $::macro_pin_limits 0]}] [current_design]
    set_max_capacitance [expr {$margin * [lindex $::macro_pin_limits 1]}] [current_design]
    sta::with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set_max_transition $::flow_max_slew [current_design]
    set_max_capacitance 1.0 [current_design]
    set block [ord::get_db_block]
    set pins {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            continue
        }
        dict set pins "$inst_name/$pin_name" [$inst findITerm $pin_name]
    }
    return $pins
}

proc buffer_macro_pins {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {name iterm} $pins {
        lassign [$iterm getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set pin [get_pins $name]
        if {[$iterm isInputSignal]} {
            insert_buffer -buffer_cell $::macro_pin_buffer -load_pins $pin -location $location \
                -buffer_name macro_pin_buffer
        } else {
            insert_buffer -buffer_cell $::macro_pin_buffer -net [get_nets -of_objects $pin] -location $location \
                -buffer_name macro_pin_buffer
        }
    }
    utl::info FLW 83 "[dict size $pins] macro pins buffered"
}

# PORT REGISTER CLOCKS
# The receiver and the sink are balanced to the mean clk arrival, so the registers behind the pixel
# inputs and ahead of the result outputs must arrive near it. The gated subtrees make some of them
# early, and each leaf net's early port registers get buffers in series in their clock pins, until the
# earliest of them is no more than port_clock_advance before the mean: in r36 one buffer left
# u_pixin.in_sof 0.380 ns early at the slow corner, outside the 0.3 ns window. Where a clock gate's port
# registers arrive late, the gate's clock input moves to an earlier net of the tree.
proc port_register_clock_pins {} {
    set pins {}
    set inputs [lmap port [all_inputs] {
        expr {[get_full_name $port] in $::port_clock_skip ? [continue] : $port}
    }]
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path_end endpoint]] -filter "is_clock == 1"] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path_end startpoint]] -filter "is_clock == 1"] {
            dict set pins [get_full_name $pin] $pin
        }
    }
    return $pins
}

proc clk_port_register_pins {} {
    set clk_pins {}
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        dict set clk_pins [get_full_name $pin] 1
    }
    set pins {}
    dict for {name pin} [port_register_clock_pins] {
        if {[dict exists $clk_pins $name]} {
            dict set pins $name $pin
        }
    }
    return $pins
}

proc early_port_registers {} {
    lassign [spread [lindex [register_clock_arrivals clk] 0]] low mean high
    set early {}
    dict for {name pin} [clk_port_register_pins] {
        if {[get_property $pin arrival_max_rise] < $mean - $::port_clock_advance} {
            dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    return $early
}

# The clock gate above a register's clock pin, through the buffers of its subtree
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set hops 0} {$net ne "NULL" && $hops < 8} {incr hops} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[[$driver getMaster] getName] eq $::port_gate_cell} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc sta_pin {inst pin} {
    return [get_pins "[string map {\[ \\[ \] \\]} [$inst getName]]/$pin"]
}

# Late port registers by the gate above them. A gate that clocks few of them besides other registers
# stays, and those registers move up their own subtree instead.
proc late_port_registers {} {
    lassign [spread [lindex [register_clock_arrivals clk] 0]] low mean high
    set late {}
    dict for {name pin} [clk_port_register_pins] {
        set lateness [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {$lateness > $::port_clock_advance} {
            dict set late $name [list $pin $lateness]
        }
    }
    return $late
}

proc late_port_gates {late} {
    set gates {}
    dict for {name entry} $late {
        lassign $entry pin lateness
        set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
        if {$gate ne ""} {
            dict lappend gates [$gate getName] $lateness
        }
    }
    set whole {}
    dict for {gate_name latenesses} $gates {
        set gate [[ord::get_db_block] findInst $gate_name]
        if {[llength $latenesses] >= $::port_gate_share * [llength [gate_registers $gate]]} {
            dict set whole $gate_name $latenesses
        }
    }
    return $whole
}

proc gate_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend registers $inst
            }
        }
    }
    return $registers
}

# A late port register that its gate does not carry moves its clock pin up its own subtree, to the net
# of the buffer above whose arrival takes it closest to the mean, never past a gate and never onto a
# net with a full load. The net must be driven by a tree buffer: a gate's own output net is driven by
# the gate cell, whose drive is the smallest, and in r22 two registers moved onto such a net had a
# clock slew of 150.83 ps at the typical corner in sign-off (limit 150).
# In r32 two registers of the solver's whole subtree were moved onto an upper net of that subtree, 530 um
# from its driver with six 16x buffers on it, and their clock slew at the typical corner was 274 ps
# (limit 150). A net takes a register only if its driver lies within port_gate_radius of it and no pin on
# it has more than port_clock_max_slew at the slow corner.
proc register_net_misfit {net iterm} {
    set driver ""
    set worst 0.0
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
        } else {
            set pin [get_pins -quiet "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]"]
            if {![llength $pin]} {
                return "[$net getName] has a pin the timer does not see"
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$driver eq ""} {
        return "[$net getName] has no driver"
    }
    if {$worst > $::port_clock_max_slew} {
        return [format "%s has %.3f ns of slew" [$net getName] $worst]
    }
    lassign [$driver getLocation] x1 y1
    lassign [[$iterm getInst] getLocation] x2 y2
    set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$distance > $::port_gate_radius} {
        return [format "the driver of %s is %.0f um away" [$net getName] $distance]
    }
    return ""
}

# The best net up to three buffers above the register, and why each net passed over did not fit
proc subtree_net {iterm lateness mean} {
    set best ""
    set best_error $lateness
    set reasons {}
    set net [$iterm getNet]
    for {set hops 0} {$hops < 3} {incr hops} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            lappend reasons "[$net getName] is not driven by a tree buffer"
            break
        }
        set net [[$driver findITerm A] getNet]
        set above ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set above [[$candidate getInst] getMaster]
            }
        }
        if {$above eq "" || ![string match sg13g2_buf_* [$above getName]]} {
            lappend reasons "[$net getName] is not driven by a tree buffer"
            break
        }
        set arrival [get_property [sta_pin $driver A] arrival_max_rise]
        set error [expr {abs($arrival + 0.05 - $mean)}]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads >= $::port_gate_fanout} {
            lappend reasons "[$net getName] has $loads loads"
        } elseif {$error >= $best_error} {
            lappend reasons [format "%s would leave it %.3f ns from the mean" [$net getName] $error]
        } else {
            set misfit [register_net_misfit $net $iterm]
            if {$misfit eq ""} {
                set best $net
                set best_error $error
            } else {
                lappend reasons $misfit
            }
        }
    }
    return [list $best $reasons]
}

proc raise_late_registers {late moved_gates} {
    lassign [spread [lindex [register_clock_arrivals clk] 0]] low mean high
    set raised 0
    dict for {name entry} $late {
        lassign $entry pin lateness
        set iterm [sta::sta_to_db_pin $pin]
        set gate [clock_gate_of $iterm]
        if {$gate ne "" && [$gate getName] in $moved_gates} {
            continue
        }
        set best [lindex [subtree_net $iterm $lateness $mean] 0]
        if {$best eq ""} {
            utl::warn FLW 88 [format "no net up the subtree of %s, %.3f ns late" $name $lateness]
            continue
        }
        utl::info FLW 92 [format "%s (%.3f ns late) moved from %s to %s" \
            $name $lateness [[$iterm getNet] getName] [$best getName]]
        $iterm disconnect
        $iterm connect $best
        incr raised
    }
    utl::info FLW 89 "$raised late port registers moved up their subtree"
}

# Each late gate takes the ungated tree net, within port_gate_radius and with a free load, whose
# arrival moves the mean of its port registers closest to the mean of all registers. The wire to the
# net is counted at 0.2 ns a millimetre.
proc gate_taps {} {
    set taps {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] - 1 >= $::port_gate_fanout} {
            continue
        }
        lappend taps [list $inst $net [get_property [sta_pin $inst X] arrival_max_rise]]
    }
    return $taps
}

proc earlier_tap {gate shift taps} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set clock_pin [$gate findITerm CLK]
    set target [expr {[get_property [sta_pin $gate CLK] arrival_max_rise] - $shift}]
    lassign [$gate getLocation] gx gy
    set best ""
    set best_error Inf
    foreach tap $taps {
        lassign $tap inst net arrival
        if {$net eq [$clock_pin getNet]} {
            continue
        }
        lassign [$inst getLocation] tx ty
        set length [expr {(abs($tx - $gx) + abs($ty - $gy)) / double($dbu)}]
        if {$length > $::port_gate_radius} {
            continue
        }
        set error [expr {abs($arrival + 0.0002 * $length - $target)}]
        if {$error < $best_error} {
            set best $tap
            set best_error $error
        }
    }
    if {$best_error >= $shift} {
        return ""
    }
    return $best
}

proc mean_lateness {latenesses} {
    return [expr {[tcl::mathop::+ {*}$latenesses] / [llength $latenesses]}]
}

proc retap_late_gates {late} {
    set block [ord::get_db_block]
    set taps [gate_taps]
    set moved 0
    dict for {gate_name latenesses} $late {
        set gate [$block findInst $gate_name]
        set shift [mean_lateness $latenesses]
        set tap [earlier_tap $gate $shift $taps]
        if {$tap eq ""} {
            utl::warn FLW 86 [format "no earlier tree net within %.0f um for %s, %.3f ns late" \
                $::port_gate_radius $gate_name $shift]
            continue
        }
        lassign $tap inst net arrival
        set clock_pin [$gate findITerm CLK]
        set now [get_property [sta_pin $gate CLK] arrival_max_rise]
        $clock_pin disconnect
        $clock_pin connect $net
        utl::info FLW 87 [format "%s (port registers %.3f ns late) moved to %s at %.3f ns, from %.3f ns" \
            $gate_name $shift [$inst getName] $arrival $now]
        incr moved
    }
    return $moved
}

# Late port registers that neither their gate's move nor a net up their own subtree can take. A round
# cannot help them, so they are reported and count as no port work.
proc unfit_late_registers {late gates} {
    lassign [spread [lindex [register_clock_arrivals clk] 0]] low mean high
    set taps [gate_taps]
    set unfit {}
    dict for {name entry} $late {
        lassign $entry pin lateness
        set iterm [sta::sta_to_db_pin $pin]
        set gate [clock_gate_of $iterm]
        if {$gate ne "" && [dict exists $gates [$gate getName]]} {
            if {[earlier_tap $gate [mean_lateness [dict get $gates [$gate getName]]] $taps] eq ""} {
                dict set unfit $name [list $pin $lateness [format "its gate %s has no earlier tree net within %.0f um" \
                    [$gate getName] $::port_gate_radius]]
            }
            continue
        }
        lassign [subtree_net $iterm $lateness $mean] best reasons
        if {$best eq ""} {
            dict set unfit $name [list $pin $lateness [join $reasons ", "]]
        }
    }
    return $unfit
}

proc report_unfit_registers {unfit} {
    global build
    lassign [spread [lindex [register_clock_arrivals clk] 0]] low mean high
    set file [open $build/reports/eco_port_registers.txt w]
    puts $file [format "Late clk port registers that no net fits, slow corner (mean arrival %.3f ns, late beyond %.3f ns)" \
        $mean $::port_clock_advance]
    puts $file [format "%-36s %10s %8s  %s" "register clock pin" "arrival ns" "late ns" "why no net fits"]
    dict for {name entry} $unfit {
        lassign $entry pin lateness reason
        set arrival [get_property $pin arrival_max_rise]
        puts $file [format "%-36s %10.3f %8.3f  %s" $name $arrival $lateness $reason]
        utl::warn FLW 148 [format "port register %s arrives at %.3f ns, %.3f ns after the mean, and no net fits it: %s" \
            $name $arrival $lateness $reason]
    }
    close $file
    utl::info FLW 149 "[dict size $unfit] late port registers that no net fits, listed in $build/reports/eco_port_registers.txt"
}

# The arrivals are read again after each buffer, with the new net's pins as its only load
proc buffer_port_clocks {early} {
    lassign [spread [lindex [register_clock_arrivals clk] 0]] low mean high
    set buffers 0
    dict for {net pins} $early {
        set names [lmap pin $pins {get_full_name $pin}]
        for {set count 0} {$count < $::port_clock_buffers} {incr count} {
            set pins [lmap name $names {get_pins $name}]
            set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
            if {$earliest >= $mean - $::port_clock_advance} {
                break
            }
            insert_buffer -buffer_cell $::port_clock_buffer -load_pins $pins -buffer_name port_clock_buffer
            incr buffers
        }
        set earliest [tcl::mathfunc::min {*}[lmap name $names {get_property [get_pins $name] arrival_max_rise}]]
        if {$earliest < $mean - $::port_clock_advance} {
            utl::warn FLW 147 [format "port registers of %s still %.3f ns before the mean after %d buffers" \
                $net [expr {$mean - $earliest}] $count]
        }
    }
    utl::info FLW 85 "[llength [concat {*}[dict values $early]]] port registers on [dict size $early] clock nets delayed by $buffers buffers"
}

# A round can leave timing worse than the one before it, since the nets it routes again take new
# paths. Each round's database is kept, and the best one, judged by its slack misses first and its
# slew or load violations second, becomes the result.
proc round_score {setup hold electrical} {
    return [list [expr {min($setup, 0.0) + min($hold, 0.0)}] [expr {-$electrical}]]
}

proc better {first second} {
    lassign $first timing_first electrical_first
    lassign $second timing_second electrical_second
    if {abs($timing_first - $timing_second) > 1e-4} {
        return [expr {$timing_first > $timing_second}]
    }
    return [expr {$electrical_first > $electrical_second}]
}

# The checks a round answers for. Where hold fails and setup is met the round repairs hold alone, and
# its hold buffers may spend setup slack. Otherwise it answers for setup, and for hold as well where
# hold fails. A round that leaves any of them worse is never kept, and no round follows it.
proc round_aims {setup hold} {
    set aims {}
    if {$setup < 0 || $hold >= 0} {
        lappend aims setup
    }
    if {$hold < 0} {
        lappend aims hold
    }
    return $aims
}

# LEGALIZATION OF THE CHANGES
# Each cell that the repair left as it was is LOCKED while the new and resized cells are legalized, so
# that only these move and only their nets are routed again. In r39's first round 827 cells were added,
# moved or resized and 1,136 nets were routed again, and the round lost 0.085 ns between its repair and
# the extracted wires of the routed result. With the other cells held, the same rounds on r39's routed
# database changed 285 and 28 cells and routed 536 and 69 nets again, and the ECO ended at -0.052 ns in
# place of -0.062 ns (kit Liberty, before the sizing pass below).
proc legalize_changes {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 152 "[llength $locked] unchanged cells held in place while the changes were legalized"
}

# A net is routed again where one of its cells was added, moved or resized, or where its pins
# changed because the repair removed or inserted a cell on it. The caller has taken the fill out and
# started incremental global routing.
proc reroute_changes {before before_pins label} {
    global build fill_cells antenna_rounds antenna_diode antenna_margin
    set block [ord::get_db_block]
    set touched {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $state} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name pins} [net_pins] {
        if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins} {
            dict set touched $name [$block findNet $name]
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 81 "$label: $changed cells added, moved or resized, [dict size $touched] nets rerouted"
    # In r39 the global route stage's incremental routes reported a wrapped overflow count on Metal5
    # (5.2 million, 808% usage) where a whole route had none; here the routed wires of every other net
    # stay, so the overflow is reported and left to the detailed router, whose violations are counted
    global_route -end_incremental -allow_congestion -verbose -congestion_report_file $build/reports/eco_congestion.rpt
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    # The rerouted nets get the same antenna repair as the first route
    for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
        remove_fillers
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
    }
}

# BUFFERING
# The resizer buffers a net along its global route. The global router's source (boxToGlobalRouting, as
# read) maps a route guide to gcell centres counted from y = 0, while pins sit on gcells counted from the
# die's lower edge. The two agree only where that edge lies on the gcell grid, as A's does. B's lower
# edge lies 147.42 um up, 20.475 gcells of 7.2 um, and buffering stopped there with RSZ-0074 ("found
# route to 1 pins, expected 5" on net _21536_, driver on the gcell centre y = 1,375.02 um, in r39);
# guides routed again on B's own gcells stopped the same way. Where the gcell grid does not start on a
# multiple of its pitch, each round therefore repairs setup without buffering and without design
# repair; the slew and load passes after the rounds still upsize drivers or buffer them.
proc gcells_from_origin {} {
    set grid [[ord::get_db_block] getGCellGrid]
    if {$grid eq "NULL"} {
        utl::error FLW 154 "the routed database has no gcell grid"
    }
    foreach lines [list [$grid getGridX] [$grid getGridY]] {
        set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
        if {[lindex $lines 0] % $pitch} {
            return 0
        }
    }
    return 1
}
set eco_buffering [gcells_from_origin]
if {!$eco_buffering} {
    utl::warn FLW 155 "the gcell grid does not start on a multiple of its pitch, so the rounds repair without buffering"
}

# ROUNDS
read_routed_parasitics
lassign [worst_slacks] setup hold
set electrical [electrical_violations]
set rounds 0
set best_round 0
if {$kept_database ne ""} {
    utl::info FLW 80 [format "kept database %s: worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew or load violations" \
        [file tail $kept_database] $setup $hold $electrical]
} else {
    utl::info FLW 80 [format "routed: worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew or load violations" \
        $setup $hold $electrical]
    set early_ports [early_port_registers]
    set late_ports [late_port_registers]
    set late_gates [late_port_gates $late_ports]
    set unfit_ports [unfit_late_registers $late_ports $late_gates]
    report_unfit_registers $unfit_ports
    set port_work [expr {[dict size $early_ports] || [dict size $late_ports] > [dict size $unfit_ports]}]
    set best_score [round_score $setup $hold $electrical]
    if {$port_work} {
        # Without the port clock work the routed database is kept only in place of a worse round
        set best_score {-Inf 0}
    }
    while {$rounds < $eco_rounds && ($setup < 0 || $hold < 0 || $electrical > 0 || ($rounds == 0 && $port_work))} {
        incr rounds
        set aims [round_aims $setup $hold]
        set start_slacks [dict create setup $setup hold $hold]
        set before [cell_states]
        set before_pins [net_pins]
        remove_fillers
        global_route -start_incremental
        if {$rounds == 1 && [dict size $early_ports]} {
            buffer_port_clocks $early_ports
        }
        if {$rounds == 1 && [dict size $late_ports]} {
            retap_late_gates $late_gates
            raise_late_registers $late_ports [dict keys $late_gates]
        }
        buffer_macro_pins [macro_pins_over $macro_pin_margin]
        # Without buffering (see BUFFERING above) the round repairs setup by sizing, pin swaps and cloning
        if {$eco_buffering} {
            repair_design
            repair_timing -setup -setup_margin $setup_margin -verbose
        } else {
            repair_timing -setup -setup_margin $setup_margin -skip_buffering -verbose
        }
        if {[remove_buffer_chains "ECO round $rounds"]} {
            repair_timing -setup -setup_margin $setup_margin -skip_buffering -verbose
        }
        repair_timing -hold -hold_margin $eco_hold_margin -verbose
        legalize_changes $before
        reroute_changes $before $before_pins "ECO round $rounds"
        read_routed_parasitics
        lassign [worst_slacks] setup hold
        set electrical [electrical_violations]
        utl::info FLW 80 [format "after ECO round %d: worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew or load violations" \
            $rounds $setup $hold $electrical]
        set worse {}
        foreach aim $aims {
            set end_slack [expr {$aim eq "setup" ? $setup : $hold}]
            if {$end_slack < [dict get $start_slacks $aim] - 1e-4} {
                lappend worse [format "%s from %.3f to %.3f ns" $aim [dict get $start_slacks $aim] $end_slack]
            }
        }
        if {[llength $worse]} {
            utl::warn FLW 150 "ECO round $rounds made the worst slack it repairs worse ([join $worse {, }]), so it is dropped"
            break
        }
        set score [round_score $setup $hold $electrical]
        if {[better $score $best_score]} {
            set best_round $rounds
            set best_score $score
        }
        if {$rounds < $eco_rounds} {
            write_db $build/5_2_eco_round$rounds.odb
        }
    }
    if {!$rounds} {
        utl::info FLW 82 "no timing ECO needed"
    }
    if {$best_round == 0 && $rounds && $port_work} {
        set early_names [lmap pin [concat {*}[dict values $early_ports]] {get_full_name $pin}]
        set late_names [lmap name [dict keys $late_ports] {expr {[dict exists $unfit_ports $name] ? [continue] : $name}}]
        utl::warn FLW 151 "the routed database is kept without its port register clock work\
            (early: [join $early_names { }], late: [join $late_names { }])"
    }

    # The session holds the last round's database. Any other that is kept is read in a session of
    # its own for the passes below, since a session cannot read a second database.
    if {$best_round != $rounds} {
        if {$best_round} {
            utl::info FLW 84 "the database of round $best_round is kept, and the passes run on it in a session of their own"
            set kept $build/5_2_eco_round$best_round.odb
        } else {
            utl::info FLW 84 "the routed database is kept, and the passes run on it in a session of their own"
            set kept $build/5_route.odb
        }
        flush stdout
        set ::env(ECO_KEPT) $kept
        exec openroad -exit -no_init -threads $::env(THREADS) [info script] >@ stdout 2>@ stderr
        exit
    }
}

# MACRO PIN PASS
# A round's routing can lengthen a macro pin's net that the round did not touch: in r23 the wire of
# u_template.u_tpl_sram.u_macro/A_DIN[42] grew from 0.06 to 0.13 pF and its slew from 0.371 to
# 0.596 ns at the slow corner (limit 0.5952), with no buffer, since it had been under the round's
# margin. Every macro pin over macro_pin_final_margin of its limits in the kept database gets a
# buffer, and only the nets that this changes are routed again.
set pins [macro_pins_over $macro_pin_final_margin]
if {[dict size $pins]} {
    set before [cell_states]
    set before_pins [net_pins]
    remove_fillers
    global_route -start_incremental
    buffer_macro_pins $pins
    legalize_changes $before
    reroute_changes $before $before_pins "macro pin pass"
    read_routed_parasitics
    lassign [worst_slacks] setup hold
    set electrical [electrical_violations]
    utl::info FLW 80 [format "after the macro pin pass: worst setup slack %.3f ns, worst hold slack %.3f ns, %d slew or load violations" \
        $setup $hold $electrical]
    set left [macro_pins_over $macro_pin_final_margin]
    if {[dict size $left]} {
        utl::warn FLW 93 "[dict size $left] macro pins still over $macro_pin_final_margin of their limits: [dict keys $left]"
    }
} else {
    utl::info FLW 94 "no macro pin over $macro_pin_final_margin of its limits in the kept database"
}
# SLEW AND LOAD LIMITS AFTER THE ROUNDS
# The diodes that a round's antenna repair adds count as load: in r32 they left two fanout buffers at
# 317 and 308 fF against the 300 of a buf_1. Routed nets also detour around the SRAMs further than the
# global routes did: in r37, 142 pins on 27 nets were over the SDC's 0.75 ns, up to 1.907 ns on a buf_1
# fanout buffer with 1,328 um of wire for 311 um of span. The driver of every net with a pin over the
# SDC's limits takes the next larger size, and only the nets that this changes are routed again, up to
# limit_passes times. Design repair did not serve here: in r34 it split four nets whose diodes it
# counted as fanout, and setup fell from +0.069 to -0.295 ns.
proc limit_violator_drivers {} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set block [ord::get_db_block]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
            continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            utl::warn FLW 139 "$inst_name/$pin_name is over the slew or load limits and not found in the database"
            continue
        }
        foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }
    return $drivers
}

# A driver with no larger size gets a buffer beside it that takes over every load of its net. In r38,
# 16 nets were left so, driven by nand2_2, o21ai_1, a221oi_1, hold delay cells and a sdfrbpq_2.
set limit_buffer_index 0
proc buffer_after {inst} {
    set block [ord::get_db_block]
    set net [[$inst getFirstOutput] getNet]
    set name "limit_buffer_$::limit_buffer_index"
    incr ::limit_buffer_index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::limit_buffer] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $output
        }
    }
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $name
}

proc upsize {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
        return ""
    }
    foreach bigger {2 4 8 16} {
        set larger [[ord::get_db] findMaster $stem$bigger]
        if {$bigger > $size && $larger ne "NULL"} {
            $inst swapMaster $larger
            return $stem$bigger
        }
    }
    return ""
}

set drivers [limit_violator_drivers]
if {![dict size $drivers]} {
    utl::info FLW 138 "no pin over the slew or load limits in the kept database"
}
for {set pass 0} {$pass < $limit_passes && [dict size $drivers]} {incr pass} {
    set before [cell_states]
    set before_pins [net_pins]
    remove_fillers
    global_route -start_incremental
    set resized 0
    dict for {name inst} $drivers {
        set from [[$inst getMaster] getName]
        set to [upsize $inst]
        if {$to eq ""} {
            utl::info FLW 140 "$name ($from) has no larger size and drives its net through [buffer_after $inst]"
            incr resized
        } else {
            utl::info FLW 141 "$name from $from to $to"
            incr resized
        }
    }
    legalize_changes $before
    reroute_changes $before $before_pins "limit pass $pass"
    read_routed_parasitics
    lassign [worst_slacks] setup hold
    set drivers [limit_violator_drivers]
    utl::info FLW 80 [format "after limit pass %d: worst setup slack %.3f ns, worst hold slack %.3f ns, %d drivers still over the slew or load limits" \
        $pass $setup $hold [dict size $drivers]]
    if {!$resized} {
        break
    }
}
if {[dict size $drivers]} {
    utl::warn FLW 137 "[dict size $drivers] drivers still over the slew or load limits: [dict keys $drivers]"
}
# CLOCK PIN PASS
# A register whose clock pin hangs at the far end of its leaf net can break sign-off's clock slew limit
# (150 ps at the typical corner): in r35 u_edgefit.acc[6] sat 100 um from the seven other loads of its
# leaf and had 178 ps. In r36 it was moved to the nearest leaf of its own gate that fitted, 121 um from
# that leaf's driver, and still had 157 ps. The long wire slows every load of the leaf: in r37's first
# trial the seven near loads of acc[6]'s leaf read 0.207 ns at the slow corner, and 0.065 ns in r36 once
# acc[6] had left it. So on each leaf net with a register clock pin over clock_pin_max_slew at the slow
# corner, the register farthest from the driver and every load within clock_pin_cluster of it (antenna
# diodes of that wire too) move to a buffer of their own beside the driver. Only the nets that this
# changes are routed again, and the pass repeats up to clock_pin_passes times while pins are left.
proc slow_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        if {[string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]
            && [get_property $pin slew_max] > $::clock_pin_max_slew} {
            lappend pins $pin
        }
    }
    return $pins
}

proc distance_um {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc buffer_slow_clock_pins {pins} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nets {}
    foreach pin $pins {
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
    foreach net [dict keys $nets] {
        set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
        if {$driver eq ""} {
            utl::warn FLW 142 "clock net $net has no driving cell, and its slow clock pins keep their slew"
            continue
        }
        set origin [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation]
        set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
        set locations [lmap pin $loads {[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation}]
        set far_location $origin
        foreach pin $loads location $locations {
            if {![string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]
                && [distance_um $origin $location] > [distance_um $origin $far_location]} {
                set far_location $location
            }
        }
        set moved {}
        foreach pin $loads location $locations {
            if {[distance_um $far_location $location] <= $::clock_pin_cluster} {
                lappend moved $pin
                utl::info FLW 143 [format "%s (%.3f ns of slew, %.0f um from the driver) moves to a buffer beside %s, the driver of %s" \
                    [get_full_name $pin] [get_property $pin slew_max] [distance_um $origin $location] \
                    [get_full_name $driver] $net]
            }
        }
        if {[llength $moved] == [llength $loads]} {
            utl::warn FLW 145 [format "the loads of %s lie within %.0f um of each other, so a buffer would not shorten its wire" \
                $net $::clock_pin_cluster]
            continue
        }
        lassign $origin x y
        insert_buffer -buffer_cell $::clock_pin_buffer -load_pins $moved -buffer_name clock_pin_buffer \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

set pins [slow_clock_pins]
if {![llength $pins]} {
    utl::info FLW 144 "no register clock pin over $clock_pin_max_slew ns of slew"
}
for {set pass 1} {$pass <= $clock_pin_passes && [llength $pins]} {incr pass} {
    set before [cell_states]
    set before_pins [net_pins]
    remove_fillers
    global_route -start_incremental
    buffer_slow_clock_pins $pins
    legalize_changes $before
    reroute_changes $before $before_pins "clock pin pass $pass"
    read_routed_parasitics
    lassign [worst_slacks] setup hold
    set pins [slow_clock_pins]
    utl::info FLW 80 [format "after clock pin pass %d: worst setup slack %.3f ns, worst hold slack %.3f ns, %d clock pins over %.3f ns" \
        $pass $setup $hold [llength $pins] $clock_pin_max_slew]
}
if {[llength $pins]} {
    utl::warn FLW 146 "clock pins still over $clock_pin_max_slew ns at the slow corner: [lmap pin $pins {get_full_name $pin}]"
}
# SETUP SIZING PASS
# Buffering in a round makes new nets, which the repair times without wire, and the round then loses
# what it gained once they are routed. Sizing alone keeps every net and its routed wire, and the cells
# it leaves as they were stay in place, so only the resized cells' nets are routed again. On r39 A's ECO
# result one pass resized 4 cells on the edge fitter's solver path, rerouted 8 nets and took setup in
# the kit Liberty from -0.062 to +0.061 ns. A pass that leaves setup worse, or hold worse where it
# fails, gives the cells their sizes back.
proc resized_back {before} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            set master [lindex [dict get $before $name] 0]
            if {[[$inst getMaster] getName] ne $master} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                incr count
            }
        }
    }
    return $count
}
lassign [worst_slacks] setup hold
for {set pass 1} {$pass <= $sizing_passes && $setup < 0} {incr pass} {
    set start_setup $setup
    set start_hold $hold
    set before [cell_states]
    set before_pins [net_pins]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -skip_gate_cloning \
        -skip_pin_swap -verbose
    legalize_changes $before
    reroute_changes $before $before_pins "sizing pass $pass"
    read_routed_parasitics
    lassign [worst_slacks] setup hold
    utl::info FLW 80 [format "after sizing pass %d: worst setup slack %.3f ns, worst hold slack %.3f ns" $pass $setup $hold]
    if {$setup < $start_setup - 1e-4 || ($hold < 0 && $hold < $start_hold - 1e-4)} {
        set undo_before [cell_states]
        set undo_pins [net_pins]
        remove_fillers
        global_route -start_incremental
        utl::warn FLW 153 "sizing pass $pass made timing worse, and its [resized_back $before] resized cells take their sizes back"
        legalize_changes $undo_before
        reroute_changes $undo_before $undo_pins "sizing pass $pass undone"
        read_routed_parasitics
        lassign [worst_slacks] setup hold
        utl::info FLW 80 [format "after sizing pass %d undone: worst setup slack %.3f ns, worst hold slack %.3f ns" $pass $setup $hold]
        break
    }
}
check_antennas -report_file $build/reports/eco_antennas.rpt
check_placement -verbose
check_supplies
write_db $build/5_2_eco.odb
foreach round_file [glob -nocomplain $build/5_2_eco_round*.odb] {
    file delete $round_file
}

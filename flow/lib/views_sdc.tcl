source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set sdc $::env(SDC)
set arrival_script $::env(ARRIVAL_SCRIPT)

# ONE CORNER
# Latencies of two corners loaded together mix in the arrivals, so the session holds this corner alone.
read_liberty $cell_dir/lib/sg13g2_stdcell_$::env(CELL_CORNER).lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_$::env(SRAM_CORNER).lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $sdc

# SDC COMMANDS
set file [open $sdc]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file

set commands {}
set command ""
foreach line $lines {
    if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
        lappend commands $line
        continue
    }
    append command [expr {$command eq "" ? "" : "\n"}] $line
    if {[info complete $command\n]} {
        lappend commands $command
        set command ""
    }
}
if {$command ne ""} {
    utl::error FLW 110 "$sdc ends inside a command: [lindex [split $command \n] 0]"
}

# CLOCK ARRIVALS
# OpenSTA counts a delay with a reference pin from that pin's late arrival for -max and its early arrival
# for -min, and an output delay subtracts it. The plain budgets do the same with the arrivals at the
# register that at_mean_arrival picks, so that they time as the SDC does.
set outside {}
foreach command $commands {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $command -> name clock]} {
        dict set outside $name $clock
    }
}
set arrivals {}
foreach clock [lsort -unique [dict values $outside]] {
    set mean [mean_clock_arrival $clock]
    lassign [at_mean_arrival $clock] -> name -> pin
    if {$pin eq ""} {
        utl::error FLW 111 "$clock has no propagated arrival at its registers"
    }
    dict set arrivals $clock [dict create mean $mean pin [get_full_name $pin] \
        max [get_property $pin arrival_max_rise] min [get_property $pin arrival_min_rise]]
}

# TRANSFORM
set kept {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
    set_clock_transition set_propagated_clock set_timing_derate set_case_analysis set_driving_cell
    set_input_transition set_load set_max_delay set_min_delay set_false_path set_multicycle_path
    set_max_transition set_max_capacitance set_max_fanout set_disable_timing group_path
    set_input_delay set_output_delay
}
set getters {get_ports get_pins get_clocks get_cells get_nets all_inputs all_outputs all_clocks all_registers}

proc fail {command reason} {
    utl::error FLW 112 "$::sdc: $reason: [lindex [split [string trim $command] \n] 0]"
}

# The lines of the hand-off SDC for one command of the mode's SDC
proc transform {command} {
    set text [string trim $command]
    set word [lindex [regexp -inline {^\S+} $text] 0]
    if {$word eq "source"} {
        if {[lrange $text 1 end] ne [list $::arrival_script]} {
            fail $command "a source other than $::arrival_script"
        }
        return {}
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]$} $text -> name]} {
        return {}
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|::env|\$env\(|\m(source|include|read_\w+)\M} $text]} {
        fail $command "a file or an arrival that the hand-off SDC cannot name"
    }
    if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$} $text -> delay name rest]} {
        return [budget $command $delay $name $rest]
    }
    foreach name [dict keys $::outside] {
        if {[regexp "\\\$$name\\M" $text]} {
            fail $command "an arrival used outside a port budget"
        }
    }
    # The views are of the routed block, so the tree is built and its clocks are propagated
    if {$word eq "if"} {
        if {![regexp {^if\s+\{\[info exists ::clock_tree_built\] && \$::clock_tree_built\}\s+\{(.*)\}$} $text -> body]} {
            fail $command "a condition other than ::clock_tree_built"
        }
        set lines {}
        foreach line [split $body \n] {
            if {[string trim $line] ne "" && [transform $line] ne [list $line]} {
                fail $command "a command inside the condition that does not pass as written"
            }
            if {[string trim $line] ne ""} {
                lappend lines [string trim $line]
            }
        }
        return $lines
    }
    if {$word eq "set"} {
        if {![regexp {^set\s+\w+\s+\[(\w+)\M} $text -> getter] || $getter ni $::getters} {
            fail $command "a variable that holds no design objects"
        }
        return [list $command]
    }
    if {$word ni $::kept} {
        fail $command "a command that the transform does not know"
    }
    return [list $command]
}

# A port budget against a clock's arrival becomes a plain number from the clock's ideal edge
proc budget {command delay name rest} {
    if {![dict exists $::outside $name]} {
        fail $command "\$$name is no clock arrival"
    }
    set clock [dict get $::outside $name]
    if {![regexp {^((?:-\w+\s+)*)(-?[0-9]*\.?[0-9]+)\s+(\S.*)$} $rest -> options value objects]} {
        fail $command "no budget in nanoseconds"
    }
    set sides {}
    set others {}
    foreach option $options {
        if {$option in {-max -min}} {
            lappend sides [string range $option 1 end]
        } elseif {$option in {-rise -fall -add_delay}} {
            lappend others $option
        } else {
            fail $command "option $option"
        }
    }
    if {![llength $sides]} {
        set sides {max min}
    }
    set sign [expr {$delay eq "set_input_delay" ? 1 : -1}]
    set indent [lindex [regexp -inline {^\s*} $command] 0]
    set lines {}
    foreach side $sides {
        set number [format %.3f [expr {$value + $sign * [dict get $::arrivals $clock $side]}]]
        lappend lines "$indent[join [concat $delay -clock $clock -$side $others $number] { }] $objects"
    }
    return $lines
}

set body {}
foreach command $commands {
    if {[string trim $command] eq "" || [string match "#*" [string trim $command]]} {
        if {[string trim $command] ne "" || [lindex $body end] ne ""} {
            lappend body $command
        }
        continue
    }
    lappend body {*}[transform $command]
}

# HAND-OFF SDC
set file [open $::env(OUT) w]
puts $file "# Generated by flow/lib/views_sdc.tcl from $sdc for the $::env(CORNER) corner\
    ($::env(CELL_CORNER)); do not edit"
puts $file "# Port budgets count from the ideal clock edge. Each is the budget of $sdc moved by its clock's"
puts $file "# arrival at the register nearest the mean, late for -max and early for -min, in ns:"
dict for {clock figures} $arrivals {
    puts $file [format "#   %-5s mean %.3f, late %.3f, early %.3f" $clock \
        [dict get $figures mean] [dict get $figures max] [dict get $figures min]]
}
puts $file ""
puts $file [join $body \n]
close $file

dict for {clock figures} $arrivals {
    utl::info FLW 113 [format "%s: mean arrival %.3f ns, %s late %.3f early %.3f" $clock \
        [dict get $figures mean] [dict get $figures pin] [dict get $figures max] [dict get $figures min]]
}

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set scene $::env(SCENE)
set_thread_count 1

# ONE CORNER, KIT LIBERTY
set cell_corner [dict get $scene_corners $scene]
set macro_corner [dict get $scene_macro_corners $scene]
read_liberty [dict get $cell_libraries kit]/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_$macro_corner.lib
}
read_db $build/6_final.odb
read_spef $::env(SPEF)
set ::clock_tree_built 1

# Pins over a slew or load limit, from the report's violator lines
proc violators {} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
}

# The port or cell at the root of a pin's net, through buffers and inverters
proc net_root {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects [get_pins $pin]]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            set ports [get_ports -quiet -of_objects $net]
            return [expr {[llength $ports] ? [get_full_name [lindex $ports 0]] : [get_full_name $net]}]
        }
        set inst [get_cells -of_objects [lindex $driver 0]]
        if {![regexp {^sg13g2_(buf|inv)_} [get_property $inst ref_name]]} {
            return "logic"
        }
        set pin [get_full_name [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]]
    }
    return "deep"
}

set view $::env(VIEW)
set out [open $::env(OUT) w]
puts $out "view,scene,pin,root,slew,violators_in_view"

# FLOW VIEW
# As the flow times the block: scan_en and test_mode free, and the SDC's slew limit. Then the same pins
# timed free against the Liberty limits alone, whose default transition limit is 2.5074 ns.
if {$view eq "flow"} {
    read_sdc sdc/${design}_func.sdc
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    set_input_delay {*}[at_mean_arrival clk] 0.0 $test_ports
    set flow_pins [violators]
    foreach pin $flow_pins {
        puts $out [join [list flow $scene $pin [net_root $pin] [format %.3f [get_property [get_pins $pin] slew_max]] \
            [llength $flow_pins]] ,]
    }
    set_max_transition 2.5074 [current_design]
    set free_pins [violators]
    puts $out [join [list free_liberty $scene - - - [llength $free_pins]] ,]
    foreach pin $free_pins {
        puts $out [join [list free_liberty $scene $pin [net_root $pin] [format %.3f [get_property [get_pins $pin] slew_max]] \
            [llength $free_pins]] ,]
    }
}

# SIGN-OFF MODE
# The mode's own SDC, and the pins that the flow view listed
if {$view in {func shift}} {
    read_sdc sdc/${design}_$view.sdc
    set mode_pins [violators]
    puts $out [join [list $view $scene - - - [llength $mode_pins]] ,]
    set listed [open $::env(PINS)]
    gets $listed
    while {[gets $listed line] >= 0} {
        lassign [split $line ,] listed_view listed_scene pin
        if {$listed_view ne "flow"} {
            continue
        }
        puts $out [join [list $view $scene $pin [net_root $pin] [format %.3f [get_property [get_pins $pin] slew_max]] \
            [llength $mode_pins]] ,]
    }
    close $listed
}
close $out

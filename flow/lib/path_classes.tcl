source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set scene $::env(SCENE)
set mode $::env(MODE)
set library $::env(LIBRARY)
set window $::env(WINDOW)
set_thread_count 1

# ONE CORNER
set cell_corner [dict get $scene_corners $scene]
set macro_corner [dict get $scene_macro_corners $scene]
read_liberty [dict get $cell_libraries $library]/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_$macro_corner.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
if {$::env(SPEF) eq "placement"} {
    source $rc_file
    read_sdc sdc/${design}_$mode.sdc
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
    read_sdc sdc/${design}_$mode.sdc
}

# CLOCK SOURCE OF A REGISTER
# The first clock gate met on the way back from the clock pin through buffers and inverters, else the port
proc clock_source {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        set driver ""
        foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
            set driver $candidate
        }
        if {$driver eq ""} {
            return [get_full_name [get_ports -of_objects $net]]
        }
        set inst [get_cells -of_objects $driver]
        set master [get_property $inst ref_name]
        if {[string match "*lgcp*" $master]} {
            return [get_full_name $inst]
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return "[get_full_name $inst] ($master)"
        }
        set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    }
    return "deep"
}

proc unit {name} {
    if {[regexp {^(u_[a-z_]+)[.]} $name -> unit]} {
        return $unit
    }
    return top
}

proc location {name} {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
        return ""
    }
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ENDPOINTS WITHIN THE WINDOW
set out [open $::env(OUT) w]
puts $out "library,mode,scene,check,slack,start,end,start_unit,end_unit,levels,cell_delay,net_delay,buffers,rebuffers,launch_clock,capture_clock,launch_source,capture_source,distance_um,end_cell"
set found {}
foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $window -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path_end slack]
        set start_pin [get_property $path_end startpoint]
        set end_pin [get_property $path_end endpoint]
        set start [get_full_name $start_pin]
        set end [get_full_name $end_pin]
        set levels 0
        set buffers 0
        set rebuffers 0
        set cell_delay 0.0
        set net_delay 0.0
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne ""} {
                if {[get_property $pin direction] eq "output"} {
                    set cell_delay [expr {$cell_delay + $arrival - $previous}]
                    incr levels
                    set inst [get_cells -of_objects $pin]
                    if {[regexp {^sg13g2_buf_} [get_property $inst ref_name]]} {
                        incr buffers
                        if {[string match "rebuffer*" [get_full_name $inst]]} {
                            incr rebuffers
                        }
                    }
                } else {
                    set net_delay [expr {$net_delay + $arrival - $previous}]
                }
            }
            set previous $arrival
        }

        lappend found [list $check $slack $start_pin $end_pin $start $end $levels $cell_delay $net_delay $buffers $rebuffers]
    }
}

# Path ends are invalid once another query searches again, so the clocks are read afterwards
foreach entry $found {
    lassign $entry check slack start_pin end_pin start end levels cell_delay net_delay buffers rebuffers

    # Clock arrivals at both registers, late at both, so derates and pessimism removal are left out
    set launch_clock ""
    set launch_source ""
    set start_name ""
    if {![llength [get_ports -quiet $start]]} {
        set start_inst [get_cells -of_objects [get_pins $start]]
        set start_name [get_full_name $start_inst]
        set clock_pin [lindex [get_pins -quiet -of_objects $start_inst -filter "is_clock"] 0]
        if {[llength $clock_pin]} {
            set launch_clock [format %.3f [get_property $clock_pin arrival_max_rise]]
            set launch_source [clock_source $clock_pin]
        }
    }
    set capture_clock ""
    set capture_source ""
    set end_name ""
    set end_cell ""
    if {![llength [get_ports -quiet $end]]} {
        set end_inst [get_cells -of_objects [get_pins $end]]
        set end_name [get_full_name $end_inst]
        set end_cell [get_property $end_inst ref_name]
        set clock_pin [lindex [get_pins -quiet -of_objects $end_inst -filter "is_clock"] 0]
        if {[llength $clock_pin]} {
            set capture_clock [format %.3f [get_property $clock_pin arrival_max_rise]]
            set capture_source [clock_source $clock_pin]
        }
    }

    set distance ""
    set from [location $start_name]
    set to [location $end_name]
    if {$from ne "" && $to ne ""} {
        set distance [format %.0f [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]]
    }
    puts $out [join [list $library $mode $scene $check [format %.3f $slack] $start $end [unit $start] [unit $end] \
        $levels [format %.3f $cell_delay] [format %.3f $net_delay] $buffers $rebuffers $launch_clock $capture_clock \
        $launch_source $capture_source $distance $end_cell] ,]
}
close $out

# SLOW AND FAST CORNERS
# common.tcl has read the slow views already, so both scenes are defined over the libraries as read.
set slow_libraries [list $cell_lib]
set fast_libraries [list $cell_dir/lib/sg13g2_stdcell_$fast_corner.lib]
foreach macro $macros {
    lappend slow_libraries $sram_dir/lib/${macro}_$sram_corner.lib
    lappend fast_libraries $sram_dir/lib/${macro}_$sram_fast_corner.lib
}
foreach library $fast_libraries {
    read_liberty $library
}
define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries

# read_flow_sdc leaves test_mode free, and with the tree built its zero input delay counts from the mean
# clock arrival. The func bound on rst_n would then also apply to the reset bypass into every reset pin,
# and test_mode itself would need removal slack, though it is static in both sign-off modes and the
# bypass is bounded at 10 ns in shift mode. Timing repair and reports after the tree hold it low.
proc hold_test_mode {} {
    set_case_analysis 0 [get_ports test_mode]
}

# Late arrival at the slow corner and early arrival at the fast one, at each register clock pin
proc register_clock_arrivals {clock} {
    set late {}
    set early {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::macros} {
            continue
        }
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    return [list $late $early]
}

proc spread {values} {
    set values [lsort -real $values]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [lindex $values 0] [expr {$total / max(1, [llength $values])}] [lindex $values end]]
}

# Worst slack, total negative slack and failing endpoints for each scene and path group
proc report_corners {stage} {
    global build
    set file [open $build/reports/${stage}_corners.txt w]
    foreach scene {slow fast} {
        foreach delay {max min} {
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            foreach group [sta::path_group_names] {
                set worst ""
                set total 0.0
                set failing 0
                foreach path_end [find_timing_paths -scenes $scene -path_delay $delay -path_group [list $group] \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    set slack [get_property $path_end slack]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                }
                if {$worst ne ""} {
                    puts $file [format "%-5s %-6s %-14s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
                        $scene $check $group $worst $total $failing]
                }
            }
        }
    }
    foreach clock [lmap object [all_clocks] {get_name $object}] {
        lassign [register_clock_arrivals $clock] late early
        lassign [spread $late] low mean high
        puts $file [format "%-12s slow late arrival  min %.3f  mean %.3f  max %.3f  spread %.3f ns" \
            $clock $low $mean $high [expr {$high - $low}]]
        lassign [spread $early] low mean high
        puts $file [format "%-12s fast early arrival min %.3f  mean %.3f  max %.3f  spread %.3f ns" \
            $clock $low $mean $high [expr {$high - $low}]]
    }
    close $file
    puts [read [set file [open $build/reports/${stage}_corners.txt]]]
    close $file
}

# Extracted wires at each corner. The nominal SPEF is written again with its capacitance unit scaled
# as sign-off does for the slow and fast extraction corners, and each scene reads its own copy.
proc read_corner_parasitics {spef} {
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        utl::error FLW 90 "$spef has no capacitance unit of 1 PF to scale"
    }
    foreach {scene scale} $::extraction_scale {
        set copy "[file rootname $spef]_$scene.spef"
        set file [open $copy w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $scene $copy
    }
}

# Layer capacitance of each scene scaled as sign-off scales its extraction corners, for the estimates
# on global routes. The nominal values are the platform's layer settings.
proc scale_layer_rc {} {
    set file [open $::rc_file]
    set text [read $file]
    close $file
    set count 0
    foreach {line kind layer resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?$} $text] {
        foreach {scene scale} $::extraction_scale {
            if {$kind eq "layer"} {
                set_layer_rc -corner $scene -layer $layer -resistance $resistance \
                    -capacitance [expr {$capacitance * $scale}]
            } else {
                set_layer_rc -corner $scene -via $layer -resistance $resistance
            }
        }
        incr count
    }
    if {$count < 5} {
        utl::error FLW 91 "$::rc_file gives $count layer settings to scale"
    }
}

source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
set scene $::env(SCENE)
set mode $::env(MODE)
set_thread_count $::env(THREADS)

# ONE CORNER
# Each corner is timed in a session of its own, so a clock's arrival at the reference registers of the
# port delays, and every generated latency, comes from that corner alone.
set cell_corner [dict get $scene_corners $scene]
set macro_corner [dict get $scene_macro_corners $scene]
set library $::env(LIBRARY)
read_liberty [dict get $cell_libraries $library]/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_$macro_corner.lib
}
read_db $build/6_final.odb
read_spef $::env(SPEF)

# The mode's SDC is read after the wires, because the port delays count from the mean clock arrival
# at the registers, which the extracted wires decide.
set ::clock_tree_built 1
read_sdc sdc/${design}_$mode.sdc

# SLACK BY PATH GROUP
set prefix $build/reports/final_${mode}_${scene}_$library
set file [open $prefix.txt w]
foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    foreach group [sta::path_group_names] {
        set worst ""
        set total 0.0
        set failing 0
        foreach path_end [find_timing_paths -path_delay $delay -path_group [list $group] \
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
            puts $file [format "%-8s %-5s %-4s %-5s %-14s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" \
                $library $mode $scene $check $group $worst $total $failing]
        }
    }
    puts $file [format "%-8s %-5s %-4s %-5s %-14s WNS %8.3f ns" $library $mode $scene $check worst [worst_slack -$delay]]
}
close $file

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

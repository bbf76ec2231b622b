# Clock arrival of every clk register by class (behind a clock gate or not), and the setup paths
# within 1 ns of failing by the classes of their launch and capture registers, at the slow corner.
#   env BLOCK=aml ODB=6_final.odb SPEF=6_final_slow.spef OUT=prefix openroad -exit -no_init runs/tools/skew_paths.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
read_liberty [dict get $cell_libraries platform]/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc sdc/${design}_func.sdc

# REGISTER CLASSES
proc register_class {iterm} {
    set net [$iterm getNet]
    for {set hops 0} {$net ne "NULL" && $hops < 16} {incr hops} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ungated
        }
        if {[[[$driver getInst] getMaster] getName] eq $::clock_gate_cell} {
            return gated
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return ungated
        }
        set net [$input getNet]
    }
    return ungated
}

set classes {}
set arrivals {}
set out [open $::env(OUT)_arrivals.tsv w]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set class macro
    } else {
        set class [register_class $iterm]
    }
    dict set classes [$inst getName] $class
    dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
    puts $out "[$inst getName]\t$class\t[get_property $pin arrival_max_rise]"
}
close $out

# NEAR-CRITICAL PATHS
set counts {}
set skews {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 1.0] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    if {[get_property $start is_port] || [get_property $end is_port]} {
        continue
    }
    set launch [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
    set capture [[sta::sta_to_db_inst [get_cells -of_objects $end]] getName]
    if {![dict exists $classes $launch] || ![dict exists $classes $capture]} {
        continue
    }
    set key "[dict get $classes $launch] to [dict get $classes $capture]"
    dict incr counts $key
    dict lappend skews $key [expr {[dict get $arrivals $capture] - [dict get $arrivals $launch]}]
}
set out [open $::env(OUT)_paths.txt w]
dict for {key count} $counts {
    set values [dict get $skews $key]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    puts $out [format "%-20s %5d paths within 1 ns, capture minus launch arrival mean %+.3f ns, min %+.3f, max %+.3f" \
        $key $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $out

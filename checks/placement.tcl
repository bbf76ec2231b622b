# TARGETS
set target_utilization 0.50
set target_aspect      1.4
set strip_ceiling      0.55                     ;# revision B utilization after the strip is ceded
set halo_width         4.0
set min_north_gap      200.0
set target_chains      8
set chains_on_clk      7
set chains_on_pclk     1
set signal_bottom      Metal1
set signal_top         Metal5
set supply_top         TopMetal1
set side_patterns {
    west  {pix_*}
    east  {res_*}
    south {trig_*}
    north {clk pclk rst_n presetn apb_* scan_en test_mode scan_in* scan_out*}
}
set side_layers {west Metal3 east Metal3 south Metal2 north Metal2}

set failures {}
set checks 0
proc report {name passed figure} {
    incr ::checks
    if {!$passed} {
        lappend ::failures $name
    }
    puts [format "%-4s  %-20s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

proc unreadable {what message} {
    puts [format "%-4s  %-20s  %s" FAIL input "cannot read $what: $message"]
    puts "placement check FAILED: an input is missing or unreadable"
    exit 1
}

proc microns {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

proc overlaps {box xa ya xb yb} {
    return [expr {[$box xMin] < $xb && $xa < [$box xMax] && [$box yMin] < $yb && $ya < [$box yMax]}]
}

proc first {items} {
    if {[llength $items] > 5} {
        return "[join [lrange $items 0 4] {, }] and [expr {[llength $items] - 5}] more"
    }
    return [join $items {, }]
}

# INPUTS
foreach variable {BLOCK BUILD_DIR ODB} {
    if {![info exists ::env($variable)]} {
        unreadable "environment" "$variable is not set"
    }
}
set design_name $::env(BLOCK)
set setup_file [expr {[info exists ::env(SETUP)] ? $::env(SETUP) : "flow/$design_name/setup.tcl"}]
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "signoff/$design_name.limits.toml"}]
set netlist_file $::env(BUILD_DIR)/1_synth.v
if {[info exists ::env(THREADS)]} {
    set_thread_count $::env(THREADS)
}

if {[catch {source $setup_file} message]} {
    unreadable $setup_file $message
}
if {[info exists base_build]} {
    set netlist_file $base_build/1_synth.v
    set die_setting $die_area
    set core_setting $core_area
}
foreach setting {core_utilization frozen_cell_area aspect_ratio place_density scan_chains signal_layers cell_lib sram_dir
    sram_corner macros flow_sdc fill_cells} {
    if {![info exists $setting]} {
        unreadable $setup_file "no setting $setting"
    }
}
if {![file readable $::env(ODB)]} {
    unreadable $::env(ODB) "no such file"
}
if {[catch {read_db $::env(ODB)} message]} {
    unreadable $::env(ODB) $message
}
if {[catch {
    read_liberty $cell_lib
    foreach macro $macros {
        read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
    }
} message]} {
    unreadable "libraries" $message
}
set limits {}
if {[catch {open $limits_file} channel]} {
    unreadable $limits_file $channel
}
set section ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*\[+([^\]]+)\]+} $line -> section]} {
        continue
    }
    if {[regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> key value]} {
        dict set limits $section.$key $value
    }
}
close $channel
foreach key {routing.top_layer routing.top_supply_layer} {
    if {![dict exists $limits $key]} {
        unreadable $limits_file "no $key"
    }
}

set db [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
    unreadable $::env(ODB) "no block"
}
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set rows [$block getRows]
if {![llength $rows]} {
    unreadable $::env(ODB) "no rows"
}
set core_site [[lindex $rows 0] getSite]
set row_dbu [$core_site getHeight]
set site_dbu [$core_site getWidth]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set core_area [expr {double($core_width) * $core_height}]

# Cell area of the synthesized netlist, reported beside the area at freeze
if {[catch {open $netlist_file} channel]} {
    unreadable $netlist_file $channel
}
set synth_area 0.0
set synth_macros 0
foreach {line master} [regexp -all -line -inline {^\s+([A-Za-z_]\w*)\s+\S+\s*\($} [read $channel]] {
    set lef [$db findMaster $master]
    if {$lef eq "NULL"} {
        close $channel
        unreadable $netlist_file "cell $master has no LEF view"
    }
    if {[$lef isBlock]} {
        incr synth_macros
    } else {
        set synth_area [expr {$synth_area + double([$lef getWidth]) * [$lef getHeight]}]
    }
}
close $channel

# INSTANCES
set macro_insts {}
set cells {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macro_insts $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in $fill_cells} {
        # Fill is not logic, so a routed database is measured without it
        continue
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$synth_macros != [llength $macro_insts]} {
    unreadable $netlist_file "$synth_macros macros against [llength $macro_insts] in the database"
}

# UTILIZATION
# The outline is sized from the cell area measured at RTL freeze and rounded to whole rows and sites,
# which bounds its utilization around the target. The design as placed or routed must stay under the
# ceiling that revision B reaches after ceding its strip.
set rounding [expr {$row_dbu / (2.0 * $core_height) + $site_dbu / (2.0 * $core_width)}]
set frozen_area [expr {$frozen_cell_area * $dbu * $dbu}]
set outline_utilization [expr {($frozen_area + $macro_area) / $core_area}]
set tolerance [expr {$target_utilization * $rounding}]
# Revision B's setup gives its outline, which is A's less the strip, and the strip's rows
set revision_b [info exists die_setting]
if {$revision_b} {
    set ceded_rows $strip_rows
    set planned_die [lmap value $die_setting {expr {round($value * $dbu)}}]
    set planned_core [lmap value $core_setting {expr {round($value * $dbu)}}]
    set outline_matches [expr {$planned_die eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        && $planned_core eq [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]}]
    report "utilization outline" [expr {$outline_utilization <= $strip_ceiling && $outline_matches}] \
        [format "%.4f from %.0f um2 of cells at RTL freeze and the macros over a %s x %s um core, at most %.2f;\
        die and core %s the setting" $outline_utilization $frozen_cell_area [microns $core_width] \
        [microns $core_height] $strip_ceiling [expr {$outline_matches ? "equal" : "differ from"}]]
} else {
    set ceded_rows 0
    report "utilization outline" [expr {abs($outline_utilization - $target_utilization) <= $tolerance
        && abs($core_utilization - $target_utilization) < 1e-9}] \
        [format "%.4f from %.0f um2 of cells at RTL freeze and the macros over a %s x %s um core, target %.2f +- %.4f,\
        setting %.2f; synthesized cells %.0f um2" $outline_utilization $frozen_cell_area [microns $core_width] \
        [microns $core_height] $target_utilization $tolerance $core_utilization [expr {$synth_area / $dbu / $dbu}]]
}

set die_width [expr {[$die xMax] - [$die xMin]}]
# Revision B is judged by the outline of A that it was cut from
set die_height [expr {[$die yMax] - [$die yMin] + $ceded_rows * $row_dbu}]
set aspect [expr {double($die_width) / $die_height}]
set aspect_tolerance [expr {$target_aspect * ($row_dbu / (2.0 * $die_height) + $site_dbu / (2.0 * $die_width))}]
report "aspect ratio" [expr {abs($aspect - $target_aspect) <= $aspect_tolerance
    && abs($aspect_ratio - $target_aspect) < 1e-9}] \
    [format "die %s x %s um%s, %.4f, target %.1f +- %.4f, setting %.2f" [microns $die_width] [microns $die_height] \
    [expr {$revision_b ? " before the strip" : ""}] $aspect $target_aspect $aspect_tolerance $aspect_ratio]

set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
report "utilization placed" [expr {$placed_utilization <= $strip_ceiling}] \
    [format "%.4f with %d cells (%.0f um2) and %d macros (%.0f um2), at most %.2f (revision B ceiling)" \
    $placed_utilization [llength $cells] [expr {$cell_area / $dbu / $dbu}] [llength $macro_insts] \
    [expr {$macro_area / $dbu / $dbu}] $strip_ceiling]

# Free row area, less the hard blockages that lie on rows
set row_area 0.0
foreach row $rows {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set hard_blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend hard_blockages $box
    foreach row $rows {
        set row_box [$row getBBox]
        set dx [expr {min([$box xMax], [$row_box xMax]) - max([$box xMin], [$row_box xMin])}]
        set dy [expr {min([$box yMax], [$row_box yMax]) - max([$box yMin], [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set row_area [expr {$row_area - double($dx) * $dy}]
        }
    }
}
set free_utilization [expr {$cell_area / $row_area}]
report "placement density" [expr {$place_density >= $free_utilization && $place_density <= 1.0}] \
    [format "setting %.2f, cells fill %.4f of the free row area (%.0f um2)" $place_density $free_utilization \
    [expr {$row_area / $dbu / $dbu}]]

# MACRO SET
set banks {}
set line_buffers {}
set template_srams {}
set fit_srams {}
foreach inst $macro_insts {
    set name [$inst getName]
    switch -glob [[$inst getMaster] getName] {
        RM_IHPSG13_2P_256x32* {
            lappend line_buffers $inst
        }
        RM_IHPSG13_1P_64x64* {
            lappend fit_srams $inst
        }
        RM_IHPSG13_1P_256x64* {
            if {[regexp {bank_([fm])([0-3])} $name -> store index]} {
                dict set banks $store$index $inst
            } elseif {[string match -nocase *templ* $name]} {
                lappend template_srams $inst
            }
        }
    }
}
set macro_set_complete [expr {[dict size $banks] == 8 && [llength $line_buffers] == 2
    && [llength $template_srams] == 1 && [llength $fit_srams] == 1 && [llength $macro_insts] == 12}]
report "macro set" $macro_set_complete \
    [format "%d banks (%s), %d line buffers, %d template, %d fit SRAM, %d macros in all" [dict size $banks] \
    [lsort [dict keys $banks]] [llength $line_buffers] [llength $template_srams] [llength $fit_srams] \
    [llength $macro_insts]]
if {!$macro_set_complete} {
    puts "placement check FAILED: the macro set is incomplete, so the macro checks cannot run"
    exit 1
}

# KEEP-OUTS
set halo [expr {round($halo_width * $dbu)}]
set intruders {}
set covering 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macro_insts {
        set macro_box [$macro getBBox]
        if {[overlaps $box [expr {[$macro_box xMin] - $halo}] [expr {[$macro_box yMin] - $halo}] \
                [expr {[$macro_box xMax] + $halo}] [expr {[$macro_box yMax] + $halo}]]} {
            lappend intruders "[$inst getName] at ([microns [$box xMin]], [microns [$box yMin]]) by [$macro getName]"
            if {[overlaps $box [$macro_box xMin] [$macro_box yMin] [$macro_box xMax] [$macro_box yMax]]} {
                incr covering
            }
            break
        }
    }
}
report "macro halos" [expr {![llength $intruders]}] \
    [format "%d cells within %.1f um of a macro, %d of them over the macro%s" [llength $intruders] $halo_width \
    $covering [expr {[llength $intruders] ? ": [first $intruders]" : ""}]]

set back_figures {}
set back_passed 1
foreach store {f m} {
    set lower [[dict get $banks ${store}1] getBBox]
    set upper [[dict get $banks ${store}2] getBBox]
    set xa [expr {min([$lower xMin], [$upper xMin])}]
    set xb [expr {max([$lower xMax], [$upper xMax])}]
    set ya [$lower yMax]
    set yb [$upper yMin]
    set covered 0
    foreach box $hard_blockages {
        if {[$box xMin] <= $xa && [$box xMax] >= $xb && [$box yMin] <= $ya && [$box yMax] >= $yb} {
            set covered 1
        }
    }
    set inside 0
    foreach inst $cells {
        if {[overlaps [$inst getBBox] $xa $ya $xb $yb]} {
            incr inside
        }
    }
    if {!$covered || $inside || $yb <= $ya} {
        set back_passed 0
    }
    lappend back_figures [format "%s gap %s um %s with %d cells in it" [string toupper $store] \
        [microns [expr {$yb - $ya}]] [expr {$covered ? "blocked" : "not blocked"}] $inside]
}
report "pair backs" $back_passed [join $back_figures {; }]

# The strip that revision B cedes, as the floorplan derives it from the outline utilization
# In revision B the strip is derived from A's core, and nothing may lie below B's core edge.
set a_core_height [expr {$core_height + $ceded_rows * $row_dbu}]
set a_utilization [expr {($frozen_area + $macro_area) / (double($core_width) * $a_core_height)}]
set strip_rows [expr {int(floor($a_core_height * (1 - $a_utilization / $strip_ceiling) / $row_dbu))}]
if {$revision_b} {
    set band_top [$core yMin]
} else {
    set band_top [expr {[$core yMin] + $strip_rows * $row_dbu}]
}
set remaining_area [expr {double($core_width) * ($a_core_height - $strip_rows * $row_dbu)}]
set strip_utilization [expr {($frozen_area + $macro_area) / $remaining_area}]
set strip_placed [expr {($cell_area + $macro_area) / $remaining_area}]
set band_macros {}
set lowest_macro [$core yMax]
foreach inst $macro_insts {
    set lowest_macro [expr {min($lowest_macro, [[$inst getBBox] yMin])}]
    if {[[$inst getBBox] yMin] < $band_top} {
        lappend band_macros [$inst getName]
    }
}
set band_cells {}
foreach inst $cells {
    if {[[$inst getBBox] yMin] < $band_top} {
        lappend band_cells [$inst getName]
    }
}
set band_pins {}
set lowest_pin [$die yMax]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] > [$die xMin] && [$box xMax] < [$die xMax]} {
                continue
            }
            set lowest_pin [expr {min($lowest_pin, [$box yMin])}]
            if {[$box yMin] < $band_top} {
                lappend band_pins [$bterm getName]
            }
        }
    }
}
report "strip band" [expr {$strip_rows > 0 && ![llength $band_macros] && ![llength $band_pins]
    && ![llength $band_cells] && (!$revision_b || $strip_rows == $ceded_rows)}] \
    [format "%d rows (%s um, up to y = %s), revision B at %.4f at freeze and %.4f as placed; %d macros, %d\
    cells and %d west or east pins in it, lowest macro at y = %s, lowest side pin at y = %s%s" $strip_rows \
    [microns [expr {$strip_rows * $row_dbu}]] [microns $band_top] $strip_utilization $strip_placed \
    [llength $band_macros] [llength $band_cells] [llength $band_pins] [microns $lowest_macro] [microns $lowest_pin] \
    [expr {[llength $band_macros] + [llength $band_cells] + [llength $band_pins]
        ? ": [first [concat $band_macros $band_cells $band_pins]]" : ""}]]

# PINS
set wrong_side {}
set no_side {}
set off_edge {}
set wrong_layer {}
set unplaced {}
set side_extra {}
set side_counts {west 0 east 0 south 0 north 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set planned ""
    foreach {side patterns} $side_patterns {
        foreach pattern $patterns {
            if {$planned eq "" && [string match $pattern $name]} {
                set planned $side
            }
        }
    }
    if {$planned eq ""} {
        lappend no_side $name
    }
    set boxes {}
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        lappend boxes {*}[$pin getBoxes]
    }
    if {[llength $boxes] != 1} {
        lappend unplaced "$name ([llength $boxes] shapes)"
        continue
    }
    set box [lindex $boxes 0]
    set side ""
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    }
    if {$side eq "" || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin]
        || [$box yMax] > [$die yMax]} {
        lappend off_edge "$name at ([microns [$box xMin]], [microns [$box yMin]])"
        continue
    }
    dict incr side_counts $side
    if {$planned ne "" && $side ne $planned} {
        lappend wrong_side "$name on $side, planned $planned"
    }
    if {$side in {west east} && $planned ni {west east}} {
        lappend side_extra "$name on $side"
    }
    set layer [[$box getTechLayer] getName]
    if {$layer ne [dict get $side_layers $side]} {
        lappend wrong_layer "$name on $layer"
    }
}
report "pin sides" [expr {![llength $wrong_side] && ![llength $no_side]}] \
    [format "west %d, east %d, south %d, north %d; %d on the wrong side, %d with no planned side%s" \
    [dict get $side_counts west] [dict get $side_counts east] [dict get $side_counts south] \
    [dict get $side_counts north] [llength $wrong_side] [llength $no_side] \
    [expr {[llength $wrong_side] + [llength $no_side] ? ": [first [concat $wrong_side $no_side]]" : ""}]]
report "west and east pins" [expr {![llength $side_extra]}] \
    [format "%d pins other than pix_* and res_*%s" [llength $side_extra] \
    [expr {[llength $side_extra] ? ": [first $side_extra]" : ""}]]
report "pins on die edge" [expr {![llength $off_edge] && ![llength $unplaced]}] \
    [format "%d off the die edge, %d without exactly one placed shape%s" [llength $off_edge] [llength $unplaced] \
    [expr {[llength $off_edge] + [llength $unplaced] ? ": [first [concat $off_edge $unplaced]]" : ""}]]
report "pin layers" [expr {![llength $wrong_layer]}] \
    [format "%d pins off Metal3 (west, east) or Metal2 (south, north)%s" [llength $wrong_layer] \
    [expr {[llength $wrong_layer] ? ": [first $wrong_layer]" : ""}]]

# MACROS
set grid [$tech getManufacturingGrid]
set loose {}
set turned {}
set outside {}
set off_grid {}
set overlapping {}
foreach inst $macro_insts {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend turned "$name [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
        lappend outside $name
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend off_grid "$name at ([microns $x], [microns $y])"
    }
    foreach other $macro_insts {
        if {$other ne $inst && [string compare [$other getName] $name] > 0
            && [overlaps $box {*}[list [[$other getBBox] xMin] [[$other getBBox] yMin] [[$other getBBox] xMax] \
                [[$other getBBox] yMax]]]} {
            lappend overlapping "$name and [$other getName]"
        }
    }
}
report "macros fixed" [expr {![llength $loose]}] \
    [format "%d of %d not fixed%s" [llength $loose] [llength $macro_insts] \
    [expr {[llength $loose] ? ": [first $loose]" : ""}]]
report "macro orientation" [expr {![llength $turned]}] \
    [format "%d of %d not R0 or MX%s" [llength $turned] [llength $macro_insts] \
    [expr {[llength $turned] ? ": [first $turned]" : ""}]]
report "macros in core" [expr {![llength $outside] && ![llength $overlapping]}] \
    [format "%d outside the core, %d overlapping pairs%s" [llength $outside] [llength $overlapping] \
    [expr {[llength $outside] + [llength $overlapping] ? ": [first [concat $outside $overlapping]]" : ""}]]
report "macro grid" [expr {![llength $off_grid]}] \
    [format "%d off the %d nm manufacturing grid%s" [llength $off_grid] $grid \
    [expr {[llength $off_grid] ? ": [first $off_grid]" : ""}]]

# Facing pairs, lower bank flipped and upper bank unrotated, F on the west and M on the east
set pair_faults {}
set channels {}
set bank_top 0
foreach store {f m} {
    set store_x [[[dict get $banks ${store}0] getBBox] xMin]
    foreach index {0 1 2 3} {
        set inst [dict get $banks $store$index]
        set box [$inst getBBox]
        set bank_top [expr {max($bank_top, [$box yMax])}]
        set expected [lindex {MX R0 MX R0} $index]
        if {[$inst getOrient] ne $expected} {
            lappend pair_faults "$store$index [$inst getOrient], planned $expected"
        }
        if {[$box xMin] != $store_x} {
            lappend pair_faults "$store$index not in line with ${store}0"
        }
        if {$index > 0 && [$box yMin] < [[[dict get $banks $store[expr {$index - 1}]] getBBox] yMax]} {
            lappend pair_faults "$store$index not above $store[expr {$index - 1}]"
        }
    }
    foreach pair {0 2} {
        lappend channels [microns [expr {[[[dict get $banks $store[expr {$pair + 1}]] getBBox] yMin]
            - [[[dict get $banks $store$pair] getBBox] yMax]}]]
    }
}
if {[[[dict get $banks f0] getBBox] xMin] != [$core xMin]} {
    lappend pair_faults "store F off the west core edge"
}
if {[$core xMax] - [[[dict get $banks m0] getBBox] xMax] >= $site_dbu} {
    lappend pair_faults "store M off the east core edge"
}
report "bank pairs" [expr {![llength $pair_faults]}] \
    [format "channels %s um%s" [join $channels /] \
    [expr {[llength $pair_faults] ? "; [first $pair_faults]" : ""}]]

# Line buffers stacked at the north-west corner, template over fit SRAM at the north-east
set corner_faults {}
set line_buffers [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $line_buffers]
lassign $line_buffers upper_buffer lower_buffer
foreach inst $line_buffers expected {R0 MX} {
    if {[$inst getOrient] ne $expected} {
        lappend corner_faults "[$inst getName] [$inst getOrient], planned $expected"
    }
    if {[[$inst getBBox] xMin] != [$core xMin]} {
        lappend corner_faults "[$inst getName] off the west core edge"
    }
}
if {[$core yMax] - [[$upper_buffer getBBox] yMax] >= $row_dbu} {
    lappend corner_faults "[$upper_buffer getName] off the north core edge"
}
if {[[$lower_buffer getBBox] yMin] < $bank_top} {
    lappend corner_faults "[$lower_buffer getName] below the bank stacks"
}
set template [lindex $template_srams 0]
set fit [lindex $fit_srams 0]
foreach inst [list $template $fit] {
    if {[$inst getOrient] ne "R0"} {
        lappend corner_faults "[$inst getName] [$inst getOrient], planned R0"
    }
    if {[$core xMax] - [[$inst getBBox] xMax] >= $site_dbu} {
        lappend corner_faults "[$inst getName] off the east core edge"
    }
}
if {[$core yMax] - [[$template getBBox] yMax] >= $row_dbu} {
    lappend corner_faults "[$template getName] off the north core edge"
}
if {[[$fit getBBox] yMax] > [[$template getBBox] yMin] || [[$fit getBBox] yMin] < $bank_top} {
    lappend corner_faults "[$fit getName] not between the template SRAM and the bank stacks"
}
report "north corners" [expr {![llength $corner_faults]}] \
    [format "line buffers %s/%s at (%s, %s), template/fit %s/%s at (%s, %s)%s" \
    [$upper_buffer getOrient] [$lower_buffer getOrient] [microns [[$lower_buffer getBBox] xMin]] \
    [microns [[$lower_buffer getBBox] yMin]] [$template getOrient] [$fit getOrient] \
    [microns [[$fit getBBox] xMin]] [microns [[$fit getBBox] yMin]] \
    [expr {[llength $corner_faults] ? "; [first $corner_faults]" : ""}]]

set west_edge [expr {max([[$upper_buffer getBBox] xMax], [[$lower_buffer getBBox] xMax])}]
set east_edge [expr {min([[$template getBBox] xMin], [[$fit getBBox] xMin])}]
set north_gap [expr {($east_edge - $west_edge) / double($dbu)}]
report "north gap" [expr {$north_gap >= $min_north_gap}] \
    [format "%.2f um between line buffers and template SRAM, at least %.0f um" $north_gap $min_north_gap]

# SCAN
# Synchronizer stages are scanned like every other flop and only kept off the chain ends, so no flop
# is exempt here.
set registers [all_registers -edge_triggered]
set scan_flops {}
set plain_flops {}
foreach register $registers {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell ne "NULL" && [$cell test_cell] ne "NULL"} {
        lappend scan_flops $inst
    } else {
        lappend plain_flops "[$inst getName] ([[$inst getMaster] getName])"
    }
}
set flop_count [expr {[llength $scan_flops] + [llength $plain_flops]}]
report "scan flops" [expr {$flop_count && ![llength $plain_flops]}] \
    [format "%d of %d flops are scan cells%s" [llength $scan_flops] $flop_count \
    [expr {[llength $plain_flops] ? ", plain: [first $plain_flops]" : ""}]]
report "chain setting" [expr {$scan_chains == $target_chains}] \
    [format "scan_chains %s, planned %d" $scan_chains $target_chains]

# Scan pins of each scan cell from its test cell
set scan_pins {}
foreach inst $scan_flops {
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_pins $master]} {
        continue
    }
    set ports [dict create input "" enable "" output ""]
    set iterator [[[sta::find_liberty_cell $master] test_cell] liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port scan_signal_type] in {input enable output}} {
            dict set ports [$port scan_signal_type] [$port name]
        }
    }
    $iterator finish
    dict set scan_pins $master $ports
}
set stitched_inputs 0
foreach inst $scan_flops {
    set si [$inst findITerm [dict get $scan_pins [[$inst getMaster] getName] input]]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        incr stitched_inputs
    }
}
set scan_ports {}
set port_loads 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} {
        dict set scan_ports $direction$index $bterm
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[lsearch -exact $scan_flops [$iterm getInst]] >= 0} {
                    incr port_loads
                }
            }
        }
    }
}

# Next scan input on a net, looking through buffers and inverters only
proc chain_successors {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $::scan_pins $master]
                && [[$iterm getMTerm] getName] eq [dict get $::scan_pins $master input]} {
                lappend found [list flop $inst]
                continue
            }
            set cell [sta::find_liberty_cell $master]
            if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

if {$stitched_inputs == 0 && $port_loads == 0} {
    puts [format "%-4s  %-20s  %s" "----" "chain stitching" "NOT CHECKED: the chains are not stitched yet\
        (no scan input of the [llength $scan_flops] scan cells and no scan_in port is connected), so chain\
        count, clocks and ends were not checked"]
} else {
    if {[catch {read_sdc $flow_sdc} message]} {
        unreadable $flow_sdc $message
    }
    set clock_of {}
    foreach clock {clk pclk} {
        foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
            dict lappend clock_of [[sta::sta_to_db_inst $register] getName] $clock
        }
    }
    set chain_faults {}
    set chain_figures {}
    set on_chain {}
    set clock_chains {clk 0 pclk 0}
    for {set index 0} {$index < $target_chains} {incr index} {
        if {![dict exists $scan_ports in$index] || [[dict get $scan_ports in$index] getNet] eq "NULL"} {
            lappend chain_faults "scan_in\[$index\] missing or unconnected"
            continue
        }
        set net [[dict get $scan_ports in$index] getNet]
        set length 0
        set clocks {}
        set last ""
        set end ""
        while {$end eq ""} {
            set successors [chain_successors $net]
            set from [expr {$last eq "" ? "its port" : [$last getName]}]
            if {![llength $successors]} {
                set end "stops after $from"
                break
            }
            if {[llength $successors] > 1} {
                set end "branches to [llength $successors] loads after $from"
                break
            }
            lassign [lindex $successors 0] kind target
            if {$kind eq "port"} {
                set end $target
                break
            }
            if {[dict exists $on_chain [$target getName]]} {
                set end "meets [$target getName] a second time"
                break
            }
            dict set on_chain [$target getName] $index
            incr length
            set flop_clocks none
            if {[dict exists $clock_of [$target getName]]} {
                set flop_clocks [dict get $clock_of [$target getName]]
            }
            foreach clock $flop_clocks {
                if {$clock ni $clocks} {
                    lappend clocks $clock
                }
            }
            set last $target
            set output [$target findITerm [dict get $scan_pins [[$target getMaster] getName] output]]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                set end "stops at [$target getName]"
                break
            }
            set net [$output getNet]
        }
        lappend chain_figures "$index: $length [join $clocks +]"
        if {![string match scan_out* $end]} {
            lappend chain_faults "chain $index $end"
        }
        if {[llength $clocks] != 1 || $clocks ni {clk pclk}} {
            lappend chain_faults "chain $index on [join $clocks { and }]"
        } else {
            dict incr clock_chains $clocks
        }
        if {$last ne "" && [regexp {_sync[^.]*\.stage1} [$last getName]]} {
            lappend chain_faults "chain $index ends on synchronizer stage [$last getName]"
        }
    }
    set enables 0
    foreach inst $scan_flops {
        set se [$inst findITerm [dict get $scan_pins [[$inst getMaster] getName] enable]]
        if {$se eq "NULL" || [$se getNet] eq "NULL"} {
            incr enables
        }
    }
    if {[dict size $on_chain] != [llength $scan_flops]} {
        lappend chain_faults "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan cells on no chain"
    }
    if {$enables} {
        lappend chain_faults "$enables scan enables unconnected"
    }
    if {[dict get $clock_chains clk] != $chains_on_clk || [dict get $clock_chains pclk] != $chains_on_pclk} {
        lappend chain_faults "[dict get $clock_chains clk] chains on clk and [dict get $clock_chains pclk] on pclk,\
            planned $chains_on_clk and $chains_on_pclk"
    }
    report "chain stitching" [expr {![llength $chain_faults]}] \
        [format "%s; %d of %d scan cells on a chain%s" [join $chain_figures {, }] [dict size $on_chain] \
        [llength $scan_flops] [expr {[llength $chain_faults] ? "; [first $chain_faults]" : ""}]]
}

# ROUTING LAYERS
if {![regexp {^(\w+)-(\w+)$} $signal_layers -> setting_bottom setting_top]} {
    set setting_bottom ""
    set setting_top ""
}
set level_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set level_names [$layer getRoutingLevel] [$layer getName]
    }
}
set stored_bottom [expr {[dict exists $level_names [$block getMinRoutingLayer]] ?
    [dict get $level_names [$block getMinRoutingLayer]] : "none"}]
set stored_top [expr {[dict exists $level_names [$block getMaxRoutingLayer]] ?
    [dict get $level_names [$block getMaxRoutingLayer]] : "none"}]
report "signal layers" [expr {$setting_bottom eq $signal_bottom && $setting_top eq $signal_top
    && $stored_bottom eq $signal_bottom && $stored_top eq $signal_top}] \
    [format "setting %s, database %s-%s, planned %s-%s" $signal_layers $stored_bottom $stored_top \
    $signal_bottom $signal_top]

# The limits' top layers must match the settings, the grid's own wiring and the pins
proc level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    return [expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}]
}
set grid_top ""
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && ($grid_top eq "" || [level [[$wire getTechLayer] getName]] > [level $grid_top])} {
                set grid_top [[$wire getTechLayer] getName]
            }
        }
    }
}
set supply_pin_layers {}
set signal_pin_top ""
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ni $supply_pin_layers} {
                    lappend supply_pin_layers $layer
                }
            } elseif {$signal_pin_top eq "" || [level $layer] > [level $signal_pin_top]} {
                set signal_pin_top $layer
            }
        }
    }
}
set limit_top [dict get $limits routing.top_layer]
set limit_supply [dict get $limits routing.top_supply_layer]
report "top layers" [expr {$limit_top eq $signal_top && $limit_top eq $setting_top && $limit_top eq $stored_top
    && [level $signal_pin_top] <= [level $limit_top] && $limit_supply eq $supply_top && $grid_top eq $limit_supply
    && $supply_pin_layers eq [list $limit_supply]}] \
    [format "limits %s and %s, setting top %s, highest signal pin %s, grid up to %s, supply pins on %s" \
    $limit_top $limit_supply $setting_top $signal_pin_top [expr {$grid_top eq "" ? "none" : $grid_top}] \
    [expr {[llength $supply_pin_layers] ? [join $supply_pin_layers /] : "none"}]]

# RESULT
if {[llength $failures]} {
    puts "placement check FAILED: [llength $failures] of $checks checks ([join $failures {, }])"
    exit 1
}
puts "placement check passed: $checks checks"

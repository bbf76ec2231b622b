set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
    return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

# MACRO QUERY
set banks {}
set line_buffers {}
set template_srams {}
set fit_srams {}
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set name [$inst getName]
    switch -glob [$master getName] {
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
if {[dict size $banks] != 8 || [llength $line_buffers] != 2 || [llength $template_srams] != 1
    || [llength $fit_srams] != 1} {
    utl::error FLW 10 "expected banks f0..f3 and m0..m3, two line buffers, one template and one fit SRAM;\
        found [dict keys $banks], [llength $line_buffers], [llength $template_srams], [llength $fit_srams]"
}
set line_buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $line_buffers]

# OUTLINE
# The die is aspect_ratio times wider than tall, and the core inside the margins holds cells and macros
# at core_utilization. The margins are whole sites and rows, so the core starts on the track grid.
# The cell area is the one measured at RTL freeze, which fixes the outline.
set core_area [expr {($frozen_cell_area + $macro_area) / $core_utilization}]
set linear [expr {2 * $margin_x + 2 * $aspect_ratio * $margin_y}]
set die_height [expr {($linear + sqrt($linear ** 2 - 4 * $aspect_ratio * (4 * $margin_x * $margin_y - $core_area)))
    / (2 * $aspect_ratio)}]
set core_rows [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_width [snap [expr {$aspect_ratio * $die_height - 2 * $margin_x + $site_width / 2}] $site_width]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set die_width [expr {$x1 + $margin_x}]
set die_height [expr {$y1 + $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list $x0 $y0 $x1 $y1]
set utilization [expr {($frozen_cell_area + $macro_area) / ($core_width * $core_height)}]
utl::info FLW 11 [format "die %.2f x %.2f um, core %.2f x %.2f um (%d rows), utilization %.4f" \
    $die_width $die_height $core_width $core_height $core_rows $utilization]

# TRACKS
# Tracks follow the cells' pin grid on every signal layer, not the layers' own pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers

# STRIP BAND
# Revision B cedes the bottom rows that bring utilization to strip_utilization. They take no macro and
# no west or east pin here, so B keeps every macro and side pin where A has it.
set strip_rows [expr {int(floor($core_height * (1 - $utilization / $strip_utilization) / $row_height))}]
set band_top [expr {$y0 + $strip_rows * $row_height}]
utl::info FLW 12 [format "strip band %d rows, %.2f um" $strip_rows [expr {$band_top - $y0}]]

# The band takes no cell either, so B has only the south pins' wires to move. Without the blockage the
# placer put the south port buffers and their repeaters in its two lowest rows.
create_blockage -region [list $x0 $y0 $x1 $band_top]

# MACRO PLACEMENT
set bank_width 784.48
set bank_height 118.78
set lb_width 702.83
set lb_height 136.97
set channel 70.0                                ;# between the two macros of a facing pair
# The bank channels hold the bank registers, the write data copies, half of each rotate network and
# the SRAM hold cells, and no vertical route crosses an SRAM, so they are wider than the plan's 70 um.
set bank_channel 110.0
set pair_gap 25.0                               ;# between the backs of two pairs
set stack_clearance 20.0                        ;# from the strip band to the lowest bank

# Stores F (west) and M (east). Each pair has its lower bank flipped (pins up) and its upper bank
# unrotated (pins down), so both face their channel.
set stack_bottom [snap [expr {$band_top + $stack_clearance - $y0}] $row_height]
set stack_bottom [expr {$y0 + $stack_bottom}]
set pair_pitch [expr {2 * $bank_height + $bank_channel + $pair_gap}]
set bank_y [list \
    $stack_bottom \
    [expr {$stack_bottom + $bank_height + $bank_channel}] \
    [expr {$stack_bottom + $pair_pitch}] \
    [expr {$stack_bottom + $pair_pitch + $bank_height + $bank_channel}]]
set bank_orient {MX R0 MX R0}
set store_x [dict create f $x0 m [expr {$x0 + [snap [expr {$core_width - $bank_width}] $site_width]}]]
foreach store {f m} {
    foreach index {0 1 2 3} {
        place_macro -macro_name [[dict get $banks $store$index] getName] -location \
            [list [dict get $store_x $store] [lindex $bank_y $index]] -orientation [lindex $bank_orient $index] -exact
    }
}
set stack_top [expr {[lindex $bank_y 3] + $bank_height}]

# Line buffers at the north-west corner, LB0 pins down over LB1 pins up
set lb0_y [expr {$y0 + [snap [expr {$core_height - $lb_height}] $row_height]}]
set lb1_y [expr {$y0 + [snap [expr {$lb0_y - $y0 - $channel - $lb_height}] $row_height]}]
place_macro -macro_name [[lindex $line_buffers 0] getName] -location [list $x0 $lb0_y] -orientation R0 -exact
place_macro -macro_name [[lindex $line_buffers 1] getName] -location [list $x0 $lb1_y] -orientation MX -exact

# Template SRAM at the north-east corner, the fit SRAM below it across the template's channel
set tpl_x [expr {$x0 + [snap [expr {$core_width - $bank_width}] $site_width]}]
set tpl_y [expr {$y0 + [snap [expr {$core_height - $bank_height}] $row_height]}]
set fit_height 64.36
set fit_y [expr {$y0 + [snap [expr {$tpl_y - $y0 - $channel - $fit_height}] $row_height]}]
place_macro -macro_name [[lindex $template_srams 0] getName] -location [list $tpl_x $tpl_y] -orientation R0 -exact
place_macro -macro_name [[lindex $fit_srams 0] getName] -location [list $tpl_x $fit_y] -orientation R0 -exact

set north_gap_left [expr {$x0 + $lb_width}]
set north_gap_right $tpl_x
if {$north_gap_right - $north_gap_left < 200.0} {
    utl::error FLW 13 [format "north gap %.1f um is under 200 um" [expr {$north_gap_right - $north_gap_left}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ROWS AND KEEP-OUTS
# Rows are cut under every macro and a halo around it, so no cell blocks a macro pin.
set halo 4.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# The backs of two pairs leave a strip too thin for useful logic
set f_x1 [expr {$x0 + $bank_width}]
set m_x0 [dict get $store_x m]
foreach {xa xb} [list $x0 $f_x1 $m_x0 $x1] {
    create_blockage -region [list $xa [expr {[lindex $bank_y 1] + $bank_height}] $xb [lindex $bank_y 2]]
}

# Soft blockages at the inner mouths of the channels keep global placement from packing the exits
set mouth 30.0
foreach pair {0 2} {
    set ya [expr {[lindex $bank_y $pair] + $bank_height}]
    set yb [lindex $bank_y [expr {$pair + 1}]]
    create_blockage -soft -region [list [expr {$f_x1 - $mouth}] $ya [expr {$f_x1 + $mouth}] $yb]
    create_blockage -soft -region [list [expr {$m_x0 - $mouth}] $ya [expr {$m_x0 + $mouth}] $yb]
}
create_blockage -soft -region [list [expr {$x0 + $lb_width - $mouth}] [expr {$lb1_y + $lb_height}] \
    [expr {$x0 + $lb_width + $mouth}] $lb0_y]
create_blockage -soft -region [list [expr {$tpl_x - $mouth}] [expr {$fit_y + $fit_height}] \
    [expr {$tpl_x + $mouth}] $tpl_y]

# PINS
# West and east pins sit on Metal3 between the macros, north and south pins on Metal2. Each group is
# centred in its span at a pitch of whole tracks, so a shorter outline keeps the west, north and east coordinates.
set side_patterns {
    west  {pix_*}
    east  {res_*}
    south {trig_*}
    north {scan_in* scan_en test_mode rst_n clk pclk presetn apb_* scan_out*}
}
set spans [dict create \
    west  [list $stack_top $lb1_y] \
    east  [list $stack_top $fit_y] \
    south [list $f_x1 $m_x0] \
    north [list $north_gap_left $north_gap_right]]
set pitches {west 12 east 12 south 10 north 10}       ;# in tracks, shrunk where a span is short
set placed {}
set names {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend names [$bterm getName]
    }
}
set names [lsort -dictionary $names]
foreach {side patterns} $side_patterns {
    set ports {}
    foreach pattern $patterns {
        foreach name $names {
            if {[string match $pattern $name] && ![dict exists $placed $name]} {
                lappend ports $name
                dict set placed $name $side
            }
        }
    }
    set grid [expr {$side in {west east} ? 0.42 : $site_width}]
    lassign [dict get $spans $side] low high
    set tracks [dict get $pitches $side]
    while {$tracks > 2 && $grid * $tracks * ([llength $ports] - 1) > $high - $low} {
        incr tracks -1
    }
    set pitch [expr {$grid * $tracks}]
    set length [expr {$pitch * ([llength $ports] - 1)}]
    if {$length > $high - $low} {
        utl::error FLW 14 "$side pins need $length um, the span has [expr {$high - $low}] um"
    }
    set start [snap [expr {($low + $high - $length) / 2}] $grid]
    foreach port $ports {
        switch $side {
            west  { place_pin -pin_name $port -layer Metal3 -location [list 0 $start] -pin_size {1.0 0.4} -force_to_die_boundary }
            east  { place_pin -pin_name $port -layer Metal3 -location [list $die_width $start] -pin_size {1.0 0.4} -force_to_die_boundary }
            south { place_pin -pin_name $port -layer Metal2 -location [list $start 0] -pin_size {0.4 1.0} -force_to_die_boundary }
            north { place_pin -pin_name $port -layer Metal2 -location [list $start $die_height] -pin_size {0.4 1.0} -force_to_die_boundary }
        }
        set start [expr {$start + $pitch}]
    }
}
foreach name $names {
    if {![dict exists $placed $name]} {
        utl::error FLW 15 "port $name has no side"
    }
}

# POWER GRID
# Metal1 rails join TopMetal1 straps directly. Metal5 straps lie mid-row, clear of the rail vias, and
# cross the upright Metal4 supply bars of every SRAM through a macro grid whose pitch is under the
# shortest bar (the 19 um VDDARRAY! bar of the 64 x 64 SRAM), whatever the macro's place.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 75.6 -spacing 35.8 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -spacing 33.8 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name sram -cells $macros -orient {R0 MX} -halo {2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -spacing 5.56 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

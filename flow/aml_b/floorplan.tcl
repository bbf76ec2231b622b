set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set strip_height [expr {$strip_rows * round($row_height * $dbu)}]
set strip_top [expr {[$core yMin] + $strip_height}]
set die_bottom [expr {[$die yMin] + $strip_height}]

# OUTLINE
# The outline of the setup must be A's less the strip at the south
set new_die [list [$die xMin] $die_bottom [$die xMax] [$die yMax]]
set new_core [list [$core xMin] $strip_top [$core xMax] [$core yMax]]
foreach {name derived setting} [list die $new_die $die_area core $new_core $core_area] {
    set expected [lmap value $setting {expr {round($value * $dbu)}}]
    if {$expected ne $derived} {
        utl::error FLW 120 "$name area $setting um of the setup differs from A's less $strip_rows rows\
            ([lmap value $derived {expr {$value / double($dbu)}}] um)"
    }
}

# STRIP CONTENTS
# Only fill may lie in the strip. Any other cell would need a new place, which is a change of the
# placement that this script does not make.
set strip_fill {}
set strip_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getBBox] yMin] >= $strip_top} {
        continue
    }
    if {[[$inst getMaster] getName] in $fill_cells} {
        lappend strip_fill $inst
    } else {
        lappend strip_cells "[$inst getName] ([[$inst getMaster] getName])"
    }
}
# A keeps cells out of the strip with a placement blockage over it, which goes with the strip
set strip_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] <= $strip_top} {
        lappend strip_blockages $blockage
    } elseif {[$box yMin] < $strip_top} {
        lappend strip_cells "a blockage up to y = [expr {[$box yMax] / double($dbu)}] um"
    }
}
if {[llength $strip_cells]} {
    utl::error FLW 121 "[llength $strip_cells] objects other than fill lie in the strip below\
        y = [expr {$strip_top / double($dbu)}] um: [join [lrange $strip_cells 0 29] {, }]"
}
foreach inst $strip_fill {
    odb::dbInst_destroy $inst
}
foreach blockage $strip_blockages {
    odb::dbBlockage_destroy $blockage
}
utl::info FLW 122 "[llength $strip_fill] fill cells and [llength $strip_blockages] blockages removed from the strip"

# ROWS
set row_levels {}
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y < $strip_top} {
        dict set row_levels $y 1
        odb::dbRow_destroy $row
    }
}
if {[dict size $row_levels] != $strip_rows} {
    utl::error FLW 123 "the strip holds [dict size $row_levels] rows, $strip_rows expected"
}

$block setDieArea [odb::new_Rect {*}$new_die]
$block setCoreArea [odb::new_Rect {*}$new_core]
utl::info FLW 124 [format "die (%.2f, %.2f) to (%.2f, %.2f) um, core (%.2f, %.2f) to (%.2f, %.2f) um, %d rows removed" \
    {*}[lmap value [concat $new_die $new_core] {expr {$value / double($dbu)}}] $strip_rows]

# TRACKS
# Tracks at or below the new die edge are dropped, so every other track stays where A has it
foreach grid [$block getTrackGrids] {
    set layer [$grid getTechLayer]
    set patterns_x {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
        lappend patterns_x [$grid getGridPatternX $index]
    }
    set patterns_y {}
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
        lappend patterns_y [$grid getGridPatternY $index]
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach pattern $patterns_x {
        $grid addGridPatternX {*}$pattern
    }
    foreach pattern $patterns_y {
        lassign $pattern origin count step
        set dropped [expr {$origin > $die_bottom ? 0 : ($die_bottom - $origin) / $step + 1}]
        $grid addGridPatternY [expr {$origin + $dropped * $step}] [expr {$count - $dropped}] $step
    }
}

# SOUTH PINS
# The trigger pins move up onto the new south edge with their x, layer and shape unchanged
set reroute_nets {}
set moved_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set on_edge 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box yMin] == [$die yMin]} {
                set on_edge 1
            }
        }
    }
    if {$on_edge != [string match trig_* $name]} {
        utl::error FLW 125 "pin $name is [expr {$on_edge ? "" : "not "}]on A's south edge"
    }
    if {!$on_edge} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set status [$pin getPlacementStatus]
        set shapes [lmap box [$pin getBoxes] {
            list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            lassign $shape layer xa ya xb yb
            odb::dbBox_create $pin $layer $xa [expr {$ya + $strip_height}] $xb [expr {$yb + $strip_height}]
        }
        $pin setPlacementStatus $status
    }
    incr moved_pins
    dict set reroute_nets [[$bterm getNet] getName] [$bterm getNet]
}
utl::info FLW 126 "$moved_pins south pins moved up by [expr {$strip_height / double($dbu)}] um"

# POWER GRID
# The grid is cut at the new core edge rather than built again, so every strap and via above it stays
# exactly where A's signal wires were routed around it. Shapes wholly below the core edge are removed,
# and the TopMetal1 straps that run to the die edge are cut at the new one.
set removed_shapes 0
set cut_shapes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMax] <= $strip_top} {
                odb::dbSBox_destroy $box
                incr removed_shapes
            } elseif {[$box yMin] < $die_bottom} {
                if {[$box isVia]} {
                    utl::error FLW 127 "a via of [$net getName] at ([$box xMin], [$box yMin]) crosses the new die edge"
                }
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $die_bottom [$box xMax] [$box yMax] \
                    [$box getWireShapeType] [$box getDirection]
                odb::dbSBox_destroy $box
                incr cut_shapes
            }
        }
    }
}

# The supply pins are the straps, so their shapes are cut the same way, and the short shapes that
# mark the strap ends on A's south edge move up onto B's
set cut_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        set shapes {}
        set changed 0
        foreach box [$pin getBoxes] {
            set ya [$box yMin]
            set yb [$box yMax]
            if {$yb <= $die_bottom} {
                incr ya $strip_height
                incr yb $strip_height
            } elseif {$ya < $die_bottom} {
                set ya $die_bottom
            }
            if {$ya != [$box yMin]} {
                set changed 1
                incr cut_pins
            }
            lappend shapes [list [$box getTechLayer] [$box xMin] $ya [$box xMax] $yb]
        }
        if {!$changed} {
            continue
        }
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $bterm]
        foreach shape $shapes {
            odb::dbBox_create $pin {*}$shape
        }
        $pin setPlacementStatus $status
    }
}
utl::info FLW 128 "grid: $removed_shapes shapes below the core removed, $cut_shapes straps cut at the die edge,\
    $cut_pins supply pin shapes cut or moved to it"

# NETS TO REROUTE
# Every net with a wire point below the new core edge, besides the nets of the moved pins
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            if {[lindex [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 1]
                < $strip_top} {
                dict set reroute_nets [$net getName] $net
                break
            }
        }
    }
}
odb::delete_dbWireDecoder $decoder
utl::info FLW 129 "[dict size $reroute_nets] nets cross the strip or end on a moved pin"

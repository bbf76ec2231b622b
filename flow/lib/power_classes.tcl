source flow/$::env(BLOCK)/setup.tcl
set out $::env(OUT)
file mkdir $out

# SLOW CORNER ON THE EXTRACTED WIRES
# The tree is timed as checks/clock_tree.tcl times it, with the kit Liberty and the flow's SDC.
read_liberty $cell_lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $flow_sdc
read_spef $::env(SPEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]

proc sta_pin {inst pin} {
    return [sta::find_pin "[$inst getName]/$pin"]
}

proc csv_line {file values} {
    puts $file [join [lmap value $values {expr {[string first , $value] >= 0 ? "\"$value\"" : $value}}] ,]
}

# Routed length and bounding box of a net's wire, in um. A path, branch or short starts afresh from
# its first point, and vias keep the point.
proc wire_figures {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list 0.0 {}]
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous {}
    set box {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            if {[llength $previous]} {
                incr length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            }
            set previous [list $x $y]
            if {![llength $box]} {
                set box [list $x $y $x $y]
            } else {
                lassign $box xa ya xb yb
                set box [list [expr {min($xa, $x)}] [expr {min($ya, $y)}] [expr {max($xb, $x)}] [expr {max($yb, $y)}]]
            }
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous {}
        }
    }
    odb::delete_dbWireDecoder $decoder
    return [list [expr {$length / $::micron}] [lmap value $box {expr {$value / $::micron}}]]
}

# Total and wire capacitance of a net in pF
proc net_caps {net} {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
        return {0 0}
    }
    return [list [format %.5f [expr {[$sta_net capacitance $::scene max] * 1e12}]] \
        [format %.5f [expr {[$sta_net wire_capacitance $::scene max] * 1e12}]]]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# MASTERS AND MACROS
set file [open $out/masters.csv w]
csv_line $file {master area_um2 block}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        csv_line $file [list [$master getName] \
            [format %.4f [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]] [$master isBlock]]
    }
}
close $file

set macro_boxes {}
set file [open $out/macros.csv w]
csv_line $file {inst master xmin ymin xmax ymax}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / $micron}}]
        dict set macro_boxes [$inst getName] $corners
        csv_line $file [list [$inst getName] [[$inst getMaster] getName] {*}$corners]
    }
}
close $file

# CLOCK TREES
# Every cell fed from a clock port through buffers, inverters and clock gates, down to the register
# and macro clock pins. Each cell carries the level-1 cell, region root and clock gate above it.
set cells [open $out/clock_cells.csv w]
csv_line $cells {clock level inst master top region gate net fanout wire_um cap_pf wire_cap_pf}
set sinks [open $out/clock_sinks.csv w]
csv_line $sinks {clock level inst master pin arrival_ns top region gate}
set others [open $out/clock_other_loads.csv w]
csv_line $others {clock level inst master pin}
foreach clock {clk pclk} {
    set port_net [[$block findBTerm $clock] getNet]
    set front [list [list $port_net 1 - - -]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net level top region gate
            foreach iterm [input_loads $net] {
                set inst [$iterm getInst]
                set name [$inst getName]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                set below_top [expr {$level == 1 ? $name : $top}]
                if {[regexp {^sg13g2_(buf|inv)_} $master] || ($master eq "sg13g2_slgcp_1" && $pin eq "CLK")} {
                    set output [$inst getFirstOutput]
                    set output_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
                    if {$output_net eq "NULL"} {
                        csv_line $cells [list $clock $level $name $master $below_top $region $gate - 0 0 0 0]
                        continue
                    }
                    csv_line $cells [list $clock $level $name $master $below_top $region $gate [$output_net getName] \
                        [llength [input_loads $output_net]] [format %.2f [lindex [wire_figures $output_net] 0]] \
                        {*}[net_caps $output_net]]
                    set below_region [expr {[string match *_region*_root $name] ? $name : $region}]
                    set below_gate [expr {$master eq "sg13g2_slgcp_1" ? $name : $gate}]
                    lappend next [list $output_net [expr {$level + 1}] $below_top $below_region $below_gate]
                } elseif {[[$inst getMaster] isBlock] || [string match sg13g2_*df* $master]} {
                    csv_line $sinks [list $clock $level $name $master $pin \
                        [format %.4f [get_property [sta_pin $inst $pin] arrival_max_rise]] $below_top $region $gate]
                } else {
                    csv_line $others [list $clock $level $name $master $pin]
                }
            }
        }
        set front $next
    }
}
close $cells
close $sinks
close $others

# PINS OVER THE SLEW LIMIT
# Each listed pin with its net's driver, loads, routed wire and the macros that the route box overlaps
# or that lie across the straight line from the driver to a load. A macro on the net itself counts
# only for the line test.
proc crosses {xa ya xb yb box} {
    lassign $box left bottom right top
    set low 0.0
    set high 1.0
    foreach {delta start lower upper} [list [expr {$xb - $xa}] $xa $left $right [expr {$yb - $ya}] $ya $bottom $top] {
        if {$delta == 0} {
            if {$start <= $lower || $start >= $upper} {
                return 0
            }
            continue
        }
        set first [expr {($lower - $start) / $delta}]
        set second [expr {($upper - $start) / $delta}]
        set low [expr {max($low, min($first, $second))}]
        set high [expr {min($high, max($first, $second))}]
    }
    return [expr {$high - $low > 0.01}]
}

set file [open $out/slew_pins.csv w]
csv_line $file {pin net driver driver_master fanout wire_um cap_pf wire_cap_pf span_um route_box overlap_macros across_macros}
set listed [open $::env(PINS)]
gets $listed
while {[gets $listed line] >= 0} {
    lassign [split $line ,] view listed_scene pin
    if {$view ne "flow"} {
        continue
    }
    set cut [string last / $pin]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$cut - 1}]]]]
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    set net [$iterm getNet]
    set driver -
    set driver_master -
    set origin {}
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]"
            set driver_master [[[$candidate getInst] getMaster] getName]
            set origin [inst_center [$candidate getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [$bterm getName]
            set driver_master port
            lassign [$bterm getFirstPinLocation] found x y
            set origin [list [expr {$x / $micron}] [expr {$y / $micron}]]
        }
    }
    set connected {}
    set span 0.0
    set across {}
    foreach load [input_loads $net] {
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} {
            dict set connected [$load_inst getName] 1
        }
        if {![llength $origin]} {
            continue
        }
        lassign $origin xa ya
        lassign [inst_center $load_inst] xb yb
        set span [expr {max($span, abs($xb - $xa) + abs($yb - $ya))}]
        dict for {macro box} $macro_boxes {
            if {[$load_inst getName] ne $macro && [crosses $xa $ya $xb $yb $box]} {
                dict set across $macro 1
            }
        }
    }
    lassign [wire_figures $net] length route_box
    set overlap {}
    if {[llength $route_box]} {
        lassign $route_box xa ya xb yb
        dict for {macro box} $macro_boxes {
            lassign $box left bottom right top
            if {![dict exists $connected $macro] && $xa < $right && $left < $xb && $ya < $top && $bottom < $yb} {
                lappend overlap $macro
            }
        }
    }
    csv_line $file [list $pin [$net getName] $driver $driver_master [llength [input_loads $net]] \
        [format %.2f $length] {*}[net_caps $net] [format %.1f $span] \
        [join [lmap value $route_box {format %.1f $value}] " "] [join $overlap " "] [join [dict keys $across] " "]]
}
close $listed
close $file

# Detailed router's own length of two nets, to compare with the decoded wires
foreach name {clk clk_region0_root_net} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    puts [format "%s: wire decoder %.2f um" $name [lindex [wire_figures $net] 0]]
    report_wire_length -net $name -detailed_route
}

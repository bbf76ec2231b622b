source flow/$::env(BLOCK)/setup.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty $cell_lib
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_$sram_corner.lib
}

# Every warning while an SDC is read (an object that matches nothing, a bad option) stops the stage.
proc read_mode_sdc {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 1 "$file: $message"
    }
    foreach line [split $text "\n"] {
        if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
            utl::error FLW 2 "$file: $line"
        }
    }
}

# The flow times scan_en and test_mode free, so that port buffering and design repair reach the clock
# gates' test inputs and the reset bypass, and shift paths get hold repair. Sign-off holds them per mode.
# Like every clk port they count from the mean clock arrival: counted from the clock edge, once the tree
# is built, hold repair would delay scan_en by the whole insertion delay and break its setup.
proc read_flow_sdc {} {
    read_mode_sdc $::flow_sdc
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    set_input_delay {*}[at_mean_arrival clk] 0.0 $test_ports
    # Both sign-off modes hold scan_en constant, and it changes only between shift and capture, so its
    # paths get the shift period here. Under the clk period, the paths to the clock gates' test enables
    # failed by 1 ns after the routing ECO, where the gates sit a nanosecond up the tree.
    set_max_delay $::scan_enable_budget -from [get_ports scan_en]
}

# check_setup in full. Scan inputs that are not stitched yet have no net and count as unconstrained
# endpoints there, so only those are set aside, and they are counted.
proc check_constrained {} {
    set block [ord::get_db_block]
    utl::redirectStringBegin
    check_setup -verbose
    set text [utl::redirectStringEnd]
    set section ""
    set problems {}
    set floating 0
    foreach line [split $text "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        if {[string match {*unconstrained endpoints*} $section]} {
            set cut [string last / $name]
            set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$cut - 1}]]]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
                if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"
                    && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                    incr floating
                    continue
                }
            }
        }
        lappend problems "$section: $name"
    }
    utl::info FLW 4 "$floating scan inputs wait for stitching"
    if {[llength $problems]} {
        utl::error FLW 3 "check_setup is not clean ([llength $problems] items):\n[join [lrange $problems 0 49] "\n"]"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            utl::error FLW 21 "macro $name is not placed and fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            utl::error FLW 22 "macro $name has orientation [$inst getOrient], only R0 and MX keep its bars across Metal5"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::error FLW 23 "macro $name lies outside the core"
        }
        if {[$box xMin] % 5 || [$box yMin] % 5} {
            utl::error FLW 24 "macro $name is off the manufacturing grid"
        }
        foreach {other corners} $boxes {
            lassign $corners xa ya xb yb
            if {[$box xMin] < $xb && $xa < [$box xMax] && [$box yMin] < $yb && $ya < [$box yMax]} {
                utl::error FLW 25 "macros $name and $other overlap"
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                utl::error FLW 26 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}

# Ties shared by groups of loads. Every flop without reset is a scan flop with RESET_B tied high, and
# repair_tie_fanout gives each of those thousands of loads a tie cell of its own. Cell loads are grouped
# in order of instance name, so a group stays within one register bank, and the placer puts its tie
# there. A macro pin keeps a tie of its own, since a macro's pins lie far apart on its edge.
proc share_ties {cell port group} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set ties {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master} {
            lappend ties $inst
        }
    }
    set added 0
    foreach tie $ties {
        set output [$tie findITerm $port]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        set groups {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend groups [list $iterm]
            } else {
                lappend loads [list [$inst getName] $iterm]
            }
        }
        set loads [lsort -dictionary -index 0 $loads]
        for {set start 0} {$start < [llength $loads]} {incr start $group} {
            set members {}
            foreach load [lrange $loads $start [expr {$start + $group - 1}]] {
                lappend members [lindex $load 1]
            }
            lappend groups $members
        }
        # The first group stays on the original tie and net
        set index 0
        foreach members [lrange $groups 1 end] {
            incr index
            set copy [odb::dbInst_create $block $master "[$tie getName]_$index"]
            set copy_net [odb::dbNet_create $block "[$net getName]_$index"]
            [$copy findITerm $port] connect $copy_net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr added
        }
    }
    utl::info FLW 30 "$added $cell ties added, at most $group loads each"
}

# Setup repair can string dozens of fanout-1 rebuffer cells in series on a side path that it is not
# working on, and then fail on that path: in r27 a chain of 35 sat within a few microns, 3.3 ns of
# pure delay. In each chain every cell that drives only the next one from within chain_radius is
# removed. The last cell stays, since it drives the real loads: removing whole chains left a nand2
# driving 0.19 pF at 0.95 ns slew in r29. The caller repairs again without buffering.
proc chain_links {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match "rebuffer*" [$inst getName]] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            continue
        }
        set next [lindex $loads 0]
        if {![string match "rebuffer*" [$next getName]] || ![string match "sg13g2_buf_*" [[$next getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x1 y1
        lassign [$next getLocation] x2 y2
        if {abs($x1 - $x2) + abs($y1 - $y2) <= $::chain_radius * $dbu} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# A removal can bring two more cells of a chain within reach of each other, so it repeats
proc remove_buffer_chains {stage} {
    set block [ord::get_db_block]
    set total 0
    for {set pass 0} {$pass < 10} {incr pass} {
        set names [chain_links]
        if {![llength $names]} {
            break
        }
        set before [llength [$block getInsts]]
        remove_buffers {*}$names
        set removed [expr {$before - [llength [$block getInsts]]}]
        if {$removed != [llength $names]} {
            utl::error FLW 134 "$stage: removing [llength $names] chained rebuffer cells removed $removed cells"
        }
        incr total $removed
    }
    utl::info FLW 133 "$stage: $total rebuffer cells removed from chains in $pass passes"
    return $total
}

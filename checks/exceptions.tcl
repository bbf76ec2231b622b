# Endpoints under each timing exception of every mode, against the excepted endpoints of a sign-off report.
#   env BLOCK=aml BUILD_DIR=dir THREADS=4 ODB=6_final.odb REPORT=report.json [SDC_DIR=sdc] \
#       openroad -exit -no_init checks/exceptions.tcl
source flow/$::env(BLOCK)/setup.tcl
set out $::env(BUILD_DIR)
file mkdir $out
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
set constant_commands {set_case_analysis}
set other_commands {set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc}

# ENDPOINTS OF PATHS
# Each endpoint with the facts of its worst path in every path group, taken at once, because a later
# search frees the path
proc endpoints {args} {
    set found {}
    foreach path_end [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
        set start [get_property $path_end startpoint]
        set clocks {}
        foreach property {startpoint_clock endpoint_clock} {
            set clock [get_property $path_end $property]
            lappend clocks [expr {$clock in {"" NULL} ? "" : [get_name $clock]}]
        }
        dict lappend found [get_full_name [$path_end pin]] [list [$path_end is_path_delay] \
            [$path_end is_unconstrained] [get_full_name $start] [$start is_top_level_port] {*}$clocks]
    }
    return $found
}

# Every endpoint with its worst setup and hold path, unconstrained ones included
proc all_endpoints {} {
    return [list [endpoints -path_delay max -unconstrained] [endpoints -path_delay min -unconstrained]]
}

proc union {a b} {
    return [lsort -unique [concat [dict keys $a] [dict keys $b]]]
}

# SDC COMMANDS
# Complete top-level commands with their first line. An exception inside a block is not seen here, and
# the count against the report then fails.
proc sdc_commands {file} {
    set stream [open $file]
    set lines [split [read $stream] "\n"]
    close $stream
    set commands {}
    set text ""
    set number 0
    foreach line $lines {
        incr number
        if {$text eq ""} {
            if {[regexp {^\s*(#|$)} $line]} {
                continue
            }
            set first $number
        }
        append text $line "\n"
        if {[info complete $text] && ![regexp {\\\n$} $text]} {
            lappend commands $first [string trim $text]
            set text ""
        }
    }
    return $commands
}

if {[info exists ::env(MODE)]} {
    # ONE MODE
    set mode $::env(MODE)
    source flow/lib/common.tcl
    read_db $::env(ODB)
    set ::clock_tree_built 1
    read_mode_sdc $::env(SDC)
    set table [open $out/$mode.tsv w]

    lassign [all_endpoints] base_max base_min
    set covered {}
    foreach {line text} [sdc_commands $::env(SDC)] {
        set command [lindex [regexp -inline {^\S+} $text] 0]
        set flat [regsub -all {\s+} $text " "]
        if {$command in $other_commands} {
            puts $table [join [list other $line $flat] \t]
            continue
        }
        if {$command ni $exception_commands && $command ni $constant_commands} {
            continue
        }
        # The words with their objects, as the SDC gives them
        set words [uplevel #0 [regsub {^\S+} $text list]]

        if {$command in $constant_commands} {
            # A constant covers the endpoints that its port reaches once it is released
            set objects [lindex $words end]
            unset_case_analysis $objects
            set reached [endpoints -path_delay max -from $objects -unconstrained]
            uplevel #0 $text
            puts $table [join [list constant $line $flat [dict size $reached]] \t]
            continue
        }

        set match {}
        set sides {}
        for {set index 0} {$index < [llength $words]} {incr index} {
            set word [lindex $words $index]
            if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
                incr index
                lappend match $word [lindex $words $index]
            } elseif {$word in {-setup -hold}} {
                lappend sides $word
            } elseif {$word eq "-comment"} {
                incr index
            }
        }
        if {$command eq "set_max_delay"} {
            set sides -setup
        } elseif {$command eq "set_min_delay"} {
            set sides -hold
        }

        # The exception covers the endpoints of the setup and hold paths that match it. They are searched
        # with the exception in place and with it removed, because it can hide the paths that it cuts,
        # and its own bound can move a path out of the reach of another exception.
        set max_ends [endpoints -path_delay max {*}$match]
        set min_ends [endpoints -path_delay min {*}$match]
        unset_path_exceptions {*}$sides {*}$match
        dict for {name facts} [endpoints -path_delay max {*}$match] {
            dict lappend max_ends $name {*}$facts
        }
        dict for {name facts} [endpoints -path_delay min {*}$match] {
            dict lappend min_ends $name {*}$facts
        }
        uplevel #0 $text
        set names [union $max_ends $min_ends]
        foreach name $names {
            dict set covered $name 1
        }
        puts $table [join [list exception $line $flat [llength $names]] \t]

        # A register-to-register path inside one clock is functional and must stay timed
        foreach {check ends} [list setup $max_ends hold $min_ends] {
            dict for {name facts} $ends {
                foreach fact [lsort -unique $facts] {
                    lassign $fact path_delay unconstrained start start_port start_clock end_clock
                    if {!$start_port && $start_clock ne "" && $start_clock eq $end_clock} {
                        puts $table [join [list inside $line $start $name "$end_clock $check"] \t]
                    }
                }
            }
        }
    }

    # TIMER'S VIEW
    # Endpoints that the timer bounds by a path delay, leaves unconstrained, or checks on one side only
    lassign [all_endpoints] after_max after_min
    if {[dict size $after_max] != [dict size $base_max] || [dict size $after_min] != [dict size $base_min]} {
        puts $table [join [list restore "[dict size $base_max]/[dict size $base_min] endpoints before,\
            [dict size $after_max]/[dict size $after_min] after the exceptions were put back"] \t]
    }
    set excepted 0
    foreach name [union $base_max $base_min] {
        set why ""
        set path_delay 0
        set unconstrained 0
        set facts {}
        foreach ends [list $base_max $base_min] {
            if {[dict exists $ends $name]} {
                lappend facts {*}[dict get $ends $name]
            }
        }
        foreach fact $facts {
            set path_delay [expr {$path_delay || [lindex $fact 0]}]
            set unconstrained [expr {$unconstrained || [lindex $fact 1]}]
        }
        if {![dict exists $base_min $name]} {
            set why "no hold path"
        } elseif {![dict exists $base_max $name]} {
            set why "no setup path"
        } elseif {$path_delay} {
            set why "bounded by a path delay"
        } elseif {$unconstrained} {
            set why "unconstrained"
        }
        if {$why eq ""} {
            continue
        }
        incr excepted
        if {![dict exists $covered $name]} {
            puts $table [join [list uncovered $name $why] \t]
        }
    }
    puts $table [join [list summary [dict size $covered] $excepted] \t]
    puts $table done
    close $table
    exit 0
}

# ALL MODES
set failures 0
proc report {name passed figure} {
    if {!$passed} {
        incr ::failures
    }
    puts [format "%-4s  %-20s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
}

# INPUTS
foreach variable {ODB REPORT BLOCK BUILD_DIR} {
    if {![info exists ::env($variable)]} {
        puts "FAIL  input                 $variable is not set"
        exit 1
    }
}
foreach variable {ODB REPORT} {
    if {![file readable $::env($variable)]} {
        puts "FAIL  input                 cannot read $::env($variable)"
        exit 1
    }
}
set stream [open $::env(REPORT)]
set report_text [read $stream]
close $stream
set signoff_figures {}
foreach figure {exceptions excepted_endpoints} {
    if {![regexp [format {"%s": \{\s*"value": (\d+)} $figure] $report_text -> value]} {
        puts "FAIL  input                 $::env(REPORT) has no figure $figure"
        exit 1
    }
    dict set signoff_figures $figure $value
}
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "sdc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# MODES
set rows {}
set constants {}
set inside {}
set uncovered {}
set restore {}
set others {}
set excepted 0
set distinct {}
set sdc_files [lsort [glob -nocomplain $sdc_dir/${design}_*.sdc]]
if {![llength $sdc_files]} {
    puts "FAIL  input                 no mode SDC $sdc_dir/${design}_*.sdc"
    exit 1
}
# Each mode is timed in a session of its own, this script again with MODE set, because constraints
# read in one session cannot be taken back as a whole.
foreach sdc $sdc_files {
    regexp "^${design}_(.*)\\.sdc\$" [file tail $sdc] -> mode
    file delete $out/$mode.tsv
    set failed [catch {exec env MODE=$mode SDC=$sdc THREADS=$threads timeout 1800 \
        openroad -exit -no_init -threads $threads [info script] >& $out/$mode.log} message]
    set text ""
    if {[file readable $out/$mode.tsv]} {
        set stream [open $out/$mode.tsv]
        set text [read $stream]
        close $stream
    }
    if {$failed || ![regexp -line {^done$} $text]} {
        report "$mode session" 0 "did not finish, see $out/$mode.log: [lindex [split [string trim $message] \n] end]"
        continue
    }
    foreach line [split [string trim $text] "\n"] {
        set fields [split $line \t]
        switch [lindex $fields 0] {
            exception { lappend rows [list $mode {*}[lrange $fields 1 end]] }
            constant  { lappend constants [list $mode {*}[lrange $fields 1 end]] }
            inside    { lappend inside [list $mode {*}[lrange $fields 1 end]] }
            uncovered { lappend uncovered [list $mode {*}[lrange $fields 1 end]] }
            restore   { lappend restore [list $mode {*}[lrange $fields 1 end]] }
            other     { lappend others [list $mode {*}[lrange $fields 1 end]] }
            summary   {
                lappend distinct "$mode [lindex $fields 1]"
                set excepted [expr {$excepted + [lindex $fields 2]}]
            }
            done      {}
            default   { report "$mode table" 0 "line not read: $line" }
        }
    }
}

if {$failures} {
    puts "exception check FAILED: $failures"
    exit 1
}

# TABLE
puts [format "%-6s %5s  %-90s %9s" mode line exception endpoints]
set total 0
foreach row $rows {
    lassign $row mode line text count
    puts [format "%-6s %5d  %-90s %9d" $mode $line $text $count]
    incr total $count
}
foreach row $constants {
    lassign $row mode line text count
    puts [format "%-6s %5d  %-90s %9s" $mode $line $text "($count)"]
}
puts "(N): endpoints that the port of a constant reaches once it is released, not counted as excepted"
puts "Endpoints under at least one exception: [join $distinct {, }]"

# CHECKS
set commands [expr {[llength $rows] + [llength $constants]}]
report "exceptions" [expr {$commands == [dict get $signoff_figures exceptions] && ![llength $others]}] \
    "$commands path exceptions and constants in the SDC, [dict get $signoff_figures exceptions] in the report[expr {[llength $others] ? ", no count for: [join [lmap row $others {lindex $row 2}] {, }]" : ""}]"
report "excepted endpoints" [expr {$total == [dict get $signoff_figures excepted_endpoints]}] \
    "$total by exception, [dict get $signoff_figures excepted_endpoints] in the report"
report "inside one clock" [expr {![llength $inside]}] "[llength $inside] register paths inside one clock under an exception"
foreach row [lrange $inside 0 19] {
    lassign $row mode line start end clock
    puts "      $mode line $line: $start -> $end ($clock)"
}
report "uncovered" [expr {![llength $uncovered]}] \
    "[llength $uncovered] of $excepted endpoints that the timer excepts are covered by no exception"
foreach row [lrange $uncovered 0 19] {
    lassign $row mode name why
    puts "      $mode $name: $why"
}
report "restore" [expr {![llength $restore]}] [expr {[llength $restore] ? [lindex $restore 0 1] : "every exception put back"}]
if {$failures} {
    puts "exception check FAILED: $failures"
    exit 1
}
puts "exception check passed"

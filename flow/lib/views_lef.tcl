read_db $::env(ODB)
set block [ord::get_db_block]
set lef $::env(LEF)

# ABSTRACT
# Every layer that the block uses is obstructed over the whole outline, and only the pins are open to the top.
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file

# DIE FRAME
# write_abstract_lef takes the upper die corner for the size and obstructs from (0, 0). A die that does not
# start at the origin (revision B keeps the frame of A) is moved to its lower corner here, obstructions are
# cut at the outline, and FOREIGN gives the offset of the layout's origin.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [expr {double([$die xMin]) / $dbu}]
set y0 [expr {double([$die yMin]) / $dbu}]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
if {$x0 != 0 || $y0 != 0} {
    set lines {}
    set section ""
    foreach line [split $text "\n"] {
        regexp {^  (PIN|OBS)\M} $line -> section
        if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> indent xa ya xb yb rest]} {
            set box [list [expr {$xa - $x0}] [expr {$ya - $y0}] [expr {$xb - $x0}] [expr {$yb - $y0}]]
            if {$section eq "OBS"} {
                lassign $box xa ya xb yb
                set box [list [expr {max($xa, 0)}] [expr {max($ya, 0)}] [expr {min($xb, $width)}] [expr {min($yb, $height)}]]
            }
            set line "$indent[join [lmap value $box {format %.3f $value}] { }]$rest"
        } elseif {[regexp {^  SIZE } $line]} {
            set line [format "  SIZE %.3f BY %.3f ;" $width $height]
        } elseif {[regexp {^  FOREIGN (\S+) } $line -> name]} {
            set line [format "  FOREIGN %s %.3f %.3f ;" $name [expr {0.0 - $x0}] [expr {0.0 - $y0}]]
        }
        lappend lines $line
    }
    set text [join $lines "\n"]
}

# CELL NAME
# A revision whose database keeps the design's module name is handed off under the name of its own views.
set design [$block getName]
set cell $::env(CELL)
if {$design ne $cell} {
    set count 0
    foreach pattern [list "^MACRO $design\$" "^  FOREIGN $design " "^END $design\$"] \
        replacement [list "MACRO $cell" "  FOREIGN $cell " "END $cell"] {
        incr count [regsub -line $pattern $text $replacement text]
    }
    if {$count != 3} {
        utl::error FLW 104 "$lef: found $count of the 3 lines that name macro $design"
    }
}

set file [open $lef w]
puts -nonewline $file $text
close $file

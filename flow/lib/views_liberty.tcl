source flow/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set cell $::env(CELL)
set cell_corner $::env(CELL_CORNER)

# ONE CORNER
# The session holds exactly one corner. With a second one loaded, write_timing_model gives every view the
# slow corner's clock-to-output, which would hide hold misses at the top.
set cell_liberty $cell_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $cell_liberty
foreach macro $macros {
    read_liberty $sram_dir/lib/${macro}_$::env(SRAM_CORNER).lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# FUNCTIONAL MODE WITHOUT PORT DRIVERS
# write_timing_model counts the clock port's driving cell into every arc, so the SDC must have none.
set file [open $::env(SDC)]
set sdc_text [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell} $sdc_text]} {
    utl::error FLW 100 "$::env(SDC) still sets a driving cell"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)

# TIMING MODEL
write_timing_model -library_name $cell -cell_name $cell $::env(LIB)

# OPERATING CONDITIONS
# The model states only nominal conditions, so the kit's own group of this corner is added as the default.
set file [open $cell_liberty]
set kit_text [read $file]
close $file
if {![regexp {operating_conditions\s*\(\s*"?[^)"]*"?\s*\)\s*\{([^\}]*)\}} $kit_text -> conditions]
    || ![regexp {voltage\s*:\s*([0-9.]+)} $conditions -> voltage]} {
    utl::error FLW 101 "$cell_liberty has no operating_conditions group with a voltage"
}
set header "  operating_conditions (\"$cell_corner\") {\n"
foreach line [split [string trim $conditions] "\n"] {
    append header "    [string trim $line]\n"
}
append header "  }\n  default_operating_conditions : $cell_corner ;\n"

set file [open $::env(LIB)]
set text [read $file]
close $file

# SUPPLY PINS
# The model lists the supply ports as plain inputs. They become pg_pins, as in the kit's SRAM views, so the
# top neither times nor drives them.
foreach bterm [[ord::get_db_block] getBTerms] {
    switch [$bterm getSigType] {
        POWER { set type primary_power }
        GROUND { set type primary_ground }
        default { continue }
    }
    set name [$bterm getName]
    append header "  voltage_map ($name, [expr {$type eq "primary_power" ? $voltage : 0.0}]);\n"
    set pin "\n    pg_pin (\"$name\") {\n      pg_type : $type;\n      voltage_name : $name;\n    }"
    set pattern [string map [list NAME $name] {\n *pin\("NAME"\) \{[^\}]*\}}]
    if {![regsub $pattern $text $pin text]} {
        utl::error FLW 103 "$::env(LIB) has no pin $name to make a pg_pin"
    }
}

if {![regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n$header" text]} {
    utl::error FLW 102 "$::env(LIB) has no nom_voltage line"
}

# OpenSTA writes the area without its semicolon, which stricter Liberty readers reject
regsub -line {^(\s*area : [0-9.]+) *$} $text {\1;} text
set file [open $::env(LIB) w]
puts -nonewline $file $text
close $file

yosys -import
source flow/$::env(BLOCK)/setup.tcl
set out $::env(BUILD_DIR)
file mkdir $out/reports $out/objects

# LIBRARIES
set liberty_args [list -liberty $cell_lib]
read_liberty -lib $cell_lib
foreach macro $macros {
    read_liberty -lib $sram_dir/lib/${macro}_$sram_corner.lib
    lappend liberty_args -liberty $sram_dir/lib/${macro}_$sram_corner.lib
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# ELABORATION
read_slang --keep-hierarchy --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design
synth -top $design -run :coarse

# Registers named *_replica are copies placed apart on purpose, so opt_merge must not join them
yosys proc
setattr -set keep 1 w:*_replica %ci1 t:$*dff* %i

# Register arrays become flip-flops before memory_share and opt_mem_widen can pack their words into wider
# ones, so every flop keeps the name of its array element.
memory_collect
memory_map
synth -top $design -run coarse:fine

# CELL COUNT BY UNIT
# The units are mapped once with their hierarchy, only to count them.
design -save coarse
synth -top $design -run fine:check -noabc
dfflibmap -liberty $cell_lib {*}$dont_use_args
abc -liberty $cell_lib {*}$dont_use_args
opt_clean -purge
tee -q -o $out/reports/synth_units.txt stat {*}$liberty_args -top $design
design -load coarse

# FLAT SYNTHESIS
flatten
synth -top $design -run coarse:fine
synth -top $design -run fine:check -noabc
opt -purge

# Registers take the name of the signal they drive, so equivalence and timing reports can name them
splitnets
yosys rename -wire {t:$_*DFF*}

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
set constraints [open $out/objects/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -D [expr {int($clock_period * 1000)}] -script $abc_script -constr $out/objects/abc.constr \
    -liberty $cell_lib {*}$dont_use_args
splitnets
opt_clean -purge

# TIES AND PASS-THROUGHS
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# CHECKS AND OUTPUT
tee -o $out/reports/synth_check.txt check -mapped -assert
tee -q -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.20 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.50 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode holds scan enable and test mode high, so chains shift and resets bypass their synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DESIGN RULES
# Every pin is held to 0.75 ns of slew, well under the cell Liberty's 2.5 ns, so that long nets get
# repeaters. The flow repairs to this value.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# CLK PORTS
set clk_inputs [get_ports {pix_valid pix_data* pix_sof pix_eol pix_eof res_ready trig_valid trig_stamp*
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {res_valid res_last res_data*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 10.0 $clk_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_inputs
set_output_delay {*}$clk_outside -max 10.0 $clk_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_outputs

# PCLK PORTS
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[7]}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$pclk_outside -max 10.0 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_outputs

# RESETS
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]
set_input_delay {*}$pclk_outside 0.0 [get_ports presetn]
# In test mode the reset ports reach the flops directly and stay released while the chains shift, so only
# the wire to the flops is bounded, and hold against an outside clock has no meaning.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The two clocks stay asynchronous in shift, and no chain mixes them, so the functional crossings keep
# their skew bound and lose their hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

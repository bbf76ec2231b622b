# CLOCKS
create_clock -name clk -period 7.0 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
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
# Functional mode holds scan shift off and the reset synchronizers in circuit
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# PIXEL STREAM
set pixel_inputs [get_ports {pix_valid pix_data* pix_sof pix_eol pix_eof}]
set_input_delay {*}$clk_outside -max 2.8 $pixel_inputs
set_input_delay {*}$clk_outside -min 0.0 $pixel_inputs

# RESULT STREAM
set result_outputs [get_ports {res_valid res_last res_data*}]
set_input_delay {*}$clk_outside -max 3.5 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$clk_outside -max 3.5 $result_outputs
set_output_delay {*}$clk_outside -min 0.0 $result_outputs

# TRIGGER
set trigger_inputs [get_ports {trig_valid trig_stamp*}]
set_input_delay {*}$clk_outside -max 3.2 $trigger_inputs
set_input_delay {*}$clk_outside -min 0.0 $trigger_inputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 8.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set_output_delay {*}$pclk_outside -max 9.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# SCAN PORTS
# scan_en holds every flop on its functional input here, so the chains carry nothing. The ports take half
# a period on the clock of their chain only so that every port has a budget.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max 3.5 $clk_scan_in
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_in
set_output_delay {*}$clk_outside -max 3.5 $clk_scan_out
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_out
set_input_delay {*}$pclk_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer, so only the wire to the
# synchronizers and the flops they clear is bounded, and hold against an outside clock has no meaning.
# Their input delay counts from the clock edge itself and not from the mean arrival at the registers, so
# that the bound is the port's own wire and buffers and does not shrink by the insertion delay.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
set_max_delay 3.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# The APB request enters clk through a two-stage synchronizer, and the held address, write flag and data
# are only sampled once it is seen, so the crossing needs a bound on skew between bits, not a clk setup check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge returns to pclk through a two-stage synchronizer, and the held read data and error are
# stable while pclk samples them, so the same skew bound applies in this direction.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

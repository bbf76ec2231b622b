# DESIGN
set design       aml
set clock_period 7.0

# KIT
set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir  $kit_dir/sg13g2_stdcell
set sram_dir  $kit_dir/sg13g2_sram
set corner    slow_1p08V_125C
set sram_corner slow_1p08V_125C
set macros {
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_2P_256x32_c2_bm_bist
}
set tech_lef $cell_dir/lef/sg13g2_tech.lef
set cell_lef $cell_dir/lef/sg13g2_stdcell.lef
set cell_lib $cell_dir/lib/sg13g2_stdcell_$corner.lib
set rc_file  $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Instantiated clock gates stay, but no tool may add one or a second-drive flop
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low  {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}

# CONSTRAINTS
set flow_sdc sdc/aml_func.sdc
# Design repair works to the transition limit that the SDC sets and sign-off holds every pin to
set sdc_channel [open $flow_sdc]
set sdc_text [read $sdc_channel]
close $sdc_channel
if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]\s*$} $sdc_text -> flow_max_slew]} {
    error "$flow_sdc sets no max transition on the design"
}
unset sdc_channel sdc_text

# SYNTHESIS
set abc_script "+strash;dch;map,{D},-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"

# FLOORPLAN
set core_utilization 0.50
set frozen_cell_area 820374                  ;# um2, standard cells of the routed block at RTL freeze
set aspect_ratio     1.4
set margin_x         10.08                   ;# 21 sites
set margin_y         11.34                   ;# 3 rows
set site             CoreSite
set row_height       3.78
set site_width       0.48
set strip_utilization 0.55
set signal_layers    Metal1-Metal5
set scan_chains      8

# PLACEMENT
set place_threads  8
set place_density  0.60
set chain_radius   10.0                      ;# um, rebuffer cells this close in series are one chain

# SCAN
set scan_clock_chains {clk 7 pclk 1}         ;# chains per clock, in scan_in order
set sync_first_stage  {*_sync*.stage1$*}     ;# never the last flop of a chain
set scan_enable_budget 40.0                  ;# ns, the shift period of clk

# TIMING CORNERS
set fast_corner      fast_1p32V_m40C
set sram_fast_corner fast_1p32V_m55C
set extraction_scale {slow 1.12 fast 0.88}   ;# capacitance of the max-RC and min-RC extraction corners
# The flow repairs with the kit's cell Liberty (revision 0.1.4). Sign-off times with the flow
# platform's copy (revision 0.1.3), which reads about 0.23 ns faster on the slowest paths at the slow
# corner, so the final reports time the layout with both.
set cell_libraries [dict create kit $cell_dir/lib platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib]
set scene_corners       {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set scene_macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# ROUTING
# Capacity that global routing leaves to the detailed router. The channel mouths are short of
# horizontal tracks once the tree is in, so Metal3 and Metal5 keep less in reserve.
set layer_adjustments {Metal1 0.3 Metal2 0.3 Metal3 0.2 Metal4 0.3 Metal5 0.2}
set antenna_diode     sg13g2_antennanp
set antenna_margin    10                     ;# percent below the LEF's ratio
set antenna_rounds    3
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules         $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set route_repair       1                    ;# repair on the global routes
set route_setup_margin 0.05                 ;# ns
set route_hold_margin  0.05                 ;# ns
set route_repair_passes 2

# Settings of the clock tree and routing stages. They are kept apart from setup.tcl, which every stage
# reads, so that a change here reruns the flow from the clock tree on and not from synthesis.

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too. Leaf clusters hold 8 sinks at most, and a buffer at
# every branch point keeps short subtrees from hanging all their leaves on one driver.
set clock_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer     sg13g2_buf_16
set clock_tree_buffer     sg13g2_buf_16
set clock_sink_buffer     sg13g2_buf_8
set clock_cluster_size    8
set clock_buffer_distance 300                ;# um
set clock_branch_distance 20                 ;# um
set clock_gate_clusters   {4 300}            ;# clock gates on the tree, by number and diameter in um
set clock_tree_options    {}                 ;# further clock_tree_synthesis options
set clock_recentre_distance 20               ;# um, a tree buffer further from the centre of its loads moves
set clock_gate_sinks     100                 ;# a gate with more sinks is cloned by location
set clock_gate_trees     1                   ;# own short subtree under each clock gate
set clock_gate_cell      sg13g2_slgcp_1
set macro_clock_advance  0.50                ;# ns ahead of the mean register arrival, slow corner
set macro_clock_buffer   sg13g2_buf_8
set macro_tap_radius     700                 ;# um from a macro clock buffer to its tap
set hold_margin          0.05                ;# ns
set max_insertion_delay  3.0                 ;# ns, slow corner

# ROUTING
# Capacity that global routing leaves to the detailed router. The channel mouths are short of
# horizontal tracks once the tree is in, so Metal3 and Metal5 keep less in reserve.
set layer_adjustments {Metal1 0.3 Metal2 0.3 Metal3 0.2 Metal4 0.3 Metal5 0.2}
set antenna_diode     sg13g2_antennanp
set antenna_margin    10                     ;# percent below the LEF's ratio
set antenna_rounds    3
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules         $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set eco_rounds        3                      ;# timing and electrical repair rounds on the routed database
# The ECO reads each corner with sign-off's capacitance scale, so a small margin is enough
set setup_margin      0.05                   ;# ns
set macro_pin_buffer  sg13g2_buf_4
set macro_pin_limits  {0.5952 0.064}         ;# ns and pF, the SRAM views' pin limits at the slow corner

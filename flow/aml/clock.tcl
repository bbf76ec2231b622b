# TREE
# Liberty's fanout limit of 8 binds the tree too. The tree builder joins only the region roots, the gates
# and their clusters, and its trunk carries the whole clock, so it keeps 16x buffers.
set clock_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer     sg13g2_buf_16
set clock_tree_buffer     sg13g2_buf_16
set clock_sink_buffer     sg13g2_buf_8
set clock_cluster_size    8
set clock_buffer_distance 300                ;# um
set clock_branch_distance 20                 ;# um
set clock_tree_options    {}                 ;# further clock_tree_synthesis options
set clock_recentre_distance 20               ;# um, a tree buffer further from the centre of its loads moves
set max_insertion_delay   3.0                ;# ns, slow corner

# SUBTREES
# A buffer's load limit puts its output slew near 0.07 ns at the typical corner in every size, and a
# buf_4 takes half the internal energy of a buf_8 at every edge
set subtree_buffers       {sg13g2_buf_4 0.045 sg13g2_buf_8 0.09 sg13g2_buf_16 Inf}   ;# pF
set clock_wire_cap        0.000145           ;# pF/um, the platform's clock wire
# Clock wire of the placement estimates in the tree stage. The platform's clock wire (2.49e-3 kohm/um)
# put r38's final registers at 2.385 to 2.817 ns where its extraction gave 2.083 to 2.696 ns, and the
# balance then left the far east gates early. 0.8e-3 kohm/um and 1.58e-4 pF/um (the routed clock nets'
# capacitance over 400 um, by layer) give 2.094 to 2.687 ns, mean 2.425 against 2.417, on that database
set clock_wire_estimate   {0.8e-3 1.58e-4}   ;# kohm/um, pF/um
set subtree_leaf_span     160                ;# um, half perimeter of a leaf's registers
set clock_gate_clusters   {4 300}            ;# clock gates on the tree, by number and diameter in um
set clock_gate_sinks      100                ;# a gate with more sinks is cloned by location
# The solver's registers pass 5.4 ns paths between them, and r29's five copies of its gate put up to
# 0.6 ns of skew under those paths, so that gate keeps one subtree
set clock_gate_whole      {u_edgefit.u_solver_gate.u_cell}
set clock_gate_cell       sg13g2_slgcp_1

# BALANCE
# With the subtrees of clock.tcl's sizes the latest register is the edge-fit solver's, 2.88 ns at the slow
# corner after the tree (placement wires), and 23 balance buffers put every other register within 0.45 ns
set clock_balance_window  0.45               ;# ns below the latest register arrival, 0 leaves the tree as built
set clock_balance_step    0.12               ;# ns, about one balance buffer at the slow corner
set clock_balance_rounds  8
set clock_balance_buffer  sg13g2_buf_4

# MACRO TAPS
set macro_clock_advance   0.50               ;# ns ahead of the mean register arrival, slow corner
set macro_clock_buffer    sg13g2_buf_8
set macro_tap_radius      900                ;# um from a macro clock buffer to its tap

# REPAIR AFTER THE TREE
set hold_margin           0.05               ;# ns

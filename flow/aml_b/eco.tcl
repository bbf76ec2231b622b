# ROUNDS
# The outline change touches only the south pins' nets, so B's ECO starts from A's settings
source flow/aml/eco.tcl

# B's routed database is A's final one with the south strip cut away and the south pins' nets routed
# again. In r37 it met setup and hold in the flow's view (+0.067 and +0.032 ns, kit Liberty), and B's
# one round took setup to -0.329 ns: design repair put a buf_1 fanout buffer with 8 loads on the net
# from gw_valid to u_gstore, which came out of routing at 0.233 pF and 1.47 ns of slew. The round
# aimed at nothing else than the flow's own 0.75 ns slew limit (142 pins, each under the Liberty's
# limits) and SRAM pins over 70% of their limits, and the routed database could not be kept, since two
# late port registers that no net fitted count as port work left undone. So B runs no round.
set eco_rounds 0

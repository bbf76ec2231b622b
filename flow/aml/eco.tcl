# ROUNDS
# The ECO reads each corner with sign-off's capacitance scale, so a small margin is enough
# With the repair at global route, r20's first round was its best, and two more left it worse. In r39 one
# round took A from -0.617 to -0.082 ns, and the solver path left over runs through nets that the round
# routed again (a buf_2 driving 0.19 pF at 0.61 ns of slew). A second round reads those wires extracted,
# and is dropped like any round that leaves the slack it repairs worse.
set eco_rounds        2                      ;# timing and electrical repair rounds on the routed database
set setup_margin      0.05                   ;# ns
set eco_hold_margin   0.05                   ;# ns
set sizing_passes     2                      ;# setup repair by sizing alone after the other passes

# MACRO PINS
set macro_pin_buffer  sg13g2_buf_4
set macro_pin_limits  {0.5952 0.064}         ;# ns and pF, the SRAM views' pin limits at the slow corner
# r21's one round left two template SRAM data pins at 0.610 and 0.603 ns, so more pins get a buffer
set macro_pin_margin  0.7                    ;# share of the pin limits above which a pin is buffered
# r23's round rerouted the wire of a pin it had left at 62% of its slew limit to 100.05%, so the pins are
# measured again after the last round, and those over this share get a buffer
set macro_pin_final_margin 0.9

# SLEW AND LOAD LIMITS
set limit_passes      3                      ;# driver upsizing passes, each rerouting the nets it changes
set limit_buffer      sg13g2_buf_4           ;# beside a driver that has no larger size

# PORT REGISTER CLOCKS
set port_clock_advance 0.20                  ;# ns before the mean arrival
set port_clock_buffer  sg13g2_buf_2
set port_gate_cell     sg13g2_slgcp_1         ;# the clock gate cell of clock.tcl
set port_gate_radius   400                    ;# um from a late gate to its new tree net
set port_clock_max_slew 0.15                  ;# ns at the slow corner on a net that takes a late register
set port_clock_buffers 3                     ;# most buffers in series on one leaf net's early port registers
# In r36 the clock pins read 1.35 to 1.68 times their typical slew at the slow corner, the least where the
# wire dominates (u_edgefit.acc[6]: 0.214 ns slow, 0.158 typical, against sign-off's 150 ps at typical)
set clock_pin_max_slew 0.18                  ;# ns at the slow corner, 0.133 typical at the least ratio
# The wire from a leaf's driver to its far registers measured 0.11 to 0.18 pF in r37's first trial. A buf_4
# beside the driver left u_edgefit.acc[6] at 0.329 ns of clock slew (slow corner) and a path from the
# delayed u_edgefit.shifting at -0.159 ns; a buf_16 in its place in the same database, 0.148 ns and +0.069.
set clock_pin_buffer   sg13g2_buf_16
set clock_pin_cluster  40                     ;# um around the farthest load of a slow leaf net that moves with it
set clock_pin_passes   2
set port_gate_fanout   8                      ;# loads a tree net may have, Liberty's fanout limit
set port_gate_share    0.5                    ;# share of a gate's registers that must be late port registers to move it
set port_clock_skip    {rst_n presetn scan_en test_mode}   ;# inputs without port registers of their own

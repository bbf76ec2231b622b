# ROUNDS
# The ECO reads each corner with sign-off's capacitance scale, so a small margin is enough
# With the repair at global route, r20's first round was its best, and two more left it worse
set eco_rounds        1                      ;# timing and electrical repair rounds on the routed database
set setup_margin      0.05                   ;# ns
set eco_hold_margin   0.05                   ;# ns

# MACRO PINS
set macro_pin_buffer  sg13g2_buf_4
set macro_pin_limits  {0.5952 0.064}         ;# ns and pF, the SRAM views' pin limits at the slow corner

# PORT REGISTER CLOCKS
set port_clock_advance 0.20                  ;# ns before the mean arrival
set port_clock_buffer  sg13g2_buf_2

# The outline change touches only the south pins' nets, so B's ECO runs with A's settings but one
source flow/aml/eco.tcl
# BUFFERING
# The resizer buffers a net along its global route. The global router's source (boxToGlobalRouting, as
# read) maps a route guide to gcell centres counted from y = 0, while pins sit on gcells counted from the
# die's lower edge. In A the two agree; B's lower edge lies 147.42 um up, 20.475 gcells of 7.2 um, and
# buffering stops with RSZ-0074 ("found route to 1 pins, expected 5" on net _21536_, driver on the gcell
# centre y = 1,375.02 um, in r39). Guides routed again on B's own gcells stopped the same way. B's
# rounds therefore repair setup without buffering and without design repair; the slew and load passes
# after the rounds still upsize drivers or buffer them.
set eco_buffering     0

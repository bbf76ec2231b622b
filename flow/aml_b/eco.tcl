# The outline change touches only the south pins' nets, so B's ECO runs with A's settings
source flow/aml/eco.tcl

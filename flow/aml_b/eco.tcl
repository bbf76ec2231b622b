# ROUNDS
# The outline change touches only the south pins' nets, so B's ECO starts from A's settings
source flow/aml/eco.tcl

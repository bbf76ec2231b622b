# TREE
# Revision B keeps A's clock trees as routed, and its ECO and checks read A's tree settings
source flow/aml/clock.tcl

# Tie cell padding, then the clock trees: leaf drivers and gate clones per
# region, the branches above them and the trunk from each root
source $::env(FLOW_DIR)/hooks/padding.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
build_clock_trees

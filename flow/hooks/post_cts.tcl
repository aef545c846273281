# Trunk drivers, port budgets from the built tree, balance of the trunks and
# the leaves, then setup and hold repair
source $::env(FLOW_DIR)/clock.tcl
drive_clock_trunks
detailed_placement

# SDC_FILE is unset in this stage, so the constraints come by a name of the
# flow's own. Sourced again with the tree built, each port budget counts from
# the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

balance_clock_trunks
split_mixed_clock_nets
detailed_placement
balance_clock_leaves
detailed_placement
estimate_parasitics -placement

# Setup binds at the slow corner and hold at the fast one, and repair_timing
# takes the worst of both for each check
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Leaf balance and shift alignment, port budgets from the built tree, then
# design, setup and hold repair

# SDC_FILE is unset in this stage, so the constraints come by a name of the
# flow's own. Sourced again with the tree built and balanced, each port
# budget counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

bypass_trunk_relays
split_heavy_clock_nets
balance_clock_leaves
align_scan_feeds
detailed_placement
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Long nets get buffers before timing repair
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)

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

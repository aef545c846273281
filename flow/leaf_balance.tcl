# Clock leaf balance on global-route parasitics, in a session of its own
# ahead of the global routing stage, as the stage's repair stopped on the
# estimator's state (EST-0104) after a balance in the same session

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/hooks/pre_global_route.tcl
set_propagated_clock [all_clocks]

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
source $::env(FLOW_DIR)/clock_tree.tcl
find_clock_leaves
balance_clock_leaves global_routing 0.25 0.4 2 1
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb

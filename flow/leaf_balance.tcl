# Clock stage on global-route parasitics: leaf and trunk steps, then the
# leaf balance
# In a session of its own ahead of the global routing stage, as that
# stage's repair stopped on the estimator's state (EST-0104) after a balance
# in the same session.
#
# The clock steps ran in the ECO rounds on sign-off's SPEF until round 17
# (runs/eco-14.rst). They come here, where their cause arises, so that the
# balance below already sees the leaves and trunks as they will be routed:
# - gate clones over eco_gate_size registers, or whose gated clock is over
#   the leaf slew, are split, and leaf drivers of leaf_size pins or over
#   the leaf slew become clkbuf_16 (eco-9c: clock slew at tt passed);
# - a clock net over the slew goal behind a clkbuf gets a clkbuf_16 clone
#   beside its driver for the loads beyond the widest gap, at the same
#   depth of the tree (eco-13a: an HO trunk net of 2,340 um at 0.88 ns at
#   ss, made by the post-tree split of a heavy trunk net whose loads lay on
#   both sides of the SRAM array).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_modes.odb 4_cts.sdc
source $::env(FLOW_DIR)/hooks/pre_global_route.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/repair_steps.tcl

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
estimate_parasitics -global_routing

set snapshot [placement_snapshot]
eco_clock_leaves
eco_trunk_clones $snapshot
detailed_placement
check_placement -verbose

global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
find_clock_leaves
balance_clock_leaves global_routing 0.25 0.4 2 1
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_3_clock.odb

# Driver steps on a global route, in a session of their own ahead of the
# global routing stage: cells that the steps make by odb left the
# estimator in a state on which the stage's repair_design stopped
# (EST-0104, flow-10), even after a new global route in the same session.
#
# Two steps that ran in the ECO rounds on sign-off's SPEF until round 17
# (runs/eco-11.rst, runs/eco-14.rst) run here, where their causes arise:
# - isolate: a register or gate on a failing path whose output is over the
#   isolate slew into a net of several loads goes behind a buf_16 (eco-10a:
#   u_ahb_regs/control_mode and channel_enable[1] into the transmit store
#   write pointers, the worst setup paths of route-8 and route-9);
# - drive: the weak driver of a net with an input over the slew goal is
#   sized under the drive goal, or goes behind a buf_16 (signoff-8: on 59 of
#   110 nets over the limit the driver's own output was over it).
# Repeaters along long nets come from the stage's repair_design, on the
# same parasitics; the ECO round's slew step, which follows the routed
# wire, is left for what detailed routing lengthens.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_3_clock.odb 4_cts.sdc
source $::env(FLOW_DIR)/hooks/pre_global_route.tcl
source $::env(FLOW_DIR)/repair_steps.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

set snapshot [placement_snapshot]
eco_isolate_drivers
eco_drive_nets $snapshot
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/4_4_grt_drivers.odb

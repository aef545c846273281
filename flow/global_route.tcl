# Global routing stage of odtu_slice, in place of the stock one
# The stock stage fails on any overflow in its incremental steps, and the
# tiles along the SRAM top edges keep 220 that only detailed routing settles
# (see the pre-route hook), so this stage routes once, accepting that
# overflow, and leaves repair to the tree stage and antennas to detailed
# routing.

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

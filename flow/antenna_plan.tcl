# Antenna plan of odtu_slice, the last session before detailed routing
# Until route-9 the antennas were left to detailed routing, whose repair
# rounds each ran the router again: route-9 spent part of its 2 h 33 min
# of detailed routing on rounds over 719, 84, 22, 6 and 5 nets
# (runs/route-9.rst), and the ECO rounds found SRAM address pins whose
# met3 antennas no diode beside the macro could mend (route-8).
# Here, on the final global route:
# - each SRAM input over the antenna limit on the guides goes behind a
#   buf_4 10 um outside the macro, so the long wire ends at a standard cell
#   input where a diode fits (the ECO round's antenna step, round 10);
# - repair_antennas plans jumpers and diodes on every net, with a ratio
#   margin of 30%, so that one repair round after detailed routing is
#   enough (signoff help closing, sky130hd at size).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_5_grt_modes.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE
source $::env(FLOW_DIR)/repair_steps.tcl
set_propagated_clock [all_clocks]

pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
eco_antenna_buffers
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

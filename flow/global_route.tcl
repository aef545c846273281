# Global routing stage of odtu_slice, in place of the stock one
# The stock stage's incremental steps fail on any overflow, so this stage
# routes, repairs with the global-route parasitics, legalizes, and routes
# again from the start, each time accepting overflow. Setup and hold in the other modes, and
# the antenna plan, follow in sessions of their own (Makefile, grt).
#
# The driver steps ran just before, in a session of their own
# (flow/grt_drivers.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_4_grt_drivers.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

# A net whose non-default rule the router dropped in the clock stage's or
# the driver session's global route (GRT-0273, after 30 extra iterations
# left overflow) goes without it from here on. In flow-14 the router
# dropped it on the HO trunk net clknet_1_0_0_clock_trunk_ho_out in each of
# those routes and then met no overflow, but in this stage's first route
# its restart after the drop stopped on GRT-0183 (heap underflow during 3D
# maze routing, on net23535), a fault of this router version
# (runs/flow-14.rst).
set dropped {}
foreach log {4_3_clock.log 4_4_grt_drivers.log} {
  set file [file join $::env(LOG_DIR) $log]
  if {![file exists $file]} {
    error "global_route: $file is missing"
  }
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[regexp {GRT-0273\] Disabled NDR \(to reduce congestion\) for net: (\S+)} $line -> name]} {
      dict set dropped $name 1
    }
  }
  close $in
}
foreach name [dict keys $dropped] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "global_route: net $name, whose rule the router dropped, is not in the design"
  }
  $net setNonDefaultRule NULL
}
puts "global_route: non-default rules taken off [dict size $dropped] nets that the earlier routes dropped them on: [dict keys $dropped]"

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_first.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

# Repair on the routed wires
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN) -verbose
# The setup repair is bounded: on the AHB enable paths into the transmit
# stores it cycled at -0.31 ns for 600 iterations without gain
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -match_cell_footprint -max_iterations 200 -verbose
repair_timing_helper -hold
detailed_placement
check_placement -verbose

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/4_4_grt_repair.odb

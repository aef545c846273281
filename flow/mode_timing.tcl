# Timing of one sign-off mode on a stage's database, with repair if asked
# The mode's SDC is read as sign-off reads it: scan_mode and scan_en held,
# the tree built, and the port budgets from the mean clock arrival.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MODE_ODB)
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set mode [file rootname [file tail $::env(MODE_SDC)]]
set parasitics $::env(MODE_PARASITICS)
if {$parasitics eq "global_route"} {
  source $::env(FLOW_DIR)/hooks/pre_global_route.tcl
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

proc mode_summary {mode label} {
  puts "mode_timing: $mode $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

mode_summary $mode before

if {$::env(MODE_REPAIR) ne ""} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  source $::env(FLOW_DIR)/hooks/padding.tcl
  if {"setup" in $::env(MODE_REPAIR)} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
      -match_cell_footprint -max_iterations 200
  }
  if {"hold" in $::env(MODE_REPAIR)} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
  }
  detailed_placement
  check_placement -verbose
  if {$parasitics eq "global_route"} {
    global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  mode_summary $mode after
  write_db $::env(MODE_ODB)
}

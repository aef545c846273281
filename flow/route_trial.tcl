# Global route trial of a placed database, before the clock tree, for the congestion map

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/hooks/padding.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/3_route_trial_congestion.rpt \
  -allow_congestion -verbose

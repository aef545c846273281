# ECO round on the routed database in one sign-off mode: repair with
# extracted parasitics, then incremental routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
puts "eco: [file tail $::env(ECO_SDC)], repair $::env(ECO_REPAIR)"

# Parasitics of the routed wires, at each corner from the extraction rules
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

# Unchanged cells stay where they are: only new and resized cells move
proc lock_cells {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

extract
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Fillers go, so that repair has room, and come back after
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sky130_fd_sc_hd__fill* [[$inst getMaster] getName]] || \
      [string match sky130_fd_sc_hd__decap* [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
foreach inst $fillers {
  odb::dbInst_destroy $inst
}
puts "eco: [llength $fillers] filler and decap cells removed"

# Repair, remembering every net whose pins change
# The SRAM top-edge tiles keep their global-route overflow, which the
# incremental steps refuse unless told to accept it
lock_cells LOCKED
global_route -start_incremental -allow_congestion
set before [sta::network_leaf_instance_count]
if {"design" in $::env(ECO_REPAIR)} {
  repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN)
}
if {"setup" in $::env(ECO_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -match_cell_footprint -max_iterations 200
}
if {"hold" in $::env(ECO_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
}
puts "eco: [expr {[sta::network_leaf_instance_count] - $before}] cells added"
source $::env(FLOW_DIR)/hooks/padding.tcl
detailed_placement
lock_cells PLACED
global_route -end_incremental -allow_congestion
check_placement -verbose

# Wires of the changed nets are routed again; the rest stay
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
repair_antennas
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect

extract
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(ECO_OUTPUT)
file copy -force [file rootname $::env(ECO_INPUT)].sdc [file rootname $::env(ECO_OUTPUT)].sdc

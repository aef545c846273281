# Keep-out on the signal layers, then the supply check
source $::env(FLOW_DIR)/floorplan.tcl
obstruct_keepout {met1 met2 met3}

# Each net's grid must be one piece that reaches every placed cell and SRAM
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/2_pdn_$net.rpt} message]} {
    error "post_pdn: $net grid check failed: $message"
  }
}

# HO clock mux beside its clock pins, read capture registers beside their SRAMs
source $::env(FLOW_DIR)/floorplan.tcl
move_clock_mux
move_capture_registers

# Scan chains by location, with the chain list next to the database
source $::env(FLOW_DIR)/scan.tcl
stitch_scan_chains $::env(RESULTS_DIR)/scan_chains.txt

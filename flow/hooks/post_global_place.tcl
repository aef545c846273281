# HO clock mux beside its clock pins, read capture registers beside their SRAMs
source $::env(FLOW_DIR)/floorplan.tcl
move_clock_mux
move_capture_registers

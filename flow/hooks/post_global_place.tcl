# HO clock mux beside its clock pins
source $::env(FLOW_DIR)/floorplan.tcl
move_clock_mux

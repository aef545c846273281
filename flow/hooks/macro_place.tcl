# SRAMs by row and column
source $::env(FLOW_DIR)/floorplan.tcl
place_srams

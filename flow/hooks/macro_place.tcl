# SRAMs by row and column, and the gap between the columns kept for routing
source $::env(FLOW_DIR)/floorplan.tcl
place_srams
block_column_gap

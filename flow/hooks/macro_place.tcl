# SRAMs by row and column, and the gap between the columns and the channels between the rows kept for routing
source $::env(FLOW_DIR)/floorplan.tcl
place_srams
block_column_gap
block_channels

# Keep-out
source $::env(FLOW_DIR)/floorplan.tcl
shape_keepout

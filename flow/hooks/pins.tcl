# Pins by edge, fixed before placement
source $::env(FLOW_DIR)/floorplan.tcl
place_io_pins

# Tie cell padding, each scan clock mux at the centroid of its tree's sinks,
# a buffer at the driving end of each net into those muxes, and the trunks
source $::env(FLOW_DIR)/hooks/padding.tcl
source $::env(FLOW_DIR)/clock.tcl
place_clock_roots
buffer_root_feeds
build_clock_trunks

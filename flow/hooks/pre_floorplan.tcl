# Scan flip-flops, then the die and core from the cell area
source $::env(FLOW_DIR)/floorplan.tcl
swap_scan_flops
size_die

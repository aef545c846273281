# Tie cell padding, then the routing capacity of each layer
source $::env(FLOW_DIR)/hooks/padding.tcl

# The channels between the SRAM rows overflow on met2 and met3 at the
# platform's 0.2 on every layer (29 at the trial at placement), and more at
# 0.45 and 0.35 on met1 and met2 (38). The horizontal channel layers get the
# most room.
foreach {layer adjustment} {met1 0.2 met2 0.15 met3 0.1 met4 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

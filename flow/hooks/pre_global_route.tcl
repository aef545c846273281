# Tie cell padding, then the routing capacity of each layer
source $::env(FLOW_DIR)/hooks/padding.tcl

# Routing capacity kept back on each layer. The channels between the SRAM
# rows overflow on met2 and met3 at the platform's 0.2 on every layer, and
# more at 0.45 and 0.35 on met1 and met2; route-9 routed globally without
# overflow at 0.2, 0.15, 0.1 and 0.1. 0.45, 0.35, 0.15 and 0.1 (flow-10,
# meant to leave the detailed router room on the lower layers) kept
# overflow through 20 of the router's 30 extra iterations in the clock
# stage's first global route, and were taken back.
foreach {layer adjustment} {met1 0.2 met2 0.15 met3 0.1 met4 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Non-default rules go from nets that reach an SRAM clock pin. Inside tiles
# that the macros leave no capacity, each such net counted 200 times over,
# and the router restarted its 30 extra iterations for each one it dropped.
# The tree's trunk and branch nets keep theirs.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      $net setNonDefaultRule NULL
      incr count
      break
    }
  }
}
puts "pre_global_route: non-default rules taken off $count nets"

# Routing tiles of 6.9 um start at the die's origin. With the SRAM top edges
# 1.27 um above a tile boundary, vertical edges of capacity 0 or 1 in the
# tile rows above the read-port edges of rows 2 and 3 overflow (318 edges,
# met2 to met4), while detailed routing has the tracks there. Moving the grid with -grid_origin left the tiles where
# they were, and the stock stage's incremental steps fail on any overflow,
# so the flow's own stage (flow/global_route.tcl) accepts it and detailed
# routing settles those pins.

# Floorplan geometry of odtu_slice, shared by the flow hooks and the floorplan check

set ::sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Output cell of each clock root
set ::clock_roots {sys u_sys_clock_root/u_cell ho u_ho_clock_mux/u_merge}

# Horizontal channels from the south edge of the core to the north edge
# (south edge, between the four rows, north edge), and the gap between the
# two SRAM columns, in um. The channels are scaled to fill the core height.
set ::channel_widths {65 85 115 85 65}
set ::column_gap 60.0

# Core margin, one row height at the top and bottom and ten sites at the sides
set ::margin_x [expr {10 * 0.46}]
set ::margin_y 2.72

# Routing tiles are 6.9 um from the die's origin, and global routing counts
# a tile that a macro covers only in part as nearly full. With the SRAM top
# edges 1.27 um above a tile boundary, the tile rows above the read-port
# edges overflowed (159 edges in a trial route of the 604ea9b placement).
# With each top edge on a boundary, the pins lie in a tile that the macro
# covers whole, the row above keeps its capacity, and the same trial left
# 37 edges, none at an SRAM edge.
set ::sram_top_period 6.9
set ::sram_top_offset 0.0

# Orientation of the SRAMs by row, counted from the south. Port 0 (write) has
# its control pins on the west edge in R0, port 1 (read) on the east edge, so
# the TX rows keep west and east and the RX rows mirror them.
set ::row_orientation {MX R0 MY R180}

proc db_block {} {
  return [ord::get_db_block]
}

proc dbu_per_um {} {
  return [[db_block] getDefUnits]
}

proc to_um {value} {
  return [expr {double($value) / [dbu_per_um]}]
}

proc to_dbu {value} {
  return [expr {round($value * [dbu_per_um])}]
}

# Core and die boxes as {x0 y0 x1 y1} in um
proc core_box_um {} {
  set box [[db_block] getCoreArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc die_box_um {} {
  set box [[db_block] getDieArea]
  return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc site_size_um {} {
  set row [lindex [[db_block] getRows] 0]
  set site [$row getSite]
  return [list [to_um [$site getWidth]] [to_um [$site getHeight]]]
}

# Keep-out in the south-east corner of the core, a quarter of the core
# height on a side, rounded down to whole rows
proc keepout_box_um {} {
  lassign [core_box_um] x0 y0 x1 y1
  lassign [site_size_um] site_width row_height
  set rows [expr {int(($y1 - $y0) / 4.0 / $row_height)}]
  set side [expr {$rows * $row_height}]
  return [list [expr {$x1 - $side}] $y0 $x1 [expr {$y0 + $side}]]
}

# SRAMs are found by master, and each is named by its path and store index
proc sram_instances {} {
  set result {}
  foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend result $inst
    }
  }
  return $result
}

proc sram_store {inst} {
  set name [$inst getName]
  if {![regexp {u_(tx|rx)_path/gen_store\\?\[(\d)\\?\]} $name match direction store]} {
    error "SRAM [$inst getName] is not under u_tx_path or u_rx_path gen_store"
  }
  return [list $direction $store]
}

# Row 1 and 2 hold the TX stores, rows 3 and 4 the RX stores. The ganged
# pairs of 2.5G mode (stores 0 and 1, stores 2 and 3) each share a row, so a
# pair's common read address stays in one channel. The even store of a pair
# sits in the west column.
proc sram_slot {inst} {
  lassign [sram_store $inst] direction store
  set row [expr {($direction eq "tx" ? 1 : 3) + $store / 2}]
  set column [expr {$store % 2}]
  return [list $row $column]
}

proc row_orientation {row} {
  return [lindex $::row_orientation [expr {$row - 1}]]
}

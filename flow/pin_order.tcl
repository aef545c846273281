# Pin order of the loaded block for the chip top, as a table and as place_pin commands

proc pin_order_write {table_file commands_file} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]

  # Edge of each signal pin
  # A pin is on the edge its shape touches, and its position is the centre
  # of the shape along that edge, from the die's south-west corner. Supply
  # pins are stripes across the block and are given by the LEF alone.
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "pin_order: $name has [llength $boxes] pin shapes, expected one"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    set edges {}
    if {[$box yMax] >= [$die yMax]} {
      lappend edges N $x
    }
    if {[$box yMin] <= [$die yMin]} {
      lappend edges S $x
    }
    if {[$box xMax] >= [$die xMax]} {
      lappend edges E $y
    }
    if {[$box xMin] <= [$die xMin]} {
      lappend edges W $y
    }
    if {[llength $edges] != 2} {
      error "pin_order: $name at ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) dbu is not on exactly one die edge"
    }
    lassign $edges edge position
    lappend rows [list $name $edge [lsearch {N E S W} $edge] [expr {$position / $dbu}] $layer \
      [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
  }
  if {[llength $rows] == 0} {
    error "pin_order: [$block getName] has no signal pins"
  }

  # Table and commands
  # Pins are counted along each edge from its west or south end. The
  # commands give each pin's centre, layer and size in um, as place_pin
  # takes them on a die of the same size.
  set table [open $table_file w]
  set commands [open $commands_file w]
  puts $table [format "# %-22s %-4s %5s %-5s %10s %10s %7s %7s %10s" \
    pin edge order layer x y width height position]
  puts $commands "# Pins of [$block getName], from its routed database"
  set order 0
  set last_edge ""
  foreach row [lsort -integer -index 2 [lsort -real -index 3 [lsort -dictionary -index 0 $rows]]] {
    lassign $row name edge edge_index position layer x y width height
    if {$edge ne $last_edge} {
      set order 0
      set last_edge $edge
    }
    incr order
    puts $table [format "%-24s %-4s %5d %-5s %10.3f %10.3f %7.3f %7.3f %10.3f" \
      $name $edge $order $layer $x $y $width $height $position]
    puts $commands [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
      $name $layer $x $y $width $height]
  }
  close $table
  close $commands
  puts "pin_order: [llength $rows] pins in $table_file and $commands_file"
}

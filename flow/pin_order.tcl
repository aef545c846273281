# Pin order of the loaded block for the chip top: name, edge and position in um

proc pin_order_write {filename} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]

  # Edge of each signal pin
  # A pin is placed on the edge its shape touches, and its position is the
  # centre of the shape along that edge, from the die's south-west corner.
  # Supply pins are stripes across the block and are given by the LEF alone.
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] isSpecial] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      error "pin_order: $name has [llength $bpins] pin shapes, expected one"
    }
    set box [[lindex $bpins 0] getBBox]
    set edges {}
    if {[$box yMax] >= [$die yMax]} {
      lappend edges N [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    }
    if {[$box yMin] <= [$die yMin]} {
      lappend edges S [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    }
    if {[$box xMax] >= [$die xMax]} {
      lappend edges E [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    }
    if {[$box xMin] <= [$die xMin]} {
      lappend edges W [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    }
    if {[llength $edges] != 2} {
      error "pin_order: $name at ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) dbu is not on exactly one die edge"
    }
    lassign $edges edge position
    lappend rows [list $name $edge [lsearch {N S E W} $edge] [expr {$position / $dbu}]]
  }
  if {[llength $rows] == 0} {
    error "pin_order: [$block getName] has no signal pins"
  }

  set channel [open $filename w]
  foreach row [lsort -integer -index 2 [lsort -real -index 3 [lsort -dictionary -index 0 $rows]]] {
    lassign $row name edge order position
    puts $channel [format "%-24s %s %10.3f" $name $edge $position]
  }
  close $channel
  puts "pin_order: [llength $rows] pins in $filename"
}

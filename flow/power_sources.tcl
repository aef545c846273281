# IR-drop feed points for the sign-off configuration: the ends of each met5
# supply stripe that reach the die's west or east edge, 0.8 um inside the die

read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set inset [expr {round(0.8 * $dbu)}]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

set lines {}
foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$box getDX] <= [$box getDY]} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box xMin] <= [$die xMin]} {
        lappend points [list $y 0 [list met5 [um [expr {[$die xMin] + $inset}]] [um $y]]]
      }
      if {[$box xMax] >= [$die xMax]} {
        lappend points [list $y 1 [list met5 [um [expr {[$die xMax] - $inset}]] [um $y]]]
      }
    }
  }
  if {[llength $points] == 0} {
    error "power_sources: no met5 stripe of $net_name reaches the die edge"
  }
  set items {}
  foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    lassign [lindex $point 2] layer x y
    lappend items "\[\"$layer\", $x, $y\]"
  }
  lappend lines "sources.$net_name = \["
  for {set index 0} {$index < [llength $items]} {incr index 4} {
    lappend lines "  [join [lrange $items $index [expr {$index + 3}]] {, }],"
  }
  lappend lines "\]"
}
set channel [open $::env(POWER_SOURCES) w]
puts $channel [join $lines "\n"]
close $channel
puts "power_sources: [llength $lines] lines in $::env(POWER_SOURCES)"

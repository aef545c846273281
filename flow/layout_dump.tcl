# Boxes of a placed database for the layout picture: die, macros, cells, blockages, pins

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(IMAGE_BOXES) w]

proc put_box {out kind box dbu} {
  puts $out [format "%s %.2f %.2f %.2f %.2f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

put_box $out die [$block getDieArea] $dbu
put_box $out core [$block getCoreArea] $dbu
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    put_box $out macro [$inst getBBox] $dbu
  } elseif {$type ne "CORE_WELLTAP"} {
    put_box $out cell [$inst getBBox] $dbu
  }
}
foreach blockage [$block getBlockages] {
  put_box $out blockage [$blockage getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    put_box $out pin [$bpin getBBox] $dbu
  }
}
close $out

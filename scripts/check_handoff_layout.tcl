# Die, keep-out and pin shapes of the routed database, for the hand-off layout check

source [file join [file dirname [info script]] .. flow setup.tcl]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set channel [open $::env(CHECK_FACTS) w]
puts $channel [join [concat die [die_box_um]] \t]
puts $channel [join [concat keepout [keepout_box_um]] \t]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [join [list pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
        [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]] \t]
    }
  }
}
puts $channel end
close $channel

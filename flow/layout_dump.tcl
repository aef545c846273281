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

# Clock wires, from each clock driver to each of its loads, by tree
if {[info exists ::env(IMAGE_CLOCK)] && $::env(IMAGE_CLOCK) ne ""} {
  source [file join [file dirname [info script]] setup.tcl]
  proc centre {box dbu} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  foreach {domain root} $::clock_roots {
    set queue [list [[$block findInst $root] getName]]
    set seen {}
    while {[llength $queue] > 0} {
      set queue [lassign $queue name]
      set driver [$block findInst $name]
      lassign [centre [$driver getBBox] $dbu] x0 y0
      foreach iterm [$driver getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          lassign [centre [$inst getBBox] $dbu] x1 y1
          set master [[$inst getMaster] getName]
          set branch [regexp {__(clkbuf|buf|sdlclkp|dlclkp|clkinv|inv)_} $master]
          puts $out [format "wire_%s %.2f %.2f %.2f %.2f %d" $domain $x0 $y0 $x1 $y1 $branch]
          if {$branch && ![dict exists $seen [$inst getName]]} {
            dict set seen [$inst getName] 1
            lappend queue [$inst getName]
          }
        }
      }
    }
  }
}
close $out

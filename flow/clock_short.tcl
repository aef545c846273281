# Clock tree padding of odtu_slice towards the deepest branch

# Branch padding
# Every branch of a root is padded towards the latest sink of the whole tree,
# not towards the latest branch midpoint, so no branch ends later than the
# deepest one. The delay cells go at the far end of the trunk wire, ahead of
# the gate or tap, which keeps the load on the scan clock mux unchanged.
proc branch_end_inputs {root_net} {
  set ends {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set output [$driver findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend ends $load
      }
    }
  }
  return $ends
}

# Each group is a clock input and the sinks behind it. A pass gives every
# group one delay cell for each cell delay by which its latest sink is
# earlier than the latest sink of all groups.
proc pad_clock_groups {label domain groups prefix cell_delay passes} {
  set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
  set pins [clock_pin_map]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set latest_list {}
    set spans {}
    foreach group $groups {
      lassign [clock_arrival_span [lindex $group 1] $pins] earliest latest
      lappend latest_list $latest
      lappend spans $earliest $latest
    }
    set target [tcl::mathfunc::max {*}$latest_list]
    set updated {}
    set early 0
    foreach group $groups latest $latest_list {
      lassign $group input sinks
      set count [expr {int(($target - $latest) / $cell_delay)}]
      if {$count > 0} {
        incr early
      }
      for {set cell 0} {$cell < $count} {incr cell} {
        set input [insert_clock_delay $input $delay_master "${prefix}_${domain}_$added"]
        incr added
      }
      lappend updated [list $input $sinks]
    }
    set groups $updated
    puts [format "%s: %s pass %d, %d groups, sinks %.3f to %.3f ns, %d padded" \
      $label $domain $pass [llength $groups] [tcl::mathfunc::min {*}$spans] $target $early]
    if {$early == 0} {
      break
    }
  }
  puts "$label: $domain root, $added delay cells"
}

proc pad_clock_branches {{cell_delay 0.19} {passes 6}} {
  foreach {domain root} {sys u_sys_clock_root ho u_ho_clock_root} {
    set mux [[db_block] findInst "$root/u_cell"]
    set branches {}
    foreach input [branch_end_inputs [[$mux findITerm X] getNet]] {
      lappend branches [list $input [branch_sinks $input]]
    }
    pad_clock_groups pad_clock_branches $domain $branches clock_branch_delay $cell_delay $passes
  }
}

# Upper mixed nets
# Registers that the tree builder hangs on a net above other buffers get a
# clkbuf_4 of their own, which makes them a leaf for the padding. A net whose
# only other loads are the inverters of falling-edge registers stays as it
# is, since a buffer there would put its registers past the deepest leaf.
proc sink_only_net {net} {
  set found 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set kind [clock_cell_kind [[$load getInst] getMaster]]
    if {$kind in {gate repeater}} {
      return 0
    }
    if {$kind in {flop macro}} {
      set found 1
    }
  }
  return $found
}

proc split_upper_clock_nets {} {
  set block [db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  set split 0
  foreach {domain root} {sys u_sys_clock_root ho u_ho_clock_root} {
    set mux [$block findInst "$root/u_cell"]
    set queue [list [[$mux findITerm X] getNet]]
    set upper {}
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      set sinks {}
      set deeper 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        set kind [clock_cell_kind [$inst getMaster]]
        if {$kind eq "flop" && $pin eq "CLK"} {
          lappend sinks $load
        } elseif {$kind in {gate repeater} && $pin in {CLK A}} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
              if {![sink_only_net [$output getNet]]} {
                set deeper 1
              }
            }
          }
        }
      }
      if {[llength $sinks] > 0 && $deeper} {
        lappend upper [list $net $sinks]
      }
    }
    foreach item $upper {
      lassign $item net sinks
      set sum_x 0
      set sum_y 0
      foreach iterm $sinks {
        lassign [iterm_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block $master "clock_upper_split_$split"]
      $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
      $buffer setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block "clock_upper_split_${split}_out"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf_net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr split
    }
    puts "split_upper_clock_nets: $domain root, [llength $upper] nets split"
  }
}

# Leaf padding
# A leaf is a net whose loads are register clock pins and, at most, the
# inverters that repair_clock_inverters put in front of falling-edge
# registers. Padding its driver's input moves both together. Each leaf gets
# one delay cell for each cell delay by which its latest sink is earlier than
# the latest sink of its tree, so no leaf is pushed past the deepest one.
proc clock_leaf_groups {root_net} {
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set sinks {}
    set children {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set pin [[$load getMTerm] getName]
      switch [clock_cell_kind [$inst getMaster]] {
        macro {
          lappend sinks $load
        }
        flop {
          if {$pin eq "CLK"} {
            lappend sinks $load
          }
        }
        gate -
        repeater {
          if {$pin in {CLK A}} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend children [$output getNet]
              }
            }
          }
        }
      }
    }
    # Children that drive only registers join this leaf
    set deeper {}
    set child_sinks {}
    foreach child $children {
      set only_sinks 1
      set found {}
      foreach load [$child getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set kind [clock_cell_kind [$inst getMaster]]
        if {$kind eq "macro" || ($kind eq "flop" && [[$load getMTerm] getName] eq "CLK")} {
          lappend found $load
        } elseif {$kind in {gate repeater}} {
          set only_sinks 0
        }
      }
      if {$only_sinks && [llength $found] > 0} {
        lappend child_sinks {*}$found
      } else {
        lappend deeper $child
      }
    }
    if {[llength $deeper] == 0 && [llength $sinks] + [llength $child_sinks] > 0 && $net ne $root_net} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
              lappend leaves [list $input [concat $sinks $child_sinks]]
            }
          }
        }
      }
    } else {
      lappend queue {*}$children
    }
  }
  return $leaves
}

proc pad_clock_leaves {{cell_delay 0.19} {passes 4}} {
  foreach {domain root} {sys u_sys_clock_root ho u_ho_clock_root} {
    set mux [[db_block] findInst "$root/u_cell"]
    pad_clock_groups pad_clock_leaves $domain [clock_leaf_groups [[$mux findITerm X] getNet]] \
      clock_leaf_delay $cell_delay $passes
  }
}

# Clock tree procedures of odtu_slice

source [file join [file dirname [info script]] scan.tcl]

# Blocked boxes in dbu: the SRAMs with a margin, and the keep-out
proc blocked_boxes {margin} {
  set boxes {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  lassign [keepout_box_um] kx0 ky0 kx1 ky1
  lappend boxes [list [expr {[to_dbu $kx0] - $margin}] [expr {[to_dbu $ky0] - $margin}] \
    [expr {[to_dbu $kx1] + $margin}] [expr {[to_dbu $ky1] + $margin}]]
  return $boxes
}

proc blocking_box {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

# The nearest point to x y that no blocked box covers, found by leaving
# each covering box by its nearest edge
proc free_point {x y} {
  set boxes [blocked_boxes [to_dbu 10.0]]
  lassign [core_box_um] cx0 cy0 cx1 cy1
  set best ""
  set box [blocking_box $x $y $boxes]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
    lassign $candidate px py
    if {$px < [to_dbu $cx0] || $px > [to_dbu $cx1] || $py < [to_dbu $cy0] || $py > [to_dbu $cy1]} {
      continue
    }
    if {[blocking_box $px $py $boxes] ne ""} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  if {$best eq ""} {
    error "free_point: no free point near [to_um $x] [to_um $y]"
  }
  return [lrange $best 1 2]
}

# Scan clock muxes
# Each root moves to the centroid of its tree's sinks, flops and SRAM clock
# pins alike, or to the nearest free point beside an SRAM or the keep-out.
proc place_clock_roots {} {
  foreach {domain root} {sys u_sys_clock_root ho u_ho_clock_root} {
    lassign [clock_tree_walk [root_output_net $root]] flops macro_pins stops
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $flops {
      lassign [inst_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    foreach iterm $macro_pins {
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [expr {[llength $flops] + [llength $macro_pins]}]
    if {$count == 0} {
      error "place_clock_roots: the $domain tree has no sinks"
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    lassign [free_point $x $y] free_x free_y
    set inst [[db_block] findInst "$root/u_cell"]
    set master [$inst getMaster]
    $inst setLocation [expr {$free_x - [$master getWidth] / 2}] [expr {$free_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts [format "place_clock_roots: %s root at %.1f %.1f, centroid of %d flops and %d SRAM pins at %.1f %.1f" \
      $domain [to_um $free_x] [to_um $free_y] [llength $flops] [llength $macro_pins] [to_um $x] [to_um $y]]
  }
}

# Root feeds
# The clock pins and the HO clock mux sit at the die edge, up to 1.6 mm from
# the scan clock muxes. Any repeaters that placement put on a feed go (on
# scan_clk, which no functional mode clocks, repair left a chain of buf_2
# that took 5 ns), and a clkbuf_16 at the driving end of each feed drives
# the wire to its mux alone.
proc feed_repeaters {net} {
  set repeaters {}
  set loads {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[clock_cell_kind [$inst getMaster]] eq "repeater"} {
        lappend repeaters $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $repeaters $loads]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc rebuild_feed {source_net x y targets} {
  lassign [feed_repeaters $source_net] repeaters loads
  set expected {}
  foreach {load_name buffer_name} $targets {
    dict set expected $load_name $buffer_name
  }
  set found {}
  foreach iterm $loads {
    lappend found [string map {\\ {}} [iterm_name $iterm]]
  }
  if {[lsort $found] ne [lsort [dict keys $expected]]} {
    error "rebuild_feed: [$source_net getName] reaches [lsort $found], expected [lsort [dict keys $expected]]"
  }

  # Old repeaters and the nets behind them
  foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load ne $iterm} {
            $load disconnect
          }
        }
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }

  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  dict for {load_name buffer_name} $expected {
    set load [[db_block] findITerm $load_name]
    if {$load eq "NULL"} {
      error "rebuild_feed: no pin $load_name"
    }
    set buffer [odb::dbInst_create [db_block] $master $buffer_name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source_net
    # Verilog allows no instance and net of one name, so the net takes a suffix
    set net [odb::dbNet_create [db_block] ${buffer_name}_out]
    [$buffer findITerm X] connect $net
    $load connect $net
  }
  puts [format "rebuild_feed: %s, %d repeaters removed, %d clkbuf_16 at %.1f %.1f" \
    [$source_net getName] [llength $repeaters] [dict size $expected] [to_um $x] [to_um $y]]
}

proc inside_core {x y} {
  lassign [core_box_um] x0 y0 x1 y1
  set margin [to_dbu 5.0]
  set x [expr {min(max($x, [to_dbu $x0] + $margin), [to_dbu $x1] - $margin)}]
  set y [expr {min(max($y, [to_dbu $y0] + $margin), [to_dbu $y1] - $margin)}]
  return [list $x $y]
}

proc buffer_root_feeds {} {
  foreach {port targets} {
    sys_clk {u_sys_clock_root/u_cell/A0 sys_clock_feed}
    scan_clk {u_sys_clock_root/u_cell/A1 sys_scan_clock_feed u_ho_clock_root/u_cell/A1 ho_scan_clock_feed}
  } {
    set bterm [[db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
      error "buffer_root_feeds: no port $port"
    }
    rebuild_feed [$bterm getNet] {*}[inside_core {*}[bterm_center $bterm]] $targets
  }
  set merge [[db_block] findInst u_ho_clock_mux/u_merge]
  if {$merge eq "NULL"} {
    error "buffer_root_feeds: no u_ho_clock_mux/u_merge"
  }
  rebuild_feed [[$merge findITerm X] getNet] {*}[inside_core {*}[inst_center $merge]] \
    {u_ho_clock_root/u_cell/A0 ho_clock_feed}
}

# Clock trunks
# The stock tree builder reaches each clock gate through the full depth of
# its tree and then pads every free branch with delay buffers to match, which
# gave 7 to 8 ns of insertion. Here each scan clock mux drives, within a few
# microns, the clock gates of its tree and one clkbuf_16 tap for each group of
# free sinks, and the tree builder runs only on the nets below them. A gated
# sink then sees one gate and one subtree, and a free sink one tap and one
# subtree.
proc bisect_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat \
    [bisect_points [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [bisect_points [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc build_clock_trunk {domain root tap_count} {
  set block [db_block]
  set mux [$block findInst "$root/u_cell"]
  set root_net [[$mux findITerm X] getNet]
  lassign [inst_center $mux] root_x root_y

  # Gates, free sinks and SRAM clock pins on the root net
  set gates {}
  set points {}
  set macro_pins {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [clock_cell_kind [$inst getMaster]]
    if {$kind eq "gate" && $pin eq "CLK"} {
      lappend gates $inst
    } elseif {$kind eq "flop" && $pin eq "CLK"} {
      lappend points [list {*}[iterm_center $iterm] $iterm]
    } elseif {$kind eq "macro"} {
      lappend macro_pins $iterm
    } else {
      error "build_clock_trunk: $domain root drives [iterm_name $iterm], which is no gate, flop or SRAM"
    }
  }

  # Gates in a ring of slots around the mux
  set pitch [to_dbu 12.0]
  set slots {}
  foreach ring {1 2 3} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [list -$ring $ring] {
        lappend slots [list $dx $dy]
      }
    }
    for {set dy [expr {1 - $ring}]} {$dy < $ring} {incr dy} {
      foreach dx [list -$ring $ring] {
        lappend slots [list $dx $dy]
      }
    }
  }
  set needed [expr {[llength $gates] + $tap_count + 1}]
  if {$needed > [llength $slots]} {
    error "build_clock_trunk: $needed cells for [llength $slots] slots"
  }
  set slot 0
  set tree_nets {}
  foreach gate $gates {
    lassign [lindex $slots $slot] dx dy
    incr slot
    set master [$gate getMaster]
    $gate setLocation [expr {$root_x + $dx * $pitch - [$master getWidth] / 2}] \
      [expr {$root_y + $dy * 2 * [to_dbu 2.72] - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
  }

  # One tap for each group of free sinks, and one for the SRAM clock pins,
  # which the tree builder reaches in fewer levels than the flops
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set groups [bisect_points $points $tap_count]
  set macro_points {}
  foreach iterm $macro_pins {
    lappend macro_points [list {*}[iterm_center $iterm] $iterm]
  }
  lappend groups $macro_points
  set index 0
  foreach group $groups {
    lassign [lindex $slots $slot] dx dy
    incr slot
    set name "clock_trunk_${domain}_$index"
    set tap [odb::dbInst_create $block $master $name]
    $tap setLocation [expr {$root_x + $dx * $pitch - [$master getWidth] / 2}] \
      [expr {$root_y + $dy * 2 * [to_dbu 2.72] - [$master getHeight] / 2}]
    $tap setPlacementStatus PLACED
    [$tap findITerm A] connect $root_net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$tap findITerm X] connect $net
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend tree_nets ${name}_out
    incr index
  }
  puts [format "build_clock_trunk: %s root at %.1f %.1f drives %d gates, %d taps over %d free flops and one tap over %d SRAM pins" \
    $domain [to_um $root_x] [to_um $root_y] [llength $gates] $tap_count [llength $points] [llength $macro_pins]]
  return $tree_nets
}

# The tree builder then runs on the tap and gate nets alone
proc build_clock_trunks {} {
  set tree_nets {}
  foreach {domain root taps} {sys u_sys_clock_root 4 ho u_ho_clock_root 4} {
    lappend tree_nets {*}[build_clock_trunk $domain $root $taps]
  }
  # The names go in as the database spells them, one string for the builder
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets { }]}"
  puts "build_clock_trunks: trees on [llength $tree_nets] nets"
}

# Trunk drivers
# The tree builder moves each tree's driver, gate or tap, to the centre of
# that tree's sinks, so the mux would drive up to 1.3 mm of wire to each of
# them (1.26 pF and 4.6 ns on the sys root). A clkbuf_16 beside the mux now
# drives each of those wires alone, and the mux is sized up to mux2_8 for
# its sixteen loads.
proc drive_clock_trunks {} {
  set block [db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  foreach {domain root} {sys u_sys_clock_root ho u_ho_clock_root} {
    set mux [$block findInst "$root/u_cell"]
    $mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
    set root_net [[$mux findITerm X] getNet]
    lassign [inst_center $mux] root_x root_y
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    set index 0
    foreach iterm $loads {
      set name "clock_trunk_${domain}_drive_$index"
      set driver [odb::dbInst_create $block $master $name]
      set column [expr {$index % 4 - 2}]
      set row [expr {$index / 4 - 2}]
      $driver setLocation [expr {$root_x + $column * [to_dbu 12.0]}] [expr {$root_y + $row * [to_dbu 2.72]}]
      $driver setPlacementStatus PLACED
      [$driver findITerm A] connect $root_net
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$driver findITerm X] connect $net
      $iterm disconnect
      $iterm connect $net
      incr index
    }
    puts [format "drive_clock_trunks: %s root drives %d trunk wires through clkbuf_16" $domain $index]
  }
}

# Trunk balance
# The tree builder balances each gate or tap net on its own, so the branches
# of one root differ by their depth (two to four levels) and by the gate.
# Each branch's earliest and latest sinks are measured, and every branch
# whose midpoint is more than a step early gets delay cells ahead of its
# trunk driver, until none is.
proc branch_sinks {iterm} {
  set sinks {}
  set queue {}
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend queue [$output getNet]
    }
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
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
                lappend queue [$output getNet]
              }
            }
          }
        }
      }
    }
  }
  return $sinks
}

proc clock_pin_map {} {
  set map {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set map [[sta::sta_to_db_pin $pin] getId] $pin
  }
  return $map
}

proc clock_arrival_span {iterms pins} {
  set earliest ""
  set latest 0.0
  foreach iterm $iterms {
    if {![dict exists $pins [$iterm getId]]} {
      error "clock_arrival_span: [iterm_name $iterm] is no register clock pin"
    }
    foreach vertex [[dict get $pins [$iterm getId]] vertices] {
      set paths [$vertex path_iterator rise max]
      set sink_latest 0.0
      while {[$paths has_next]} {
        set arrival [[$paths next] arrival]
        if {$arrival > $sink_latest} {
          set sink_latest $arrival
        }
      }
      $paths finish
      set latest [expr {max($latest, $sink_latest)}]
      if {$earliest eq "" || $sink_latest < $earliest} {
        set earliest $sink_latest
      }
    }
  }
  return [list [expr {$earliest * 1e9}] [expr {$latest * 1e9}]]
}

# One delay cell ahead of a clock input, beside that input's cell. The next
# cell of a chain goes ahead of the returned input.
proc insert_clock_delay {input master name} {
  set block [db_block]
  set parent [$input getNet]
  set box [[$input getInst] getBBox]
  set delay [odb::dbInst_create $block $master $name]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $parent
  [$delay findITerm X] connect $net
  $input connect $net
  return [$delay findITerm A]
}

proc balance_clock_trunks {{step 0.2} {passes 10}} {
  set block [db_block]
  set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
  set pins [clock_pin_map]
  foreach {domain root} {sys u_sys_clock_root ho u_ho_clock_root} {
    set mux [$block findInst "$root/u_cell"]
    set root_net [[$mux findITerm X] getNet]
    set branches {}
    foreach iterm [$root_net getITerms] {
      if {![$iterm isOutputSignal]} {
        dict set branches [[$iterm getInst] getName] [list $iterm [branch_sinks $iterm]]
      }
    }
    set added 0
    for {set pass 0} {$pass < $passes} {incr pass} {
      estimate_parasitics -placement
      sta::find_timing_cmd 1
      set arrivals {}
      set spans {}
      dict for {name branch} $branches {
        lassign [clock_arrival_span [lindex $branch 1] $pins] earliest latest
        dict set arrivals $name [expr {($earliest + $latest) / 2}]
        lappend spans $earliest $latest
      }
      set target [tcl::mathfunc::max {*}[dict values $arrivals]]
      set early {}
      dict for {name arrival} $arrivals {
        if {$target - $arrival > $step} {
          lappend early $name
        }
      }
      puts [format "balance_clock_trunks: %s pass %d, branch midpoints %.3f to %.3f ns, sinks %.3f to %.3f ns, %d early" \
        $domain $pass [tcl::mathfunc::min {*}[dict values $arrivals]] $target \
        [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans] [llength $early]]
      if {[llength $early] == 0} {
        break
      }
      # A clkbuf_2 adds about 0.16 ns at the slow corner, so a pass adds one
      # cell for each 0.3 ns that a branch lacks, and at least one
      foreach name $early {
        set count [expr {max(1, int(($target - [dict get $arrivals $name]) / 0.3))}]
        for {set cell 0} {$cell < $count} {incr cell} {
          lassign [dict get $branches $name] iterm sinks
          # The branch now starts at the delay cell
          dict set branches $name [list [insert_clock_delay $iterm $delay_master "${name}_delay_$added"] $sinks]
          incr added
        }
      }
    }
    puts "balance_clock_trunks: $domain root, $added delay cells"
  }
}

# Mixed nets
# The tree builder hangs some registers on nets that also drive buffers, a
# level or two above the leaves, where they arrive up to 0.8 ns early and no
# delay at the driver could reach them alone. Such registers move behind a
# clkbuf_4 of their own, which makes them a leaf.
proc split_mixed_clock_nets {} {
  set block [db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  set split 0
  foreach {domain root} {sys u_sys_clock_root ho u_ho_clock_root} {
    set mux [$block findInst "$root/u_cell"]
    set queue [list [[$mux findITerm X] getNet]]
    set mixed {}
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      set sinks {}
      set branches 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        set kind [clock_cell_kind [$inst getMaster]]
        if {$kind eq "macro" || ($kind eq "flop" && $pin eq "CLK")} {
          lappend sinks $load
        } elseif {$kind in {gate repeater} && $pin in {CLK A}} {
          incr branches
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
      }
      if {[llength $sinks] > 0 && $branches > 0} {
        lappend mixed [list $net $sinks]
      }
    }
    foreach item $mixed {
      lassign $item net sinks
      set sum_x 0
      set sum_y 0
      foreach iterm $sinks {
        lassign [iterm_center $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [odb::dbInst_create $block $master "clock_leaf_split_$split"]
      $buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
      $buffer setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block "clock_leaf_split_${split}_out"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf_net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr split
    }
    puts "split_mixed_clock_nets: $domain root, [llength $mixed] nets split"
  }
}

# Leaf balance
# Within a branch the tree builder leaves its leaves up to 0.8 ns apart. Each
# cell that drives only register clock pins is a leaf here, and every
# leaf whose midpoint is more than a step earlier than the latest leaf of its
# tree gets delay cells at its input.
proc leaf_drivers {root_net} {
  set leaves {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set sinks {}
    set branches 0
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
            incr branches
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
              }
            }
          }
        }
      }
    }
    # A net that also feeds other clock cells is no leaf, since a delay at
    # its driver would move the leaves below it too
    if {[llength $sinks] > 0 && $branches == 0} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          set inst [$driver getInst]
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
              lappend leaves [list $input $sinks]
            }
          }
        }
      }
    }
  }
  return $leaves
}

proc balance_clock_leaves {{step 0.15} {passes 4}} {
  set block [db_block]
  set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
  set pins [clock_pin_map]
  foreach {domain root} {sys u_sys_clock_root ho u_ho_clock_root} {
    set mux [$block findInst "$root/u_cell"]
    set leaves [leaf_drivers [[$mux findITerm X] getNet]]
    set added 0
    for {set pass 0} {$pass <= $passes} {incr pass} {
      estimate_parasitics -placement
      sta::find_timing_cmd 1
      set midpoints {}
      set spans {}
      foreach leaf $leaves {
        lassign [clock_arrival_span [lindex $leaf 1] $pins] earliest latest
        lappend midpoints [expr {($earliest + $latest) / 2}]
        lappend spans $earliest $latest
      }
      set target [tcl::mathfunc::max {*}$midpoints]
      set early {}
      foreach leaf $leaves midpoint $midpoints {
        if {$target - $midpoint > $step} {
          lappend early [list $leaf [expr {$target - $midpoint}]]
        }
      }
      puts [format "balance_clock_leaves: %s pass %d, %d leaves, midpoints %.3f to %.3f ns, sinks %.3f to %.3f ns, %d early" \
        $domain $pass [llength $leaves] [tcl::mathfunc::min {*}$midpoints] $target \
        [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans] [llength $early]]
      if {[llength $early] == 0 || $pass == $passes} {
        break
      }

      # A clkbuf_2 adds about 0.15 ns at the slow corner. The first passes
      # add one for each 0.3 ns lacking, later ones a single cell, so that
      # the leaves settle from below. Each cell also slows the leaf driver's
      # input slew, and the latest leaves creep up by about 0.08 ns a pass,
      # so the passes stop short of a full match.
      set updated {}
      foreach leaf $leaves {
        set key [[lindex $leaf 0] getId]
        dict set updated $key $leaf
      }
      foreach item $early {
        lassign $item leaf deficit
        lassign $leaf input sinks
        set key [$input getId]
        set count [expr {$pass < 2 ? max(1, int($deficit / 0.3)) : 1}]
        for {set cell 0} {$cell < $count} {incr cell} {
          set input [insert_clock_delay $input $delay_master "clock_leaf_delay_${domain}_$added"]
          incr added
        }
        dict set updated $key [list $input $sinks]
      }
      set leaves [dict values $updated]
    }
    puts "balance_clock_leaves: $domain root, $added delay cells"
  }
}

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

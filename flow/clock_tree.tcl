# Clock trees of odtu_slice

source [file join [file dirname [info script]] scan.tcl]

# Tree sizes
# A leaf driver takes at most leaf_size clock pins, which keeps the leaf
# slew near 100 ps at tt. Clock gate clones drive fewer, as sdlclkp_4 is
# slower than clkbuf_8 under the same load.
set ::leaf_size 20
set ::gate_leaf_size 12
set ::leaf_span 120.0
set ::leaf_master sky130_fd_sc_hd__clkbuf_8
set ::leg_master sky130_fd_sc_hd__clkbuf_4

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
  if {![info exists ::free_point_boxes]} {
    set ::free_point_boxes [blocked_boxes [to_dbu 10.0]]
  }
  set boxes $::free_point_boxes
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

# Root feeds
# scan_clk enters at the north edge, up to 1.6 mm from the roots. Any
# repeaters that placement put on it go (repair left a chain of buf_2 that
# took 5 ns), and a clkbuf_16 beside the pin drives the wire to each root.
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

proc buffer_scan_feed {} {
  set bterm [[db_block] findBTerm scan_clk]
  if {$bterm eq "NULL"} {
    error "buffer_scan_feed: no port scan_clk"
  }
  rebuild_feed [$bterm getNet] {*}[inside_core {*}[bterm_center $bterm]] \
    {u_sys_clock_root/u_scan/A sys_scan_clock_feed u_ho_clock_mux/u_gate_scan/A ho_scan_clock_feed}
}

# Sys root beside its pin
# The three cells of the sys root move next to the sys_clk pin, so that
# the root's NAND rather than the pad drives the long wire into the tree.
proc place_sys_root {} {
  set bterm [[db_block] findBTerm sys_clk]
  if {$bterm eq "NULL"} {
    error "place_sys_root: no port sys_clk"
  }
  lassign [inside_core {*}[bterm_center $bterm]] x y
  set offset 0
  foreach name {u_sys_clock_root/u_functional u_sys_clock_root/u_scan u_sys_clock_root/u_cell} {
    set inst [[db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "place_sys_root: no $name"
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth] + [to_dbu 2.76]}]
  }
}

# The index of the longer side of the points' box: 0 for x, 1 for y
proc longer_axis {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$width >= $height ? 0 : 1}]
}

proc bisect_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set sorted [lsort -integer -index [longer_axis $points] $points]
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


proc points_centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# Regions
# The plan's six regions: west of the SRAM columns, the gap between them and
# east of them, each split at the middle channel into the TX and RX row pairs.
proc clock_region_bounds {} {
  set centers_x {}
  set bottoms {}
  set tops {}
  foreach inst [sram_instances] {
    set box [$inst getBBox]
    lappend centers_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend bottoms [$box yMin]
    lappend tops [$box yMax]
  }
  if {[llength $centers_x] != 8} {
    error "clock_region_bounds: [llength $centers_x] SRAMs, expected 8"
  }
  set bottoms [lsort -integer -unique $bottoms]
  set tops [lsort -integer -unique $tops]
  set middle [expr {([lindex $tops 1] + [lindex $bottoms 2]) / 2}]
  return [list [tcl::mathfunc::min {*}$centers_x] [tcl::mathfunc::max {*}$centers_x] $middle]
}

proc clock_region {x y bounds} {
  lassign $bounds west east middle
  set column [expr {$x < $west ? 0 : ($x > $east ? 2 : 1)}]
  return [expr {2 * $column + ($y < $middle ? 0 : 1)}]
}

# Sinks split by region, then bisected into groups of at most size pins
# and of at most leaf_span um of half perimeter, so that no leaf wire runs
# far in a sparse part of a region
proc points_span {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  return [to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc compact_groups {points} {
  if {[llength $points] < 2 || [points_span $points] <= $::leaf_span} {
    return [list $points]
  }
  set groups {}
  foreach half [bisect_points $points 2] {
    lappend groups {*}[compact_groups $half]
  }
  return $groups
}

proc region_groups {points size bounds} {
  set by_region {}
  foreach point $points {
    dict lappend by_region [clock_region [lindex $point 0] [lindex $point 1] $bounds] $point
  }
  set groups {}
  foreach region [lsort [dict keys $by_region]] {
    set members [dict get $by_region $region]
    set count [expr {([llength $members] + $size - 1) / $size}]
    foreach group [bisect_points $members $count] {
      lappend groups {*}[compact_groups $group]
    }
  }
  return $groups
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc place_centered {inst x y} {
  set master [$inst getMaster]
  lassign [free_point $x $y] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc move_loads {points net} {
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $net
  }
}

# Leaf level
# Every clock pin of a root ends up one cell below the upper tree: free
# flops and SRAM pins behind a clkbuf_8 leaf driver, gated ones behind a
# clone of their clock gate, each group inside one region. The gate keeps
# its name for its first group, and its clones share its GATE and SCE nets.
proc clock_sink_point {iterm} {
  return [list {*}[iterm_center $iterm] $iterm]
}

proc gate_sinks {gate} {
  set points {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [clock_cell_kind [$inst getMaster]]
    if {$kind eq "macro" || ($kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK")} {
      lappend points [clock_sink_point $iterm]
    } else {
      error "gate_sinks: [$gate getName] drives [iterm_name $iterm], which is no flop or SRAM clock pin"
    }
  }
  return $points
}

proc build_clock_leaves {domain root_net bounds} {
  set block [db_block]
  dict set ::clock_leaves $domain {}
  set free {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [clock_cell_kind [$inst getMaster]]
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "gate" && $pin eq "CLK"} {
      lappend gates $inst
    } elseif {$kind eq "macro" || ($kind eq "flop" && $pin eq "CLK")} {
      lappend free [clock_sink_point $iterm]
    } else {
      error "build_clock_leaves: $domain root drives [iterm_name $iterm], which is no gate, flop or SRAM"
    }
  }

  set leaf_master [[ord::get_db] findMaster $::leaf_master]
  set index 0
  foreach group [region_groups $free $::leaf_size $bounds] {
    set name "clock_leaf_${domain}_$index"
    set leaf [odb::dbInst_create $block $leaf_master $name]
    place_centered $leaf {*}[points_centroid $group]
    [$leaf findITerm A] connect $root_net
    set net [new_clock_net ${name}_out]
    [$leaf findITerm X] connect $net
    move_loads $group $net
    dict lappend ::clock_leaves $domain $leaf
    incr index
  }

  set clones 0
  foreach gate $gates {
    set groups [region_groups [gate_sinks $gate] $::gate_leaf_size $bounds]
    place_centered $gate {*}[points_centroid [lindex $groups 0]]
    dict lappend ::clock_leaves $domain $gate
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    set copy 1
    foreach group [lrange $groups 1 end] {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$copy"]
      place_centered $clone {*}[points_centroid $group]
      [$clone findITerm CLK] connect $root_net
      [$clone findITerm GATE] connect $enable
      [$clone findITerm SCE] connect $test_enable
      set net [new_clock_net "[$gate getName]_clone_${copy}_gclk"]
      [$clone findITerm GCLK] connect $net
      move_loads $group $net
      dict lappend ::clock_leaves $domain $clone
      incr copy
      incr clones
    }
  }
  puts [format "build_clock_leaves: %s root, %d leaf drivers over %d free pins, %d gates with %d clones" \
    $domain $index [llength $free] [llength $gates] $clones]
}

# HO clock mux legs
# Each HO clock pin drives its leg's NAND and the leg's own registers. A
# clkbuf_4 takes the registers, and the tree builder runs on its net alone.
proc buffer_clock_legs {} {
  set block [db_block]
  set master [[ord::get_db] findMaster $::leg_master]
  set nets {}
  foreach {port leg} {ho_clk_a a ho_clk_b b} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "buffer_clock_legs: no port $port"
    }
    set points {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal] && [clock_cell_kind [[$iterm getInst] getMaster]] eq "flop"} {
        lappend points [clock_sink_point $iterm]
      }
    }
    if {[llength $points] == 0} {
      error "buffer_clock_legs: no register on $port"
    }
    set name "clock_leg_$leg"
    set buffer [odb::dbInst_create $block $master $name]
    place_centered $buffer {*}[points_centroid $points]
    [$buffer findITerm A] connect [$bterm getNet]
    set net [new_clock_net ${name}_out]
    [$buffer findITerm X] connect $net
    move_loads $points $net
    lappend nets [$net getName]
  }
  return $nets
}

# Trunk driver
# The root's NAND sits at its pin, far from the sinks. The tree builder
# moves the driver of each net it is given to the centre of that net's
# sinks, so a clkbuf_16 there takes the builder's net, and a second one,
# beside the root, drives the wire to it. The NAND then sees one input
# (1.70 ns sys and 2.34 ns HO at the root output without either, run cts-9;
# 0.89 and 1.31 ns with the moved buffer alone, run cts-10).
proc drive_clock_trunk {domain root root_net} {
  set block [db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set wire [odb::dbInst_create $block $master "clock_trunk_${domain}_wire"]
  place_centered $wire {*}[inst_center [$block findInst $root]]
  set trunk [odb::dbInst_create $block $master "clock_trunk_$domain"]
  place_centered $trunk {*}[inst_center [$block findInst $root]]
  set net [new_clock_net "clock_trunk_${domain}_out"]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  set wire_net [new_clock_net "clock_trunk_${domain}_wire_out"]
  [$wire findITerm A] connect $root_net
  [$wire findITerm X] connect $wire_net
  [$trunk findITerm A] connect $wire_net
  [$trunk findITerm X] connect $net
  return [$net getName]
}

# Trunk relay
# Once the tree is built, the trunk's centre buffer drives only the
# builder's first buffer beside it, a stage of about 0.35 ns at ss on every
# sink (flow-16). The wire buffer at the root then drives that first buffer
# itself, and the relay goes.
proc bypass_trunk_relays {} {
  set block [db_block]
  foreach {domain root} $::clock_roots {
    set relay [$block findInst "clock_trunk_$domain"]
    if {$relay eq "NULL"} {
      error "bypass_trunk_relays: no clock_trunk_$domain"
    }
    set input [[$relay findITerm A] getNet]
    set output [[$relay findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [clock_cell_kind [[[lindex $loads 0] getInst] getMaster]] ne "repeater"} {
      error "bypass_trunk_relays: clock_trunk_$domain drives [llength $loads] pins, expected one clock buffer"
    }
    set load [lindex $loads 0]
    $load disconnect
    $load connect $input
    odb::dbInst_destroy $relay
    odb::dbNet_destroy $output
    puts "bypass_trunk_relays: [$input getName] drives [iterm_name $load]"
  }
}

# Heavy clock nets
# The builder's upper levels can drive up to 0.6 pF of wide-spread loads,
# which breaks the 150 ps clock slew at tt. A net whose wire, estimated as
# the half perimeter of its pins at 0.215 fF/um, and pins exceed limit_pf
# gets its loads bisected behind clkbuf_16 cells at their centroids.
proc clock_net_load {net} {
  set xs {}
  set ys {}
  set pins 0
  foreach iterm [$net getITerms] {
    lassign [iterm_center $iterm] x y
    lappend xs $x
    lappend ys $y
    incr pins
  }
  set span [to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  return [expr {$span * 0.000215 + 0.005 * $pins}]
}

proc split_heavy_clock_nets {{limit_pf 0.25}} {
  set block [db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
      continue
    }
    if {[clock_net_load $net] <= $limit_pf} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [clock_sink_point $iterm]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set index 0
    foreach group [bisect_points $loads 2] {
      set name "[$net getName]_split_$index"
      set buffer [odb::dbInst_create $block $master $name]
      place_centered $buffer {*}[points_centroid $group]
      set out [new_clock_net ${name}_out]
      move_loads $group $out
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $out
      incr index
      incr added
    }
    incr split
  }
  puts "split_heavy_clock_nets: $split nets over $limit_pf pF, $added clkbuf_16 added"
}

proc build_clock_trees {} {
  set ::clock_leaves {}
  buffer_scan_feed
  place_sys_root
  set bounds [clock_region_bounds]
  set tree_nets {}
  foreach {domain root} $::clock_roots {
    set root_net [root_output_net $root]
    build_clock_leaves $domain $root_net $bounds
    lappend tree_nets [drive_clock_trunk $domain $root $root_net]
  }
  lappend tree_nets {*}[buffer_clock_legs]
  set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets { }]}"
}

# Leaf balance
# The tree builder balances its own buffers to the leaf drivers' inputs, but
# not the leaf stage below them, where a gate clone is slower than a
# clkbuf_8, nor its own odd levels. Each leaf driver whose latest pin is more
# than the window ahead of its tree's latest gets clkbuf_8 cells ahead of
# it, one per step, at most limit of them in each of two passes. Arrivals
# are those of the functional clocks, with scan_mode held low for the
# measure.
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
  if {$delay eq "NULL"} {
    error "insert_clock_delay: cannot create $name"
  }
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


proc leaf_sink_pins {driver pins} {
  set sinks {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [dict exists $pins [$load getId]]} {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc clock_input_iterm {driver} {
  foreach name {CLK A} {
    set iterm [$driver findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "clock_input_iterm: [$driver getName] has no clock input"
}

# Leaf drivers of each tree, found from its root in a later stage: the
# clock gates and the buffers whose loads are clock pins
proc find_clock_leaves {} {
  set ::clock_leaves {}
  foreach {domain root} $::clock_roots {
    dict set ::clock_leaves $domain {}
    set queue [list [root_output_net $root]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        switch [clock_cell_kind [$inst getMaster]] {
          gate {
            dict lappend ::clock_leaves $domain $inst
          }
          repeater {
            set output ""
            foreach pin [$inst getITerms] {
              if {[$pin isOutputSignal]} {
                set output [$pin getNet]
              }
            }
            if {$output eq "" || $output eq "NULL"} {
              continue
            }
            set leaf 0
            foreach load [$output getITerms] {
              if {[$load isInputSignal] && [clock_cell_kind [[$load getInst] getMaster]] in {flop macro}} {
                set leaf 1
              }
            }
            if {$leaf} {
              dict lappend ::clock_leaves $domain $inst
            } else {
              lappend queue $output
            }
          }
        }
      }
    }
  }
}

proc balance_clock_leaves {{parasitics placement} {step 0.25} {window 0.4} {limit 3} {passes 2}} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set_case_analysis 0 [get_ports scan_mode]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -$parasitics
    sta::find_timing
    set pins [clock_pin_map]
    dict for {domain drivers} $::clock_leaves {
      set spans {}
      set target 0.0
      foreach driver $drivers {
        set sinks [leaf_sink_pins $driver $pins]
        if {[llength $sinks] == 0} {
          error "balance_clock_leaves: [$driver getName] drives no register clock pin"
        }
        lassign [clock_arrival_span $sinks $pins] earliest latest
        lappend spans $driver $latest
        set target [expr {max($target, $latest)}]
      }
      set padded 0
      set cells 0
      foreach {driver latest} $spans {
        set early [expr {$target - $window - $latest}]
        if {$early <= 0} {
          continue
        }
        set count [expr {min($limit, int(ceil($early / $step)))}]
        set input [clock_input_iterm $driver]
        for {set index 0} {$index < $count} {incr index} {
          set input [insert_clock_delay $input $master "[$driver getName]_balance_${parasitics}_${pass}_$index"]
        }
        incr padded
        incr cells $count
      }
      puts [format "balance_clock_leaves: pass %d, %s tree, latest leaf pin %.3f ns, %d of %d leaf drivers padded with %d clkbuf_8" \
        $pass $domain $target $padded [llength $drivers] $cells]
    }
  }
  unset_case_analysis [get_ports scan_mode]
}

# Leaf balance on routed parasitics
# The balance above pads leaves on estimates, and the routed tree then
# spreads (flow-16: sys leaves 3.984 to 4.682 ns at ss on sign-off's
# extraction, the latest HO leaf behind three balance cells). An ECO round
# measures each leaf driver's latest clock pin on the parasitics loaded and
# takes as target the latest leaf with its balance cells taken out. A leaf
# later than the target loses the balance cells nearest its driver until it
# is not, and a leaf more than the window ahead of it gets clkbuf_8 cells as
# above.
proc pin_latest_arrival {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set arrival [[$paths next] arrival]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "pin_latest_arrival: no arrival at [get_full_name $pin]"
  }
  return [expr {$latest * 1e9}]
}

proc iterm_arrival {iterm} {
  set pin [get_pins -quiet [iterm_name $iterm]]
  if {[llength $pin] != 1} {
    error "iterm_arrival: no pin [iterm_name $iterm]"
  }
  return [pin_latest_arrival $pin]
}

# Balance cells ahead of a leaf driver's clock input, nearest first. A gate
# clone made after the balance shares its gate's chain.
proc balance_chain {driver} {
  set chain {}
  set input [clock_input_iterm $driver]
  while {1} {
    set source ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![string match *_balance_* [$source getName]]} {
      return $chain
    }
    lappend chain $source
    set input [$source findITerm A]
  }
}

proc remove_clock_delay {delay} {
  set input [[$delay findITerm A] getNet]
  set output [[$delay findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $output
}

proc rebalance_clock_leaves {{step 0.25} {window 0.4} {limit 3}} {
  set block [db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set_case_analysis 0 [get_ports scan_mode]
  sta::find_timing
  find_clock_leaves
  set pins [clock_pin_map]
  dict for {domain drivers} $::clock_leaves {
    set leaves {}
    set target 0.0
    set latest_any 0.0
    foreach driver $drivers {
      set sinks [leaf_sink_pins $driver $pins]
      if {[llength $sinks] == 0} {
        error "rebalance_clock_leaves: [$driver getName] drives no register clock pin"
      }
      lassign [clock_arrival_span $sinks $pins] earliest latest
      set chain {}
      set bare $latest
      set output [iterm_arrival [clock_input_iterm $driver]]
      foreach delay [balance_chain $driver] {
        set input [iterm_arrival [$delay findITerm A]]
        lappend chain [$delay getName] [expr {$output - $input}]
        set bare [expr {$bare - ($output - $input)}]
        set output $input
      }
      lappend leaves [list [$driver getName] $latest $chain]
      set target [expr {max($target, $bare)}]
      set latest_any [expr {max($latest_any, $latest)}]
    }

    # Latest first, so that a chain shared by gate clones goes once
    set removed {}
    set unpadded 0
    set padded 0
    set added 0
    foreach leaf [lsort -real -decreasing -index 1 $leaves] {
      lassign $leaf name latest chain
      foreach {delay cell_delay} $chain {
        if {[dict exists $removed $delay]} {
          set latest [expr {$latest - $cell_delay}]
        }
      }
      if {$latest > $target + 0.001} {
        foreach {delay cell_delay} $chain {
          if {$latest <= $target + 0.001} {
            break
          }
          if {[dict exists $removed $delay]} {
            continue
          }
          remove_clock_delay [$block findInst $delay]
          dict set removed $delay $cell_delay
          set latest [expr {$latest - $cell_delay}]
        }
        incr unpadded
      } elseif {$target - $window - $latest > 0} {
        set driver [$block findInst $name]
        set count [expr {min($limit, int(ceil(($target - $window - $latest) / $step)))}]
        set input [clock_input_iterm $driver]
        for {set index 0} {$index < $count} {incr index} {
          set input [insert_clock_delay $input $master [unique_inst_name "${name}_balance_routed"]]
        }
        incr padded
        incr added $count
      }
    }
    puts [format "rebalance_clock_leaves: %s tree, latest leaf pin %.3f ns, target %.3f ns, %d leaves lose %d balance cells, %d of %d leaves padded with %d clkbuf_8" \
      $domain $latest_any $target $unpadded [dict size $removed] $padded [llength $drivers] $added]
  }
  unset_case_analysis [get_ports scan_mode]
}

# Shift alignment
# In shift both roots take scan_clk, and every crossing between the trees
# becomes a path of one clock. The earlier tree's scan feed gets clkbuf_8
# cells until the mean arrivals lie within a step. The flow's constraints
# have no scan_clk, so it is defined for the measure alone.
proc tree_mean_arrival {drivers pins} {
  set sum 0.0
  set count 0
  foreach driver $drivers {
    foreach sink [leaf_sink_pins $driver $pins] {
      lassign [clock_arrival_span [list $sink] $pins] earliest latest
      set sum [expr {$sum + $latest}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc align_scan_feeds {{step 0.25} {limit 6}} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
  set scan_defined [llength [get_clocks -quiet scan_clk]]
  if {!$scan_defined} {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_clk]
  }
  set_case_analysis 1 [get_ports scan_mode]
  estimate_parasitics -placement
  sta::find_timing
  set pins [clock_pin_map]
  set sys [tree_mean_arrival [dict get $::clock_leaves sys] $pins]
  set ho [tree_mean_arrival [dict get $::clock_leaves ho] $pins]
  set early [expr {abs($sys - $ho)}]
  set input [[db_block] findITerm [expr {$sys < $ho ? "u_sys_clock_root/u_scan/A" : "u_ho_clock_mux/u_gate_scan/A"}]]
  set count [expr {min($limit, int(round($early / $step)))}]
  for {set index 0} {$index < $count} {incr index} {
    set input [insert_clock_delay $input $master "scan_clock_align_$index"]
  }
  puts [format "align_scan_feeds: mean arrival in shift %.3f ns sys, %.3f ns HO, %d clkbuf_8 on the %s feed" \
    $sys $ho $count [expr {$sys < $ho ? "sys" : "HO"}]]
  unset_case_analysis [get_ports scan_mode]
  if {!$scan_defined} {
    delete_clock [get_clocks scan_clk]
  }
}

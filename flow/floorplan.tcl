# Floorplan procedures of odtu_slice

source [file join [file dirname [info script]] setup.tcl]

# Die size from the synthesized netlist, after the scan swap
# Cells plus SRAMs fill the target share of the core less the keep-out. With
# core height h, core width w = 1.4 (h + 2 my) - 2 mx and keep-out side h / 4,
# w h - h^2 / 16 = area / utilization is a quadratic in h.
proc netlist_areas {} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

proc size_die {} {
  lassign [netlist_areas] cell_area macro_area
  if {$cell_area <= 0.0 || $macro_area <= 0.0} {
    error "size_die: cell area $cell_area, macro area $macro_area"
  }

  set aspect $::env(DIE_ASPECT_RATIO)
  set target [expr {($cell_area + $macro_area) / $::env(TARGET_UTILIZATION)}]
  set a [expr {$aspect - 1.0 / 16.0}]
  set b [expr {2.0 * $aspect * $::margin_y - 2.0 * $::margin_x}]
  set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $a * $target)) / (2.0 * $a)}]

  set site ""
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
      set site [$lib findSite $::env(PLACE_SITE)]
    }
  }
  if {$site eq ""} {
    error "size_die: no site $::env(PLACE_SITE)"
  }
  set row_height [to_um [$site getHeight]]
  set site_width [to_um [$site getWidth]]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2.0 * $::margin_y}]
  set die_width [expr {$aspect * $die_height}]
  set core_width [expr {round(($die_width - 2.0 * $::margin_x) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2.0 * $::margin_x}]

  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $::margin_x $::margin_y \
    [expr {$::margin_x + $core_width}] [expr {$::margin_y + $core_height}]]
  puts [format "size_die: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]
}

# SRAM rows
# Channels keep their proportions and fill the core height. Each row then
# moves, by half the period at most, so that its top edge lies at the
# routed offset above a multiple of the period.
proc sram_row_bottoms {} {
  set master [[ord::get_db] findMaster $::sram_master]
  set height [to_um [$master getHeight]]
  lassign [core_box_um] x0 y0 x1 y1
  set channel_sum 0.0
  foreach width $::channel_widths {
    set channel_sum [expr {$channel_sum + $width}]
  }
  set scale [expr {($y1 - $y0 - 4.0 * $height) / $channel_sum}]
  if {$scale < 0.5} {
    error "sram_row_bottoms: core height [expr {$y1 - $y0}] um leaves no channels"
  }

  set bottoms {}
  set nominal $y0
  for {set row 0} {$row < 4} {incr row} {
    set nominal [expr {$nominal + [lindex $::channel_widths $row] * $scale}]
    set periods [expr {round(($nominal + $height - $::sram_top_offset) / $::sram_top_period)}]
    set top [expr {$periods * $::sram_top_period + $::sram_top_offset}]
    lappend bottoms [expr {round(($top - $height) * 200.0) / 200.0}]
    set nominal [expr {$nominal + $height}]
  }
  return $bottoms
}

# SRAM columns
# The west region holds the sys logic and the east region the HO logic and
# the keep-out. The west region's share of the area that the columns leave
# is the sys share of the cell area.
proc sram_column_lefts {} {
  set master [[ord::get_db] findMaster $::sram_master]
  set width [to_um [$master getWidth]]
  lassign [core_box_um] x0 y0 x1 y1
  lassign [keepout_box_um] kx0 ky0 kx1 ky1
  set site_width [lindex [site_size_um] 0]
  set free_width [expr {$x1 - $x0 - 2.0 * $width - $::column_gap}]
  set free_area [expr {$free_width * ($y1 - $y0) - ($kx1 - $kx0) * ($ky1 - $ky0)}]
  set west_width [expr {$free_area * [sys_share] / ($y1 - $y0)}]
  set west [expr {$x0 + ceil($west_width / $site_width) * $site_width}]
  set east [expr {$west + ceil(($width + $::column_gap) / $site_width) * $site_width}]
  return [list $west $east]
}

# Sys share
# Sys cells are those in the fan-in of the registers that sys_clk captures
# and of the sys outputs. The share is held between a fifth and a half, so
# that the east region is never the smaller. It is kept in the database, so
# that the pins and the SRAMs, placed in separate steps, use the same value.
proc sys_share {} {
  set property [odb::dbDoubleProperty_find [db_block] sys_share]
  if {$property ne "NULL"} {
    return [$property getValue]
  }
  set sys_clock [get_clocks -quiet sys_clk]
  if {$sys_clock eq ""} {
    error "sys_share: no clock sys_clk in the SDC"
  }
  set endpoints [all_registers -edge_triggered -clock $sys_clock -data_pins]
  set endpoints [concat $endpoints [get_ports -quiet {lo_rx_* ahb_hrdata* ahb_hreadyout ahb_hresp}]]
  set sys_cells {}
  foreach cell [get_fanin -to $endpoints -flat -only_cells] {
    dict set sys_cells [get_full_name $cell] 1
  }
  foreach cell [all_registers -edge_triggered -clock $sys_clock] {
    dict set sys_cells [get_full_name $cell] 1
  }

  set sys_area 0.0
  set total_area 0.0
  foreach cell [get_cells -hierarchical *] {
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master eq "NULL" || [$master getType] eq "BLOCK"} {
      continue
    }
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    set total_area [expr {$total_area + $area}]
    if {[dict exists $sys_cells [get_full_name $cell]]} {
      set sys_area [expr {$sys_area + $area}]
    }
  }
  if {$total_area <= 0.0} {
    error "sys_share: no cells"
  }
  set share [expr {$sys_area / $total_area}]
  puts [format "sys_share: sys cells %.0f um2 of %.0f um2, share %.3f" $sys_area $total_area $share]
  set share [expr {min(max($share, 0.2), 0.5)}]
  odb::dbDoubleProperty_create [db_block] sys_share $share
  return $share
}

proc place_srams {} {
  set srams [sram_instances]
  if {[llength $srams] != 8} {
    error "place_srams: [llength $srams] instances of $::sram_master, 8 expected"
  }
  set bottoms [sram_row_bottoms]
  set lefts [sram_column_lefts]
  set taken {}
  foreach inst $srams {
    lassign [sram_slot $inst] row column
    if {[dict exists $taken "$row $column"]} {
      error "place_srams: [$inst getName] and [dict get $taken "$row $column"] share row $row column $column"
    }
    dict set taken "$row $column" [$inst getName]
    set x [lindex $lefts $column]
    set y [lindex $bottoms [expr {$row - 1}]]
    set orientation [row_orientation $row]
    # The location is the oriented master's origin, so the instance is then
    # shifted to put the lower left corner of its box at x y.
    $inst setOrient $orientation
    $inst setLocation [to_dbu $x] [to_dbu $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [to_dbu $x] - [$box xMin]}] [expr {2 * [to_dbu $y] - [$box yMin]}]
    $inst setPlacementStatus FIRM
    puts [format "place_srams: %s row %d column %d %s at %.2f %.2f" \
      [$inst getName] $row $column $orientation $x $y]
  }
}

# Column gap
# A soft blockage keeps logic out of the gap between the SRAM columns, which
# global routing needs for the pins that face it. Buffers may still go there.
proc block_column_gap {} {
  set master [[ord::get_db] findMaster $::sram_master]
  set width [to_um [$master getWidth]]
  set height [to_um [$master getHeight]]
  lassign [sram_column_lefts] west east
  set bottoms [sram_row_bottoms]
  set x0 [expr {$west + $width}]
  set y0 [lindex $bottoms 0]
  set y1 [expr {[lindex $bottoms 3] + $height}]
  set blockage [odb::dbBlockage_create [db_block] [to_dbu $x0] [to_dbu $y0] [to_dbu $east] [to_dbu $y1]]
  $blockage setSoft
  puts [format "block_column_gap: %.2f %.2f %.2f %.2f" $x0 $y0 $east $y1]
}

# Channels
# Soft blockages over the SRAM columns' span of each horizontal channel keep
# the sys and HO logic in the regions beside the columns. Without them the
# AHB slave filled the channel between rows 3 and 4 and global routing
# overflowed 22,717 times across the west column's RX stores. The read
# capture registers and repair buffers still go into the channels.
proc block_channels {} {
  set master [[ord::get_db] findMaster $::sram_master]
  set width [to_um [$master getWidth]]
  set height [to_um [$master getHeight]]
  lassign [core_box_um] cx0 cy0 cx1 cy1
  lassign [sram_column_lefts] west east
  set x1 [expr {$east + $width}]
  set edges [list $cy0]
  foreach bottom [sram_row_bottoms] {
    lappend edges $bottom [expr {$bottom + $height}]
  }
  lappend edges $cy1
  foreach {y0 y1} $edges {
    set blockage [odb::dbBlockage_create [db_block] [to_dbu $west] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    $blockage setSoft
    puts [format "block_channels: %.2f %.2f %.2f %.2f" $west $y0 $x1 $y1]
  }
}

# Keep-out
# Rows are cut back to its west edge and cells are kept out by a hard
# blockage. Obstructions on met4 and met5 stop the power stripes at its edge,
# and those on met1 to met3 follow once the grid stands, since pdngen would
# otherwise also cut the rail along its north edge.
proc shape_keepout {} {
  set block [db_block]
  lassign [keepout_box_um] kx0 ky0 kx1 ky1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[to_um [$box yMin]] >= $ky1 - 0.001 || [to_um [$box xMax]] <= $kx0 + 0.001} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set origin_x [$box xMin]
    set sites [expr {([to_dbu $kx0] - $origin_x) / $site_width}]
    set name [$row getName]
    set orient [$row getOrient]
    set origin_y [$box yMin]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $sites $site_width
    }
  }

  odb::dbBlockage_create $block [to_dbu $kx0] [to_dbu $ky0] [to_dbu $kx1] [to_dbu $ky1]
  obstruct_keepout {met4 met5}
  puts [format "shape_keepout: %.2f %.2f %.2f %.2f" $kx0 $ky0 $kx1 $ky1]
}

# The obstructions stand back half a micron from the north and west edges,
# so that signal wires may still run along the rails there.
proc obstruct_keepout {layers} {
  set block [db_block]
  set tech [ord::get_db_tech]
  lassign [keepout_box_um] kx0 ky0 kx1 ky1
  foreach layer $layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [to_dbu [expr {$kx0 + 0.5}]] [to_dbu $ky0] [to_dbu $kx1] [to_dbu [expr {$ky1 - 0.5}]]
  }
}

# HO clock mux
# Its clock path, the gates and the leg registers on the two HO clocks, moves
# into a box at the east edge of the middle channel between the two HO clock
# pins, so that both legs stay short and alike. Its registers on sys_clk stay
# where global placement put them, near the AHB slave that reads them. The
# move keeps the cells' arrangement, and detailed placement legalizes them.
# A placement region instead made the global placer diverge (GPL-0304).
proc clock_mux_box_um {} {
  set master [[ord::get_db] findMaster $::sram_master]
  set height [to_um [$master getHeight]]
  lassign [core_box_um] x0 y0 x1 y1
  set bottoms [sram_row_bottoms]
  set middle [expr {([lindex $bottoms 1] + $height + [lindex $bottoms 2]) / 2.0}]
  return [list [expr {$x1 - 60.0}] [expr {$middle - 30.0}] [expr {$x1 - 5.0}] [expr {$middle + 30.0}]]
}

proc clock_mux_members {} {
  set names {}
  foreach clock {ho_clk_a ho_clk_b} {
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
      dict set names [get_full_name $cell] 1
    }
  }
  set root [get_pins -quiet {u_ho_clock_mux/u_merge/A u_ho_clock_mux/u_merge/B}]
  if {[llength $root] != 2} {
    error "clock_mux_members: no HO clock root inputs"
  }
  foreach cell [get_fanin -to $root -flat -only_cells -trace_arcs all] {
    dict set names [get_full_name $cell] 1
  }

  # The logic that feeds those registers inside the mux goes with them
  set inputs {}
  foreach name [dict keys $names] {
    if {[string match u_ho_clock_mux/* $name]} {
      lappend inputs {*}[get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"]
    }
  }
  set sys_registers {}
  foreach cell [all_registers -cells -clock [get_clocks sys_clk]] {
    dict set sys_registers [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to $inputs -flat -only_cells] {
    set name [get_full_name $cell]
    if {![dict exists $sys_registers $name]} {
      dict set names $name 1
    }
  }

  set members {}
  foreach name [dict keys $names] {
    if {[string match u_ho_clock_mux/* $name]} {
      lappend members [[db_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
  }
  return $members
}

proc move_clock_mux {} {
  set members [clock_mux_members]
  if {[lsearch $members NULL] >= 0} {
    error "move_clock_mux: a clock mux cell is not in the database"
  }
  if {[llength $members] == 0} {
    error "move_clock_mux: no cells under u_ho_clock_mux"
  }
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set from_x0 [tcl::mathfunc::min {*}$xs]
  set from_y0 [tcl::mathfunc::min {*}$ys]
  set from_width [expr {max([tcl::mathfunc::max {*}$xs] - $from_x0, 1)}]
  set from_height [expr {max([tcl::mathfunc::max {*}$ys] - $from_y0, 1)}]
  lassign [clock_mux_box_um] bx0 by0 bx1 by1
  set to_width [expr {[to_dbu $bx1] - [to_dbu $bx0]}]
  set to_height [expr {[to_dbu $by1] - [to_dbu $by0]}]
  foreach inst $members x $xs y $ys {
    set new_x [expr {[to_dbu $bx0] + round(double($x - $from_x0) / $from_width * $to_width)}]
    set new_y [expr {[to_dbu $by0] + round(double($y - $from_y0) / $from_height * $to_height)}]
    $inst setLocation $new_x $new_y
  }
  puts [format "move_clock_mux: %d cells into %.1f %.1f %.1f %.1f" [llength $members] $bx0 $by0 $bx1 $by1]
}

# SRAM read capture registers
# Read data is valid only from the falling edge of the read clock, so each
# register that takes a dout1 pin moves, with any buffers that global
# placement put between them, to the channel just outside that pin, and
# detailed placement legalizes them there. Global placement would otherwise
# pull the registers of the west column far into the east region.
proc capture_chain {net sram} {
  set chain {}
  for {set hop 0} {$hop < 8} {incr hop} {
    set next ""
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $sram || ![$load isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match *sdf* $master]} {
        lappend chain $inst
        return $chain
      }
      if {[regexp {__(buf|clkbuf)_} $master] && $next eq ""} {
        set next $inst
      }
    }
    if {$next eq ""} {
      return {}
    }
    lappend chain $next
    set net ""
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc move_capture_registers {} {
  set moved 0
  set missing {}
  set gap 4.0
  foreach sram [sram_instances] {
    set box [$sram getBBox]
    set my0 [to_um [$box yMin]]
    set my1 [to_um [$box yMax]]
    foreach iterm [$sram getITerms] {
      if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set chain [capture_chain [$iterm getNet] $sram]
      if {[llength $chain] == 0} {
        lappend missing "[$sram getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set pin [$iterm getBBox]
      set px [to_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
      set py [to_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
      foreach inst $chain {
        set height [to_um [[$inst getMaster] getHeight]]
        if {abs($py - $my0) < abs($py - $my1)} {
          set y [expr {$my0 - $gap - $height}]
        } else {
          set y [expr {$my1 + $gap}]
        }
        $inst setLocation [to_dbu $px] [to_dbu $y]
      }
      incr moved
    }
  }
  if {[llength $missing] > 0} {
    error "move_capture_registers: no register found for [llength $missing] pins: [lrange $missing 0 3]"
  }
  puts "move_capture_registers: $moved registers beside their dout1 pins"
}

# Pins
# Buses are spread evenly over their stretch of an edge in bit order from
# south to north or from west to east.
proc pin_sort {names} {
  set keyed {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name match base bit]} {
      lappend keyed [list $base $bit $name]
    } else {
      lappend keyed [list $name -1 $name]
    }
  }
  set result {}
  foreach item [lsort -index 1 -integer [lsort -index 0 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc pins_matching {patterns} {
  set result {}
  foreach bterm [[db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend result $name
        break
      }
    }
  }
  return $result
}

proc spread_pins {names side from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  lassign [die_box_um] dx0 dy0 dx1 dy1
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $side {
      west {
        place_pin -pin_name $name -layer met3 -location [list $dx0 $position] \
          -pin_size {1.0 0.3} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer met3 -location [list $dx1 $position] \
          -pin_size {1.0 0.3} -force_to_die_boundary
      }
      north {
        place_pin -pin_name $name -layer met2 -location [list $position $dy1] \
          -pin_size {0.14 1.0} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

proc channel_pins {prefix channel} {
  set names {}
  for {set bit [expr {32 * $channel}]} {$bit < 32 * $channel + 32} {incr bit} {
    lappend names "${prefix}_data\[$bit\]"
  }
  lappend names "${prefix}_valid\[$channel\]"
  return $names
}

proc place_io_pins {} {
  set master [[ord::get_db] findMaster $::sram_master]
  set height [to_um [$master getHeight]]
  lassign [core_box_um] x0 y0 x1 y1
  lassign [keepout_box_um] kx0 ky0 kx1 ky1
  set bottoms [sram_row_bottoms]
  set placed {}

  # West edge, each LO channel level with its store's row
  foreach prefix {lo_tx lo_rx} first_row {1 3} {
    for {set channel 0} {$channel < 4} {incr channel} {
      set row [expr {$first_row + $channel / 2}]
      set bottom [lindex $bottoms [expr {$row - 1}]]
      set half [expr {$channel % 2}]
      set from [expr {$bottom + $half * $height / 2.0}]
      set names [channel_pins $prefix $channel]
      spread_pins $names west $from [expr {$from + $height / 2.0}]
      lappend placed {*}$names
    }
  }
  set middle_south [expr {[lindex $bottoms 1] + $height}]
  set middle_north [lindex $bottoms 2]
  set middle [expr {($middle_south + $middle_north) / 2.0}]
  spread_pins {sys_rst_n sys_clk} west [expr {$middle - 20.0}] [expr {$middle + 20.0}]
  lappend placed sys_rst_n sys_clk

  # East edge, TX above the keep-out, RX beside the RX rows, the HO clocks
  # next to each other in the middle channel
  set tx_pins [concat [pin_sort [pins_matching {ho_tx_data*}]] \
    [pin_sort [pins_matching {ho_tx_mfas*}]] ho_tx_fs]
  spread_pins $tx_pins east [expr {$ky1 + 10.0}] $middle_south
  set rx_pins [concat [pin_sort [pins_matching {ho_rx_fs ho_rx_mfas*}]] \
    [pin_sort [pins_matching {ho_rx_data*}]]]
  spread_pins $rx_pins east $middle_north [expr {[lindex $bottoms 3] + $height}]
  spread_pins {ho_rst_n ho_clk_a ho_clk_b} east [expr {$middle - 15.0}] [expr {$middle + 15.0}]
  lappend placed {*}$tx_pins {*}$rx_pins ho_rst_n ho_clk_a ho_clk_b

  # North edge, the AHB bus over the west region and scan in the middle
  set lefts [sram_column_lefts]
  set ahb_pins [pin_sort [pins_matching {ahb_*}]]
  spread_pins $ahb_pins north [expr {$x0 + 20.0}] [expr {[lindex $lefts 0] + 200.0}]
  set center [expr {($x0 + $x1) / 2.0}]
  set scan_west [concat [pin_sort [pins_matching {scan_in*}]] scan_mode]
  set scan_east [concat scan_en [pin_sort [pins_matching {scan_out*}]]]
  spread_pins $scan_west north [expr {$center - 100.0}] [expr {$center - 5.0}]
  spread_pins {scan_clk} north [expr {$center - 5.0}] [expr {$center + 5.0}]
  spread_pins $scan_east north [expr {$center + 5.0}] [expr {$center + 100.0}]
  lappend placed {*}$ahb_pins {*}$scan_west scan_clk {*}$scan_east

  set missing {}
  foreach bterm [[db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "place_io_pins: no place for [llength $missing] pins: [lrange $missing 0 9]"
  }
}

# Scan flip-flops
# Chains are stitched after global placement. Here each flop becomes its
# scan twin ahead of the die size, so that sizing, placement and timing see
# the final cells. The HO clock mux's leg registers run on ho_clk_a and
# ho_clk_b ahead of the scan mux, so no chain can take them: scan_replace
# skips them while they are marked dont_touch.
proc swap_scan_flops {} {
  source $::env(FLOW_DIR)/scan.tcl
  set_dft_config -max_chains 8 -clock_mixing clock_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern "scan_in\[{}\]" \
    -scan_out_name_pattern "scan_out\[{}\]"
  set legs [leg_registers]
  foreach inst $legs {
    $inst setDoNotTouch 1
  }
  set before [lindex [netlist_areas] 0]
  scan_replace
  set after [lindex [netlist_areas] 0]
  foreach inst $legs {
    $inst setDoNotTouch 0
  }
  puts [format "swap_scan_flops: cells %.0f um2 before, %.0f um2 after, %d leg registers kept plain" \
    $before $after [llength $legs]]
}

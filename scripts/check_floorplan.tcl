# Floorplan check of a placed odtu_slice database and its flow settings

set ::results {}

proc record {item ok detail} {
  set line [format "%s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  lappend ::results $line
  puts $line
}

# Each item runs on its own, and one that stops fails
proc item {name body} {
  if {[catch {uplevel 1 $body} message]} {
    record $name 0 "could not be checked: $message"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Flow settings, as make assignments in the configuration file
proc read_settings {path} {
  set settings {}
  set channel [open $path r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line match name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}

proc setting {name} {
  if {![dict exists $::settings $name] || [dict get $::settings $name] eq ""} {
    error "$name is not set in $::env(CHECK_SETTINGS)"
  }
  return [dict get $::settings $name]
}

# Inputs
foreach name {CHECK_ODB CHECK_SETTINGS CHAINS_EXPECTED} {
  if {![info exists ::env($name)]} {
    puts "FAIL inputs $name is not set"
    exit 1
  }
}
if {[catch {
  read_db $::env(CHECK_ODB)
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDefUnits]
  set ::settings [read_settings $::env(CHECK_SETTINGS)]
} message]} {
  puts "FAIL inputs $message"
  exit 1
}
record inputs 1 "$::env(CHECK_ODB), $::env(CHECK_SETTINGS)"

set core [box_um [$::block getCoreArea]]
set die [box_um [$::block getDieArea]]
lassign $core cx0 cy0 cx1 cy1
lassign $die dx0 dy0 dx1 dy1
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Keep-out
# A hard placement blockage in the south-east corner of the core, square,
# a quarter of the core height on a side to within one row
item keepout {
  set keepout ""
  foreach blockage [$::block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    if {abs($x1 - $cx1) < 0.01 && abs($y0 - $cy0) < 0.01} {
      set keepout [list $x0 $y0 $x1 $y1]
    }
  }
  if {$keepout eq ""} {
    record keepout 0 "no hard blockage at the south-east corner of the core"
  } else {
    lassign $keepout kx0 ky0 kx1 ky1
    set width [expr {$kx1 - $kx0}]
    set height [expr {$ky1 - $ky0}]
    set quarter [expr {($cy1 - $cy0) / 4.0}]
    set ok [expr {abs($width - $height) < 0.01 && abs($height - $quarter) <= 2.72}]
    record keepout $ok [format "%.2f x %.2f um at %.2f %.2f, quarter of core height %.2f" \
      $width $height $kx0 $ky0 $quarter]
  }
}
if {![info exists keepout] || $keepout eq ""} {
  set keepout [list $cx1 $cy0 $cx1 $cy0]
}
lassign $keepout kx0 ky0 kx1 ky1

# Obstructions on met1 to met4 cover the keep-out, up to the half micron
# left free along its north and west edges
item keepout_routing {
  set missing {}
  foreach layer {met1 met2 met3 met4} {
    set covered 0
    foreach obstruction [$::block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lassign [box_um $box] ox0 oy0 ox1 oy1
      if {$ox0 <= $kx0 + 1.0 && $oy0 <= $ky0 + 0.01 && $ox1 >= $kx1 - 0.01 && $oy1 >= $ky1 - 1.0} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend missing $layer
    }
  }
  record keepout_routing [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "no obstruction on $missing" : "met1 to met4 obstructed"}]
}

item keepout_empty {
  set inside {}
  set region [list [expr {$kx0 + 0.01}] [expr {$ky0 + 0.01}] [expr {$kx1 - 0.01}] [expr {$ky1 - 0.01}]]
  foreach inst [$::block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $region]} {
      lappend inside [$inst getName]
    }
  }
  foreach row [$::block getRows] {
    if {[overlaps [box_um [$row getBBox]] $region]} {
      lappend inside "row [$row getName]"
    }
  }
  # Pins count up to the die edge beside the keep-out
  set pin_region [list $kx0 $dy0 $dx1 $ky1]
  foreach bterm [$::block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps [box_um $box] $pin_region]} {
          lappend inside "pin [$bterm getName]"
        }
      }
    }
  }
  record keepout_empty [expr {[llength $inside] == 0}] \
    "[llength $inside] cells, macros, rows or pins inside [lrange $inside 0 4]"
}

item keepout_power {
  set inside 0
  set region [list [expr {$kx0 + 0.5}] [expr {$ky0 + 0.01}] [expr {$kx1 - 0.01}] [expr {$ky1 - 0.5}]]
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps [box_um $box] $region]} {
          incr inside
        }
      }
    }
  }
  record keepout_power [expr {$inside == 0}] "$inside supply shapes inside"
}

# Utilization
# Cells and SRAMs over the core less the keep-out. Tap and fill cells are
# not counted.
item utilization {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set type [$master getType]
    if {$type eq "BLOCK"} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    } elseif {[string match CORE* $type]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set free [expr {($cx1 - $cx0) * ($cy1 - $cy0) - ($kx1 - $kx0) * ($ky1 - $ky0)}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
  set target [expr {100.0 * [setting TARGET_UTILIZATION]}]
  record utilization [expr {abs($utilization - $target) <= 2.0}] \
    [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2, core less keep-out %.0f um2), target %.0f +- 2" \
      $utilization $cell_area $macro_area $free $target]
}

item die_aspect {
  set aspect [expr {($dx1 - $dx0) / ($dy1 - $dy0)}]
  set target [setting DIE_ASPECT_RATIO]
  record die_aspect [expr {abs($aspect / $target - 1.0) <= 0.01}] \
    [format "%.4f (%.2f x %.2f um), target %s within 1%%" $aspect [expr {$dx1 - $dx0}] \
      [expr {$dy1 - $dy0}] $target]
}

# SRAM rows
# Rows by height from the south. TX stores in rows 1 and 2, RX stores in
# rows 3 and 4, orientations MX, R0, MY and R180.
item sram_rows {
  set srams {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      lappend srams $inst
    }
  }
  if {[llength $srams] != 8} {
    error "[llength $srams] instances of $sram_master"
  }
  set bottoms {}
  foreach inst $srams {
    lappend bottoms [[$inst getBBox] yMin]
  }
  set bottoms [lsort -integer -unique $bottoms]
  if {[llength $bottoms] != 4} {
    error "SRAM bottoms at [llength $bottoms] heights, 4 expected"
  }
  set problems {}
  foreach inst $srams {
    set row [expr {[lsearch $bottoms [[$inst getBBox] yMin]] + 1}]
    set expected [lindex {MX R0 MY R180} [expr {$row - 1}]]
    set direction [expr {$row <= 2 ? "tx" : "rx"}]
    if {[$inst getOrient] ne $expected} {
      lappend problems "[$inst getName] row $row [$inst getOrient], $expected expected"
    }
    if {![regexp "u_${direction}_path/gen_store" [$inst getName]]} {
      lappend problems "[$inst getName] in row $row"
    }
  }
  record sram_rows [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "8 SRAMs, rows 1 to 4 MX R0 MY R180"}]
}

# Pins
# LO and sys pins west, HO pins east above the keep-out with TX south of RX,
# AHB and scan pins north, none south
proc pin_side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  if {$x0 <= $::dx0 + 0.01} {
    return west
  } elseif {$x1 >= $::dx1 - 0.01} {
    return east
  } elseif {$y1 >= $::dy1 - 0.01} {
    return north
  } elseif {$y0 <= $::dy0 + 0.01} {
    return south
  }
  return inside
}

proc pin_center {bterm} {
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

item pin_sides {
  set wrong {}
  set counts {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0 || \
        [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
      lappend wrong "$name unplaced"
      continue
    }
    if {[regexp {^(lo_|sys_)} $name]} {
      set expected west
    } elseif {[regexp {^ho_} $name]} {
      set expected east
    } elseif {[regexp {^(ahb_|scan_)} $name]} {
      set expected north
    } else {
      set expected "a known group"
    }
    set side [pin_side $bterm]
    dict incr counts $side
    if {$side ne $expected} {
      lappend wrong "$name $side"
    }
  }
  record pin_sides [expr {[llength $wrong] == 0}] \
    "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north; misplaced [llength $wrong] [lrange $wrong 0 4]"
}

item pin_groups {
  set problems {}
  set tx_top -1e9
  set rx_bottom 1e9
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    lassign [pin_center $bterm] x y
    if {[string match ho_tx_* $name]} {
      set tx_top [expr {max($tx_top, $y)}]
    } elseif {[string match ho_rx_* $name]} {
      set rx_bottom [expr {min($rx_bottom, $y)}]
    }
  }
  if {$tx_top >= $rx_bottom} {
    lappend problems "ho_tx reaches $tx_top above ho_rx at $rx_bottom"
  }
  set clock_a [pin_center [$::block findBTerm ho_clk_a]]
  set clock_b [pin_center [$::block findBTerm ho_clk_b]]
  set low [expr {min([lindex $clock_a 1], [lindex $clock_b 1])}]
  set high [expr {max([lindex $clock_a 1], [lindex $clock_b 1])}]
  if {$high - $low > 50.0} {
    lappend problems [format "ho_clk_a and ho_clk_b %.1f um apart" [expr {$high - $low}]]
  }
  if {$low < $tx_top || $high > $rx_bottom} {
    lappend problems "HO clocks not between ho_tx and ho_rx"
  }
  set scan_x [lindex [pin_center [$::block findBTerm scan_clk]] 0]
  set middle [expr {($dx0 + $dx1) / 2.0}]
  if {abs($scan_x - $middle) > 0.1 * ($dx1 - $dx0)} {
    lappend problems [format "scan_clk %.1f um from the middle of the north edge" [expr {abs($scan_x - $middle)}]]
  }
  record pin_groups [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : [format "ho_tx below %.1f, ho_rx above %.1f, HO clocks at %.1f to %.1f, scan_clk at %.1f" $tx_top $rx_bottom $low $high $scan_x]}]
}

# Layers
item max_routing_layer {
  set layer [setting MAX_ROUTING_LAYER]
  record max_routing_layer [expr {$layer eq "met4"}] "$layer, met4 expected"
}

# The stripes of the supply nets lie on met4 and met5, and the block's
# supply pins on met5. Rails on met1 and the via pads on met2 and met3 are
# no stripes.
item power_layers {
  set stripe_layers {}
  set pin_layers {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {[$box getWireShapeType] eq "STRIPE" && [lsearch $stripe_layers $layer] < 0} {
          lappend stripe_layers $layer
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {[lsearch $pin_layers $layer] < 0} {
            lappend pin_layers $layer
          }
        }
      }
    }
  }
  set stripe_layers [lsort $stripe_layers]
  record power_layers [expr {$stripe_layers eq {met4 met5} && $pin_layers eq {met5}}] \
    "stripes on $stripe_layers, supply pins on $pin_layers"
}

# Scan
# Every flop is a scan flop from the floorplan on, except the HO clock mux's
# leg registers on ho_clk_a and ho_clk_b, which no scan clock reaches. Once
# CHAINS_EXPECTED is 1, each scan_in is traced through buffers from flop to
# flop to its scan_out: eight chains, each on one clock tree, that take
# every scan flop once and do not end on a synchronizer's first stage.
source $::env(FLOW_DIR)/scan.tcl

item scan_flops {
  set legs {}
  foreach inst [leg_registers] {
    dict set legs [$inst getId] 1
  }
  set plain {}
  set scan_legs {}
  set scan 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__sdf} $name]} {
      incr scan
      if {[dict exists $legs [$inst getId]]} {
        lappend scan_legs [$inst getName]
      }
    } elseif {[regexp {^sky130_fd_sc_hd__(df|edf)} $name] && ![dict exists $legs [$inst getId]]} {
      lappend plain [$inst getName]
    }
  }
  record scan_flops [expr {[llength $plain] == 0 && [llength $scan_legs] == 0 && $scan > 0}] \
    "$scan scan flops, [dict size $legs] leg registers of which [llength $scan_legs] scan, [llength $plain] other plain flops [lrange $plain 0 2]"
}

# The scan pins that a net reaches through buffers and delay cells, as
# {pin_kind object} pairs: SCD iterms and scan_out bterms
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend found port $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found flop $inst
      } elseif {[clock_cell_kind [$inst getMaster]] eq "repeater"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

item scan_chains {
  set domain_of {}
  foreach {domain root} $::clock_roots {
    foreach inst [lindex [clock_tree_walk [root_output_net $root]] 0] {
      dict set domain_of [$inst getId] $domain
    }
  }
  set scan_flops 0
  foreach inst [$::block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }

  set problems {}
  set stitched 0
  set taken {}
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$::block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "no port scan_in\[$chain\]"
    }
    set loads [scan_loads [$bterm getNet]]
    set domains {}
    set length 0
    set last ""
    while {[llength $loads] == 2 && [lindex $loads 0] eq "flop"} {
      set inst [lindex $loads 1]
      if {[dict exists $taken [$inst getId]]} {
        lappend problems "chain $chain takes [$inst getName] again"
        break
      }
      dict set taken [$inst getId] 1
      dict set domains [expr {[dict exists $domain_of [$inst getId]] ? [dict get $domain_of [$inst getId]] : "none"}] 1
      incr length
      set last $inst
      set q [$inst findITerm Q]
      if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        set loads {}
        break
      }
      set loads [scan_loads [$q getNet]]
    }
    lappend lengths $length
    if {$length == 0} {
      continue
    }
    incr stitched
    if {[llength $loads] != 2 || [lindex $loads 0] ne "port" || [[lindex $loads 1] getName] ne "scan_out\[$chain\]"} {
      lappend problems "chain $chain ends after $length flops without reaching scan_out\[$chain\] alone"
    }
    if {[dict size $domains] != 1 || [dict exists $domains none]} {
      lappend problems "chain $chain on trees [dict keys $domains]"
    }
    if {[synchronizer_first_stage $last]} {
      lappend problems "chain $chain ends on [$last getName]"
    }
  }
  if {$::env(CHAINS_EXPECTED)} {
    if {$stitched == 8 && [dict size $taken] != $scan_flops} {
      lappend problems "[dict size $taken] of $scan_flops scan flops in chains"
    }
    record scan_chains [expr {$stitched == 8 && [llength $problems] == 0}] \
      "$stitched of 8 chains stitched, lengths $lengths, [join [lrange $problems 0 3] {; }]"
  } else {
    record scan_chains 1 "$stitched of 8 chains stitched, none expected yet"
  }
}

# Summary
set failed [llength [lsearch -all $::results FAIL*]]
puts "check_floorplan: [llength $::results] items, $failed failed"
if {$failed > 0} {
  exit 1
}

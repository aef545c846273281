# Scan procedures of odtu_slice: clock tree sinks, the leg registers of the
# HO clock mux, and the eight chains stitched by location

source [file join [file dirname [info script]] setup.tcl]

set ::scan_chain_count 8
set ::scan_buffer_master sky130_fd_sc_hd__buf_2

# Clock sinks
# A clock net is followed through buffers, inverters and clock gates to the
# clock pins of flops and SRAMs. Any other cell on the way is returned as a
# stop, which is where the clock leaves the tree (the HO clock mux gates).
proc clock_cell_kind {master} {
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    return macro
  }
  if {[regexp {__sdlclkp_} $name]} {
    return gate
  }
  # The HO clock mux's dlclkp cells are stops, like its NAND gates
  if {[regexp {__dlclkp_} $name]} {
    return other
  }
  if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal)} $name]} {
    return repeater
  }
  if {[regexp {__(s?df|s?edf|dl)} $name]} {
    return flop
  }
  return other
}

proc clock_tree_walk {net} {
  set flops {}
  set macro_pins {}
  set stops {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [clock_cell_kind [$inst getMaster]] {
        macro {
          lappend macro_pins $iterm
        }
        flop {
          if {$pin in {CLK CLK_N GATE GATE_N}} {
            lappend flops $inst
          } else {
            lappend stops $iterm
          }
        }
        gate {
          if {$pin eq "CLK"} {
            lappend queue [[$inst findITerm GCLK] getNet]
          } else {
            lappend stops $iterm
          }
        }
        repeater {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
        default {
          lappend stops $iterm
        }
      }
    }
  }
  return [list $flops $macro_pins $stops]
}

proc root_output_net {root} {
  set inst [[db_block] findInst $root]
  if {$inst eq "NULL"} {
    error "no clock root $root"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clock root $root has no output"
}

# The HO clock mux's own registers on ho_clk_a and ho_clk_b: its leg
# resets, request synchronizers, enables and activity toggles. No root
# reaches them, so they stay out of the chains and keep plain flops.
proc leg_registers {} {
  set registers {}
  foreach port {ho_clk_a ho_clk_b} {
    set bterm [[db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
      error "leg_registers: no port $port"
    }
    lassign [clock_tree_walk [$bterm getNet]] flops macro_pins stops
    lappend registers {*}$flops
  }
  if {[llength $registers] == 0} {
    error "leg_registers: no register on ho_clk_a or ho_clk_b"
  }
  return $registers
}

# Synchronizer first stages, by the wrappers' register names
proc synchronizer_first_stage {inst} {
  return [regexp {(^|/)stage1(\$|\\?\[|$)} [$inst getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Location groups
# Recursive bisection across the longer side of the group's bounding box,
# so that each of the k groups has the same number of flops.
proc location_groups {insts count} {
  if {$count <= 1} {
    return [list $insts]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    lappend keyed [list $x $y $inst]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted {}
  foreach item [lsort -integer -index $index $keyed] {
    lappend sorted [lindex $item 2]
  }
  set first_count [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_count / $count)}]
  return [concat \
    [location_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [location_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Chain order
# Bands across the group's longer side, walked back and forth from the
# north or west end. The band pitch is the mean flop spacing, which keeps
# the chain's wire near its shortest for a serpentine.
proc serpentine_order {insts} {
  set keyed {}
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_center $inst] x y
    lappend keyed [list $x $y $inst]
    lappend xs $x
    lappend ys $y
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
  set height [expr {max($y1 - [tcl::mathfunc::min {*}$ys], 1)}]
  set pitch [expr {max(sqrt(double($width) * $height / [llength $insts]), 1.0)}]

  # Bands run east-west in a wide group and north-south in a tall one
  set wide [expr {$width >= $height}]
  set bands {}
  foreach item $keyed {
    lassign $item x y inst
    set band [expr {$wide ? int(($y1 - $y) / $pitch) : int(($x - $x0) / $pitch)}]
    set along [expr {$wide ? $x : $y1 - $y}]
    dict lappend bands $band [list $along $inst]
  }
  set order {}
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set members [lsort -integer -index 0 [dict get $bands $band]]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach scan_out as well as its second stage. The last flop that is no
# first stage moves to the end.
proc end_off_synchronizer {chain} {
  if {![synchronizer_first_stage [lindex $chain end]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![synchronizer_first_stage [lindex $chain $index]]} {
      set last [lindex $chain $index]
      return [concat [lreplace $chain $index $index] [list $last]]
    }
  }
  error "end_off_synchronizer: a chain of only synchronizer first stages"
}

# Nets and cells
proc scan_output_iterm {inst} {
  set iterm [$inst findITerm Q]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] ([[$inst getMaster] getName]) has no Q"
  }
  return $iterm
}

proc iterm_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_buffer {name x y} {
  set master [[ord::get_db] findMaster $::scan_buffer_master]
  if {$master eq "NULL"} {
    error "scan: no master $::scan_buffer_master"
  }
  set inst [odb::dbInst_create [db_block] $master $name]
  place_near $inst $x $y
  return $inst
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The scan enable net is the one that the port's input buffer drives, or
# the port's own net when it has none
proc scan_enable_net {} {
  set bterm [[db_block] findBTerm scan_en]
  if {$bterm eq "NULL"} {
    error "scan: no port scan_en"
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[clock_cell_kind [$inst getMaster]] eq "repeater"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

# scan_out is tied low in the RTL. The tie goes, and a buffer beside the
# port drives it from the chain's last flop.
proc connect_scan_out {chain_index last} {
  set bterm [[db_block] findBTerm "scan_out\[$chain_index\]"]
  if {$bterm eq "NULL"} {
    error "scan: no port scan_out\[$chain_index\]"
  }
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match *conb* [[$inst getMaster] getName]]} {
      error "scan: scan_out\[$chain_index\] is driven by [$inst getName], not a tie"
    }
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[[$other getMTerm] getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  lassign [bterm_center $bterm] x y
  set buffer [new_buffer "scan_output_buffer_$chain_index" $x $y]
  [$buffer findITerm X] connect $port_net
  set q_net [iterm_net [scan_output_iterm $last] "scan_chain_${chain_index}_last"]
  [$buffer findITerm A] connect $q_net
}

proc connect_scan_in {chain_index first} {
  set bterm [[db_block] findBTerm "scan_in\[$chain_index\]"]
  if {$bterm eq "NULL"} {
    error "scan: no port scan_in\[$chain_index\]"
  }
  set port_net [$bterm getNet]
  if {[llength [$port_net getITerms]] > 0} {
    error "scan: scan_in\[$chain_index\] already drives [llength [$port_net getITerms]] pins"
  }
  lassign [bterm_center $bterm] x y
  set buffer [new_buffer "scan_input_buffer_$chain_index" $x $y]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create [db_block] "scan_chain_${chain_index}_in"]
  [$buffer findITerm X] connect $net
  [$first findITerm SCD] connect $net
}

# Domains
# Each scan flop belongs to the tree of the root that reaches its clock pin.
# Every scan flop must be on exactly one tree, and every flop that no root
# reaches must be a plain leg register of the HO clock mux.
proc scan_domains {} {
  set domains {}
  set owner {}
  foreach {domain root} $::clock_roots {
    lassign [clock_tree_walk [root_output_net $root]] flops macro_pins stops
    if {[llength $stops] > 0} {
      set names {}
      foreach iterm [lrange $stops 0 4] {
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      error "scan: the $domain tree reaches [llength $stops] pins that are no clock sinks: $names"
    }
    set members {}
    foreach inst $flops {
      if {[dict exists $owner [$inst getId]]} {
        error "scan: [$inst getName] is on both trees"
      }
      dict set owner [$inst getId] $domain
      if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        error "scan: [$inst getName] on the $domain tree is no scan flop"
      }
      if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        error "scan: [$inst getName] on the $domain tree is falling-edge"
      }
      lappend members $inst
    }
    dict set domains $domain $members
  }

  set legs {}
  foreach inst [leg_registers] {
    dict set legs [$inst getId] 1
  }
  foreach inst [[db_block] getInsts] {
    if {[clock_cell_kind [$inst getMaster]] ne "flop" || [dict exists $owner [$inst getId]]} {
      continue
    }
    if {![dict exists $legs [$inst getId]]} {
      error "scan: [$inst getName] is on neither tree nor a leg of the HO clock mux"
    }
    if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
      error "scan: leg register [$inst getName] is a scan flop"
    }
  }
  return $domains
}

# Chains per domain in proportion to the flop counts, at least one each.
# Of the two nearest splits, the one with the shorter longest chain wins.
proc chain_shares {domains} {
  set sys [llength [dict get $domains sys]]
  set ho [llength [dict get $domains ho]]
  set exact [expr {double($::scan_chain_count) * $sys / ($sys + $ho)}]
  set best ""
  foreach sys_chains [list [expr {int(floor($exact))}] [expr {int(ceil($exact))}]] {
    set sys_chains [expr {min(max($sys_chains, 1), $::scan_chain_count - 1)}]
    set ho_chains [expr {$::scan_chain_count - $sys_chains}]
    set longest [expr {max(($sys + $sys_chains - 1) / $sys_chains, ($ho + $ho_chains - 1) / $ho_chains)}]
    if {$best eq "" || $longest < [lindex $best 0]} {
      set best [list $longest $sys_chains $ho_chains]
    }
  }
  return [list sys [lindex $best 1] ho [lindex $best 2]]
}

proc stitch_scan_chains {{chain_file ""}} {
  set domains [scan_domains]
  set shares [chain_shares $domains]
  set enable_net [scan_enable_net]

  # Chains 0 up take the sys tree, whose scan pins lie further west
  set chains {}
  foreach domain {sys ho} {
    foreach group [location_groups [dict get $domains $domain] [dict get $shares $domain]] {
      lappend chains $domain [end_off_synchronizer [serpentine_order $group]]
    }
  }

  set chain_index 0
  set lines {}
  foreach {domain chain} $chains {
    connect_scan_in $chain_index [lindex $chain 0]
    set previous ""
    set position 0
    foreach inst $chain {
      [$inst findITerm SCE] connect $enable_net
      if {$previous ne ""} {
        set net [iterm_net [scan_output_iterm $previous] "scan_chain_${chain_index}_$position"]
        [$inst findITerm SCD] connect $net
      }
      lappend lines [format "%d %d %s %s" $chain_index $position [string map {\\ {}} [$inst getName]] $domain]
      set previous $inst
      incr position
    }
    connect_scan_out $chain_index $previous
    puts [format "stitch_scan_chains: chain %d on the %s tree, %d flops" $chain_index $domain [llength $chain]]
    incr chain_index
  }

  if {$chain_file ne ""} {
    set channel [open $chain_file w]
    puts $channel [join $lines "\n"]
    close $channel
  }
  puts [format "stitch_scan_chains: %d sys and %d HO flops in %d chains, %d leg registers left out" \
    [llength [dict get $domains sys]] [llength [dict get $domains ho]] $chain_index [llength [leg_registers]]]
}

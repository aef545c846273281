# ECO round on the routed database, one session per step
#
# A repair session reads one sign-off mode's SDC, repairs what ECO_REPAIR
# names (clock, antenna, dontuse, design, setup, hold) and legalizes the changed cells. It
# routes nothing: the round's last session (ECO_ROUTE incremental or full)
# routes once for all of them. ECO_SNAPSHOT keeps the place and master of
# every cell of the routed input, written by the first session and read by
# the routing session to find the changed nets.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_tree.tcl]
read_db $::env(ECO_INPUT)
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# The platform's excluded cells stay out of repair, as in the flow's stages:
# without this, setup repair made a buf_6 a probec_p_8, whose met5 shapes
# left the cell's supply unconnected (trial eco-8c)
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : ""}]
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "none"}]
if {$eco_route ni {none incremental full}} {
  error "eco: ECO_ROUTE is $eco_route, expected none, incremental or full"
}
puts "eco: [file tail $::env(ECO_SDC)], repair {$eco_repair}, route $eco_route"

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# A cell's place and master, kept before repair and compared after
proc cell_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [cell_state $inst]
  }
  return $snapshot
}

proc cell_unchanged {snapshot inst} {
  set name [$inst getName]
  return [expr {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [cell_state $inst]}]
}

proc write_snapshot {snapshot file} {
  set out [open $file w]
  dict for {name state} $snapshot {
    puts $out [list $name $state]
  }
  close $out
}

proc read_snapshot {file} {
  set snapshot {}
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 2} {
      error "read_snapshot: unparsed line in $file: $line"
    }
    dict set snapshot {*}$line
  }
  close $in
  if {[dict size $snapshot] == 0} {
    error "read_snapshot: $file holds no cells"
  }
  return $snapshot
}

# Unchanged cells stay where they are: only new and resized cells move
proc lock_cells {status {snapshot {}}} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    if {$status eq "LOCKED" && ![cell_unchanged $snapshot $inst]} {
      continue
    }
    $inst setPlacementStatus $status
  }
}

# Signal nets with a pin on a new, moved or resized cell, or on a cell
# within 3 um of one. The detailed router stopped with DRT-1231 (a pin
# without access point) on untouched flops beside new buffers until their
# wires went too.
proc changed_nets {snapshot} {
  set units [[ord::get_db_block] getDefUnits]
  set step [expr {20 * $units}]
  set reach [expr {3 * $units}]
  set buckets {}
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend buckets "[expr {[$box xMin] / $step}] [expr {[$box yMin] / $step}]" $inst
    if {![cell_unchanged $snapshot $inst]} {
      lappend changed $inst
    }
  }
  set touched {}
  foreach inst $changed {
    set box [$inst getBBox]
    set column [expr {[$box xMin] / $step}]
    set row [expr {[$box yMin] / $step}]
    dict set touched [$inst getId] $inst
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach other [dict get $buckets $key] {
          set near [$other getBBox]
          if {[$near xMax] + $reach >= [$box xMin] && [$near xMin] - $reach <= [$box xMax] && \
              [$near yMax] + $reach >= [$box yMin] && [$near yMin] - $reach <= [$box yMax]} {
            dict set touched [$other getId] $other
          }
        }
      }
    }
  }
  set nets {}
  foreach inst [dict values $touched] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getId] $net
      }
    }
  }
  puts "eco: [llength $changed] cells changed, [dict size $touched] with their neighbours"
  return [dict values $nets]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Clock leaves
# Sign-off's clock slew at tt (signoff-3, route-8) is over 150 ps at 1,149
# pins: 856 behind clock gate clones with 11 to 12 registers and 293 behind
# clkbuf_8 leaf drivers with 20 pins. sdlclkp_4 is the largest gate, so a
# gate with more than eco_gate_size registers gets a clone for part of
# them, placed at their centre and sharing the gate's CLK, GATE and SCE
# nets; a clkbuf_8 leaf with at least eco_leaf_size pins becomes a clkbuf_16.
# The leaves are not balanced again here: the nets that the clones take
# loads from keep stale parasitics until they are routed, and a balance on
# them padded 555 of 761 HO leaves (trial eco-8a).
set ::eco_gate_size 8
set ::eco_leaf_size 20

proc eco_clock_leaves {} {
  set block [db_block]
  set gates {}
  set leaves {}
  foreach inst [$block getInsts] {
    set kind [clock_cell_kind [$inst getMaster]]
    if {$kind eq "gate"} {
      lappend gates $inst
    } elseif {[[$inst getMaster] getName] eq $::leaf_master && [string match clock_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set clones 0
  foreach gate $gates {
    set sinks [gate_sinks $gate]
    set count [expr {([llength $sinks] + $::eco_gate_size - 1) / $::eco_gate_size}]
    if {$count < 2} {
      continue
    }
    set groups [bisect_points $sinks $count]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm GATE] getNet]
    set test_enable [[$gate findITerm SCE] getNet]
    set copy 1
    foreach group [lrange $groups 1 end] {
      set name "[$gate getName]_eco_$copy"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      place_centered $clone {*}[points_centroid $group]
      [$clone findITerm CLK] connect $clock
      [$clone findITerm GATE] connect $enable
      [$clone findITerm SCE] connect $test_enable
      set net [new_clock_net "${name}_gclk"]
      [$clone findITerm GCLK] connect $net
      move_loads $group $net
      incr copy
      incr clones
    }
  }
  set sized 0
  set big [lindex [get_lib_cells */sky130_fd_sc_hd__clkbuf_16] 0]
  foreach leaf $leaves {
    set pins 0
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr pins
      }
    }
    if {$pins >= $::eco_leaf_size} {
      replace_cell [get_cells [$leaf getName]] $big
      incr sized
    }
  }
  puts "eco_clock_leaves: [llength $gates] gates, $clones clones added; [llength $leaves] clkbuf_8 leaves, $sized made clkbuf_16"
}

# Excluded cells already placed
# A cell on the platform's excluded list, left by an earlier round, becomes
# an allowed cell of the same function and width, so that it keeps its
# place; of several, the last by name, so that the choice repeats.
proc excluded_master {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc eco_dont_use {} {
  set swapped 0
  foreach inst [[db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![excluded_master $master]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    set best ""
    # find_equiv_cells crashes unless the library's equivalence classes
    # are made first, which repair otherwise does only later in the session
    set cell [lindex [get_lib_cells */$master] 0]
    sta::make_equiv_cells [$cell liberty_library]
    foreach cell [sta::find_equiv_cells $cell] {
      set name [get_name $cell]
      set candidate [[ord::get_db] findMaster $name]
      if {$candidate eq "NULL" || [$candidate getWidth] != $width || [excluded_master $name]} {
        continue
      }
      if {$best eq "" || [string compare $name $best] > 0} {
        set best $name
      }
    }
    if {$best eq ""} {
      error "eco_dont_use: no allowed cell of width $width for [$inst getName] ($master)"
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$best] 0]
    puts "eco_dont_use: [$inst getName] $master -> $best"
    incr swapped
  }
  puts "eco_dont_use: $swapped cells swapped"
}

# SRAM pins over the antenna limit
# The SRAM's LEF gives its inputs a small gate area, and four address nets
# of route-8 kept met3 antennas at the SRAM pin after five repair rounds, as
# no diode fits beside the macro. A buffer 10 um outside the macro takes
# each such pin, so that the long wire ends at a standard cell input, where
# the antenna rounds can place a diode.
proc eco_antenna_buffers {} {
  set report $::env(REPORTS_DIR)/eco_antennas_before.log
  check_antennas -report_file $report
  set block [db_block]
  set pins {}
  set in [open $report r]
  set net ""
  while {[gets $in line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master] && $master eq $::sram_master} {
      dict set pins $pin 1
    }
  }
  close $in
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
  set index 0
  foreach pin [dict keys $pins] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_antenna_buffers: no cell for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      error "eco_antenna_buffers: no pin $pin"
    }
    set net [$iterm getNet]
    set name "antenna_buffer_$index"
    set buffer [odb::dbInst_create $block $master $name]
    place_centered $buffer {*}[iterm_center $iterm]
    set out [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    $iterm connect $out
    incr index
  }
  puts "eco_antenna_buffers: $index SRAM pins over the antenna limit, each behind a buf_4"
}

# Parasitics
# The first session reads sign-off's SPEF of the routed input where
# sign-off has run on it, else extracts the routed wires. Later repair
# sessions see cells that the earlier ones placed without wires, and
# estimate every net from placement.
proc load_parasitics {first} {
  if {!$first} {
    estimate_parasitics -placement
  } elseif {[info exists ::env(ECO_SPEF_DIR)] && [file exists [file join $::env(ECO_SPEF_DIR) ss_100C_1v60.spef]]} {
    foreach {corner file} {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef} {
      read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $file]
    }
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
}

set first [expr {![file exists $::env(ECO_SNAPSHOT)]}]
if {$first} {
  write_snapshot [placement_snapshot] $::env(ECO_SNAPSHOT)
  puts "eco: snapshot of [dict size [read_snapshot $::env(ECO_SNAPSHOT)]] cells"
}

# Repair
# Fillers go, so that repair has room; the routing session places them
# again.
if {$eco_repair ne ""} {
  load_parasitics $first
  eco_report before
  remove_fillers
  set snapshot [placement_snapshot]
  set before [sta::network_leaf_instance_count]
  if {"clock" in $eco_repair} {
    eco_clock_leaves
  }
  if {"antenna" in $eco_repair} {
    eco_antenna_buffers
  }
  if {"dontuse" in $eco_repair} {
    eco_dont_use
  }
  if {"design" in $eco_repair} {
    repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
      -cap_margin $::env(CAP_MARGIN)
  }
  if {"setup" in $eco_repair} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
      -max_iterations 400
  }
  if {"hold" in $eco_repair} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  }
  puts "eco: [expr {[sta::network_leaf_instance_count] - $before}] cells added"
  source $::env(FLOW_DIR)/hooks/padding.tcl
  lock_cells LOCKED $snapshot
  detailed_placement
  lock_cells PLACED
  check_placement -verbose
  # No incremental global route here: the routing session routes what
  # changed. Ending one in this session stopped on GRT-0029 at a new buffer,
  # and with placement estimates under the SPEF, repair_design stopped on
  # EST-0104 inside one (eco-8e).
  estimate_parasitics -placement
  eco_report "after repair, placement estimate"
}

# Routing
# incremental: the wires of the changed nets and their neighbours go and the
# rest stay; full: every signal wire goes. Global routing then runs on the
# whole design, detailed routing routes what has no wire, and antenna
# rounds follow as in the flow's routing stage.
if {$eco_route ne "none"} {
  set snapshot [read_snapshot $::env(ECO_SNAPSHOT)]
  if {$eco_route eq "incremental"} {
    set nets [changed_nets $snapshot]
  } else {
    set nets [signal_nets]
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $nets] nets to route again"
  remove_fillers
  source $::env(FLOW_DIR)/hooks/pre_global_route.tcl
  pin_access
  set grt_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
    {*}$grt_args -allow_congestion
  set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
    -drc_report_iter_step 5]
  detailed_route {*}$drt_args
  write_db [file rootname $::env(ECO_OUTPUT)]_routed.odb
  # repair_antennas reroutes its nets globally without accepting overflow,
  # which marks their guides congested, and detailed routing then stops on
  # DRT-0352 (trial eco-8a, 23 edges of overflow left by the wires kept). A
  # global route that accepts it renews the guides before each round.
  set rounds 0
  while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    repair_antennas
    global_route {*}$grt_args -allow_congestion
    detailed_route {*}$drt_args
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  # Extraction drops the router's patches (1,044 met3 minimum-area
  # violations in sign-off of eco-8c), so the database is written first
  write_db $::env(ECO_OUTPUT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  eco_report "after routing, extracted"
} else {
  write_db $::env(ECO_OUTPUT)
}

if {[file normalize $::env(ECO_INPUT)] ne [file normalize $::env(ECO_OUTPUT)]} {
  file copy -force [file rootname $::env(ECO_INPUT)].sdc [file rootname $::env(ECO_OUTPUT)].sdc
}

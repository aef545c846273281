# ECO round on the routed database, one session per step
#
# A repair session reads one sign-off mode's SDC, repairs what ECO_REPAIR
# names (clock, balance, antenna, dontuse, drive, isolate, straighten, slew,
# trunk, design, setup, hold), in that list's order, and
# legalizes the changed cells. It
# routes nothing: the round's last session (ECO_ROUTE incremental or full)
# routes once for all of them. ECO_SNAPSHOT keeps the place, master,
# orientation and pin nets of every cell of the routed input, written by the first session and read by
# the routing session to find the changed nets.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] repair_steps.tcl]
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

# Parasitics
# The first session reads sign-off's SPEF of the routed input where
# sign-off has run on it, else extracts the routed wires. Later repair
# sessions see cells that the earlier ones placed without wires, and
# estimate every net from placement, or with ECO_SPEF_ALL read the same SPEF,
# which leaves the nets of earlier sessions' cells stale or on wire-load
# models but every other net as sign-off sees it (hold in shift on eco-8f:
# -0.026 ns read so, where placement estimates had said +0.05 ns after
# repair and sign-off found -0.044 ns).
proc load_parasitics {first} {
  set spef_all [expr {[info exists ::env(ECO_SPEF_ALL)] && $::env(ECO_SPEF_ALL)}]
  if {!$first && !$spef_all} {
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
  # The steps run in the order listed, so that a round can repair setup on
  # the routed parasitics before it straightens the runs (round 10)
  foreach step $eco_repair {
    switch -exact -- $step {
      clock { eco_clock_leaves }
      balance {
        # The step holds scan_mode low for its measure and then releases it,
        # as the flow's stages leave it free. The round's constraints are read
        # again, so that scan_mode is held as sign-off holds it (without this,
        # scan_clk paths into the sys root's NAND came back at -6.7 ns, and
        # setup repair resized and cloned cells for them in eco1 of flow-17).
        rebalance_clock_leaves
        source $::env(ECO_SDC)
        set_propagated_clock [all_clocks]
      }
      antenna { eco_antenna_buffers }
      dontuse { eco_dont_use }
      straighten { eco_straighten }
      isolate { eco_isolate_drivers }
      slew { eco_slew_nets $snapshot }
      drive { eco_drive_nets $snapshot }
      trunk { eco_trunk_clones $snapshot }
      design {
        repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
          -cap_margin $::env(CAP_MARGIN)
      }
      setup {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_NS) -repair_tns 100 \
          -max_iterations 400
      }
      hold { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) }
      default { error "eco: unknown repair step $step" }
    }
    puts "eco: after $step"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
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

# Pins without access point
# Detailed routing of round 14's first try (eco-14a) stopped on DRT-1231:
# gen_event_sync[26].u_event_sync/dst_primed[1]'s RESET_B had no access
# point, on a register whose place, nets and neighbours the round had not
# changed, and routing the neighbours' long nets as well in the same
# session stopped on the same pin. The make recipe runs the routing
# session again from the same repaired database with the logs of the
# stopped tries in ECO_DRT_LOGS; every signal net of a cell named there
# then loses its wire with the round's nets.
proc access_failed_nets {given} {
  if {![info exists ::env(ECO_DRT_LOGS)] || [string trim $::env(ECO_DRT_LOGS)] eq ""} {
    return {}
  }
  set skip {}
  foreach net $given {
    dict set skip [$net getId] 1
  }
  set block [ord::get_db_block]
  set nets {}
  foreach log $::env(ECO_DRT_LOGS) {
    set channel [open $log]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0} {
      error "eco: $log names no pin without access point"
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no cell for $pin of $log"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[routed_net $net] && ![dict exists $skip [$net getId]]} {
          dict set nets [$net getId] $net
        }
      }
      puts "eco: $pin had no access point in [file tail $log]"
    }
  }
  puts "eco: [dict size $nets] nets of cells whose pins had no access point route again"
  return [dict values $nets]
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
    # measured before any wire goes (round 11 measured them after, and its
    # detoured nets kept their wires)
    set nets [concat $nets [detoured_nets $nets]]
  } else {
    set nets [signal_nets]
  }
  set nets [concat $nets [access_failed_nets $nets]]
  # each net's wire before it goes, for the reroute passes below
  set wire_before {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wire_before [$net getId] [wire_length $net]
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $nets] nets to route again"
  remove_fillers
  source $::env(FLOW_DIR)/hooks/pre_global_route.tcl
  # The flow's layer adjustments keep room for wires not yet routed. Here
  # the kept wires already take their own tracks out of the capacity, and
  # the adjustments, taken off what is left, made crowded tiles look full:
  # on the repair of eco-10c the guides of the nets to route again ran
  # 696,623 um with them and 665,693 um without (pin boxes 551,754 um), and
  # the nets whose guides ran over twice their pin box fell from 62 to 22
  # (u_ahb_regs/net22529: guide 1,877 um, 925 um without, wire 895 um
  # before the round and 1,832 um after it)
  if {$eco_route eq "incremental"} {
    foreach layer {met1 met2 met3 met4} {
      set_global_routing_layer_adjustment $layer $::env(ECO_ROUTE_ADJUSTMENT)
    }
    puts "eco: layer adjustment $::env(ECO_ROUTE_ADJUSTMENT) on met1 to met4"
  }
  pin_access
  set grt_args [expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : ""}]
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt \
    {*}$grt_args -allow_congestion
  set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
    -drc_report_iter_step 5]
  detailed_route {*}$drt_args
  # Reroute passes
  # A net of this session that came back round a detour, or longer than
  # its wire before the round, goes once more, alone against the wires now
  # in place. In flow-12's second round ten nets that no repair had touched
  # came back from this session's reroute jogging through the crowded AHB
  # registers and broke the slew limit at sign-off: u_ahb_regs/_2309_ ran
  # 38 um before the round and 324 um after it for a pin box of 33 um, and
  # u_rx_path/rx_word[39]'s wire grew from 117 to 161 fF. Up to
  # ECO_REROUTE_PASSES passes; none where it is 0.
  if {$eco_route eq "incremental"} {
    set ratio $::env(ECO_DETOUR_RATIO)
    set extra [to_dbu $::env(ECO_DETOUR_UM)]
    set growth $::env(ECO_REGROWTH_RATIO)
    set growth_extra [to_dbu $::env(ECO_REGROWTH_UM)]
    for {set pass 1} {$pass <= $::env(ECO_REROUTE_PASSES)} {incr pass} {
      set again {}
      set excess 0
      foreach net $nets {
        if {[$net getWire] eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
          continue
        }
        set length [wire_length $net]
        set box [pin_box_half_perimeter $net]
        set limit [expr {$ratio * $box + $extra}]
        if {[dict exists $wire_before [$net getId]]} {
          set limit [expr {min($limit, $growth * [dict get $wire_before [$net getId]] + $growth_extra)}]
        }
        if {$length > $limit} {
          lappend again $net
          set excess [expr {$excess + $length - $limit}]
        }
      }
      puts "eco: reroute pass $pass, [llength $again] of the session's [llength $nets] nets detoured or grown, [to_um $excess] um over their limits"
      if {[llength $again] == 0} {
        break
      }
      foreach net $again {
        odb::dbWire_destroy [$net getWire]
      }
      global_route {*}$grt_args -allow_congestion
      detailed_route {*}$drt_args
    }
  }
  write_db [file rootname $::env(ECO_OUTPUT)]_routed.odb
  # repair_antennas reroutes its nets globally without accepting overflow,
  # which marks their guides congested, and detailed routing then stops on
  # DRT-0352 (trial eco-8a, 23 edges of overflow left by the wires kept). A
  # global route that accepts it renews the guides before each round.
  set rounds 0
  # A cell that the diodes' legalization moves loses its wires' reach, so
  # its nets are routed again with the round's
  while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    set before_round [placement_snapshot]
    repair_antennas
    set moved_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[eco_cell $inst] && [dict exists $before_round [$inst getName]]
          && ![cell_unchanged $before_round $inst]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[routed_net $net]} {
            dict set moved_nets [$net getId] $net
          }
        }
      }
    }
    foreach net [dict values $moved_nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: antenna round [expr {$rounds + 1}], [dict size $moved_nets] nets of moved cells to route again"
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

# The input's SDC goes with the output. An earlier round's 6_final.odb and
# its checkpoint after the first detailed route (6_1_fill_routed.odb) have
# none of their own: that round's 6_1_fill.sdc or, where its routing session
# stopped early, its last repair session's SDC stands for it.
if {[file normalize $::env(ECO_INPUT)] ne [file normalize $::env(ECO_OUTPUT)]} {
  set folder [file dirname $::env(ECO_INPUT)]
  set sdc ""
  foreach candidate [list [file rootname $::env(ECO_INPUT)].sdc [file join $folder 6_1_fill.sdc] \
      [file join $folder eco_mode2g5.sdc]] {
    if {[file exists $candidate]} {
      set sdc $candidate
      break
    }
  }
  if {$sdc eq ""} {
    error "eco: no SDC beside $::env(ECO_INPUT)"
  }
  file copy -force $sdc [file rootname $::env(ECO_OUTPUT)].sdc
}

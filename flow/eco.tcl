# ECO round on the routed database in one sign-off mode: repair on the
# routed parasitics, then incremental routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
source $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
puts "eco: [file tail $::env(ECO_SDC)], repair $::env(ECO_REPAIR)"

# Parasitics of the routed wires
# Sign-off's own SPEF of each corner where sign-off has run on the round's
# input, else the extraction rules at both corners.
proc load_parasitics {} {
  if {[info exists ::env(ECO_SPEF_DIR)] && [file exists [file join $::env(ECO_SPEF_DIR) ss_100C_1v60.spef]]} {
    foreach {corner file} {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef} {
      read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $file]
    }
  } else {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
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

# A cell's place and master, kept before repair and compared after
proc cell_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getId] [cell_state $inst]
  }
  return $snapshot
}

proc cell_unchanged {snapshot inst} {
  set id [$inst getId]
  return [expr {[dict exists $snapshot $id] && [dict get $snapshot $id] eq [cell_state $inst]}]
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

load_parasitics
eco_report before

# Repair
# Fillers go, so that repair has room, and come back after. The tiles along
# the SRAM edges may keep global-route overflow, which the incremental steps
# refuse unless told to accept it.
remove_fillers
set snapshot [placement_snapshot]
global_route -start_incremental -allow_congestion
set before [sta::network_leaf_instance_count]
if {"design" in $::env(ECO_REPAIR)} {
  repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN)
}
if {"setup" in $::env(ECO_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -match_cell_footprint -max_iterations 200
}
if {"hold" in $::env(ECO_REPAIR)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
}
puts "eco: [expr {[sta::network_leaf_instance_count] - $before}] cells added"
source $::env(FLOW_DIR)/hooks/padding.tcl
lock_cells LOCKED $snapshot
detailed_placement
lock_cells PLACED
check_placement -verbose

# Wires of the changed nets are routed again; the rest stay
set changed [changed_nets $snapshot]
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] nets to route again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
repair_antennas
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_report after

write_db $::env(ECO_OUTPUT)
if {[file normalize $::env(ECO_INPUT)] ne [file normalize $::env(ECO_OUTPUT)]} {
  file copy -force [file rootname $::env(ECO_INPUT)].sdc [file rootname $::env(ECO_OUTPUT)].sdc
}

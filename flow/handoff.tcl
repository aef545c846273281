# Hand-off views of the routed block: abstract LEF, netlist, SPEF by corner and pin order

source [file join [file dirname [info script]] pin_order.tcl]

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set design [$block getName]
if {$design ne $::env(HANDOFF_DESIGN)} {
  error "handoff: $::env(HANDOFF_ODB) holds $design, not $::env(HANDOFF_DESIGN)"
}
set out [file join $::env(HANDOFF_DIR) $design]

# Abstract
write_abstract_lef -bloat_occupied_layers $out.lef

# Netlist
# Fill, tap and decap cells have supply pins only. They are left out, so
# that the netlist lists the logic and the antenna diodes.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out.v

# Parasitics
# The kit has one set of extraction rules, with a single model, and the
# flow extracts every corner with it. Each corner's SPEF is therefore the
# same extraction, written under the corner's name.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $out\_$corner.spef
}
file delete $design.totCap

# Pin order
pin_order_write $out.pins

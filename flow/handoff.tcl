# Hand-off views of the routed block: abstract LEF, netlist, SPEF by corner and pin order

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] pin_order.tcl]

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set design [$block getName]
if {$design ne $::env(HANDOFF_DESIGN)} {
  error "handoff: $::env(HANDOFF_ODB) holds $design, not $::env(HANDOFF_DESIGN)"
}
set out [file join $::env(HANDOFF_DIR) $design]

# Abstract
write_abstract_lef -bloat_occupied_layers $out\_bloated.lef

# Keep-out
# The bloated abstract obstructs each layer over the whole die. Each layer's
# obstruction is written again as two rectangles that leave the keep-out's
# corner open, out to the die's south and east edges, for the chip's process
# monitor and its wiring. The rails of the row above the keep-out, and the
# power vias on them, reach 0.24 um into it, so the obstruction reaches
# HANDOFF_KEEPOUT_HALO into the keep-out at its north and west edges.
lassign [die_box_um] die_x0 die_y0 die_x1 die_y1
lassign [keepout_box_um] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set open_x0 [expr {$keepout_x0 + $::env(HANDOFF_KEEPOUT_HALO)}]
set open_y1 [expr {$keepout_y1 - $::env(HANDOFF_KEEPOUT_HALO)}]
set channel [open $out\_bloated.lef]
set text [read $channel]
close $channel
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text section body]} {
  error "handoff: write_abstract_lef gave no obstruction section"
}
set layers [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$body]]
set obstruction "\n  OBS\n"
foreach {match layer} $layers {
  append obstruction "    LAYER $layer ;\n"
  append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" $die_x0 $open_y1 $die_x1 $die_y1]
  append obstruction [format "     RECT  %.3f %.3f %.3f %.3f ;\n" $die_x0 $die_y0 $open_x0 $open_y1]
}
append obstruction "  END\n"
set channel [open $out.lef w]
puts -nonewline $channel [string replace $text {*}$section $obstruction]
close $channel
file delete $out\_bloated.lef
puts [format "handoff: %d layers obstructed, %.3f %.3f %.3f %.3f um left open for the keep-out" \
  [expr {[llength $layers] / 2}] $open_x0 $die_y0 $die_x1 $open_y1]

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
# Each corner is extracted with the kit's rules of its own corner, the
# slowest wires for the slow corner and the fastest for the fast one. The
# technology LEF gives the cuts no resistance, so each cut layer is given
# the process's resistance per cut first.
foreach {layer ohms} $::env(HANDOFF_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
foreach {corner rules} $::env(HANDOFF_EXTRACTION) {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $out\_$corner.spef
}
file delete $design.totCap

# Pin order
pin_order_write $out.pins $out\_pins.tcl

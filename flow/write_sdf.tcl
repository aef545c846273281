# SDF of the routed block at one corner, and the HO clock probe points at that corner

set corner $::env(SDF_CORNER)
define_corners $corner
foreach lib $::env(SDF_LIBS) {
  read_liberty -corner $corner $lib
}

read_db $::env(SDF_ODB)
read_spef $::env(SDF_SPEF)

# Constraints
# The SDC is read as for sign-off, with the clocks propagated through the
# built tree. Its case analysis on the HO clock mux gates leaves their arcs
# in the SDF, so one mode serves the switch in both directions.
set ::SIGNOFF_MODE [file rootname [file tail $::env(SDF_SDC)]]
set ::clock_tree_built 1
read_sdc $::env(SDF_SDC)
set_propagated_clock [all_clocks]

# Reset and set arcs
# OpenSTA leaves the arcs from an asynchronous reset or set to the output
# out of delay calculation unless asked, and would write them as zero.
set sta_preset_clear_arcs_enabled 1

write_sdf -scene $corner -divider . -digits 3 -include_typ -no_timestamp $::env(SDF_FILE)

# Probe points
# The root is the driver of ho_root_clk. The SRAM pins and the flop are the
# HO clock pins of latest arrival among clk1 of the SRAMs, clk0 of the SRAMs
# and CLK of the flops; the SRAMs read on HO are the transmit stores and
# those written on HO the receive stores.
proc pin_words {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [string map {\\ {}} [[$iterm getInst] getName]]
  return [list $inst [[$iterm getMTerm] getName]]
}

proc latest_arrival {pins} {
  set latest ""
  set time 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$latest eq "" || $arrival > $time} {
      set latest $pin
      set time $arrival
    }
  }
  if {$latest eq ""} {
    error "write_sdf: no clock pin to probe"
  }
  return [list $latest $time]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set ho_clock $::env(SDF_HO_CLOCK)
set sram_pins {}
set flop_pins {}
foreach pin [all_registers -edge_triggered -clock $ho_clock -clock_pins] {
  lassign [pin_words $pin] inst port
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {[$master isBlock]} {
    dict lappend sram_pins $port $pin
  } elseif {$port eq "CLK"} {
    lappend flop_pins $pin
  }
}
foreach port {clk0 clk1} {
  if {![dict exists $sram_pins $port]} {
    error "write_sdf: no SRAM $port on $ho_clock"
  }
}
set sys_pins {}
foreach pin [all_registers -edge_triggered -clock sys_clk -clock_pins] {
  if {[lindex [pin_words $pin] 1] eq "CLK"} {
    lappend sys_pins $pin
  }
}

set root [get_pins -of_objects [get_nets ho_root_clk] -filter "direction == output"]
if {[llength $root] != 1} {
  error "write_sdf: ho_root_clk has [llength $root] drivers"
}

set probes [open $::env(SDF_PROBES) w]
lassign [pin_words $root] inst port
puts $probes "root $inst $port [get_property $root arrival_max_rise]"
foreach {role sram_port} {tx_sram clk1 rx_sram clk0} {
  lassign [latest_arrival [dict get $sram_pins $sram_port]] pin time
  lassign [pin_words $pin] inst port
  puts $probes "$role $inst $port $time"
}
lassign [latest_arrival $flop_pins] pin time
lassign [pin_words $pin] inst port
puts $probes "flop $inst $port $time"
puts $probes "insertion sys_clk [mean_arrival $sys_pins] [llength $sys_pins]"
puts $probes "insertion $ho_clock [mean_arrival $flop_pins] [llength $flop_pins]"
close $probes

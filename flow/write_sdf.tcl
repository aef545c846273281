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
# The root is the driver of ho_root_clk. The SRAM pins and the two flops are
# the HO clock pins of latest arrival among clk1 of the SRAMs, clk0 of the
# SRAMs, CLK of the flops behind a clock gate and CLK of the flops with no
# gate between them and the root; the SRAMs read on HO are the transmit
# stores and those written on HO the receive stores. A probe behind a gate
# carries the gate's clock and enable pins, as the bench judges a stopped
# clock there against the gate's latched enable.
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

# Clock gates between ho_root_clk and a pin, nearest the pin first, or "off"
# for a pin whose clock does not come from ho_root_clk. Buffers and
# inverters are passed through, and any other cell stops the run, since the
# bench could not tell whether it can stop the clock.
proc path_gates {pin} {
  set net [get_nets -of_objects $pin]
  set name [get_full_name $net]
  if {[info exists ::path_cache($name)]} {
    return $::path_cache($name)
  }
  if {$name eq "ho_root_clk"} {
    set gates {}
  } else {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      set gates off
    } elseif {[llength $driver] > 1} {
      error "write_sdf: clock net $name has [llength $driver] drivers"
    } else {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      if {[regexp {^sky130_fd_sc_hd__s?dlclkp_[0-9]+$} $master]} {
        set clock [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        set gates [path_gates $clock]
        if {$gates ne "off"} {
          set gates [linsert $gates 0 $cell]
        }
      } elseif {[llength $inputs] == 1
                && ([get_property [get_lib_cells -of_objects $cell] is_buffer]
                    || [get_property [get_lib_cells -of_objects $cell] is_inverter])} {
        set gates [path_gates $inputs]
      } else {
        error "write_sdf: $master [get_full_name $cell] on the clock path of $name"
      }
    }
  }
  set ::path_cache($name) $gates
  return $gates
}

# Probe line, with the gate's clock pin, enable pins and clock arrival for a
# gated pin. Two gates in series are not judged by the bench.
proc probe_line {role pin time} {
  lassign [pin_words $pin] inst port
  set line "$role $inst $port $time"
  set gates [path_gates $pin]
  if {$gates eq "off"} {
    error "write_sdf: probe $role $inst/$port is not driven from ho_root_clk"
  }
  if {[llength $gates] > 1} {
    error "write_sdf: probe $role $inst/$port is behind [llength $gates] clock gates"
  }
  if {[llength $gates] == 1} {
    set gate [lindex $gates 0]
    set clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    set enables {}
    foreach enable [get_pins -of_objects $gate -filter "direction == input"] {
      set name [get_property $enable lib_pin_name]
      if {$name ne "CLK"} {
        lappend enables $name
      }
    }
    lassign [pin_words $clock] gate_inst
    append line " $gate_inst CLK [join [lsort $enables] ,] [get_property $clock arrival_max_rise]"
  }
  return $line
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
# A register with a clock pin on the HO clock gives all its clock pins, so
# the SRAM pins are kept only where the HO clock arrives.
foreach pin [all_registers -edge_triggered -clock $ho_clock -clock_pins] {
  if {[lsearch -exact [get_full_name [get_property $pin clocks]] $ho_clock] < 0} {
    continue
  }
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

# Gated and ungated flops
set gated_pins {}
set ungated_pins {}
set off_tree 0
foreach pin $flop_pins {
  set gates [path_gates $pin]
  if {$gates eq "off"} {
    incr off_tree
  } elseif {[llength $gates] == 0} {
    lappend ungated_pins $pin
  } else {
    lappend gated_pins $pin
  }
}
puts "write_sdf: [llength $gated_pins] gated and [llength $ungated_pins] ungated flops on ho_root_clk, $off_tree on $ho_clock outside its tree"

set probes [open $::env(SDF_PROBES) w]
lassign [pin_words $root] inst port
puts $probes "root $inst $port [get_property $root arrival_max_rise]"
foreach {role sram_port} {tx_sram clk1 rx_sram clk0} {
  lassign [latest_arrival [dict get $sram_pins $sram_port]] pin time
  puts $probes [probe_line $role $pin $time]
}
foreach {role pins} [list flop $gated_pins ungated_flop $ungated_pins] {
  lassign [latest_arrival $pins] pin time
  puts $probes [probe_line $role $pin $time]
}
puts $probes "insertion sys_clk [mean_arrival $sys_pins] [llength $sys_pins]"
puts $probes "insertion $ho_clock [mean_arrival $flop_pins] [llength $flop_pins]"
close $probes

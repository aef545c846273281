# Clock insertion delay and skew of both trees in every mode, at ss_100C_1v60

set ::root [file normalize [file join [file dirname [info script]] ..]]
set ::script [file normalize [info script]]
set ::build [file join $::root build clockcheck]
set ::results [file join $::root build flow results sky130hd odtu_slice base]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Modes, each with the port that feeds each tree
set ::modes {
  mode10g {sys sys_clk ho ho_clk_a}
  mode2g5 {sys sys_clk ho ho_clk_b}
  shift   {sys scan_clk ho scan_clk}
}
set ::tree_roots {sys u_sys_clock_root/u_cell ho u_ho_clock_mux/u_merge}
set ::sram_master sky130_sram_2kbyte_1rw1r_32x512_8

proc cell_library {} {
  return [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib sky130_fd_sc_hd__ss_100C_1v60.lib]
}

# The flow's run-time copy of the SRAM view differs from the kit's only in
# slew limits, so the kit's view serves when the flow has not written one.
proc sram_library {} {
  set copy [file join $::root build flow macros $::sram_master.lib]
  if {[file exists $copy]} {
    return $copy
  }
  return [file join $::env(PDK_ROOT) sky130A libs.ref sky130_sram_macros lib ${::sram_master}_TT_1p8V_25C.lib]
}

# Latest database of the flow with a clock tree
proc default_database {} {
  foreach stage {6_final 5_route 4_cts} {
    set path [file join $::results $stage.odb]
    if {[file exists $path]} {
      return $path
    }
  }
  return [file join $::results 4_cts.odb]
}

proc load_design {database} {
  read_liberty [cell_library]
  read_liberty [sram_library]
  read_db $database
}

# Clock sinks
# Each flop and SRAM clock pin is traced back through buffers, inverters and
# clock gates to the scan clock mux at the root of its tree, or to a port.
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(sdlclkp|dlclkp)_} $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {__(clkbuf|buf|clkinv|clkinvlp|inv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_} $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
  }
  return ""
}

proc net_root {net} {
  if {[dict exists $::net_roots $net]} {
    return [dict get $::net_roots $net]
  }
  set root "undriven [$net getName]"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    set tree ""
    dict for {domain root_name} $::tree_roots {
      if {$name eq $root_name} {
        set tree $domain
      }
    }
    if {$tree ne ""} {
      set root "tree $tree"
    } else {
      set input [clock_input $inst]
      if {$input eq "" || [$input getNet] eq "NULL"} {
        set root "cell $name"
      } else {
        set root [net_root [$input getNet]]
        if {[lindex $root 0] eq "tree"} {
          dict set ::tree_cells [lindex $root 1] $name [[$inst getMaster] getName]
        }
      }
    }
  }
  dict set ::net_roots $net $root
  return $root
}

# Sinks by tree, leg registers and strays
proc classify_sinks {} {
  set ::net_roots {}
  set ::tree_cells {sys {} ho {}}
  set ::sinks {sys {} ho {}}
  set ::excluded {}
  set ::stray {}
  set ::sram_pins {}
  set ::sram_objects {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set port [[$iterm getMTerm] getName]
    if {$master eq $::sram_master} {
      set kind sram
      set edge rise
      lappend ::sram_pins $name
      dict set ::sram_objects $name $pin
    } elseif {$port eq "CLK"} {
      set kind flop
      set edge rise
    } elseif {$port eq "CLK_N"} {
      set kind flop
      set edge fall
    } else {
      lappend ::stray "$name (clock pin $port of $master)"
      continue
    }
    set net [$iterm getNet]
    set root [expr {$net eq "NULL" ? "unconnected" : [net_root $net]}]
    if {[lindex $root 0] eq "tree"} {
      dict lappend ::sinks [lindex $root 1] [list $pin $edge $kind]
    } elseif {$root in {{port ho_clk_a} {port ho_clk_b}} && [string match u_ho_clock_mux/* $name]} {
      lappend ::excluded "$name ([lindex $root 1])"
    } else {
      lappend ::stray "$name ($root)"
    }
  }
}

proc tree_of_sram_pin {name} {
  foreach domain {sys ho} {
    foreach sink [dict get $::sinks $domain] {
      if {[get_full_name [lindex $sink 0]] eq $name} {
        return $domain
      }
    }
  }
  return none
}

# Late arrival of a sink's active edge in ns
# A path from either edge of the port counts from that edge, so an inverted
# branch is measured too.
# Arrival at the clock input of the cell that drives a sink's clock net,
# which splits the deepest branch into the tree above the leaf and the leaf
proc leaf_input_arrival {pin_name port} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[get_name $input] in {CLK A}} {
        return [sink_arrival $input rise $port]
      }
    }
  }
  return ""
}

proc sink_arrival {pin edge port} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string first "(clock prop)" [$path tag]] < 0} {
      continue
    }
    set start [$path start_path]
    if {$start eq "NULL" || [get_full_name [$start pin]] ne $port} {
      continue
    }
    set arrival [expr {([$path arrival] - [$start arrival]) * 1e9}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# One mode in a session of its own
# Each tree gives one MEASURE line, which the judging session reads.
proc measure_mode {mode database} {
  set_thread_count 2
  load_design $database
  set spef [setting CLOCK_SPEF ""]
  if {$spef ne ""} {
    read_spef $spef
  } else {
    source [file join $::env(FLOW_HOME) platforms sky130hd setRC.tcl]
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc [file join $::root constraints $mode.sdc]
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      set_propagated_clock $clock
    }
  }
  classify_sinks
  sta::find_timing_cmd 1

  foreach {domain port} [dict get $::modes $mode] {
    if {[llength [get_clocks -quiet $port]] != 1} {
      puts "NOCLOCK $mode $domain $port"
      continue
    }
    set count 0
    set srams 0
    set missing 0
    set low ""
    set high ""
    set sram_low ""
    set sram_high ""
    set low_pin -
    set high_pin -
    foreach sink [dict get $::sinks $domain] {
      lassign $sink pin edge kind
      incr count
      set arrival [sink_arrival $pin $edge $port]
      if {$arrival eq ""} {
        incr missing
        continue
      }
      if {$low eq "" || $arrival < $low} {
        set low $arrival
        set low_pin [get_full_name $pin]
      }
      if {$high eq "" || $arrival > $high} {
        set high $arrival
        set high_pin [get_full_name $pin]
      }
      if {$kind eq "sram"} {
        incr srams
        set sram_low [expr {$sram_low eq "" ? $arrival : min($sram_low, $arrival)}]
        set sram_high [expr {$sram_high eq "" ? $arrival : max($sram_high, $arrival)}]
      }
    }
    set root [sink_arrival [get_pins -of_objects [get_cells [dict get $::tree_roots $domain]] -filter "direction == output"] rise $port]
    set leaf [leaf_input_arrival $high_pin $port]
    foreach name {low high sram_low sram_high root leaf} {
      if {[set $name] eq ""} {
        set $name -
      } else {
        set $name [format %.3f [set $name]]
      }
    }
    puts "MEASURE $mode $domain $port $count $srams $missing $low $high $sram_low $sram_high $root $leaf $low_pin $high_pin"
  }
}

# Fault
# With CLOCK_FAULT=slow_sram_clock the clock buffer that drives the first HO
# SRAM clock pin becomes a delay buffer in a copy of the database under
# build/clockcheck, and the HO insertion and skew must then fail.
proc apply_fault {fault database} {
  if {$fault ne "slow_sram_clock"} {
    error "unknown fault $fault, slow_sram_clock is the one known"
  }
  set block [ord::get_db_block]
  set target ""
  foreach name [lsort $::sram_pins] {
    if {[tree_of_sram_pin $name] eq "ho"} {
      set target $name
      break
    }
  }
  if {$target eq ""} {
    error "no SRAM clock pin on the HO tree"
  }
  set driver ""
  foreach iterm [[[sta::sta_to_db_pin [dict get $::sram_objects $target]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
    error "$target is not driven by a clock buffer"
  }
  set delay [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
  if {$delay eq "NULL"} {
    error "no master sky130_fd_sc_hd__clkdlybuf4s50_1"
  }
  set from [[$driver getMaster] getName]
  if {![$driver swapMaster $delay]} {
    error "cannot swap [$driver getName] to a delay buffer"
  }
  set copy [file join $::build fault_$fault.odb]
  write_db $copy
  puts "NOTE fault $fault: [$driver getName] ($from), which clocks $target, is now sky130_fd_sc_hd__clkdlybuf4s50_1 in $copy"
  return $copy
}

# Items
set ::failed 0
set ::items 0

proc record {ok item detail} {
  incr ::items
  if {!$ok} {
    incr ::failed
  }
  puts [format "%s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc finish {} {
  puts "check_clock_tree: $::items items, $::failed failed"
  exit [expr {$::failed > 0 || $::items == 0}]
}

proc run_mode {mode database} {
  set log [file join $::build $mode.log]
  set command [list openroad -no_init -no_splash -exit -threads 2 $::script]
  if {[auto_execok timeout] ne ""} {
    set command [linsert $command 0 timeout [setting CLOCK_TIME_LIMIT 1800]]
  }
  set ::env(CLOCK_MEASURE_MODE) $mode
  set ::env(CLOCK_DB) $database
  set status [catch {exec {*}$command >& $log} message]
  unset ::env(CLOCK_MEASURE_MODE)
  set channel [open $log r]
  set lines [split [read $channel] "\n"]
  close $channel
  return [list $status $message $lines $log]
}

proc judge_mode {mode database max_insertion max_skew} {
  lassign [run_mode $mode $database] status message lines log
  if {$status} {
    record 0 "$mode session" "openroad stopped: [string range $message 0 200], see $log"
  }
  set seen {}
  foreach line $lines {
    if {[regexp {^NOCLOCK (\S+) (\S+) (\S+)$} $line match line_mode domain port]} {
      record 0 "$mode $domain sinks" "no clock on port $port in constraints/$mode.sdc"
      dict set seen $domain 1
      continue
    }
    if {![string match "MEASURE *" $line]} {
      continue
    }
    if {![regexp {^MEASURE (\S+) (sys|ho) (\S+) (\d+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line \
        match line_mode domain port count srams missing low high sram_low sram_high root leaf low_pin high_pin] \
        || $line_mode ne $mode} {
      record 0 "$mode measure" "unparsed line: $line"
      continue
    }
    dict set seen $domain 1
    set tree "[expr {$domain eq "sys" ? "sys" : "HO"}] tree from $port"
    record [expr {$count > 0 && $missing == 0 && $srams == 8}] "$mode $domain sinks" \
      "$count sinks on the $tree, $srams of them SRAM clock pins (8 expected), $missing without an arrival from $port"
    if {$count == 0 || $low eq "-"} {
      record 0 "$mode $domain insertion" "no arrival measured"
      record 0 "$mode $domain skew" "no arrival measured"
      continue
    }
    record [expr {$high <= $max_insertion}] "$mode $domain insertion" \
      [format "max %.3f ns at %s, min %.3f ns at %s, SRAM pins %s to %s ns, root output at %s ns, its leaf driver's input at %s ns, limit %.2f ns" \
        $high $high_pin $low $low_pin $sram_low $sram_high $root $leaf $max_insertion]
    set skew [expr {$high - $low}]
    record [expr {$skew <= $max_skew}] "$mode $domain skew" \
      [format "%.3f ns (%.3f to %.3f ns, SRAM pins included), limit %.2f ns" $skew $low $high $max_skew]
  }
  foreach domain {sys ho} {
    if {![dict exists $seen $domain]} {
      record 0 "$mode $domain measure" "no result, see $log"
    }
  }
}

# Measurement session
if {[info exists ::env(CLOCK_MEASURE_MODE)]} {
  measure_mode $::env(CLOCK_MEASURE_MODE) $::env(CLOCK_DB)
  exit 0
}

# Inputs
set_thread_count 2
set database [file normalize [setting CLOCK_DB [default_database]]]
set max_insertion [setting CLOCK_MAX_INSERTION_NS 3.5]
set max_skew [setting CLOCK_MAX_SKEW_NS 0.6]
set fault [setting CLOCK_FAULT ""]
file mkdir $::build

set missing {}
if {![info exists ::env(PDK_ROOT)] || ![info exists ::env(FLOW_HOME)]} {
  lappend missing "PDK_ROOT or FLOW_HOME not set"
} else {
  foreach path [list $database [cell_library] [sram_library] \
      [file join $::env(FLOW_HOME) platforms sky130hd setRC.tcl]] {
    if {![file exists $path]} {
      lappend missing $path
    }
  }
}
foreach mode [dict keys $::modes] {
  if {![file exists [file join $::root constraints $mode.sdc]]} {
    lappend missing constraints/$mode.sdc
  }
}
if {[auto_execok openroad] eq ""} {
  lappend missing openroad
}
if {[setting CLOCK_SPEF ""] eq ""} {
  set spef [file rootname $database].spef
  if {[file exists $spef]} {
    set ::env(CLOCK_SPEF) $spef
  }
} elseif {![file exists $::env(CLOCK_SPEF)]} {
  lappend missing $::env(CLOCK_SPEF)
}
if {[llength $missing]} {
  record 0 inputs "missing [join $missing {, }]"
  finish
}
set parasitics [expr {[setting CLOCK_SPEF ""] ne "" ? "extracted, $::env(CLOCK_SPEF)" : "estimated from placement with the flow's wire RC"}]
record 1 inputs "$database, ss_100C_1v60, parasitics $parasitics, late arrivals with the constraints' derates"

if {[catch {
  load_design $database
  classify_sinks
} message]} {
  record 0 design "cannot be read: $message"
  finish
}

# Tree cells
# A tree is built when clock buffers stand between its root and its sinks.
foreach domain {sys ho} {
  set buffers 0
  dict for {name master} [dict get $::tree_cells $domain] {
    if {[regexp {__clkbuf_} $master]} {
      incr buffers
    }
  }
  set cells [dict size [dict get $::tree_cells $domain]]
  record [expr {$buffers > 0}] "$domain tree" \
    "$buffers clock buffers, $cells cells between [dict get $::tree_roots $domain] and the sinks"
}

# SRAM clock pins
# TX stores take clk0 on the sys tree and clk1 on the HO tree, RX stores the
# reverse.
set wrong {}
foreach name [lsort $::sram_pins] {
  if {![regexp {u_(tx|rx)_path/gen_store\[\d\]\.u_ram/macro/(clk0|clk1)$} $name match direction port]} {
    lappend wrong "$name unexpected"
    continue
  }
  set expected [expr {($direction eq "tx") == ($port eq "clk0") ? "sys" : "ho"}]
  set tree [tree_of_sram_pin $name]
  if {$tree ne $expected} {
    lappend wrong "$name on $tree, $expected expected"
  }
}
record [expr {[llength $::sram_pins] == 16 && [llength $wrong] == 0}] sram_pins \
  "[llength $::sram_pins] SRAM clock pins of 16, [llength $wrong] on the wrong tree [lrange $wrong 0 3]"

# Exclusions and stray sinks
# The leg registers of the HO clock mux run on ho_clk_a and ho_clk_b ahead of
# the mux, outside both trees, and are the only sinks left out.
record [expr {[llength $::excluded] > 0}] excluded \
  "[llength $::excluded] leg registers of u_ho_clock_mux clocked ahead of the mux, left out: [join $::excluded {, }]"
record [expr {[llength $::stray] == 0}] stray_sinks \
  "[llength $::stray] clock pins reach neither tree [lrange $::stray 0 4]"

if {$fault ne ""} {
  if {[catch {set database [apply_fault $fault $database]} message]} {
    record 0 fault "$fault cannot be applied: $message"
    finish
  }
}

foreach mode [dict keys $::modes] {
  judge_mode $mode $database $max_insertion $max_skew
}
finish

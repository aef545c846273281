# Port timing of the routed block in one mode at one corner, for the timing model check

set corner $::env(CHECK_CORNER)
define_corners $corner
foreach lib $::env(CHECK_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(CHECK_ODB)

# Parasitics
# A SPEF may name hierarchy with another divider, as sign-off's does, which
# the reader has to be told.
proc read_parasitics {} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(CHECK_SPEF)] 1]
  sta::set_path_divider $divider
  read_spef $::env(CHECK_SPEF)
  sta::set_path_divider /
}
read_parasitics

# Constraints
# The mode's SDC without set_driving_cell, read as sign-off reads it, with
# propagated clocks and on-chip variation. The parasitics are read again
# after it, because the timer keeps the nets it reduced while the SDC asked
# for clock arrivals.
set ::SIGNOFF_MODE $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# Derates
# The model is written without derates, which the chip top applies to it,
# so the reference drops them too.
unset_timing_derate
set_cmd_units -time ns -capacitance pF
write_sdc -no_timestamp $::env(CHECK_REPORT).sdc

# A full timing update comes first. A filtered search from a pin on a
# timer that has not yet timed the design took minutes per pin.
report_worst_slack -max
report_worst_slack -min

set report [open $::env(CHECK_REPORT) w]
set constant_ports 0

# Inputs
# Clock ports are left out, also in a mode that gives them no clock, where
# a search from scan_clk through the held scan clock muxes had not ended
# after two minutes, against under a second for any other pin.
# For each path end the margin is the one the model carries: data delay
# from the pin less the capture clock's latency plus the check's own time
# for setup, the other way round for hold. The worst end of each clock and
# edge is kept.
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]] || $name in $::env(CHECK_CLOCK_PORTS)} {
    continue
  }
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    incr constant_ports
    continue
  }
  set started [clock milliseconds]
  foreach side {max min} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
          continue
        }
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set latency [expr {[$end target_clk_delay] * 1e9}]
        set check [expr {[$end margin] * 1e9}]
        set value [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
        set key [list [sta::get_name [$end target_clk]] [[$end target_clk_edge] transition]]
        if {![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $value [get_full_name [$end pin]] [$end check_role]]
        }
      }
      dict for {key found} $worst {
        lassign $key clock clock_edge
        lassign $found value endpoint role
        puts $report [join [list input $name [expr {$side eq "max" ? "setup" : "hold"}] $edge $clock $clock_edge \
          [format %.5f $value] $endpoint $role] \t]
      }
    }
  }
  puts "input $name [expr {[clock milliseconds] - $started}] ms"
  flush stdout
}

# Outputs
# The clock-to-output time is the arrival at the pin less the launching
# edge, at the load the SDC puts on the pin. Each launching clock's worst
# path is kept, and both the latest and the earliest are written, since the
# model has one arc for both.
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 100] {
        if {[$end is_unconstrained]} {
          continue
        }
        set clock [get_property $end startpoint_clock]
        if {$clock eq ""} {
          continue
        }
        set launch [expr {[lindex [$clock waveform] 0] * 1e9}]
        set points [get_property $end points]
        set value [expr {[get_property [lindex $points end] arrival] - $launch}]
        set clock_name [sta::get_name $clock]
        if {![dict exists $worst $clock_name]
            || ($side eq "max" && $value > [lindex [dict get $worst $clock_name] 0])
            || ($side eq "min" && $value < [lindex [dict get $worst $clock_name] 0])} {
          dict set worst $clock_name [list $value [get_full_name [get_property $end startpoint]]]
        }
      }
      dict for {clock found} $worst {
        lassign $found value startpoint
        puts $report [join [list output $name [expr {$side eq "max" ? "late" : "early"}] $edge $clock rise \
          [format %.5f $value] $startpoint clock_to_output] \t]
      }
    }
  }
}
puts $report "end\t$constant_ports constant inputs"
close $report
puts "check_handoff_timing: $::env(CHECK_MODE) $corner written to $::env(CHECK_REPORT)"

# Late model and early view read side by side, as the chip reads them, against each view read alone

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}

# Corners
# The chip corner reads the late model for max and the early view for min.
# The other two read one view for both and give the arrivals to expect.
define_corners chip late early
foreach corner {chip late early} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_liberty -corner chip -max $::env(CHECK_MODEL)
read_liberty -corner chip -min $::env(CHECK_EARLY)
read_liberty -corner late $::env(CHECK_MODEL)
read_liberty -corner early $::env(CHECK_EARLY)
read_verilog $::env(CHECK_VERILOG)

# With several corners, link_design stops when a corner's library lacks the
# block's cell. With one corner, OpenSTA would time that corner's hold on
# the late arcs without a word.
if {[catch {link_design $::env(CHECK_TOP)} message]} {
  puts "FAIL link_design: $message"
  exit 1
}
read_sdc $::env(CHECK_SDC)
set_operating_conditions -analysis_type on_chip_variation

proc arrival {pin corner side edge} {
  set ends [find_timing_paths -corner $corner -path_delay $side -${edge}_through [get_pins $pin]]
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    foreach point [get_property $end points] {
      if {[get_full_name [get_property $point pin]] eq $pin} {
        return [get_property $point arrival]
      }
    }
  }
  error "no constrained $side path through $pin in corner $corner"
}

# Arrivals at the block's pins
# Setup at the chip must see the late arc and hold the early one, which
# for each probe is more than the tolerance earlier than the late arc.
set failures 0
set probes 0
set channel [open $::env(CHECK_PROBES)]
set rows [split [string trim [read $channel]] \n]
close $channel
foreach row $rows {
  lassign [split $row \t] pin edge
  if {$edge ni {rise fall}} {
    puts "FAIL unreadable probe line: $row"
    exit 1
  }
  set chip_max [arrival $pin chip max $edge]
  set chip_min [arrival $pin chip min $edge]
  set late_max [arrival $pin late max $edge]
  set late_min [arrival $pin late min $edge]
  set early_min [arrival $pin early min $edge]
  incr probes
  set before $failures
  if {abs($chip_max - $late_max) > 0.001} {
    puts [format "FAIL %s %s: setup at the chip takes %.4f ns, the late arc is %.4f ns" $pin $edge $chip_max $late_max]
    incr failures
  }
  if {abs($chip_min - $early_min) > 0.001} {
    puts [format "FAIL %s %s: hold at the chip takes %.4f ns, the early arc is %.4f ns" $pin $edge $chip_min $early_min]
    incr failures
  }
  if {$late_min - $chip_min <= $::env(CHECK_TOLERANCE)} {
    puts [format "FAIL %s %s: hold at the chip takes the late arc (%.4f ns), not an earlier one" $pin $edge $chip_min]
    incr failures
  }
  if {$failures == $before} {
    puts [format "PASS %s %s: setup takes %.4f ns, hold %.4f ns, against %.4f ns from the late model alone" \
      $pin $edge $chip_max $chip_min $late_min]
  }
}
puts "check_handoff_early_read: $probes arcs at $::env(CHECK_TOP), $failures failures"
if {$failures > 0 || $probes == 0} {
  exit 1
}

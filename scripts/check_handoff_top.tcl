# Timing model of the block beside a small top, timed under the mode's SDC

set corner $::env(CHECK_CORNER)
define_corners $corner
foreach lib $::env(CHECK_LIBS) {
  read_liberty -corner $corner $lib
}
read_liberty -corner $corner $::env(CHECK_MODEL)
read_verilog $::env(CHECK_VERILOG)
link_design $::env(CHECK_TOP)

# Constraints
# The top has the block's ports, so the mode's SDC applies to it as it
# stands, less the lines that name pins and cells inside the block.
set ::SIGNOFF_MODE $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Paths through each pin with an arc
# An input with a setup or hold arc ends a path at the model's pin, and an
# output with a clock-to-output arc starts one to the top's port or
# register. Where a register sits beside the pin, the path must reach it.
set misses 0
set timed {input 0 output 0 registered 0}
set worst {}
set channel [open $::env(CHECK_PROBES)]
set rows [split [string trim [read $channel]] \n]
close $channel
foreach row $rows {
  lassign [split $row \t] pin clock kinds register
  set direction [expr {"rising_edge" in $kinds ? "output" : "input"}]
  foreach side {max min} {
    if {$direction eq "input" && $side eq "max" && "setup_rising" ni $kinds} {
      continue
    }
    if {$direction eq "input" && $side eq "min" && "hold_rising" ni $kinds} {
      continue
    }
    if {$direction eq "input"} {
      set ends [find_timing_paths -to [get_pins u_block/$pin] -path_delay $side]
    } elseif {$register ne "-"} {
      set ends [find_timing_paths -through [get_pins u_block/$pin] -to [get_pins $register/D] -path_delay $side]
    } else {
      set ends [find_timing_paths -through [get_pins u_block/$pin] -path_delay $side]
    }
    if {$direction eq "input" && $register ne "-"} {
      set ends [find_timing_paths -from [get_pins $register/CLK] -to [get_pins u_block/$pin] -path_delay $side]
    }
    set constrained [lmap end $ends { expr {[$end is_unconstrained] ? [continue] : $end} }]
    if {[llength $constrained] == 0} {
      incr misses
      puts "FAIL $direction $pin ($clock): no constrained $side path through the model"
      continue
    }
    set slack [expr {[[lindex $constrained 0] slack] * 1e9}]
    dict incr timed [expr {$register ne "-" ? "registered" : $direction}]
    if {![dict exists $worst $direction,$side] || $slack < [lindex [dict get $worst $direction,$side] 0]} {
      dict set worst $direction,$side [list $slack $pin]
    }
    if {$register ne "-"} {
      puts [format "PASS registered %s %s (%s) %s slack %.3f ns" $direction $pin $clock $side $slack]
    }
  }
}
dict for {key found} $worst {
  puts [format "worst %s slack %.3f ns at %s" [string map {, " "} $key] {*}$found]
}
puts "check_handoff_top: [llength $rows] pins with arcs, paths timed: [dict get $timed input] input,\
  [dict get $timed output] output, [dict get $timed registered] beside a register, $misses missing"
if {$misses > 0 || [dict get $timed registered] == 0} {
  exit 1
}

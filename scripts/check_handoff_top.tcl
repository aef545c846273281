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

# Paths through each pin
# Each pin that the routed database times in this mode must be timed
# through the model too: an input ends a path at the model's pin, and an
# output starts one to the top's port or register. Where a register sits
# beside the pin, the path must reach it.
set misses 0
set timed {input 0 output 0 registered 0}
set worst {}
set registers {}
set channel [open $::env(CHECK_PROBES)]
foreach row [split [string trim [read $channel]] \n] {
  lassign [split $row \t] pin clock kinds register
  dict set registers $pin $register
}
close $channel
set expected {}
set channel [open $::env(CHECK_EXPECTED)]
foreach row [split [string trim [read $channel]] \n] {
  lassign [split $row \t] direction pin role
  if {$direction eq "end"} {
    continue
  }
  set side [expr {$role in {setup late} ? "max" : "min"}]
  dict set expected $pin $side $direction
}
close $channel
if {[dict size $expected] == 0} {
  puts "FAIL $::env(CHECK_EXPECTED) lists no pin"
  exit 1
}
dict for {pin sides} $expected {
  set register [expr {[dict exists $registers $pin] ? [dict get $registers $pin] : "-"}]
  dict for {side direction} $sides {
    if {$direction eq "input" && $register ne "-"} {
      set ends [find_timing_paths -from [get_pins $register/CLK] -to [get_pins u_block/$pin] -path_delay $side]
    } elseif {$direction eq "input"} {
      set ends [find_timing_paths -to [get_pins u_block/$pin] -path_delay $side]
    } elseif {$register ne "-"} {
      set ends [find_timing_paths -through [get_pins u_block/$pin] -to [get_pins $register/D] -path_delay $side]
    } else {
      set ends [find_timing_paths -through [get_pins u_block/$pin] -path_delay $side]
    }
    set constrained [lmap end $ends { expr {[$end is_unconstrained] ? [continue] : $end} }]
    if {[llength $constrained] == 0} {
      incr misses
      puts "FAIL $direction $pin: no constrained $side path through the model"
      continue
    }
    set slack [expr {[[lindex $constrained 0] slack] * 1e9}]
    dict incr timed [expr {$register ne "-" ? "registered" : $direction}]
    if {![dict exists $worst $direction,$side] || $slack < [lindex [dict get $worst $direction,$side] 0]} {
      dict set worst $direction,$side [list $slack $pin]
    }
    if {$register ne "-"} {
      puts [format "PASS registered %s %s %s slack %.3f ns" $direction $pin $side $slack]
    }
  }
}
dict for {key found} $worst {
  puts [format "worst %s slack %.3f ns at %s" [string map {, " "} $key] {*}$found]
}
puts "check_handoff_top: [dict size $expected] pins timed on the routed database, paths timed: [dict get $timed input] input,\
  [dict get $timed output] output, [dict get $timed registered] beside a register, $misses missing"
if {$misses > 0 || [dict get $timed registered] == 0} {
  exit 1
}

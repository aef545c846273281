# Setup timing of a stage's database at the slow corner, with the worst paths by unit
# Before the tree the project's SDC is read with ideal clocks. From the tree
# on, the stage's own SDC (port budgets on a reference pin) is read with
# propagated clocks, and parasitics come from placement, global routes or
# extraction of the routed wires.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)
set stage_sdc [expr {[info exists ::env(STAGE_SDC)] ? $::env(STAGE_SDC) : ""}]
if {$stage_sdc ne ""} {
  read_sdc $::env(RESULTS_DIR)/$stage_sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extract {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
  default {
    error "report_timing: unknown parasitics $parasitics"
  }
}

set report [open $::env(REPORT_FILE) w]

# Slack in ns
proc slack_ns {path_end} {
  return [sta::time_sta_ui [$path_end slack]]
}

proc say {channel text} {
  puts $channel $text
  puts $text
}

# Slack summary
# Path ends live only until the next search, so each search is read out
# into plain lists at once.
proc instance_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

proc unit_of {pin_name} {
  set parts [split $pin_name /]
  if {[llength $parts] <= 2} {
    return top
  }
  return [join [lrange $parts 0 end-2] /]
}

proc path_depth {path_end start end} {
  set instances {}
  foreach pin [[$path_end path] pins] {
    set inst [instance_of $pin]
    if {$inst ne "" && [lsearch -exact $instances $inst] < 0} {
      lappend instances $inst
    }
  }
  set depth [llength $instances]
  if {[string first / $start] >= 0} {
    incr depth -1
  }
  if {[string first / $end] >= 0} {
    incr depth -1
  }
  return $depth
}

# Paths within 2 ns of failing are listed, each pair of units once at its
# worst path. Logic depth counts the cells between the launching and the
# capturing register or port.
set tns 0.0
set failing 0
set data_failing 0
set data_wns 2.0
set shown {}
set lines {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack -slack_max 2.0] {
  set slack [slack_ns $path_end]
  set role [$path_end check_role]
  if {$slack < 0.0} {
    set tns [expr {$tns + $slack}]
    incr failing
    if {$role eq "setup"} {
      incr data_failing
    }
  }
  if {$role eq "setup"} {
    set data_wns [expr {min($data_wns, $slack)}]
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set key "[unit_of $start] [unit_of $end] $role"
  if {[dict exists $shown $key] || [dict size $shown] >= 40} {
    continue
  }
  dict set shown $key 1
  set launch [get_name [get_property $path_end startpoint_clock]]
  set capture [get_name [get_property $path_end endpoint_clock]]
  lappend lines [format "%8.3f %5d %-9s %-10s %-10s %s -> %s, %s -> %s" $slack \
    [path_depth $path_end $start $end] $role $launch $capture [unit_of $start] [unit_of $end] $start $end]
}

set worst [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
set wns [expr {[llength $worst] ? [slack_ns [lindex $worst 0]] : 0.0}]
set hold [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -sort_by_slack]
set hold_wns [expr {[llength $hold] ? [slack_ns [lindex $hold 0]] : 0.0}]
set hold_failing [llength [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0.0]]

say $report [format "wns_ns %.3f" $wns]
say $report [format "tns_ns %.3f" $tns]
say $report [format "failing_endpoints %d" $failing]
say $report [format "data_wns_ns %.3f (register and port setup checks only, capped at 2 ns)" $data_wns]
say $report [format "data_failing_endpoints %d" $data_failing]
say $report [format "hold_ns %.3f (fast corner, %s clocks)" $hold_wns [expr {$stage_sdc ne "" ? "propagated" : "ideal"}]]
say $report [format "hold_failing_endpoints %d" $hold_failing]
say $report ""
say $report [format "%8s %5s %-9s %-10s %-10s %s" slack depth check launch capture \
  "start unit -> end unit, start -> end"]
foreach line $lines {
  say $report $line
}

close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout slew cap} \
  -format full_clock_expanded >> $::env(REPORT_FILE)

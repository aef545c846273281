# Checks of a placed database: constraints, SRAM legality and supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_ODB)
source $::env(FLOW_DIR)/setup.tcl

set ::results {}

proc record {item ok detail} {
  set line [format "%s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  lappend ::results $line
  puts $line
}

proc warnings_in {text} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
      lappend found $line
    }
  }
  return $found
}

# Constraints
# Every object that the SDC names must exist, so a warning while it is read
# fails the check.
# The SDC is read as sign-off reads its main mode, with scan_en held low, so
# the stitched scan enables are no endpoints here either.
set ::SIGNOFF_MODE mode10g
utl::teeStringBegin
set code [catch {read_sdc $::env(SDC_FILE)} message]
set text [utl::teeStringEnd]
set found [warnings_in $text]
if {$code} {
  record sdc_read 0 "read_sdc stopped: $message"
} else {
  record sdc_read [expr {[llength $found] == 0}] "[llength $found] warnings [lrange $found 0 2]"
}

proc check_setup_lines {flag} {
  utl::teeStringBegin
  set code [catch {check_setup -verbose $flag} message]
  set text [utl::teeStringEnd]
  if {$code} {
    error "check_setup $flag stopped: $message"
  }
  return [split [string trim $text] "\n"]
}

# The scan inputs of a flop that no chain reaches yet are no endpoints to
# judge, as in the early sign-off run.
set open_scan_pins {}
foreach inst [[db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {SCD SCE} && [$iterm getNet] eq "NULL"} {
      dict set open_scan_pins [string map {\\ {}} "[$inst getName]/$pin"] 1
    }
  }
}
# OpenSTA lists an endpoint that only a set_max_delay from a port with no
# input delay bounds (the reset pins into their synchronizers) as
# unconstrained, while sign-off counts it as timed by that bound. Such an
# endpoint passes when its worst path is a path delay check, and any other
# fails.
proc bounded_by_max_delay {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set path_ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -unconstrained]
  if {[llength $path_ends] == 0} {
    return 0
  }
  return [[lindex $path_ends 0] is_path_delay]
}

set lines [check_setup_lines -unconstrained_endpoints]
set endpoints {}
set bounded {}
foreach line $lines {
  if {![regexp {^\s+(\S+)$} $line match name]} {
    continue
  }
  if {[dict exists $open_scan_pins $name]} {
    continue
  }
  if {[bounded_by_max_delay $name]} {
    lappend bounded $name
  } else {
    lappend endpoints $name
  }
}
record unconstrained_endpoints [expr {[llength $endpoints] == 0}] \
  "[llength $endpoints] outside unstitched scan inputs [lrange $endpoints 0 4], [llength $bounded] bounded by set_max_delay alone [lrange $bounded 0 4]"

foreach {item flag} {
  unclocked_registers -no_clock
  combinational_loops -loops
} {
  set lines [check_setup_lines $flag]
  record $item [expr {[llength $lines] == 0 || [lindex $lines 0] eq ""}] [lindex $lines 0]
}

# Reported for the constraints, without failing
foreach {item flag} {
  missing_input_delay -no_input_delay
  missing_output_delay -no_output_delay
  multiple_clocks -multiple_clock
} {
  set lines [check_setup_lines $flag]
  puts "INFO $item [lrange $lines 0 4]"
}

# SRAMs
# Each is placed and fixed, on the manufacturing grid, inside the core and
# outside the keep-out, overlaps no other and has its row's orientation.
set srams [sram_instances]
record sram_count [expr {[llength $srams] == 8}] "[llength $srams] instances of $::sram_master"
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [[db_block] getCoreArea]
lassign [keepout_box_um] kx0 ky0 kx1 ky1
set boxes {}
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[to_um [$box xMax]] > $kx0 && [to_um [$box yMin]] < $ky1} {
    lappend problems "inside the keep-out"
  }
  if {[catch {sram_slot $inst} slot]} {
    lappend problems $slot
  } else {
    set expected [row_orientation [lindex $slot 0]]
    if {[$inst getOrient] ne $expected} {
      lappend problems "orientation [$inst getOrient], row [lindex $slot 0] wants $expected"
    }
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && \
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend problems "overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  record "sram_legal $name" [expr {[llength $problems] == 0}] [join $problems ", "]
}

# Supplies
# Before legalization cells sit off the rails, so the grid is checked as a
# floorplan: every stripe and rail in one piece and every SRAM on it.
foreach net {VDD VSS} {
  utl::teeStringBegin
  set code [catch {check_power_grid -net $net -floorplanning} message]
  set text [utl::teeStringEnd]
  set unconnected [regexp -all {PSM-0039} $text]
  record "power_grid $net" [expr {!$code && $unconnected == 0}] \
    [expr {$code ? $message : "$unconnected unconnected pins"}]
}

# Summary
set report [open $::env(REPORT_FILE) w]
puts $report [join $::results "\n"]
close $report
set failed [llength [lsearch -all $::results FAIL*]]
puts "ci_checks: [llength $::results] items, $failed failed"
if {$failed > 0} {
  exit 1
}

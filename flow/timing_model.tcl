# Liberty timing model of the routed block in one mode at one corner

# Only the corner's own libraries are read. With a second corner loaded,
# write_timing_model gives the fast model the slow corner's delays, which
# would hide hold misses at the chip top.
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}

read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
set out [file join $::env(HANDOFF_DIR) $design]
read_spef $out\_$corner.spef

# Constraints
# The SDC is the mode's own, read as sign-off reads it, less its
# set_driving_cell line: write_timing_model would count the clock port's
# driver into every clock arc and each input's driver into its checks, and
# the chip top times its own drivers. The tool itself sets the port delays,
# loads and derates aside.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

# The SDC's clock arrival queries leave each output net reduced with the
# SDC's load on it, which write_timing_model would then count into the
# clock-to-output base and again from its load table. Reading the SPEF
# again drops those reductions.
read_spef $out\_$corner.spef

write_timing_model -scene $corner -library_name $design\_$mode\_$corner -cell_name $design \
  $out\_$mode\_$corner.lib

# Early clock-to-output
# write_timing_model times the latest path alone, and the chip top takes
# that arc for hold too. The earliest path to each output is timed here for
# the early view, the way the timing check's reference times it: on-chip
# variation, no derates, and the parasitics read again now that the SDC's
# loads are back in place.
set_operating_conditions -analysis_type on_chip_variation
unset_timing_derate
read_spef $out\_$corner.spef
set_cmd_units -time ns -capacitance pF
write_sdc -no_timestamp $::env(HANDOFF_EARLY_TIMING).sdc

# A search from one pin on an untimed design takes minutes, so the whole
# design is timed first.
report_worst_slack -min

set report [open $::env(HANDOFF_EARLY_TIMING) w]
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set earliest {}
    foreach end [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1000 -endpoint_path_count 100] {
      set clock [get_property $end startpoint_clock]
      if {[$end is_unconstrained] || $clock eq ""} {
        continue
      }
      set launch [expr {[lindex [$clock waveform] 0] * 1e9}]
      set arrival [expr {[get_property [lindex [get_property $end points] end] arrival] - $launch}]
      set clock_name [sta::get_name $clock]
      if {![dict exists $earliest $clock_name] || $arrival < [dict get $earliest $clock_name]} {
        dict set earliest $clock_name $arrival
      }
    }
    dict for {clock arrival} $earliest {
      puts $report [join [list $name $edge $clock [format %.5f $arrival]] \t]
    }
  }
}
puts $report end
close $report

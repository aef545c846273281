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

# Liberty timing model of the routed block at one corner

# Only the corner's own libraries are read. With a second corner loaded,
# write_timing_model gives the fast model the slow corner's clock-to-output
# delays, which would hide hold misses at the chip top.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $lib
}

read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
set out [file join $::env(HANDOFF_DIR) $design]
read_spef $out\_$corner.spef

# Constraints
# The SDC is read as for sign-off, and its port budgets follow the built
# tree. mode10g.sdc reads the mode's name to pick the sign-off branch.
set ::SIGNOFF_MODE [file rootname [file tail $::env(HANDOFF_MODEL_SDC)]]
set ::clock_tree_built 1

# set_driving_cell is skipped while the SDC is read, because
# write_timing_model counts the clock port's driver into every clock arc and
# each input's driver into its checks, and the chip top times its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_MODEL_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name $design\_$corner -cell_name $design $out\_$corner.lib

#!/bin/sh
# Writes the bad inputs of the CI checks from the flow's constraints and,
# given a placed database as $1, a copy of it with one SRAM made illegal
set -e
cd "$(dirname "$0")/../.."

# One constraint that names a pin the netlist does not have
cp constraints/mode10g.sdc tests/cases/ci_unmatched_pin.sdc
printf '\n# No such pin\nset_false_path -to [get_pins u_no_such_unit/stage1/D]\n' \
  >> tests/cases/ci_unmatched_pin.sdc

# The reset pins' bound left out, so the first stage of the slave's reset
# synchronizer has no constraint at all
grep -v 'set_max_delay 12.0 -ignore_clock_latency -from $reset_inputs' constraints/mode10g.sdc \
  > tests/cases/ci_reset_unbounded.sdc
! cmp -s constraints/mode10g.sdc tests/cases/ci_reset_unbounded.sdc

# One SRAM turned to R0 in row 1 and moved off the manufacturing grid
if [ -n "$1" ]; then
  mkdir -p build/flow/faults
  cat > build/flow/faults/sram_illegal.tcl <<TCL
read_db $1
set inst [[ord::get_db_block] findInst {u_tx_path/gen_store\[0\].u_ram/macro}]
\$inst setPlacementStatus PLACED
\$inst setOrient R0
lassign [\$inst getLocation] x y
\$inst setLocation [expr {\$x + 1}] \$y
\$inst setPlacementStatus FIRM
write_db build/flow/faults/sram_illegal.odb
TCL
  openroad -no_init -no_splash -exit build/flow/faults/sram_illegal.tcl
fi

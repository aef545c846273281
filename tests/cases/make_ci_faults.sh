#!/bin/sh
# Writes the bad inputs of the CI checks from the flow's constraints
set -e
cd "$(dirname "$0")/../.."

# One constraint that names a pin the netlist does not have
cp constraints/mode10g.sdc tests/cases/ci_unmatched_pin.sdc
printf '\n# No such pin\nset_false_path -to [get_pins u_no_such_unit/stage1/D]\n' \
  >> tests/cases/ci_unmatched_pin.sdc

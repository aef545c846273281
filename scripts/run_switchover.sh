#!/usr/bin/env bash
# Four-state HO clock switchover and reset simulation with Icarus
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
bench=switchover_tb
verdict=SWITCHOVER
build="$root/build/switchover"
defines=(-DHO_ROOT=dut.ho_root_clk)
shown='^(SCENARIO|ERROR|NOTE|SUMMARY|SWITCHOVER)'

source "$root/scripts/icarus_common.sh" "$@" || {
  echo "$verdict FAIL: cannot read scripts/icarus_common.sh" >&2
  exit 2
}

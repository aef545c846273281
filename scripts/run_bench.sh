#!/usr/bin/env bash
# Builds the top-level bench with Verilator and runs it once per plusargs entry of design.json
# Usage: scripts/run_bench.sh [--fault NAME] [TEST ...]   (no TEST runs every entry)
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"

build="${BENCH_BUILD:-build/bench}"
jobs="${BENCH_JOBS:-4}"
cells="${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
mkdir -p "$build/logs"

fault=""
if [ "${1:-}" = "--fault" ]; then
  [ $# -ge 2 ] || { echo "usage: $0 [--fault NAME] [TEST ...]"; exit 2; }
  fault="$2"
  shift 2
fi

for tool in verilator python3 patch; do
  command -v "$tool" > /dev/null || { echo "run_bench: $tool not found"; exit 2; }
done

# Sources, bench and runs from design.json
mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
top="$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')"
period="$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')"

# A fault from tests/faults runs on a patched copy of rtl/
if [ -n "$fault" ]; then
  [ -f "tests/faults/$fault.patch" ] || { echo "run_bench: no fault tests/faults/$fault.patch"; exit 2; }
  copy="$build/fault_$fault"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  patch -s -p1 -d "$copy" < "tests/faults/$fault.patch" || { echo "run_bench: fault $fault does not apply"; exit 2; }
  rtl=("${rtl[@]/#/$copy/}")
  echo "fault $fault applied to a copy of rtl/ in $copy"
fi

for file in "${rtl[@]}" "${bench[@]}" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || { echo "run_bench: missing $file"; exit 2; }
done

# BENCH_RANDOM=1 starts every variable of the design and the bench from a random value of the seed
random=()
if [ "${BENCH_RANDOM:-0}" = 1 ]; then
  random=(+verilator+rand+reset+2)
fi

if [ "$#" -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

# Build
# The cell models compile in their functional form, and UNIT_DELAY gives their flops a 1 ns
# clock-to-output. Unset variables start at zero, or at random values with BENCH_RANDOM=1.
# RTL_PROBES adds the bench's checks on store selects and gated clocks, which reach inside the
# design and so stay out of the sign-off's runs and of the netlists.
start=$(date +%s.%N)
verilator --binary --timing -j "$jobs" --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY=#1 -DRTL_PROBES --timescale 1ns/1ps \
  --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module "$top" -Mdir "$build/obj" -o "$top" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${rtl[@]}" "${bench[@]}" \
  > "$build/logs/build.log" 2>&1 || { tail -40 "$build/logs/build.log"; echo "run_bench: build failed"; exit 1; }
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# Runs
failed=0
total=0
for plusargs in "${runs[@]}"; do
  name="$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')"
  log="$build/logs/$name.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/$top" +verilator+seed+"${BENCH_SEED:-1}" "${random[@]}" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
  seconds="$(echo "$(date +%s.%N) - $begin" | bc)"
  total="$(echo "$total + $seconds" | bc)"

  last="$(grep -v '^- ' "$log" | tail -1)"
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    verdict="PASS"
  else
    verdict="FAIL"
    failed=$((failed + 1))
  fi
  printf "%-16s %s %6.1f s  %s\n" "$name" "$verdict" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" = "FAIL" ]; then
    grep -m 5 'ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
  fi
done

printf "runs together %.1f s\n" "$total"
if [ "$failed" -ne 0 ]; then
  echo "run_bench: $failed run(s) failed, logs in $build/logs"
  exit 1
fi
echo "run_bench: all runs passed"

# Build and run of a four-state Icarus bench, sourced by run_switchover.sh and run_xcheck.sh
# The caller sets root, bench, verdict (the word of the bench's final line), build,
# defines (extra iverilog options) and shown (the log lines to print). A caller
# that defines netlist_run also takes the netlist options, and any of them
# makes netlist_run replace the RTL build and run below.

run_limit=1800

usage="usage: $0 [--fault NAME]"
if declare -F netlist_run > /dev/null; then
  usage="usage: $0 [--fault NAME] [--netlist DIR] [--corner ss|ff] [--odb FILE] [--verilog FILE] [--spef FILE] [--part NAME] [--min-phase PS]"
fi

fault=""
netlist=""
corner=""
odb=""
verilog=""
spef=""
part=""
min_phase=""

netlist_option() {
  declare -F netlist_run > /dev/null || { echo "$usage" >&2; exit 2; }
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
  case "$1" in
    --fault) fault="$2" ;;
    --netlist) netlist_option; netlist="$2" ;;
    --corner) netlist_option; corner="$2" ;;
    --odb) netlist_option; odb="$2" ;;
    --verilog) netlist_option; verilog="$2" ;;
    --spef) netlist_option; spef="$2" ;;
    --part) netlist_option; part="$2" ;;
    --min-phase) netlist_option; min_phase="$2" ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done

cannot_run() {
  echo "$verdict FAIL: $*" >&2
  exit 2
}

# Tools and kit
for tool in iverilog vvp python3 patch timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || cannot_run "PDK_ROOT not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
kit_sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  [ -f "$file" ] || cannot_run "missing $file"
done

mkdir -p "$build" || cannot_run "cannot create $build"

# SRAM model
# Without tb/sram_model.v a run-time copy of the kit's model with VERBOSE 0 stands in, as the kit's model prints every access.
if [ -f "$root/tb/sram_model.v" ]; then
  sram_model="$root/tb/sram_model.v"
else
  [ -f "$kit_sram" ] || cannot_run "missing $kit_sram"
  sram_model="$build/sram_model_quiet.v"
  sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$kit_sram" > "$sram_model"
  grep -q 'parameter VERBOSE = 0 ;' "$sram_model" || cannot_run "cannot quieten the kit SRAM model"
fi

# compile_bench VVP LOG OPTION... FILE...
# The bench keeps 1 ps units and the cell library sets 1 ns for every file after it.
compile_bench() {
  local program=$1
  local compile_log=$2
  shift 2
  rm -f "$program"
  iverilog -g2012 "${defines[@]}" -I "$root/tests" -s "$bench" -o "$program" "$@" > "$compile_log" 2>&1
  local status=$?
  grep -v -e "sorry: constant selects in always_\* processes" -e "warning: Choosing typ expression" \
    -e "warning: Timing checks are not supported" "$compile_log"
  [ $status -eq 0 ] && [ -f "$program" ] || cannot_run "compile error, see $compile_log"
}

# run_bench VVP LOG PLUSARG...
# Prints the shown lines of the log and gives 0 on the bench's pass, 1 on its
# fail and 2 on a run that can't be judged, so that runs side by side can
# each be waited for.
run_bench() {
  local program=$1
  local run_log=$2
  shift 2
  timeout "$run_limit" vvp -n "$program" "$@" > "$run_log" 2>&1
  local status=$?
  grep -E "$shown" "$run_log"
  if [ $status -eq 124 ]; then
    echo "$verdict FAIL: time-out after $run_limit s, see $run_log" >&2
    return 2
  fi
  if [ $status -ne 0 ]; then
    echo "$verdict FAIL: simulator exit status $status, see $run_log" >&2
    return 2
  fi
  local last
  last=$(grep -E "^$verdict (PASS|FAIL)\$" "$run_log" | tail -n 1)
  if [ -z "$last" ]; then
    echo "$verdict FAIL: no final $verdict line in $run_log" >&2
    return 2
  fi
  if [ "$last" = "$verdict PASS" ] && ! grep -q '^ERROR' "$run_log"; then
    return 0
  fi
  return 1
}

if [ -n "$netlist$corner$odb$verilog$spef$part$min_phase" ]; then
  netlist_run
  exit $?
fi

# RTL, or a copy with a deliberate fault from tests/faults
source_root="$root"
work="$build/run"
if [ -n "$fault" ]; then
  patch_file="$root/tests/faults/$fault.patch"
  [ -f "$patch_file" ] || cannot_run "no fault $patch_file"
  work="$build/fault_$fault"
  source_root="$work/copy"
  rm -rf "$work"
  mkdir -p "$source_root"
  cp -r "$root/rtl" "$source_root/rtl"
  patch -s -p1 -d "$source_root" < "$patch_file" || cannot_run "fault patch $fault does not apply"
  echo "fault $fault applied to a copy of rtl/ in $source_root"
fi
mkdir -p "$work"

rtl_files=$(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1]))["files"]:
    print(name)
' "$root/design.json") || cannot_run "cannot read the file list of design.json"
sources=()
for name in $rtl_files; do
  [ -f "$source_root/$name" ] || cannot_run "missing $name"
  sources+=("$source_root/$name")
done

# Compile
log="$work/$bench.log"
rm -f "$log"
compile_bench "$work/$bench.vvp" "$work/compile.log" -DFUNCTIONAL -DUNIT_DELAY=#1 \
  "$root/tests/$bench.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model" "${sources[@]}"

# Run
run_bench "$work/$bench.vvp" "$log"
exit $?

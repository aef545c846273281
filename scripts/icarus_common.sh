# Build and run of a four-state Icarus bench, sourced by run_switchover.sh and run_xcheck.sh
# The caller sets root, bench, verdict (the word of the bench's final line), build,
# defines (extra iverilog options) and shown (the log lines to print).

run_limit=1800

fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --fault)
      [ $# -ge 2 ] || { echo "usage: $0 [--fault NAME]" >&2; exit 2; }
      fault="$2"
      shift 2
      ;;
    *)
      echo "usage: $0 [--fault NAME]" >&2
      exit 2
      ;;
  esac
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

# Compile
# The bench keeps 1 ps units and the cell library sets 1 ns for every file after it.
log="$work/$bench.log"
rm -f "$work/$bench.vvp" "$log"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 "${defines[@]}" -I "$root/tests" \
  -s "$bench" -o "$work/$bench.vvp" \
  "$root/tests/$bench.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$sram_model" "${sources[@]}" > "$work/compile.log" 2>&1
compile_status=$?
grep -v "sorry: constant selects in always_\* processes" "$work/compile.log"
[ $compile_status -eq 0 ] && [ -f "$work/$bench.vvp" ] || cannot_run "compile error, see $work/compile.log"

# Run
timeout "$run_limit" vvp -n "$work/$bench.vvp" > "$log" 2>&1
run_status=$?
grep -E "$shown" "$log"
[ $run_status -ne 124 ] || cannot_run "time-out after $run_limit s, see $log"
[ $run_status -eq 0 ] || cannot_run "simulator exit status $run_status, see $log"

last=$(grep -E "^$verdict (PASS|FAIL)\$" "$log" | tail -n 1)
[ -n "$last" ] || cannot_run "no final $verdict line in $log"
if [ "$last" = "$verdict PASS" ] && ! grep -q '^ERROR' "$log"; then
  exit 0
fi
exit 1

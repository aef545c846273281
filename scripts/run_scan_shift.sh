#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist with Icarus, four-state
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
bench=scan_shift_tb
build="$root/build/scanshift"
results="$root/build/flow/results/sky130hd/odtu_slice/base"
run_limit=3600
seed=1

database=""
chains=""
fault=""
while [ $# -gt 0 ]; do
  case "$1" in
    --db)
      database="${2:-}"
      shift 2
      ;;
    --chains)
      chains="${2:-}"
      shift 2
      ;;
    --fault)
      fault="${2:-}"
      shift 2
      ;;
    --seed)
      seed="${2:-}"
      shift 2
      ;;
    *)
      echo "usage: $0 [--db ODB] [--chains FILE] [--fault cut_chain|short_chain] [--seed N]" >&2
      exit 2
      ;;
  esac
done

cannot_run() {
  echo "SCAN FAIL: $*" >&2
  exit 2
}

# Tools and kit
for tool in openroad iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || cannot_run "PDK_ROOT not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
sram_model="$root/tb/sram_model.v"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model" "$root/tests/$bench.v"; do
  [ -f "$file" ] || cannot_run "missing $file"
done
[[ "$seed" =~ ^[0-9]+$ ]] || cannot_run "seed $seed is not a number"

# Database and chain order
# The latest stage of the flow, with the chain order that the flow wrote beside it
if [ -z "$database" ]; then
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$results/$stage.odb" ]; then
      database="$results/$stage.odb"
      break
    fi
  done
fi
[ -n "$database" ] && [ -f "$database" ] || cannot_run "no database ${database:-in $results}"
if [ -z "$chains" ]; then
  chains="$(dirname "$database")/scan_chains.txt"
fi
[ -f "$chains" ] || cannot_run "missing chain order $chains"

work="$build/run"
if [ -n "$fault" ]; then
  work="$build/fault_$fault"
fi
rm -rf "$work"
mkdir -p "$work" || cannot_run "cannot create $work"

# Netlist
# Cells without signal pins (tap, fill, decap) are left out.
netlist="$work/odtu_slice_scan.v"
cat > "$work/write_netlist.tcl" << 'EOF'
read_db $::env(SCAN_DB)
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(SCAN_NETLIST)
EOF
SCAN_DB="$database" SCAN_NETLIST="$netlist" \
  openroad -no_init -no_splash -exit -threads 2 "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
  || cannot_run "write_verilog failed, see $work/write_netlist.log"
[ -s "$netlist" ] || cannot_run "no netlist written, see $work/write_netlist.log"
echo "netlist $netlist from $database"

# Faults on copies
# cut_chain ties low the scan input of the middle flop of chain 3 in the
# netlist copy. short_chain drops the last flop of chain 5 from a copy of the
# chain order, so the expected length is one short.
case "$fault" in
  "")
    ;;
  cut_chain)
    target=$(awk '$1 == 3' "$chains" | sort -k2,2n | awk '{name[NR] = $3} END {print name[int((NR + 1) / 2)]}')
    [ -n "$target" ] || cannot_run "no chain 3 in $chains"
    python3 - "$netlist" "$target" << 'EOF' || cannot_run "cannot cut chain 3 at $target"
import re
import sys

path, target = sys.argv[1], sys.argv[2].replace("\\", "")
text = open(path).read()
start = text.find(" \\" + target + " ")
if start < 0:
    start = text.find(" " + target + " ")
if start < 0:
    sys.exit(f"{target} not in {path}")
end = text.index(");", start)
cell, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
if count != 1:
    sys.exit(f"{target} has {count} scan inputs")
open(path, "w").write(text[:start] + cell + text[end:])
EOF
    echo "fault cut_chain: scan input of $target tied low in $netlist"
    ;;
  short_chain)
    last=$(awk '$1 == 5' "$chains" | sort -k2,2n | tail -n 1 | awk '{print $3}')
    [ -n "$last" ] || cannot_run "no chain 5 in $chains"
    awk -v name="$last" '!($1 == 5 && $3 == name)' "$chains" > "$work/scan_chains.txt"
    chains="$work/scan_chains.txt"
    echo "fault short_chain: $last left out of chain 5 in $chains"
    ;;
  *)
    cannot_run "unknown fault $fault"
    ;;
esac

# Chain lengths
# One line per flop with its chain, its position from scan_in and its
# instance name. A chain's length is its number of flops, and each flop must
# stand in the netlist.
lengths=$(python3 - "$chains" "$netlist" << 'EOF'
import re
import sys

path, netlist = sys.argv[1], sys.argv[2]
chains = {}
names = set()
for number, line in enumerate(open(path), 1):
    text = line.split("#", 1)[0].strip()
    if not text:
        continue
    fields = re.split(r"[\s,]+", text)
    if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
        sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
    if name in names:
        sys.exit(f"{path}:{number}: {name} appears twice")
    names.add(name)
    chains.setdefault(chain, []).append(position)
if sorted(chains) != list(range(8)):
    sys.exit(f"{path}: chains {sorted(chains)}, 0 to 7 expected")
for chain, positions in chains.items():
    first = min(positions)
    if first not in (0, 1) or sorted(positions) != list(range(first, first + len(positions))):
        sys.exit(f"{path}: positions of chain {chain} are not consecutive")

instances = set()
scan_flops = 0
for match in re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(", open(netlist).read(), re.M):
    instances.add(match.group(2).lstrip("\\"))
    if match.group(1).startswith("sky130_fd_sc_hd__sdf"):
        scan_flops += 1
missing = sorted(names - instances)
if missing:
    sys.exit(f"{path}: {len(missing)} flops not in the netlist, first {missing[0]}")
print(f"NOTE {len(names)} flops in 8 chains, {scan_flops} scan flops in the netlist", file=sys.stderr)
print(" ".join(f"+length{chain}={len(chains[chain])}" for chain in range(8)))
EOF
) || cannot_run "cannot read $chains"
echo "chains $chains: $lengths"

# Compile
# The bench keeps 1 ps units and the cell library sets 1 ns for every file after it.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s "$bench" -o "$work/$bench.vvp" \
  "$root/tests/$bench.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$sram_model" "$netlist" > "$work/compile.log" 2>&1
compile_status=$?
[ $compile_status -eq 0 ] && [ -f "$work/$bench.vvp" ] || cannot_run "compile error, see $work/compile.log"

# Run
log="$work/$bench.log"
timeout "$run_limit" vvp -n "$work/$bench.vvp" $lengths "+seed=$seed" > "$log" 2>&1
run_status=$?
grep -E '^(NOTE|ERROR|CHAIN|SCAN)' "$log"
[ $run_status -ne 124 ] || cannot_run "time-out after $run_limit s, see $log"
[ $run_status -eq 0 ] || cannot_run "simulator exit status $run_status, see $log"

[ "$(grep -c '^CHAIN ' "$log")" -eq 8 ] || cannot_run "not every chain reported in $log"
last=$(grep -E '^SCAN (PASS|FAIL)$' "$log" | tail -n 1)
[ -n "$last" ] || cannot_run "no final SCAN line in $log"
if [ "$last" = "SCAN PASS" ] && ! grep -q '^ERROR' "$log"; then
  exit 0
fi
exit 1

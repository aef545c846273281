#!/usr/bin/env bash
# Four-state HO clock switchover and reset simulation with Icarus, on the RTL or on the routed netlist
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
bench=switchover_tb
verdict=SWITCHOVER
build="$root/build/switchover"
defines=(-DHO_ROOT=dut.ho_root_clk)
shown='^(SCENARIO|PROBE|MINIMUM|ERROR|NOTE|SUMMARY|SWITCHOVER)'

# Routed netlist with the delays of one corner, ss unless named
# --netlist names the folder of the routed database, the flow's results by
# default, and --odb, --verilog and --spef single files in another place.
netlist_run() {
  local results
  netlist=${netlist:-$root/build/flow/results/sky130hd/odtu_slice/base}
  corner=${corner:-ss}
  results=$(cd "$netlist" 2> /dev/null && pwd) || cannot_run "no folder $netlist"
  odb=${odb:-$results/6_final.odb}
  verilog=${verilog:-$results/6_final.v}
  spef=${spef:-$results/6_final.spef}
  local sdc="$root/constraints/mode10g.sdc"
  local sram_lib="$root/build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lib"
  local library
  case "$corner" in
    ss) library=sky130_fd_sc_hd__ss_100C_1v60 ;;
    ff) library=sky130_fd_sc_hd__ff_n40C_1v95 ;;
    *) cannot_run "no corner $corner, only ss and ff" ;;
  esac
  local cell_lib="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/$library.lib"
  command -v openroad > /dev/null || cannot_run "openroad not found"
  for file in "$odb" "$verilog" "$spef" "$sdc" "$sram_lib" "$cell_lib"; do
    [ -f "$file" ] || cannot_run "missing $file"
  done

  local work="$root/build/switchover_netlist/$corner"
  local fault_script=""
  if [ -n "$fault" ]; then
    fault_script="$root/tests/faults/$fault.py"
    [ -f "$fault_script" ] || cannot_run "no netlist fault $fault_script"
    work="$root/build/switchover_netlist/${corner}_fault_$fault"
  fi
  rm -rf "$work"
  mkdir -p "$work/cells" || cannot_run "cannot create $work"

  # SDF and probe points
  SDF_CORNER=$library SDF_LIBS="$cell_lib $sram_lib" SDF_ODB="$odb" SDF_SPEF="$spef" SDF_SDC="$sdc" \
    SDF_HO_CLOCK=ho_clk_a SDF_FILE="$work/odtu_slice.sdf" SDF_PROBES="$work/probes.txt" \
    openroad -no_init -no_splash -exit -threads 1 "$root/flow/write_sdf.tcl" > "$work/write_sdf.log" 2>&1 \
    || cannot_run "write_sdf failed, see $work/write_sdf.log"
  [ -s "$work/odtu_slice.sdf" ] && [ -s "$work/probes.txt" ] || cannot_run "no SDF or probe points, see $work/write_sdf.log"
  echo "SDF $work/odtu_slice.sdf at $library from $odb and $spef"

  # Deliberate fault on copies of the netlist and the SDF
  cp "$verilog" "$work/routed.v" || cannot_run "cannot copy $verilog"
  if [ -n "$fault_script" ]; then
    python3 "$fault_script" "$work/routed.v" "$work/odtu_slice.sdf" "$work/probes.txt" \
      || cannot_run "fault $fault does not apply"
  fi

  # Netlist copy with its delays
  # Icarus finds an SDF instance or port by a linear search of its scope,
  # which on a flat netlist of 50,000 cells takes about ten minutes for the
  # cells alone and longer for the wires. Each cell's delays
  # therefore go into a file of their own, annotated on that cell alone, and
  # each wire delay becomes a delayed copy of the net at its load pin. Icarus
  # also splits SDF paths at every dot, escaped or not, so dots in the flat
  # names become underscores.
  python3 - "$work/routed.v" "$work" << 'EOF' || cannot_run "cannot prepare the netlist, see $work"
import os
import re
import sys

netlist_in, work = sys.argv[1:3]

# Names
text = open(netlist_in).read()
escaped = re.compile(r'\\(\S+)')
originals = set(escaped.findall(text))
plain = set(re.findall(r'(?<![\\\w$])[A-Za-z_][\w$]*', text))
renamed = {name: name.replace('.', '_') for name in originals if '.' in name}
if len(set(renamed.values())) != len(renamed) or any(new in originals or new in plain for new in renamed.values()):
    sys.exit('renaming the dotted names would merge two of them')
text = escaped.sub(lambda match: '\\' + renamed.get(match.group(1), match.group(1)), text)


def verilog_name(name):
    name = renamed.get(name, name)
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else '\\' + name + ' '


def sdf_name(token):
    return re.sub(r'\\(.)', r'\1', token)


def typical(triple):
    return triple.strip('()').split(':')[1]


# Pin connections, one a line
lines = text.split('\n')
pin_line = {}
instance = None
for index, line in enumerate(lines):
    start = re.match(r'\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(', line)
    if start:
        instance = start.group(2).lstrip('\\')
        line = line[start.end() - 1:]
    pin = re.search(r'\.(\w+)\((.*)\)[,)]', line) if instance else None
    if pin:
        pin_line[(instance, pin.group(1))] = index
    if line.rstrip().endswith(');'):
        instance = None
if not pin_line:
    sys.exit('no cell instances in ' + netlist_in)

sdf = open(os.path.join(work, 'odtu_slice.sdf')).read()
blocks = re.findall(r'\n \(CELL\n  \(CELLTYPE "([^"]+)"\)\n  \(INSTANCE ?([^)]*)\)\n(.*?)\n \)(?=\n)', sdf, re.S)
if not blocks:
    sys.exit('no CELL entries in the SDF')

# Wire delays
# An assignment with the rise and fall delay stands for each INTERCONNECT.
# Wires to the SRAM bus pins and to output ports are left out, as are the
# antenna diodes, which the netlist does not list.
declarations = []
assignments = []
left_out = {}
for celltype, path, body in blocks:
    if path:
        continue
    for source, load, rise, fall in re.findall(r'\(INTERCONNECT (\S+) (\S+) (\([^)]*\)) (\([^)]*\))\)', body):
        cut = load.rfind('.')
        if cut < 0:
            reason = 'output ports'
        else:
            instance = sdf_name(load[:cut])
            instance = renamed.get(instance, instance)
            pin = load[cut + 1:]
            if (instance, pin) not in pin_line:
                reason = 'bus pins' if '[' in pin else 'cells outside the netlist'
            elif float(typical(rise)) == 0.0 and float(typical(fall)) == 0.0:
                reason = 'no delay'
            else:
                reason = ''
        if reason:
            left_out[reason] = left_out.get(reason, 0) + 1
            continue
        index = pin_line[(instance, pin)]
        wire = '\\%s/%s_wire ' % (instance, pin)
        if wire[1:-1] in originals:
            sys.exit('wire name %s is taken' % wire)
        match = re.search(r'\.%s\((.*)\)[,)]' % re.escape(pin), lines[index])
        lines[index] = lines[index][:match.start(1)] + wire + lines[index][match.end(1):]
        declarations.append(' wire %s;' % wire)
        assignments.append(' assign #(%s, %s) %s = %s;' % (typical(rise), typical(fall), wire, match.group(1).strip() + ' '))
end = max(index for index, line in enumerate(lines) if line.strip() == 'endmodule')
lines[end:end] = assignments
first = min(pin_line.values())
lines[first:first] = declarations
open(os.path.join(work, 'odtu_slice.v'), 'w').write('\n'.join(lines))

# Cell delays
# The timing checks are left out, as Icarus does not run them, and the SRAM
# model has no paths to annotate.
calls = []
unannotated = {}
for celltype, path, body in blocks:
    if not path:
        continue
    if not celltype.startswith('sky130_fd_sc_hd__'):
        unannotated[celltype] = unannotated.get(celltype, 0) + 1
        continue
    delays = re.sub(r'\n  \(TIMINGCHECK.*', '', body, flags=re.S)
    name = os.path.join(work, 'cells', '%d.sdf' % len(calls))
    with open(name, 'w') as out:
        out.write('(DELAYFILE\n (SDFVERSION "3.0")\n (DIVIDER .)\n (TIMESCALE 1ns)\n'
                  ' (CELL\n  (CELLTYPE "%s")\n  (INSTANCE)\n%s\n )\n)\n' % (celltype, delays))
    calls.append('$sdf_annotate("%s", dut.%s);' % (name, verilog_name(sdf_name(path))))
open(os.path.join(work, 'netlist_annotate.vh'), 'w').write('\n'.join(calls) + '\n')

# Probe points, their clock gates and insertion delays
# A gated probe also gets its gate's clock and enable pins and the delay
# from the gate's clock pin to the probe, by which the bench lines up the
# gate's latch with the probe's edges.
roles = ['root', 'tx_sram', 'rx_sram', 'flop', 'ungated_flop']
seen = []
insertions = 0
defines = []
for line in open(os.path.join(work, 'probes.txt')):
    words = line.split()
    if words and words[0] == 'insertion' and len(words) == 4:
        name = 'SYS_INSERTION' if words[1] == 'sys_clk' else 'HO_INSERTION'
        defines.append('`define %s %d' % (name, round(float(words[2]) * 1000)))
        insertions += 1
        print('NOTE mean clock arrival of %s %s ns over %s flops' % (words[1], words[2], words[3]))
        continue
    if len(words) not in (4, 8) or words[0] not in roles or words[0] in seen:
        sys.exit('cannot read the probe line: ' + line.strip())
    role, cell, port, arrival = words[:4]
    seen.append(role)
    name = 'PROBE_' + role.upper()
    defines.append('`define %s dut.%s.%s' % (name, verilog_name(cell), port))
    defines.append('`define %s_PIN "%s/%s"' % (name, cell, port))
    if len(words) == 4:
        defines.append('`define %s_GATED 1\'b0' % name)
        defines.append('`define %s_GATE ""' % name)
        defines.append('`define %s_GATE_CLOCK 1\'b0' % name)
        defines.append('`define %s_GATE_ENABLE 1\'b1' % name)
        defines.append('`define %s_GATE_DELAY 0' % name)
        print('NOTE probe %s %s/%s, clock arrival %s ns, no clock gate' % (role, cell, port, arrival))
        continue
    gate, clock_pin, enable_pins, gate_arrival = words[4:]
    enable_pins = enable_pins.split(',')
    for pin in [clock_pin] + enable_pins:
        if (renamed.get(gate, gate), pin) not in pin_line:
            sys.exit('no pin %s/%s in the netlist' % (gate, pin))
    delay = round((float(arrival) - float(gate_arrival)) * 1000)
    if delay < 0:
        sys.exit('probe %s arrives before its gate %s' % (role, gate))
    enable = ' | '.join('dut.%s.%s' % (verilog_name(gate), pin) for pin in enable_pins)
    defines.append('`define %s_GATED 1\'b1' % name)
    defines.append('`define %s_GATE "%s"' % (name, gate))
    defines.append('`define %s_GATE_CLOCK dut.%s.%s' % (name, verilog_name(gate), clock_pin))
    defines.append('`define %s_GATE_ENABLE (%s)' % (name, enable))
    defines.append('`define %s_GATE_DELAY %d' % (name, delay))
    print('NOTE probe %s %s/%s, clock arrival %s ns, %d ps after the clock pin of its gate %s' % (role, cell, port, arrival, delay, gate))
if sorted(seen) != sorted(roles) or insertions != 2:
    sys.exit('probes.txt does not name the five probes and two insertion delays')
open(os.path.join(work, 'netlist_probes.vh'), 'w').write('\n'.join(defines) + '\n')

print('NOTE %d names renamed, %d wire delays, %d cells annotated' % (len(renamed), len(assignments), len(calls)))
for reason, count in sorted(left_out.items()):
    print('NOTE %d wire delays left out: %s' % (count, reason))
for celltype, count in sorted(unannotated.items()):
    print('NOTE %d cells of %s keep the model delays' % (count, celltype))
EOF

  # Compile
  compile_bench "$work/$bench.vvp" "$work/compile.log" -gspecify -DNETLIST -I "$work" \
    "$root/tests/$bench.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model" "$work/odtu_slice.v"

  # Run
  # Each part starts from both resets, so the parts run side by side. A
  # part is meant to take under 20 minutes at ss.
  run_limit=1500
  local parts=(sys_reset_2g5 ho_reset_2g5 sys_reset_2g5_a_stopped switch_running switch_stopped_high
    switch_stopped_low reset_10g)
  [ -z "$part" ] || parts=("$part")
  local plusargs=()
  [ -z "$min_phase" ] || plusargs=("+min_phase=$min_phase")
  local -A names=()
  local -A statuses=()
  local name
  local pid
  for name in "${parts[@]}"; do
    if [ ${#names[@]} -ge 3 ]; then
      wait -n -p pid
      statuses[${names[$pid]}]=$?
      unset "names[$pid]"
    fi
    run_bench "$work/$bench.vvp" "$work/$bench.$name.log" "+part=$name" "${plusargs[@]}" > "$work/$name.shown" 2>&1 &
    names[$!]=$name
  done
  while [ ${#names[@]} -gt 0 ]; do
    wait -n -p pid
    statuses[${names[$pid]}]=$?
    unset "names[$pid]"
  done

  local worst=0
  for name in "${parts[@]}"; do
    echo "part $name"
    cat "$work/$name.shown"
    [ "${statuses[$name]}" -le $worst ] || worst=${statuses[$name]}
  done
  return $worst
}

source "$root/scripts/icarus_common.sh" "$@" || {
  echo "$verdict FAIL: cannot read scripts/icarus_common.sh" >&2
  exit 2
}

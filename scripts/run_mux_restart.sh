#!/usr/bin/env bash
# Gate-level sweep of a selected HO clock that restarts around its leg's stop request and dead flag, or stops high
# before a reset of both domains, at ss and ff
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
bench=mux_restart_tb
verdict=MUXRESTART
build=${MUX_RESTART_BUILD:-$root/build/mux_restart}
parallel_jobs=4
run_limit=120

usage="usage: $0 [--fault NAME]  (MUX_RTL=FILE replaces rtl/ho_clock_mux.sv, MUX_RESTART_BUILD=DIR sets the work folder)"

fault=""
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
  case "$1" in
    --fault) fault="$2" ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
  shift 2
done

cannot_run() {
  echo "$verdict FAIL: $*" >&2
  exit 2
}

started=$SECONDS

# Tools and kit
for tool in yosys sta iverilog vvp python3 patch timeout; do
  command -v "$tool" > /dev/null || cannot_run "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || cannot_run "PDK_ROOT not set"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
liberties="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib"
declare -A corner_library=([ss]=sky130_fd_sc_hd__ss_100C_1v60 [ff]=sky130_fd_sc_hd__ff_n40C_1v95)
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$liberties/${corner_library[ss]}.lib" \
  "$liberties/${corner_library[ff]}.lib" "$root/tests/$bench.v" "$root/scripts/mux_restart_synth.tcl" \
  "$root/scripts/mux_restart_sdf.tcl"; do
  [ -f "$file" ] || cannot_run "missing $file"
done

# RTL, a replacement mux or a copy with a deliberate fault from tests/faults
label=current
[ -z "${MUX_RTL:-}" ] || label=mux_rtl
[ -z "$fault" ] || label="${label}_fault_$fault"
work="$build/$label"
rm -rf "$work"
mkdir -p "$work/rtl" "$work/runs" || cannot_run "cannot create $work"
for name in sync_2ff reset_sync ho_clock_mux; do
  cp "$root/rtl/$name.sv" "$work/rtl/$name.sv" || cannot_run "cannot copy rtl/$name.sv"
done
if [ -n "${MUX_RTL:-}" ]; then
  [ -f "$MUX_RTL" ] || cannot_run "no file $MUX_RTL"
  cp "$MUX_RTL" "$work/rtl/ho_clock_mux.sv" || cannot_run "cannot copy $MUX_RTL"
  echo "ho_clock_mux from $MUX_RTL"
fi
if [ -n "$fault" ]; then
  patch_file="$root/tests/faults/$fault.patch"
  [ -f "$patch_file" ] || cannot_run "no fault $patch_file"
  patch -s -p1 -d "$work" < "$patch_file" || cannot_run "fault patch $fault does not apply"
  echo "fault $fault applied to a copy of the mux in $work/rtl"
fi

# Netlist
# Synthesis maps onto the ss library, and each corner's SDF then gives the
# same cells their own delays.
netlist="$work/ho_clock_mux.v"
MUX_RESTART_LIBERTY="$liberties/${corner_library[ss]}.lib" \
  MUX_RESTART_RTL="$work/rtl/sync_2ff.sv $work/rtl/reset_sync.sv $work/rtl/ho_clock_mux.sv" \
  MUX_RESTART_NETLIST="$netlist" \
  yosys -q -l "$work/synth.log" -c "$root/scripts/mux_restart_synth.tcl" > /dev/null 2>&1 \
  || cannot_run "synthesis failed, see $work/synth.log"
[ -s "$netlist" ] || cannot_run "no netlist, see $work/synth.log"
for leg in 0 1; do
  for register in stop_request probe edge_seen enable; do
    grep -qF "\\gen_leg[$leg].$register " "$netlist" || cannot_run "no register gen_leg[$leg].$register in $netlist"
  done
done

# Icarus splits an SDF instance path at every dot, escaped or not
if grep -E '^\s+sky130_fd_sc_hd__\w+\s+\S*\.' "$netlist" > /dev/null; then
  cannot_run "cell instance names with dots in $netlist"
fi
defines=()
if grep -qE '^\s+sky130_fd_sc_hd__dlclkp_4\s+u_clock_gate_a\b' "$netlist" && grep -qE '\bwire gclk_b;' "$netlist"; then
  defines+=(-DCLOCK_GATES)
fi
echo "netlist $netlist, $(grep -cE '^\s+sky130_fd_sc_hd__' "$netlist") cells"

# SDF and bench per corner
# The SDF keeps the cell delays alone. Its interconnect entries are all zero
# without parasitics, and the timing checks and the operating conditions,
# whose typical values are empty, are left out, as Icarus can't use them.
for corner in ss ff; do
  library=${corner_library[$corner]}
  MUX_RESTART_LIBERTY="$liberties/$library.lib" MUX_RESTART_NETLIST="$netlist" MUX_RESTART_SDF="$work/$corner.sta.sdf" \
    sta -no_init -no_splash -exit "$root/scripts/mux_restart_sdf.tcl" > "$work/sdf_$corner.log" 2>&1 \
    || cannot_run "OpenSTA failed, see $work/sdf_$corner.log"
  [ -s "$work/$corner.sta.sdf" ] || cannot_run "no SDF, see $work/sdf_$corner.log"
  python3 - "$work/$corner.sta.sdf" "$work/$corner.sdf" << 'EOF' || cannot_run "cannot prepare the $corner SDF"
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
blocks = re.findall(r'\n \(CELL\n  \(CELLTYPE "([^"]+)"\)\n  \(INSTANCE ?([^)]*)\)\n(.*?)\n \)(?=\n)', text, re.S)
cells = []
for celltype, path, body in blocks:
    if not path:
        for triple in re.findall(r'\(INTERCONNECT \S+ \S+ (.*)\)', body):
            if any(float(value) != 0.0 for value in re.findall(r'-?\d+\.\d+', triple)):
                sys.exit('interconnect delay in ' + source)
        continue
    body = re.sub(r'\n  \(TIMINGCHECK.*', '', body, flags=re.S)
    cells.append(' (CELL\n  (CELLTYPE "%s")\n  (INSTANCE %s)\n%s\n )' % (celltype, path, body))
if not cells:
    sys.exit('no cells in ' + source)
head = text[:text.index('\n (CELL')]
head = re.sub(r'\n \((VOLTAGE|PROCESS|TEMPERATURE) [^\n]*', '', head)
open(target, 'w').write(head + '\n' + '\n'.join(cells) + '\n)\n')
print('SDF %s, %d cells' % (target, len(cells)))
EOF

  rm -f "$work/$corner.vvp"
  iverilog -g2012 -gspecify "${defines[@]}" "-DSDF_FILE=\"$work/$corner.sdf\"" -s "$bench" -o "$work/$corner.vvp" \
    "$root/tests/$bench.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$netlist" > "$work/compile_$corner.log" 2>&1
  status=$?
  grep -v -e "warning: Choosing typ expression" -e "warning: Timing checks are not supported" "$work/compile_$corner.log"
  [ $status -eq 0 ] && [ -f "$work/$corner.vvp" ] || cannot_run "compile error, see $work/compile_$corner.log"
done

# Runs side by side
running=0

run_one() {
  local name=$1
  shift
  timeout "$run_limit" vvp -n "$@" > "$work/runs/$name.log" 2>&1
  echo $? > "$work/runs/$name.status"
}

launch() {
  if [ $running -ge $parallel_jobs ]; then
    wait -n
    running=$((running - 1))
  fi
  run_one "$@" &
  running=$((running + 1))
}

finish_runs() {
  wait
  running=0
}

declare -A mode_number=([10G]=0 [2.5G]=1)
declare -A level_option=([low]="" [high]=+stop_high)
declare -A rise_range=([ss]="-1000 25 3000" [ff]="-600 20 1500")
declare -A fall_range=([ss]="-1000 25 3000" [ff]="-1000 20 3000")
sets=()
sweeps=()
for corner in ss ff; do
  for mode in 10G 2.5G; do
    for level in low high; do
      sets+=("$corner $mode $level")
      sweeps+=("$corner $mode $level rise stop_request")
    done
    sweeps+=("$corner $mode high fall stop_request" "$corner $mode high fall dead")
  done
done

# Reset sweeps
# The selected clock stops high and both resets come after its stop request
# or its dead flag. The other clock's phase against sys_clk is swept over its
# period, 120 steps for ho_clk_a and 480 for ho_clk_b.
declare -A other_mode=([10G]=2.5G [2.5G]=10G)
declare -A phase_range=([10G]="0 100 47900" [2.5G]="0 100 11900")
reset_sweeps=()
for corner in ss ff; do
  for mode in 2.5G 10G; do
    for event in dead stop_request; do
      reset_sweeps+=("$corner $mode high reset $event")
    done
  done
done

# Reset timing sweeps
# The selected clock stops high and both resets are asserted at an offset
# from its dead flag in the reference run, the earliest between its stop
# request and the dead flag. The other clock keeps the phase of the reference
# run. The swept reset meets it at every phase, and its phase against the
# release is swept by the reset sweeps above.
reset_offset_range="-20000 100 20000"
reset_phase=0
timed_reset_sweeps=()
for corner in ss ff; do
  for mode in 2.5G 10G; do
    timed_reset_sweeps+=("$corner $mode high reset timed")
  done
done

# Reference runs
# Without a restart, each set's run gives the times at which the probe opens
# and the stop request rises, which are the same in every run of the set up
# to the restart.
for entry in "${sets[@]}"; do
  read -r corner mode level <<< "$entry"
  launch "${corner}_${mode}_${level}_reference" "$work/$corner.vvp" "+mode=${mode_number[$mode]}" \
    ${level_option[$level]} +reference
done
finish_runs

declare -A event_time=()
declare -A probe_time=()
for entry in "${sets[@]}"; do
  read -r corner mode level <<< "$entry"
  line=$(grep -E '^REFERENCE ' "$work/runs/${corner}_${mode}_${level}_reference.log")
  if [[ "$line" =~ probe\ ([0-9]+)\ ps\ stop_request\ ([0-9]+)\ ps\ .*\ dead\ ([0-9]+)\ ps$ ]]; then
    probe_time[$entry]=${BASH_REMATCH[1]}
    event_time[$entry stop_request]=${BASH_REMATCH[2]}
    event_time[$entry dead]=${BASH_REMATCH[3]}
  else
    cannot_run "no stop request or dead flag in the reference run, see $work/runs/${corner}_${mode}_${level}_reference.log"
  fi
done

# Steady phases of each clock at clk_out, from the reference run of its mode
declare -A steady_minimum=()
for corner in ss ff; do
  for mode in 10G 2.5G; do
    log="$work/runs/${corner}_${mode}_low_reference.log"
    line=$(grep -E '^STEADY ' "$log")
    if [[ "$line" =~ ^STEADY\ high\ ([0-9]+)\ ps\ low\ ([0-9]+)\ ps ]]; then
      steady_minimum[$corner $mode]=$((BASH_REMATCH[1] < BASH_REMATCH[2] ? BASH_REMATCH[1] : BASH_REMATCH[2]))
    else
      cannot_run "no steady phases in the reference run, see $log"
    fi
  done
done

# Offset sweeps
# Each sweep places either the first rising edge or, for a clock stopped
# high, the falling edge before it at an offset from the stop request or the
# dead flag of the reference run. The expected run count of every sweep comes
# from its range alone and is checked against the judged runs.
jobs_list="$work/runs.txt"
expected_list="$work/expected.txt"
: > "$jobs_list"
: > "$expected_list"
for entry in "${sets[@]}"; do
  read -r corner mode level <<< "$entry"
  echo "$corner $mode $level rise stop_request reference ${corner}_${mode}_${level}_reference" >> "$jobs_list"
done
# One sweep: its expected run count, then a run for each value of the
# range with +OPTION set to it
sweep_runs() {
  local sweep=$1
  local range=$2
  local option=$3
  local first step last value name
  shift 3
  read -r first step last <<< "$range"
  echo "$sweep $(((last - first) / step + 1))" >> "$expected_list"
  for value in $(seq $range); do
    name="${sweep// /_}_$value"
    echo "$sweep $value $name" >> "$jobs_list"
    launch "$name" "$@" "+$option=$value"
  done
}

for sweep in "${sweeps[@]}"; do
  read -r corner mode level edge event <<< "$sweep"
  entry="$corner $mode $level"
  if [ "$edge" = rise ]; then
    range=${rise_range[$corner]}
    edge_option=""
  else
    range=${fall_range[$corner]}
    edge_option=+fall
  fi
  dead_option=""
  [ "$event" = dead ] && dead_option="+dead=${event_time[$entry dead]}"
  sweep_runs "$sweep" "$range" offset "$work/$corner.vvp" "+mode=${mode_number[$mode]}" ${level_option[$level]} \
    $edge_option "+around=${event_time[$entry $event]}" "+stop_request=${event_time[$entry stop_request]}" \
    "+probe=${probe_time[$entry]}" $dead_option
done
for sweep in "${reset_sweeps[@]}"; do
  read -r corner mode level edge event <<< "$sweep"
  sweep_runs "$sweep" "${phase_range[$mode]}" phase "$work/$corner.vvp" "+mode=${mode_number[$mode]}" \
    ${level_option[$level]} "+reset=$event" "+other_steady=${steady_minimum[$corner ${other_mode[$mode]}]}"
done
for sweep in "${timed_reset_sweeps[@]}"; do
  read -r corner mode level edge event <<< "$sweep"
  entry="$corner $mode $level"
  sweep_runs "$sweep" "$reset_offset_range" offset "$work/$corner.vvp" "+mode=${mode_number[$mode]}" \
    ${level_option[$level]} "+reset=$event" "+around=${event_time[$entry dead]}" \
    "+stop_request=${event_time[$entry stop_request]}" "+phase=$reset_phase" \
    "+other_steady=${steady_minimum[$corner ${other_mode[$mode]}]}"
done
finish_runs

# Verdict
python3 - "$jobs_list" "$expected_list" "$work/runs" "$verdict" "$run_limit" << 'EOF'
import os
import re
import sys

jobs_list, expected_list, runs, verdict, run_limit = sys.argv[1:6]

result = re.compile(r'^(?:OFFSET|PHASE) (-?\d+) ps shortest high (-?\d+) ps at (-?\d+) ps '
                    r'low (-?\d+) ps at (-?\d+) ps threshold (-?\d+) ps short (\d+)$', re.M)
steady = re.compile(r'^STEADY high (-?\d+) ps low (-?\d+) ps insertion (-?\d+) ps$', re.M)
dead_flag = re.compile(r'^DEAD at (-?\d+) ps clock (-?\d+) clk_out low at (-?\d+) ps bound (\d+) ps$', re.M)
reference = re.compile(r'^REFERENCE stop at (\d+) ps probe (\d+) ps stop_request (\d+) ps sys_clk (\d+) ps '
                       r'dead (-?\d+) ps$', re.M)
reset_line = re.compile(r'^RESET at (-?\d+) ps release (-?\d+) ps mode (-?\d+) ps held to (-?\d+) ps '
                        r'clk_out low at (-?\d+) ps$', re.M)
follow_line = re.compile(r'^FOLLOW from (-?\d+) ps due (-?\d+) ps bound (\d+) ps phases (\d+) '
                         r'shortest before (-?\d+) ps$', re.M)
timed_line = re.compile(r'^TIMED reset (-?\d+) ps from (-?\d+) ps phase (-?\d+) ps dead before ([01]) '
                        r'held to (-?\d+) ps high again at (-?\d+) ps$', re.M)

edge_names = {'rise': 'first rising edge', 'fall': 'falling edge'}
event_names = {'stop_request': 'stop request', 'dead': 'dead flag'}
swept_clock = {'10G': 'ho_clk_b', '2.5G': 'ho_clk_a'}


def set_label(key):
    corner, mode, level, edge, event = key
    if (edge, event) == ('reset', 'timed'):
        return '%s %s stopped %s, reset of both domains timed from the dead flag' % (corner, mode, level)
    if edge == 'reset':
        return '%s %s stopped %s, reset of both domains after the %s' % (corner, mode, level, event_names[event])
    return '%s %s stopped %s, %s around the %s' % (corner, mode, level, edge_names[edge], event_names[event])


expected = {}
for line in open(expected_list):
    corner, mode, level, edge, event, count = line.split()
    expected[(corner, mode, level, edge, event)] = int(count)

sets = {key: [] for key in expected}
unjudged = []
for line in open(jobs_list):
    corner, mode, level, edge, event, offset, name = line.split()
    key = (corner, mode, level, edge, event)
    if key not in sets:
        unjudged.append('%s: not in a listed sweep' % name)
        continue
    path = os.path.join(runs, name + '.log')
    try:
        log = open(path).read()
        status = int(open(os.path.join(runs, name + '.status')).read())
    except (OSError, ValueError):
        unjudged.append('%s: no log or exit status' % name)
        continue
    verdicts = re.findall(r'^%s (PASS|FAIL)$' % verdict, log, re.M)
    found = result.search(log)
    base = steady.search(log)
    dead = dead_flag.search(log)
    reset = reset_line.search(log)
    follow = follow_line.search(log)
    timed = timed_line.search(log)
    reset_missing = edge == 'reset' and not (reset and follow) or event == 'timed' and not timed
    if status != 0 or not verdicts or not found or not base or not dead or reset_missing \
            or re.search(r'^SDF', log, re.M):
        reason = 'time-out after %s s' % run_limit if status == 124 else 'exit status %d' % status
        unjudged.append('%s: %s, no result or an SDF message, see %s' % (name, reason, path))
        continue
    errors = re.findall(r'^ERROR (.*)$', log, re.M)
    short = int(found.group(7))
    run = {
        'offset': None if offset == 'reference' else int(offset),
        'high': int(found.group(2)), 'high_at': int(found.group(3)),
        'low': int(found.group(4)), 'low_at': int(found.group(5)),
        'threshold': int(found.group(6)), 'short': short,
        'steady_high': int(base.group(1)), 'steady_low': int(base.group(2)), 'insertion': int(base.group(3)),
        'dead_at': int(dead.group(1)), 'dead_high': dead.group(2) == '1', 'dead_low_at': int(dead.group(3)),
        'dead_bound': int(dead.group(4)),
        'held': [error for error in errors if 'after the dead flag' in error],
        'other': [error for error in errors if 'phase of' not in error and 'after the dead flag' not in error],
        'pass': verdicts[-1] == 'PASS' and not errors,
    }
    if edge == 'reset':
        run.update({
            'release': int(reset.group(2)), 'held_end': int(reset.group(4)), 'held_low': int(reset.group(5)),
            'follow_from': int(follow.group(1)), 'follow_due': int(follow.group(2)),
            'follow_bound': int(follow.group(3)), 'follow_phases': int(follow.group(4)),
            'before': int(follow.group(5)),
        })
    if event == 'timed':
        run['phase'] = int(timed.group(3))
        run['dead_before'] = timed.group(4) == '1'

    # A clock stopped high must be high at the dead flag in its reference run,
    # wherever its fall is placed after the dead flag and around a reset.
    if level == 'high' and (offset == 'reference' or edge == 'reset'
                            or (edge, event) == ('fall', 'dead') and int(offset) > 0) \
            and not run['dead_high']:
        unjudged.append('%s: selected clock not high at the dead flag, see %s' % (name, path))
        continue
    sets[key].append(run)

    label = '%s %s stopped %s' % key[:3]
    phases = []
    if run['high'] >= 0:
        phases.append('high %d ps' % run['high'])
    if run['low'] >= 0:
        phases.append('low %d ps' % run['low'])
    shortest = 'shortest ' + ', '.join(phases) if phases else 'no phase'
    notes = ''
    if short:
        notes += ', %d short phase%s' % (short, '' if short == 1 else 's')
    if run['dead_high'] and run['dead_low_at'] >= 0:
        notes += ', clk_out low %d ps after the dead flag' % (run['dead_low_at'] - run['dead_at'])
    for error in run['held'] + run['other']:
        notes += ', ERROR ' + error
    if run['offset'] is None:
        times = reference.search(log)
        if not times:
            unjudged.append('%s: no reference times, see %s' % (name, path))
        else:
            notes = (', stop at %s ps, probe at %s ps, stop request at %s ps (sys_clk edge at %s ps), dead at %s ps'
                     % times.group(1, 2, 3, 4, 5) + notes)
        print('%s reference: %s%s' % (label, shortest, notes))
    elif event == 'timed':
        if run['held_end'] >= 0:
            notes += ', dead again %d ps after the release' % (run['held_end'] - run['release'])
        if run['follow_from'] >= 0:
            notes += ', %s at clk_out %d ps after that' % (swept_clock[mode], run['follow_from'] - run['follow_due'])
        print('%s, reset at the dead flag %+d ps, %s phase %d ps, dead flag %s the reset: %s%s'
              % (label, run['offset'], swept_clock[mode], run['phase'],
                 'before' if run['dead_before'] else 'not before', shortest, notes))
    elif edge == 'reset':
        if run['held_end'] >= 0:
            notes += ', dead again %d ps after the release' % (run['held_end'] - run['release'])
        if run['follow_from'] >= 0:
            notes += ', %s at clk_out %d ps after that' % (swept_clock[mode], run['follow_from'] - run['follow_due'])
        if run['before'] >= 0:
            notes += ', shortest phase from the reset to it %d ps' % run['before']
        print('%s, reset after the %s, %s phase %+d ps: %s%s'
              % (label, event_names[event], swept_clock[mode], run['offset'], shortest, notes))
    else:
        print('%s, %s at %s %+d ps: %s%s'
              % (label, edge_names[edge], event_names[event], run['offset'], shortest, notes))

# Set summaries
total = 0
short_runs = 0
held_runs = 0
other_runs = 0
for key, results in sets.items():
    label = set_label(key)
    offsets = [run['offset'] for run in results if run['offset'] is not None]
    swept = 'phase' if key[3] == 'reset' and key[4] != 'timed' else 'offset'
    if len(offsets) != expected[key]:
        unjudged.append('%s: %d of %d %ss judged' % (label, len(offsets), expected[key], swept))
    if not offsets:
        continue
    total += len(results)
    steady_high = min(run['steady_high'] for run in results)
    steady_low = min(run['steady_low'] for run in results)
    candidates = []
    for run in results:
        for level in ('high', 'low'):
            if run[level] >= 0:
                candidates.append((run[level], level, run['offset']))
    shortest = min(candidates, key=lambda candidate: candidate[0])
    where = 'reference' if shortest[2] is None else '%s %+d ps' % (swept, shortest[2])
    failing = [run for run in results if run['short']]
    checked = [run for run in results if run['dead_high']]
    held = [run for run in results if run['held']]
    others = [run for run in results if run['other']]
    short_runs += len(failing)
    held_runs += len(held)
    other_runs += len(others)
    swept_runs = '%ss' % swept
    if key[4] == 'timed':
        swept_runs = 'reset offsets'
    elif key[3] == 'reset':
        swept_runs += ' of ' + swept_clock[key[1]]
    line = ('SET %s: %d %s from %+d to %+d ps, steady minimum %d ps (high %d, low %d), '
            'shortest after the stop %d ps (%s, %s), %d runs with short phases'
            % (label, len(offsets), swept_runs, min(offsets), max(offsets), min(steady_high, steady_low), steady_high,
               steady_low, shortest[0], shortest[1], where, len(failing)))
    if failing:
        failing_offsets = [run['offset'] for run in failing if run['offset'] is not None]
        if failing_offsets:
            line += ' (%ss %+d to %+d ps)' % (swept, min(failing_offsets), max(failing_offsets))
    if key[4] == 'timed':
        phases = sorted(set(run['phase'] for run in results if run['offset'] is not None))
        line += ', %s phase %s ps, dead flag before the reset in %d runs' % (
            swept_clock[key[1]], ', '.join('%d' % phase for phase in phases),
            sum(1 for run in results if run['dead_before']))
    if key[3] == 'reset':
        line += ', threshold %d ps' % min(run['threshold'] for run in results)
        before = [(run['before'], run['offset']) for run in results if run['before'] >= 0]
        if before:
            line += ', shortest from the reset to %s at clk_out %d ps (%s %+d ps)' % (
                swept_clock[key[1]], min(before)[0], swept, min(before)[1])
        ends = [run['held_end'] - run['release'] for run in results if run['held_end'] >= 0]
        follows = [run['follow_from'] - run['follow_due'] for run in results if run['follow_from'] >= 0]
        if ends:
            line += ', dead again %d to %d ps after the release' % (min(ends), max(ends))
        if follows:
            line += ', %s at clk_out %d to %d ps after that (bound %d ps)' % (
                swept_clock[key[1]], min(follows), max(follows), results[0]['follow_bound'])
    if checked:
        delays = [run['dead_low_at'] - run['dead_at'] for run in checked if run['dead_low_at'] >= 0]
        line += ', %d runs with the clock high at the dead flag' % len(checked)
        if delays:
            line += ' (clk_out low %d to %d ps after it, bound %d ps)' % (min(delays), max(delays),
                                                                        checked[0]['dead_bound'])
    if held:
        line += ', %d runs held high past the dead flag' % len(held)
    if others:
        line += ', %d runs with other errors' % len(others)
    print(line)

for reason in unjudged:
    print('%s FAIL: %s' % (verdict, reason))
listed = sum(1 for line in open(jobs_list))
if unjudged or total != listed:
    print('%s FAIL: %d of %d runs judged' % (verdict, total, listed))
    sys.exit(2)
passed = (short_runs == 0 and held_runs == 0 and other_runs == 0
          and all(run['pass'] for results in sets.values() for run in results))
print('%s %s: %d runs, %d with short phases, %d held high past the dead flag, %d with other errors'
      % (verdict, 'PASS' if passed else 'FAIL', total, short_runs, held_runs, other_runs))
sys.exit(0 if passed else 1)
EOF
status=$?
echo "run time $((SECONDS - started)) s"
exit $status

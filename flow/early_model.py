"""Early timing view of the block: its late model with the earliest clock-to-output delay where that is shorter."""

import argparse
import bisect
import re
import sys


def closing_brace(text, opening):
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == '{':
            depth += 1
        elif text[position] == '}':
            depth -= 1
            if depth == 0:
                return position
    raise ValueError(f'group opened at character {opening} does not close')


def found(pattern, text, what):
    match = re.search(pattern, text)
    if not match:
        raise ValueError(f'{what} not found')
    return match


def numbers(text):
    return [float(value) for value in re.split(r'[,\s]+', text.strip()) if value]


def interpolate(axis, values, load):
    if load <= axis[0]:
        index = 0
    elif load >= axis[-1]:
        index = len(axis) - 2
    else:
        index = bisect.bisect_right(axis, load) - 1
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (load - x0) / (x1 - x0)


def earliest_paths(path):
    earliest = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if fields == ['end']:
            ended = True
            continue
        if len(fields) != 4 or fields[1] not in ('rise', 'fall'):
            raise ValueError(f'{path}:{number}: unreadable line')
        pin, edge, clock, value = fields
        earliest[(pin, edge, clock)] = float(value)
    if not ended:
        raise ValueError(f'{path} has no end line, so the timing session stopped early')
    return earliest


def port_loads(path):
    # write_sdc gives the loads in pF, the model's unit. A pin without
    # set_load has no load outside the block.
    loads = {}
    for line in open(path):
        load = re.match(r'set_load -pin_load (\S+) \[get_ports \{(.+)\}\]', line)
        if load:
            loads[load.group(2)] = float(load.group(1))
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('model')
    parser.add_argument('earliest')
    parser.add_argument('--tolerance', type=float, required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--table', required=True)
    options = parser.parse_args()

    text = open(options.model).read()
    earliest = earliest_paths(options.earliest)
    loads = port_loads(options.earliest + '.sdc')
    if not loads:
        raise ValueError(f'{options.earliest}.sdc sets no load')

    # Library name
    # The chip reads both views side by side, so the early view gets a name
    # of its own. The cell keeps its name, since OpenSTA finds the early arcs
    # by cell and pin name. Under another cell name, OpenSTA with a single
    # corner times hold on the late arcs without a word.
    text, renamed = re.subn(r'^library \(([^)]+)\)', r'library (\1_early)', text, count=1, flags=re.M)
    if renamed != 1:
        raise ValueError(f'{options.model} has no library line')

    # Clock-to-output tables
    # Where the earliest path is more than the tolerance shorter than the
    # late arc at the SDC's load, the arc's delay table is moved down by
    # that difference. The load slope and the transition tables stay those
    # of the late path.
    edits = []
    rows = []
    timed = set()
    for pin in re.finditer(r'(?<!\w)pin\("([^"]+)"\)\s*\{', text):
        name = pin.group(1)
        end = closing_brace(text, pin.end() - 1)
        body = text[pin.end():end]
        if not re.search(r'direction : output;', body):
            continue
        own = float(found(r'capacitance : (\S+);', body, f'capacitance of {name}').group(1))
        load = own + loads.get(name, 0.0)
        for timing in re.finditer(r'timing\(\)\s*\{', body):
            timing_end = closing_brace(body, timing.end() - 1)
            arc = body[timing.end():timing_end]
            kind = found(r'timing_type : (\w+);', arc, f'timing type of an arc of {name}').group(1)
            if kind != 'rising_edge':
                raise ValueError(f'{name}: timing type {kind} is not handled')
            clock = found(r'related_pin : "([^"]+)";', arc, f'related pin of an arc of {name}').group(1)
            for table in re.finditer(r'cell_(rise|fall)\(\w+\)\s*\{([^{}]*)\}', arc):
                edge = table.group(1)
                axis = numbers(found(r'index_1\("([^"]+)"\)', table.group(2), f'load axis of {name} {edge}').group(1))
                values_match = found(r'values\("([^"]+)"\)', table.group(2), f'values of {name} {edge}')
                values = numbers(values_match.group(1))
                if len(axis) != len(values) or len(axis) < 2:
                    raise ValueError(f'{name} {edge} {clock}: table is not one row along the load')
                late = interpolate(axis, values, load)
                key = (name, edge, clock)
                timed.add(key)
                if key not in earliest:
                    rows.append((name, edge, clock, load, late, None, 'no early path, late kept'))
                    continue
                shift = earliest[key] - late
                if -shift <= options.tolerance:
                    rows.append((name, edge, clock, load, late, earliest[key], 'late kept'))
                    continue
                start = pin.end() + timing.end() + table.start(2) + values_match.start(1)
                edits.append((start, start + len(values_match.group(1)),
                              ','.join(f'{value + shift:.5f}' for value in values)))
                rows.append((name, edge, clock, load, late, earliest[key], 'moved'))

    if not rows:
        raise ValueError(f'{options.model} has no clock-to-output arc')
    for start, end, values in sorted(edits, reverse=True):
        text = text[:start] + values + text[end:]
    with open(options.output, 'w') as output:
        output.write(text)

    with open(options.table, 'w') as table:
        table.write('# pin\tedge\tclock\tload_pf\tlate_ns\tearliest_ns\tearly view\n')
        for name, edge, clock, load, late, early, action in rows:
            shown = '' if early is None else f'{early:.4f}'
            table.write(f'{name}\t{edge}\t{clock}\t{load:.4f}\t{late:.4f}\t{shown}\t{action}\n')

    # Summary
    # Each moved arc is in the table. The line names the first few pins,
    # since the early views are written two or three at a time.
    moved = [row for row in rows if row[6] == 'moved']
    pins = sorted({row[0] for row in moved})
    named = ', '.join(pins[:4]) + (f' and {len(pins) - 4} more' if len(pins) > 4 else '')
    largest = max((row[4] - row[5] for row in moved), default=0.0)
    print(f'early_model: {options.output}: {len(moved)} of {len(rows)} clock-to-output arcs moved to the earliest '
          f'path, by up to {largest:.4f} ns, on {len(pins)} pins ({named or "none"}), tolerance {options.tolerance} ns')
    untimed = [row for row in rows if row[5] is None]
    if untimed:
        print(f'early_model: {options.output}: {len(untimed)} arcs have no constrained early path and keep the late '
              f'delay, first {untimed[0][0]} {untimed[0][1]} ({untimed[0][2]})')
    extra = sorted(set(earliest) - timed)
    if extra:
        print(f'early_model: {options.output}: {len(extra)} early paths have no arc in the model, '
              f'first {" ".join(extra[0])}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f'early_model: FAIL {error}')
        sys.exit(1)

"""Port arcs of a timing model and of its early view against the port timing of the routed block."""

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    text = text.replace('\\\n', ' ')
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f'unreadable Liberty at character {position}')
            return
        position = match.end()
        comment, string, punctuation, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ('string', string[1:-1])
        elif punctuation:
            yield ('punctuation', punctuation)
        elif word:
            yield ('word', word)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def group_body(group):
        while True:
            kind, value = take()
            if (kind, value) == ('punctuation', '}'):
                return group
            name = value
            kind, value = take()
            if value == ':':
                words = []
                while True:
                    kind, value = take()
                    if value == ';':
                        break
                    words.append(value)
                group.attributes[name] = ' '.join(words)
            elif value == '(':
                arguments = []
                while True:
                    kind, value = take()
                    if value == ')':
                        break
                    if value != ',':
                        arguments.append(value)
                kind, value = take()
                if value == '{':
                    group.groups.append(group_body(Group(name, arguments)))
                elif value == ';':
                    group.attributes[name] = arguments
                else:
                    raise ValueError(f'unexpected {value!r} after {name}')
            else:
                raise ValueError(f'unexpected {value!r} after {name}')

    kind, value = take()
    if value != 'library':
        raise ValueError('the file does not begin with a library group')
    take()
    name = take()[1]
    take()
    if take()[1] != '{':
        raise ValueError('library group does not open')
    return group_body(Group('library', [name]))


def numbers(argument):
    return [float(value) for value in re.split(r'[,\s]+', ' '.join(argument).strip()) if value]


def interpolate(axis, values, load):
    if load <= axis[0]:
        index = 0
    elif load >= axis[-1]:
        index = len(axis) - 2
    else:
        index = bisect.bisect_right(axis, load) - 1
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (load - x0) / (x1 - x0)


def model_arcs(path, output_role):
    library = parse_liberty(open(path).read())
    cells = library.find('cell')
    if len(cells) != 1:
        raise ValueError(f'{path} has {len(cells)} cells, expected one')
    pins = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins.append(group)
        elif group.kind == 'bus':
            pins.extend(group.find('pin'))
    arcs = {}
    for pin in pins:
        name = pin.arguments[0]
        for timing in pin.find('timing'):
            clock = timing.attributes.get('related_pin', '').strip('"')
            kind = timing.attributes.get('timing_type')
            if kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                continue
            check = re.fullmatch(r'(setup|hold)_(rising|falling)', kind or '')
            if check:
                role, clock_edge = check.group(1), 'rise' if check.group(2) == 'rising' else 'fall'
                for table in timing.groups:
                    edge = {'rise_constraint': 'rise', 'fall_constraint': 'fall'}.get(table.kind)
                    if edge is None:
                        raise ValueError(f'{name}: unexpected {table.kind} in a {kind} arc')
                    values = numbers(table.attributes['values'])
                    if len(values) != 1:
                        raise ValueError(f'{name}: {kind} {table.kind} is not a single value')
                    arcs[('input', name, role, edge, clock, clock_edge)] = values[0]
            elif kind == 'rising_edge':
                for table in timing.groups:
                    edge = {'cell_rise': 'rise', 'cell_fall': 'fall'}.get(table.kind)
                    if edge is None:
                        continue
                    axis = numbers(table.attributes['index_1'])
                    values = numbers(table.attributes['values'])
                    own = float(pin.attributes.get('capacitance', '0'))
                    arcs[('output', name, output_role, edge, clock, 'rise')] = (axis, values, own)
            else:
                raise ValueError(f'{name}: timing type {kind} is not handled by this check')
    return cells[0].arguments[0], arcs


def reference_arcs(path):
    arcs = {}
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'end':
            ended = True
            continue
        if len(fields) != 9 or fields[0] not in ('input', 'output'):
            raise ValueError(f'{path}:{number}: unreadable line')
        direction, name, role, edge, clock, clock_edge, value, other, kind = fields
        clock_edge = {'^': 'rise', 'v': 'fall'}.get(clock_edge, clock_edge)
        arcs[(direction, name, role, edge, clock, clock_edge)] = (float(value), other, kind)
    if not ended:
        raise ValueError(f'{path} has no end line, so the timing session stopped early')
    return arcs


def port_loads(path):
    # The timing session writes its SDC in pF, the model's unit. A pin
    # without set_load has no load outside the block.
    loads = {}
    for line in open(path):
        load = re.match(r'set_load -pin_load (\S+) \[get_ports \{(.+)\}\]', line)
        if load:
            loads[load.group(2)] = float(load.group(1))
    return loads


def compare(model, reference, loads, tolerance, output_role):
    rows = []
    misses = []
    for key in sorted(set(model) | {key for key in reference if key[0] == 'input' or key[2] == output_role}):
        direction, name, role, edge, clock, clock_edge = key
        if key not in model:
            misses.append(f'{direction} {name} {role} {edge} {clock}: in the reference, not in the model')
            continue
        if key not in reference:
            misses.append(f'{direction} {name} {role} {edge} {clock}: in the model, not in the reference')
            continue
        value, other, kind = reference[key]
        early_gap = None
        if direction == 'output':
            axis, values, own = model[key]
            modelled = interpolate(axis, values, own + loads.get(name, 0.0))
            early = reference.get(('output', name, 'early', edge, clock, clock_edge))
            if role == 'late' and early:
                early_gap = modelled - early[0]
        else:
            modelled = model[key]
        difference = modelled - value
        rows.append((direction, name, role, edge, clock, modelled, value, difference, early_gap, other, kind))
        if abs(difference) > tolerance:
            misses.append(f'{direction} {name} {role} {edge} {clock}: model {modelled:.4f} ns, '
                          f'reference {value:.4f} ns, off by {difference:+.4f} ns ({kind} at {other})')
    return rows, misses


def write_table(path, rows):
    with open(path, 'w') as table:
        table.write('# direction\tpin\tarc\tedge\tclock\tmodel_ns\treference_ns\tdifference_ns\t'
                    'model_less_earliest_ns\tother_end\tcheck\n')
        for row in rows:
            direction, name, role, edge, clock, modelled, value, difference, early_gap, other, kind = row
            gap = '' if early_gap is None else f'{early_gap:.4f}'
            table.write(f'{direction}\t{name}\t{role}\t{edge}\t{clock}\t{modelled:.4f}\t{value:.4f}\t'
                        f'{difference:+.4f}\t{gap}\t{other}\t{kind}\n')


def summary(path, rows, tolerance):
    print(f'{path}: {len(rows)} arcs compared, tolerance {tolerance} ns')
    if rows:
        worst = max(rows, key=lambda row: abs(row[7]))
        print(f'  largest difference {worst[7]:+.4f} ns, {worst[0]} {worst[1]} {worst[2]} {worst[3]} {worst[4]}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('model')
    parser.add_argument('reference')
    parser.add_argument('--early', required=True)
    parser.add_argument('--tolerance', type=float, required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--early-table', required=True)
    options = parser.parse_args()

    cell, model = model_arcs(options.model, 'late')
    early_cell, early_model = model_arcs(options.early, 'early')
    reference = reference_arcs(options.reference)
    loads = port_loads(options.reference + '.sdc')

    # Late model
    # Its setup and hold arcs and its latest clock-to-output arcs
    rows, misses = compare(model, reference, loads, options.tolerance, 'late')
    write_table(options.table, rows)

    # Early view
    # The chip reads it for hold alone, so its hold arcs and its
    # clock-to-output arcs are compared with the block's earliest paths. Its
    # cell must have the late model's name, or OpenSTA times hold on the
    # late arcs without a word.
    early_rows, early_misses = compare(early_model, reference, loads, options.tolerance, 'early')
    write_table(options.early_table, early_rows)
    if early_cell != cell:
        early_misses.insert(0, f'cell {early_cell}, not {cell} as in the late model')

    summary(options.model, rows, options.tolerance)
    late = [row for row in rows if row[8] is not None and row[8] > options.tolerance]
    if late:
        latest = max(late, key=lambda row: row[8])
        print(f'  later than the earliest path on {len(late)} clock-to-output arcs, up to {latest[8]:.4f} ns '
              f'at {latest[1]} {latest[3]} ({latest[4]}), which the early view has to carry')
    summary(options.early, early_rows, options.tolerance)
    for miss in misses:
        print(f'FAIL {miss}')
    for miss in early_misses:
        print(f'FAIL early view: {miss}')
    if not rows or not early_rows:
        print('FAIL no arc compared')
        return 1
    return 1 if misses or early_misses else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'FAIL {error}')
        sys.exit(1)

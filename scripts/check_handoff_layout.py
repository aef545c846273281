"""Abstract LEF, GDS and pin order of the hand-off against each other and the routed database."""

import argparse
import re
import sys

import klayout.db as db

# sky130 GDS layers: drawing, pin and label datatypes
LAYERS = {
    'li1': (67, 20, 16, 5),
    'met1': (68, 20, 16, 5),
    'met2': (69, 20, 16, 5),
    'met3': (70, 20, 16, 5),
    'met4': (71, 20, 16, 5),
    'met5': (72, 20, 16, 5),
}
OBSTRUCTED = ['met1', 'met2', 'met3', 'met4']
EDGE_INDEX = {'N': 0, 'E': 1, 'S': 2, 'W': 3}
GRID = 0.0005


def same(a, b):
    return abs(a - b) < GRID


def same_box(a, b):
    return all(same(x, y) for x, y in zip(a, b))


class Report:
    def __init__(self):
        self.misses = []
        self.passes = []

    def fail(self, item, text):
        self.misses.append((item, text))

    def done(self, item, text):
        if not any(miss[0] == item for miss in self.misses):
            self.passes.append((item, text))


def read_facts(path):
    facts = {'pins': {}}
    ended = False
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if fields[0] in ('die', 'keepout') and len(fields) == 5:
            facts[fields[0]] = tuple(float(value) for value in fields[1:])
        elif fields[0] == 'pin' and len(fields) == 8:
            name, kind, layer = fields[1:4]
            facts['pins'].setdefault(name, {'kind': kind, 'shapes': []})
            facts['pins'][name]['shapes'].append((layer, tuple(float(value) for value in fields[4:])))
        elif fields[0] == 'end':
            ended = True
        else:
            raise ValueError(f'{path}:{number}: unreadable line')
    if not ended or 'die' not in facts or 'keepout' not in facts:
        raise ValueError(f'{path} is incomplete')
    return facts


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r'^MACRO (\S+)\n(.*?)^END \1', text, re.S | re.M)
    if len(macros) != 1:
        raise ValueError(f'{path} has {len(macros)} macros, expected one')
    name, body = macros[0]
    size = re.search(r'^\s*SIZE (\S+) BY (\S+) ;', body, re.M)
    if not size:
        raise ValueError(f'{path} gives no SIZE')
    lef = {'name': name, 'size': (float(size.group(1)), float(size.group(2))), 'pins': {}, 'obstructions': {}}
    for pin, pin_body in re.findall(r'^  PIN (\S+)\n(.*?)^  END \1\n', body, re.S | re.M):
        use = re.search(r'USE (\S+) ;', pin_body)
        shapes = []
        for port in re.findall(r'PORT\n(.*?)END\n', pin_body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ['LAYER']:
                    layer = words[1]
                elif words[:1] == ['RECT']:
                    shapes.append((layer, tuple(float(value) for value in words[1:5])))
                elif words:
                    raise ValueError(f'{path}: pin {pin}: unreadable line {line.strip()!r}')
        lef['pins'][pin] = {'use': use.group(1) if use else 'SIGNAL', 'shapes': shapes}
    sections = re.findall(r'^  OBS\n(.*?)^  END\n', body, re.S | re.M)
    if len(sections) != 1:
        raise ValueError(f'{path} has {len(sections)} obstruction sections, expected one')
    layer = None
    for line in sections[0].splitlines():
        words = line.split()
        if words[:1] == ['LAYER']:
            layer = words[1]
            lef['obstructions'].setdefault(layer, [])
        elif words[:1] == ['RECT']:
            lef['obstructions'][layer].append(tuple(float(value) for value in words[1:5]))
        elif words:
            raise ValueError(f'{path}: obstruction: unreadable line {line.strip()!r}')
    return lef


def read_pin_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 9:
            raise ValueError(f'{path}:{number}: unreadable line')
        name, edge, order, layer = fields[:4]
        x, y, width, height, position = (float(value) for value in fields[4:])
        rows.append({'name': name, 'edge': edge, 'order': int(order), 'layer': layer, 'x': x, 'y': y,
                     'width': width, 'height': height, 'position': position, 'line': number})
    return rows


def read_place_pins(path):
    pattern = re.compile(r'place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} '
                         r'-pin_size \{(\S+) (\S+)\}$')
    rows = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith('#') or not line:
            continue
        match = pattern.match(line)
        if not match:
            raise ValueError(f'{path}:{number}: unreadable line')
        name, layer = match.group(1), match.group(2)
        rows[name] = (layer,) + tuple(float(value) for value in match.groups()[2:])
    return rows


def to_box(shape, dbu):
    return db.Box(*(round(value / dbu) for value in shape))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--facts', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--pins', required=True)
    parser.add_argument('--place-pins', required=True)
    parser.add_argument('--kit-gds', required=True)
    parser.add_argument('--macro', required=True)
    parser.add_argument('--macros', type=int, required=True)
    parser.add_argument('--halo', type=float, required=True)
    options = parser.parse_args()
    report = Report()

    facts = read_facts(options.facts)
    lef = read_lef(options.lef)
    table = read_pin_table(options.pins)
    commands = read_place_pins(options.place_pins)
    layout = db.Layout()
    layout.read(options.gds)
    dbu = layout.dbu
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != lef['name']:
        raise ValueError(f'{options.gds}: top cells {[cell.name for cell in tops]}, expected {lef["name"]}')
    top = tops[0]

    # Outline
    die = facts['die']
    if not (same(lef['size'][0], die[2] - die[0]) and same(lef['size'][1], die[3] - die[1])):
        report.fail('outline', f'LEF size {lef["size"]} is not the die {die}')
    report.done('outline', f'{lef["size"][0]} x {lef["size"][1]} um')

    # LEF pins against the database
    if set(lef['pins']) != set(facts['pins']):
        for name in sorted(set(facts['pins']) - set(lef['pins'])):
            report.fail('lef_pins', f'{name} is in the database, not in the LEF')
        for name in sorted(set(lef['pins']) - set(facts['pins'])):
            report.fail('lef_pins', f'{name} is in the LEF, not in the database')
    for name, pin in sorted(lef['pins'].items()):
        if name not in facts['pins']:
            continue
        wanted = facts['pins'][name]['shapes']
        for layer, shape in pin['shapes']:
            if not any(layer == other_layer and box_inside(shape, other_shape) for other_layer, other_shape in wanted):
                report.fail('lef_pins', f'{name} {layer} {shape} is no pin shape of the database')
        for layer, shape in wanted:
            if not any(layer == other_layer and box_inside(shape, other_shape) for other_layer, other_shape in pin['shapes']):
                report.fail('lef_pins', f'{name} {layer} {shape} of the database is not in the LEF')
    report.done('lef_pins', f'{len(lef["pins"])} pins, layers and shapes as in the database')

    # LEF pins against the GDS pin shapes and labels
    pin_shapes = {}
    labels = {}
    for layer, (number, drawing, pin_type, label_type) in LAYERS.items():
        index = layout.find_layer(number, pin_type)
        pin_shapes[layer] = db.Region(top.shapes(index)) if index is not None else db.Region()
        pin_shapes[layer].merge()
        labels[layer] = []
        index = layout.find_layer(number, label_type)
        if index is not None:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                labels[layer].append((shape.text_string, shape.text_pos))
    labelled = {}
    for layer, found in labels.items():
        for text, position in found:
            labelled.setdefault(text, []).append((layer, position))
    for name, pin in sorted(lef['pins'].items()):
        for layer, shape in pin['shapes']:
            box = to_box(shape, dbu)
            if layer not in LAYERS:
                report.fail('gds_pins', f'{name} is on {layer}, which has no pin layer here')
                continue
            if not (db.Region(box) - pin_shapes[layer]).is_empty():
                report.fail('gds_pins', f'{name} {layer} {shape} is not covered by a GDS pin shape on {layer}')
        inside = [
            (layer, position) for layer, position in labelled.get(name, [])
            if any(layer == shape_layer and to_box(shape, dbu).contains(position) for shape_layer, shape in pin['shapes'])
        ]
        if not inside:
            report.fail('gds_pins', f'{name} has no GDS label on its LEF shape')
    for text, places in sorted(labelled.items()):
        if text not in lef['pins']:
            report.fail('gds_pins', f'GDS label {text} names no LEF pin')
    report.done('gds_pins', f'{len(lef["pins"])} LEF pins on GDS pin shapes of the same layer, each labelled')

    # Pin order against the LEF
    signals = {name: pin for name, pin in lef['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    named = {row['name']: row for row in table}
    if len(named) != len(table):
        report.fail('pin_order', 'a pin is listed twice')
    for name in sorted(set(signals) - set(named)):
        report.fail('pin_order', f'{name} is a LEF signal pin missing from the pin order')
    for name in sorted(set(named) - set(signals)):
        report.fail('pin_order', f'{name} is in the pin order, not a LEF signal pin')
    by_edge = {}
    for row in table:
        pin = signals.get(row['name'])
        if pin is None:
            continue
        if len(pin['shapes']) != 1:
            report.fail('pin_order', f'{row["name"]} has {len(pin["shapes"])} LEF shapes, expected one')
            continue
        layer, (x0, y0, x1, y1) = pin['shapes'][0]
        centre = ((x0 + x1) / 2 - die[0], (y0 + y1) / 2 - die[1])
        touched = [edge for edge, hit in (('N', same(y1, die[3])), ('S', same(y0, die[1])),
                                          ('E', same(x1, die[2])), ('W', same(x0, die[0]))) if hit]
        expected = {
            'layer': layer, 'x': centre[0], 'y': centre[1], 'width': x1 - x0, 'height': y1 - y0,
            'position': centre[0] if row['edge'] in 'NS' else centre[1],
        }
        for key, value in expected.items():
            if (row[key] != value) if key == 'layer' else not same(row[key], value):
                report.fail('pin_order', f'{row["name"]}: {key} {row[key]} in the pin order, {value} in the LEF')
        if touched != [row['edge']]:
            report.fail('pin_order', f'{row["name"]}: edge {row["edge"]} in the pin order, LEF shape touches {touched}')
        by_edge.setdefault(row['edge'], []).append(row)
        command = commands.get(row['name'])
        if command is None:
            report.fail('pin_order', f'{row["name"]} has no place_pin command')
        elif command[0] != layer or not all(same(a, b) for a, b in zip(
                command[1:], (centre[0], centre[1], x1 - x0, y1 - y0))):
            report.fail('pin_order', f'{row["name"]}: place_pin {command} differs from the LEF')
    for name in sorted(set(commands) - set(named)):
        report.fail('pin_order', f'place_pin for {name}, which is not in the pin order')
    for edge, rows in by_edge.items():
        orders = [row['order'] for row in rows]
        if orders != list(range(1, len(rows) + 1)):
            report.fail('pin_order', f'edge {edge}: order numbers are not 1 to {len(rows)} down the file')
        positions = [row['position'] for row in rows]
        if positions != sorted(positions):
            report.fail('pin_order', f'edge {edge}: positions do not rise with the order')
    edges = ', '.join(f'{len(by_edge.get(edge, []))} {edge}' for edge in 'NESW')
    report.done('pin_order', f'{len(table)} signal pins ({edges}), table and place_pin agree with the LEF')

    # Obstructions and keep-out
    # The open corner reaches the die's south and east edges, and it may lose
    # the halo at its north and west edges to the rails of the row above.
    keepout = facts['keepout']
    open_box = (keepout[0] + options.halo, die[1], die[2], keepout[3] - options.halo)
    corner = db.Region(to_box(open_box, dbu))
    rest = db.Region(to_box(die, dbu)) - corner
    for layer in OBSTRUCTED:
        if layer not in lef['obstructions']:
            report.fail('obstructions', f'{layer} has no obstruction')
    for layer, shapes in lef['obstructions'].items():
        region = db.Region()
        for shape in shapes:
            region.insert(to_box(shape, dbu))
        region.merge()
        if not (region & corner).is_empty():
            report.fail('obstructions', f'{layer} obstruction reaches into the keep-out {keepout}')
        if layer in OBSTRUCTED and not (rest - region).is_empty():
            report.fail('obstructions', f'{layer} obstruction leaves {(rest - region).area() * dbu * dbu:.1f} um2 '
                                        'of the block outside the keep-out open')
    report.done('obstructions', 'met1 to met4 obstructed outside the keep-out, no layer inside '
                                + ' '.join(f'{value:.2f}' for value in open_box) + ' um')

    # Keep-out in the GDS
    # The boundary layer covers the whole block. The stream-out writes the
    # placement blockages, the keep-out among them, as boxes on 14/0, a layer
    # the process does not use.
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == 235 or (info.layer, info.datatype) == (14, 0):
            continue
        shapes = top.begin_shapes_rec_overlapping(index, corner.bbox())
        while not shapes.at_end():
            if not (db.Region(shapes.shape().polygon.transformed(shapes.trans())) & corner).is_empty():
                found += 1
                if found <= 5:
                    report.fail('gds_keepout', f'GDS shape on {info} inside the open corner')
            shapes.next()
    if found > 5:
        report.fail('gds_keepout', f'{found} GDS shapes inside the open corner in all')
    report.done('gds_keepout', 'no GDS shape inside the open corner but the boundary and blockage layers')

    # SRAM geometry against the kit
    macro = layout.cell(options.macro)
    kit = db.Layout()
    kit.read(options.kit_gds)
    kit_macro = kit.cell(options.macro)
    if macro is None or kit_macro is None:
        report.fail('gds_macro', f'{options.macro} missing from the hand-off GDS or the kit GDS')
    else:
        instances = sum(1 for instance in top.each_inst() if instance.cell_index == macro.cell_index())
        if instances != options.macros:
            report.fail('gds_macro', f'{instances} instances of {options.macro}, expected {options.macros}')
        ours, theirs = shape_counts(layout, macro), shape_counts(kit, kit_macro)
        if sum(ours.values()) == 0:
            report.fail('gds_macro', f'{options.macro} is an empty cell')
        if ours != theirs or macro.bbox() != kit_macro.bbox():
            changed = sorted(key for key in set(ours) | set(theirs) if ours.get(key) != theirs.get(key))
            report.fail('gds_macro', f'{options.macro} differs from the kit GDS on {len(changed)} layers '
                                     f'({", ".join(changed[:4])}), {sum(ours.values())} shapes against {sum(theirs.values())}')
        report.done('gds_macro', f'{instances} instances of {options.macro}, {sum(ours.values())} shapes '
                                 f'on {len(ours)} layers, as in the kit GDS')

    for item, text in report.passes:
        print(f'PASS {item} {text}')
    for item, text in report.misses:
        print(f'FAIL {item} {text}')
    return 1 if report.misses else 0


def box_inside(inner, outer):
    return all(inner[i] >= outer[i] - GRID for i in (0, 1)) and all(inner[i] <= outer[i] + GRID for i in (2, 3))


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[str(layout.get_info(index))] = count
    return counts


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f'FAIL {error}')
        sys.exit(1)

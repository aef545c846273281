"""Small top for the timing model check: the block as a cell, with a register on each side of one pin per clock."""

import argparse
import re
import sys

from check_handoff_timing import parse_liberty

REGISTER = 'sky130_fd_sc_hd__dfxtp_1'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('model')
    parser.add_argument('--top', required=True)
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--probes', required=True)
    options = parser.parse_args()

    library = parse_liberty(open(options.model).read())
    cell = library.find('cell')[0]
    block = cell.arguments[0]
    widths = {}
    for kind in library.find('type'):
        widths[kind.arguments[0]] = (int(kind.attributes['bit_from']), int(kind.attributes['bit_to']))

    # Ports and the clock of each bit's first arc
    ports = []
    clocks = {}
    arcs = {}
    for group in cell.groups:
        if group.kind == 'pin':
            ports.append((group.arguments[0], group.attributes['direction'], None))
            members = [group]
        elif group.kind == 'bus':
            bus_type = group.attributes['bus_type']
            ports.append((group.arguments[0], group.attributes['direction'], widths[bus_type]))
            members = group.find('pin')
        else:
            continue
        for member in members:
            for timing in member.find('timing'):
                kind = timing.attributes.get('timing_type')
                if kind in ('setup_rising', 'hold_rising', 'rising_edge'):
                    clocks.setdefault(member.arguments[0], timing.attributes['related_pin'].strip('"'))
                    arcs.setdefault(member.arguments[0], set()).add(kind)

    # One input and one output per clock, each through a register. The
    # inputs are taken from those with both checks, which leaves out the
    # resets.
    probes = {}
    taken = set()
    for pin, clock in clocks.items():
        direction = next(direction for name, direction, width in ports if name == re.sub(r'\[\d+\]$', '', pin))
        if direction == 'input' and arcs[pin] != {'setup_rising', 'hold_rising'}:
            continue
        if (clock, direction) not in taken:
            taken.add((clock, direction))
            probes[pin] = (clock, direction)
    if not probes:
        raise ValueError(f'{options.model} has no setup or clock-to-output arc')

    lines = [f'// Top of the timing model check, written by check_handoff_top.py from {options.model}',
             f'module {options.top} (']
    declarations = []
    for name, direction, width in ports:
        span = f'[{width[0]}:{width[1]}] ' if width else ''
        declarations.append(f'  {direction} {span}{name}')
    lines.append(',\n'.join(declarations))
    lines.append(');')
    connections = []
    registers = []
    for name, direction, width in ports:
        if width:
            bits = [f'{name}[{index}]' for index in range(width[0], width[1] - 1 if width[0] >= width[1] else width[1] + 1,
                                                            -1 if width[0] >= width[1] else 1)]
        else:
            bits = [name]
        nets = []
        for bit in bits:
            if bit in probes:
                clock, _ = probes[bit]
                local = 'probe_' + re.sub(r'\W', '_', bit)
                lines.append(f'  wire {local};')
                if direction == 'input':
                    registers.append(f'  {REGISTER} {local}_reg (.CLK({clock}), .D({bit}), .Q({local}));')
                else:
                    registers.append(f'  {REGISTER} {local}_reg (.CLK({clock}), .D({local}), .Q({bit}));')
                nets.append(local)
            else:
                nets.append(bit)
        connections.append(f'    .{name}({{{", ".join(nets)}}})' if width else f'    .{name}({nets[0]})')
    lines.extend(registers)
    lines.append(f'  {block} u_block (')
    lines.append(',\n'.join(connections))
    lines.append('  );')
    lines.append('endmodule')
    with open(options.verilog, 'w') as verilog:
        verilog.write('\n'.join(lines) + '\n')
    with open(options.probes, 'w') as table:
        for pin, clock in clocks.items():
            register = 'probe_' + re.sub(r'\W', '_', pin) + '_reg' if pin in probes else '-'
            table.write(f'{pin}\t{clock}\t{" ".join(sorted(arcs[pin]))}\t{register}\n')
    print(f'{options.verilog}: {len(ports)} ports, {len(probes)} registered pins')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f'FAIL {error}')
        sys.exit(1)

"""Small chip top for the early read check: the block's moved clock-to-output pins, each captured by a register."""

import argparse
import re
import sys

from check_handoff_timing import model_arcs, parse_liberty

REGISTER = 'sky130_fd_sc_hd__dfxtp_1'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('model')
    parser.add_argument('early')
    parser.add_argument('--top', required=True)
    parser.add_argument('--verilog', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--probes', required=True)
    options = parser.parse_args()

    cell, late = model_arcs(options.model, 'clock_to_output')
    early_cell, early = model_arcs(options.early, 'clock_to_output')
    if early_cell != cell:
        raise ValueError(f'{options.early} has cell {early_cell}, the late model {cell}')

    # Arcs the early view moved
    moved = {}
    for key, arc in late.items():
        direction, name, role, edge, clock, clock_edge = key
        if direction != 'output':
            continue
        if key not in early:
            raise ValueError(f'{name} {edge} ({clock}) has no arc in the early view')
        if early[key][1] != arc[1]:
            moved.setdefault(name, {})[edge] = clock
    if not moved:
        print(f'{options.early}: no arc moved, so the early view reads as the late model')
        return 0

    widths = {}
    for kind in parse_liberty(open(options.model).read()).find('type'):
        widths[kind.arguments[0]] = (int(kind.attributes['bit_from']), int(kind.attributes['bit_to']))

    # Netlist
    # Buses are connected whole through a wire of their own width, and the
    # other ports of the block are left open.
    clocks = sorted({clock for edges in moved.values() for clock in edges.values()})
    wires = []
    connections = [f'    .{clock}({clock})' for clock in clocks]
    registers = []
    buses = set()
    for name, edges in sorted(moved.items()):
        bit = re.fullmatch(r'(\w+)\[(\d+)\]', name)
        if bit:
            bus = bit.group(1)
            net = f'bus_{bus}[{bit.group(2)}]'
            if bus not in buses:
                if bus not in widths:
                    raise ValueError(f'no bus type for {bus}')
                buses.add(bus)
                wires.append(f'  wire [{widths[bus][0]}:{widths[bus][1]}] bus_{bus};')
                connections.append(f'    .{bus}(bus_{bus})')
        else:
            net = f'pin_{name}'
            wires.append(f'  wire {net};')
            connections.append(f'    .{name}({net})')
        clock = sorted(set(edges.values()))
        if len(clock) != 1:
            raise ValueError(f'{name} moves arcs of two clocks')
        register = 'capture_' + re.sub(r'\W', '_', name)
        registers.append(f'  {REGISTER} {register} (.CLK({clock[0]}), .D({net}), .Q({register}_q));')
        wires.append(f'  wire {register}_q;')

    with open(options.verilog, 'w') as verilog:
        verilog.write(f'// Top of the early read check, written by check_handoff_early_read.py from {options.early}\n')
        verilog.write(f'module {options.top} ({", ".join(clocks)});\n')
        for clock in clocks:
            verilog.write(f'  input {clock};\n')
        verilog.write('\n'.join(wires + registers) + '\n')
        verilog.write(f'  {cell} u_block (\n' + ',\n'.join(connections) + '\n  );\nendmodule\n')
    with open(options.sdc, 'w') as sdc:
        for clock in clocks:
            sdc.write(f'create_clock -name {clock} -period 10.0 [get_ports {clock}]\n')
    with open(options.probes, 'w') as probes:
        for name, edges in sorted(moved.items()):
            for edge in sorted(edges):
                probes.write(f'u_block/{name}\t{edge}\n')
    print(f'{options.verilog}: {sum(len(edges) for edges in moved.values())} moved arcs on {len(moved)} pins')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f'FAIL {error}')
        sys.exit(1)

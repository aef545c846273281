# deliberate test bug: the leg enable flops of the HO clock mux take the rising edge of sys_clk
# Every falling-edge flop in u_ho_clock_mux of a copy of the routed netlist
# becomes its rising-edge twin on sys_root_clk, so a leg turns on and off at
# a point of its clock's high phase that sys_clk decides. Its SDF entry
# follows the twin.
import re
import sys

netlist_path, sdf_path = sys.argv[1:3]
twins = {'dfrtn': 'dfrtp', 'dfbbn': 'dfbbp', 'sdfrtn': 'sdfrtp'}

# Netlist
netlist = open(netlist_path).read()
if not re.search(r'\bwire sys_root_clk;', netlist):
    sys.exit('no net sys_root_clk')
cell = re.compile(r'^ sky130_fd_sc_hd__(\w+?)_(\d+) (\\u_ho_clock_mux/\S+)\s+(\(.*?\);)', re.M | re.S)
changed = []


def to_sys_clock(match):
    kind, drive, name, pins = match.groups()
    if '.CLK_N(' not in pins:
        return match.group(0)
    if kind not in twins:
        sys.exit('no rising-edge twin of sky130_fd_sc_hd__%s_%s' % (kind, drive))
    changed.append((name[1:], kind, drive))
    pins = re.sub(r'\.CLK_N\([^)]*\)', '.CLK(sys_root_clk)', pins)
    return ' sky130_fd_sc_hd__%s_%s %s  %s' % (twins[kind], drive, name, pins)


netlist = cell.sub(to_sys_clock, netlist)
if not changed:
    sys.exit('no falling-edge flop in u_ho_clock_mux')
open(netlist_path, 'w').write(netlist)

# SDF
sdf = open(sdf_path).read()
for name, kind, drive in changed:
    escaped = re.sub(r'([/\[\].$])', r'\\\1', name)
    block = re.compile(r'\(CELLTYPE "sky130_fd_sc_hd__%s_%s"\)\n  \(INSTANCE %s\)\n.*?\n \)\n' % (kind, drive, re.escape(escaped)), re.S)
    match = block.search(sdf)
    if not match:
        sys.exit('no SDF entry for ' + name)
    entry = match.group(0).replace('__%s_%s' % (kind, drive), '__%s_%s' % (twins[kind], drive))
    entry = entry.replace('posedge CLK_N', 'falling').replace('negedge CLK_N', 'posedge CLK')
    entry = entry.replace('falling', 'negedge CLK').replace('CLK_N', 'CLK')
    sdf = sdf[:match.start()] + entry + sdf[match.end():]
    sdf = re.sub(r'\n *\(INTERCONNECT \S+ %s\.CLK_N .*' % re.escape(escaped), '', sdf)
    print('fault: %s is now sky130_fd_sc_hd__%s_%s on the rising edge of sys_root_clk' % (name, twins[kind], drive))
open(sdf_path, 'w').write(sdf)

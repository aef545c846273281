# deliberate test bug: the clock gate of the gated flop probe becomes a plain AND of its clock and enable
# An and2_4 of the gate's CLK and GATE nets takes over the gate's output net
# in a copy of the routed netlist, so an enable change while the clock is
# high cuts or delays a high phase on that branch. The gate itself stays in
# place with its output left open, as the bench reads the enable from its
# pins. The AND gets the gate's clock-to-output delays in the SDF, so the
# branch keeps its insertion delay.
import re
import sys

netlist_path, sdf_path, probes_path = sys.argv[1:4]
and_name = 'fault_gate_and'
open_net = 'fault_gclk_open'

# Gate of the flop probe
gate = None
for line in open(probes_path):
    words = line.split()
    if words and words[0] == 'flop':
        if len(words) != 8:
            sys.exit('the flop probe has no clock gate')
        gate = words[4]
if gate is None:
    sys.exit('no flop probe in ' + probes_path)

# Netlist
netlist = open(netlist_path).read()
if re.search(r'\b(%s|%s)\b' % (and_name, open_net), netlist):
    sys.exit('%s or %s is taken' % (and_name, open_net))
verilog_gate = gate if re.fullmatch(r'[A-Za-z_]\w*', gate) else '\\' + gate + ' '
cell = re.compile(r'^( *)(sky130_fd_sc_hd__s?dlclkp_\d+) +%s *\((.*?)\);' % re.escape(verilog_gate), re.M | re.S)
match = cell.search(netlist)
if not match:
    sys.exit('no clock gate cell %s in the netlist' % gate)
indent, master, pins = match.groups()
nets = {}
for pin in ('CLK', 'GATE', 'GCLK'):
    found = re.search(r'\.%s\(([^()]*)\)' % pin, pins)
    if not found:
        sys.exit('no %s pin on %s' % (pin, gate))
    nets[pin] = found.group(1)
opened = match.group(0).replace('.GCLK(%s)' % nets['GCLK'], '.GCLK(%s)' % open_net)
replacement = ('%swire %s;\n%ssky130_fd_sc_hd__and2_4 %s (.A(%s),\n%s    .B(%s),\n%s    .X(%s));\n%s'
               % (indent, open_net, indent, and_name, nets['CLK'], indent, nets['GATE'], indent, nets['GCLK'], opened))
netlist = netlist[:match.start()] + replacement + netlist[match.end():]
open(netlist_path, 'w').write(netlist)

# SDF
sdf = open(sdf_path).read()
escaped = re.sub(r'([/\[\].$])', r'\\\1', gate)
block = re.compile(r'\(CELLTYPE "%s"\)\n  \(INSTANCE %s\)\n.*?\n \)\n' % (master, re.escape(escaped)), re.S)
match = block.search(sdf)
if not match:
    sys.exit('no SDF entry for ' + gate)
delays = re.search(r'\(IOPATH CLK GCLK (\([^)]*\)) (\([^)]*\))\)', match.group(0))
if not delays:
    sys.exit('no CLK to GCLK delay of %s in the SDF' % gate)
rise, fall = delays.groups()
entry = (' (CELL\n  (CELLTYPE "sky130_fd_sc_hd__and2_4")\n  (INSTANCE %s)\n  (DELAY\n   (ABSOLUTE\n'
         '    (IOPATH A X %s %s)\n    (IOPATH B X %s %s)\n   )\n  )\n )\n' % (and_name, rise, fall, rise, fall))
sdf = sdf[:match.end()] + entry + sdf[match.end():]
open(sdf_path, 'w').write(sdf)
print('fault: %s (%s) drives nothing, and %s of %s and %s drives %s'
      % (gate, master, and_name, nets['CLK'].strip(), nets['GATE'].strip(), nets['GCLK'].strip()))

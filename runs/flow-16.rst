make signoff of the mux with clock gates (flow-16)
==================================================

flow-16 is ``make signoff`` on a fresh clone of 880cd92 with ``build/``
empty and ``NUM_CORES=14``, started at 15:15:50. It is the first layout of
the RTL of e942913: the HO clock mux with a clock gate per leg
(``runs/mux-clock-gate.rst``) and the AHB slave whose phase flag is loaded
from a taken address phase (eba2696). It ran in one piece at one commit,
and nothing was pulled into the clone while it ran. Its last database is
eco4.

Sign-off of eco4 (signoff-16) gives **SIGNOFF PASS** with 28 checks:
setup +0.154 ns and hold +0.036 ns in every mode at ss, tt and ff, no pin
over the slew or capacitance limit, crossings 15 of 15, IR 0.573% at
185.7 mW, LVS 10 of 10 and DRC 0.

Two earlier starts
------------------

A start at 8f87ac1 was stopped by hand during global placement, when the bench found that
the RTL counted a leg as live during its stop (e942913 takes that back). A
start at e942913 stopped in the clock stage's leaf step::

   Error: leaf_balance.tcl, 30 gate_sinks: u_ho_clock_mux/u_clock_gate_a drives u_ho_clock_mux/u_gate_a/C, which is no flop or SRAM clock pin

The flow's clock walk took the mux's new ``dlclkp`` cells for tree clock
gates. 880cd92 makes them stops, like the mux's NAND gates, and the run
began again from an empty ``build/``.

Stage times
-----------

From the keys' times (wall clock, 15 cores):

================================  ========  =========================================
Stage                             Time      Result
================================  ========  =========================================
synthesis                         1.0 min
floorplan, power grid             0.5 min
global placement                  3.9 min
placement (repair, legalization)  4.4 min
clock tree                        1.2 min
modes on the tree (4_2_modes)     1.1 min
clock stage (4_3_clock)           2.1 min
driver session (4_4_grt_drivers)  1.8 min
global routing stage              2.4 min   no overflow
modes on the global route         4.3 min   setup +0.139 ns, hold +0.055 ns
antenna plan (5_1_grt)            2.9 min
detailed routing                  13.5 min  0 violations (31,812 after the first pass)
final report and GDS              2.7 min
base at sign-off's extraction     2.4 min   setup +0.093 ns, hold -0.013 ns (shift, ff)
ECO round 1                       18.3 min  setup +0.043 ns, hold +0.037 ns
ECO round 2                       11.9 min  setup +0.152 ns, hold +0.035 ns
ECO round 3                       14.2 min  setup +0.154 ns, hold +0.036 ns
ECO round 4                       12.9 min  setup +0.154 ns, hold +0.036 ns
sign-off                          23 min    SIGNOFF PASS, 28 checks
own checks                        47 min    see below
================================  ========  =========================================

The flow reached the routed base database in 42 min. The ECO rows give
sign-off's extraction of each round's database, from the stage that
extracts it for the next round. Rounds 3 and 4 found two nets over the
slew goal each and gave them repeaters. Round 4's setup repair is off, as
in the Makefile, and no session stopped.

SRAM-side margins
-----------------

Sign-off's per-endpoint slacks (``sta.tsv`` of each mode and corner) for
the SRAM pins, worst in ``mode10g`` and ``mode2g5``. They rest on the
kit's typical-only SRAM view, used at every corner with a 10% derate, so
they are estimates:

==============================================  ==========  ==========
SRAM paths on eco4                              Setup, ss   Hold, ff
==============================================  ==========  ==========
write address and data (``addr0``, ``din0``)    +8.507 ns   +0.130 ns
read address (``addr1``)                        +7.426 ns   +0.090 ns
chip selects (``csb0``, ``csb1``)               +1.152 ns   +0.169 ns
read data into the capture registers            +4.372 ns   +6.143 ns
==============================================  ==========  ==========

Hand-off
--------

``make handoff`` and ``make handoff-check`` on eco4 pass: layout and pins,
both SPEF line for line as sign-off's extraction, 1,911 arcs per view
within 0.02 ns of the routed database, the tops, and OpenSTA reading each
early view with ``-min``. Four clock-to-output arcs per view
(``ahb_hreadyout`` and ``ahb_hresp``) are later in the model than their
earliest path, by up to 1.154 ns at ss and 0.370 ns at ff, and the early
views carry them. flow-15's 270 early arcs of ``mode2g5`` at ss are gone.

Own checks
----------

``make own-checks`` on eco4:

===========================  ==================================================
Check                        Result
===========================  ==================================================
scan shift                   8 of 8 chains (569, 569, 568, 793, 793, 793, 793, 792)
X check                      pass
floorplan                    14 of 14, 16 leg registers
RTL switchover               32 of 32
clock tree                   HO skew 0.571 ns, met; sys skew 0.698 ns, missed;
                             insertion 4.682 ns sys and 5.858 ns HO in
                             ``mode10g``, missed
netlist switchover           26 scenarios per corner, every one run to its
                             end; framing back in time in all; no runt, no
                             interrupted clock, no unknown output; every 10G
                             scenario fails on steady phases under 6.0 ns
===========================  ==================================================

The netlist switchover now passes reset with ``hreadyout`` known, as the
AHB slave loads its phase flag from a taken address phase. Its shortest
phases are the steady 10G high phases:

==================  =========  =========
Probe               ss         ff
==================  =========  =========
root                5,915 ps   5,996 ps
ungated flop        5,901 ps   5,991 ps
transmit SRAM       5,791 ps   5,985 ps
receive SRAM        5,819 ps   5,988 ps
gated flop          5,763 ps   5,990 ps
==================  =========  =========

At the root the rising edge of ``ho_clk_a`` takes 0.728 ns at ss (0.054 ns
of wire, 0.331 ns through ``u_clock_gate_a``, 0.206 ns through
``u_gate_a`` and 0.137 ns through ``u_merge``) and the falling edge 0.643 ns
(0.043, 0.315, 0.141 and 0.144 ns), from the SDF the run wrote. The 85 ps
difference shortens every high phase to 5,915 ps. flow-15 had 69 ps at the
root (5,931 ps), and the clock gate adds 16 ps of it. The gated flop
probe, ``u_tx_path/gen_store[1].u_read/captured_data[30]``, is in a store
that 2.5G mode uses as the upper half of a gang, and the 2.5G scenarios
pass at both corners.

The HO insertion delay grew from 5.44 ns (flow-15) to 5.86 ns, of which
the clock gate cell takes 0.33 ns ahead of the root. The sys tree did not
change in the RTL. Its leaves were balanced on global-route estimates with
a 0.4 ns window, and on the routed tree at sign-off's extraction they
spread from 3.984 ns (the transmit store write gates west of the array,
155 of 1,714 sinks more than 0.6 ns before the latest) to 4.682 ns (the
receive store read gates north of it), so sys skew misses 0.6 ns and sys
insertion is 4.68 ns (flow-15: 0.528 ns and 4.60 ns). No ECO round
balances leaves on the routed parasitics.

Not checked
-----------

- The netlist switchover's fault cases (``tests/faults/netlist_*.py``)
  were not run on this database.
- The gate-level restart sweep of the mux runs on a synthesis of the mux
  alone, not on this netlist.
- The switchover run still takes the latest HO sink behind a clock gate as
  its gated flop probe. Here it lies in a store that 2.5G mode uses, so the
  weakness of that choice (a probe in a channel unused in 2.5G) did not
  show, and it is not mended.

Clock tree padding towards the deepest branch
=============================================

What ran
--------

The CTS stage of 604ea9b was repeated in a scratch session on the kept
placement (``3_place_604ea9b.odb``), with both corners loaded and the
pre-tree hook unchanged. The post-tree steps ran up to the leaf balance.
Setup and hold repair did not run. ``scripts/check_clock_tree.tcl`` measured
the result at ss_100C_1v60 with placement parasitics.

Cause
-----

Before any balance, the trees already span 3.08 to 4.31 ns (sys) and 3.25 to
5.70 ns (HO). The deepest HO branch is the gate of ``u_tx_path``
channel 0, with 672 registers spread over 2.9 mm by 1 mm and five clkbuf_16
levels below the gate. The balance in ``flow/clock.tcl`` then put another
1.0 ns (sys) and 0.7 ns (HO) on top of that. The trunk step pads each branch
to the latest branch midpoint, not to the latest sink. ``split_mixed_clock_nets``
puts a clkbuf_4 in front of the registers on every leaf net that also drives
the inverter of a falling-edge register, and those registers then land up to
0.75 ns past the deepest leaf (HO sinks 5.45 ns before the split, 6.20 ns
after it). The leaf balance starts from there.

Fix
---

``flow/clock_short.tcl`` pads towards the latest sink of the tree and never
past it:

* ``pad_clock_branches`` adds clkbuf_2 cells at the far end of each trunk
  wire, ahead of the gate or tap, so that the load on the scan clock mux does
  not change. It adds one cell for each 0.19 ns by which the branch's latest
  sink is early.
* ``split_upper_clock_nets`` buffers only registers that sit above deeper
  buffers (three nets). A leaf net that also feeds the inverter of a
  falling-edge register stays as it is.
* ``pad_clock_leaves`` treats such a net and its inverter as one leaf and
  pads each leaf by its latest sink in the same way.

In ``flow/hooks/post_cts.tcl`` these three replace ``balance_clock_trunks``,
``split_mixed_clock_nets`` and ``balance_clock_leaves``, with
``detailed_placement`` after the split and after the leaf padding. The file
is not yet sourced by the flow.

Results
-------

::

   pad_clock_branches: sys root, 42 delay cells
   pad_clock_branches: ho root, 140 delay cells
   split_upper_clock_nets: sys root, 1 nets split
   split_upper_clock_nets: ho root, 2 nets split
   pad_clock_leaves: sys root, 342 delay cells
   pad_clock_leaves: ho root, 887 delay cells
   PASS mode10g sys skew 0.251 ns (4.248 to 4.499 ns, SRAM pins included)
   PASS mode10g ho skew 0.433 ns (5.562 to 5.995 ns, SRAM pins included)

============  ==================  ==================  ===================
Mode, tree    604ea9b (ns)        padding here (ns)   skew, before/after
============  ==================  ==================  ===================
mode10g sys   5.023 to 5.353      4.248 to 4.499      0.330 / 0.251
mode10g HO    6.007 to 6.399      5.562 to 5.995      0.392 / 0.433
mode2g5 HO    not recorded        5.569 to 6.001      0.432
shift sys     4.908 to 5.238      4.133 to 4.384      0.330 / 0.251
shift HO      5.813 to 6.205      5.369 to 5.801      0.392 / 0.432
delay cells   3,215 + 482 clkbuf_4   1,411 + 3 clkbuf_4
============  ==================  ==================  ===================

Every sink stays on its tree (1,704 sys and 3,994 HO, eight SRAM clock pins
on each) and the check reports no stray sinks. Both trees remain above the
3.5 ns limit.

Floor at the slow corner
------------------------

The HO mux output is at 1.77 ns in this tree (port, and2_4, or2_4, feed
clkbuf_16, mux2_8) and the sys mux output at 1.33 ns. Under light load the
library gives about 0.41 ns for mux2_8, 0.46 ns for sdlclkp_4 driving one
clkbuf_16, and 0.41 to 0.47 ns for each clkbuf_16 level. A 672-register gate
needs at least two such levels below it. With ideal wires, and with the scan
mux and the gate right beside the HO clock mux, this adds up to about 2.6 ns
(HO) and 1.8 ns (sys). The channel gates' registers span the full width of
the die, which takes a trunk driver and two more levels (about 0.9 ns) in
practice. That gives about 3.5 ns for HO and 2.7 ns for sys. So the HO limit
can be met only if those registers sit closer to their gate, or if each gate
is cloned per region. Neither was tried.

Not checked
-----------

Setup and hold repair, routing and the fast corner did not run on this
tree. CTS clustering options, an own H-tree and a new place for the HO clock
mux were not measured. The deepest branch (channel 0 of ``u_tx_path``,
4.63 to 5.70 ns before padding) is unchanged. It is the next place to gain.

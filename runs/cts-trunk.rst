Clock trees from an own trunk
=============================

What ran
--------

``make cts`` on 8 threads, first on the RTL of 73b4dc2 (three rounds on one
placement), then from synthesis on 604ea9b. ``scripts/check_clock_tree.tcl``
measured each result at ss_100C_1v60 with placement parasitics. The stock
tree builder of the earlier runs (cts-1 to cts-4) gave 5.5 to 8.4 ns of
insertion and 1.2 to 1.9 ns of skew.

Each scan clock mux now drives its clock gates and one clkbuf_16 tap for
each quarter of its free flops, plus one tap for its eight SRAM clock pins,
and the tree builder runs with ``-clk_nets`` on those nets alone
(``build_clock_trunks`` in ``flow/clock.tcl``).

Tool report
-----------

::

   round 1, gates and taps placed beside the mux
     mux output 1.262 pF, slew 5.48 ns, delay 4.64 ns (sys)
     sys 7.401 to 9.302 ns, skew 1.901    ho 7.442 to 9.466 ns, skew 2.024
   round 2, a clkbuf_16 beside the mux drives each trunk wire, mux2_8,
            branches balanced with clkbuf_2 at the trunk
     sys 3.638 to 4.439 ns, skew 0.801    ho 4.573 to 5.358 ns, skew 0.785
   scratch, leaves balanced to a 0.08 ns step (not kept)
     sys 5.758 to 6.024 ns, ho 6.329 to 6.539 ns, 4,774 delay cells
   round 3 (604ea9b), trunks, mixed nets split, leaves to a 0.15 ns step
     balance_clock_leaves: sys root, 1088 delay cells
     balance_clock_leaves: ho root, 2127 delay cells
     mode10g sys 5.023 to 5.353 ns, skew 0.330 ns    PASS skew
     mode10g ho  6.007 to 6.399 ns, skew 0.392 ns    PASS skew
     shift   sys 4.908 to 5.238 ns, ho 5.813 to 6.205 ns
     worst slack max 0.00, min 0.05 after repair (flow/hooks/post_cts.tcl)

What was learned
----------------

The tree builder moves the driver of every net it is given to the centre
of that net's sinks, so the gates and taps placed beside the mux in round 1
ended up to 1.3 mm away, all on the mux output. A clkbuf_16 beside the mux
for each of those wires took 4 ns off at once. Each gate or tap net then
gets a tree of its own depth (two to four levels), which the trunk delays
balance to about 0.8 ns. The rest is inside the nets: the builder hangs
some registers on nets that also drive buffers, up to 0.8 ns early. Those
registers now move behind a clkbuf_4 of their own, and every leaf is then
brought to within 0.15 ns of the latest.

Skew meets the 0.6 ns limit in both trees with margin for routing.
Insertion does not: the deepest HO branch takes 0.6 ns through the HO clock
mux, 0.3 ns in the feed, 0.5 ns in the scan mux, 0.7 ns in the trunk driver
and its 1 mm wire, 0.75 ns in the clock gate and 2 ns in four levels below
it, and every other branch is delayed to match. The balance adds 3,215
clkbuf_2 and 482 clkbuf_4 to the clock network. The next attempt at
insertion would have to shorten that deepest branch (gates nearer their
registers with the trunk reaching them, fewer levels below each gate)
rather than delay the others.

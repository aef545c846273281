Clock trees and the repair after them
=====================================

What ran
--------

``make grt`` from synthesis on the RTL of cb84469 (AHB address bits steer
the read muxes, counter clear one edge late), on 8 threads. Before the tree
``flow/hooks/pre_cts.tcl`` moves each scan clock mux to the centroid of its
tree's sinks and rebuilds each feed into the muxes as one ``clkbuf_16`` at
the driving end. ``clock_tree_synthesis -sink_clustering_enable
-repair_clock_nets -balance_levels`` builds the trees from ``clkbuf_16`` and
``clkbuf_8`` with a ``clkbuf_16`` root. ``flow/hooks/post_cts.tcl`` then
sources ``constraints/mode10g.sdc`` again with the tree built, repairs setup
and hold and legalizes. Timing is ``make timing-cts`` (slow corner, stage
SDC, propagated clocks); insertion and skew are
``scripts/check_clock_tree.tcl`` on ``4_cts.odb``.

Tool report
-----------

Earlier attempts on the RTL of 6a0afe2::

   first: repair stuck at -1.271 ns for 1,000 iterations on
     scan_in[0] -> u_rx_path/gen_store[2].u_read/word[27]/SCD (crossing bound, 12.53 ns against 12)
   second (scan ports dropped from the flow's timing): 405 s of setup repair
     worst slack max -0.51   tns max -51.25   worst slack min 0.05
     every miss from ahb_haddr, ahb_hsize, ahb_hsel or ahb_hready into
     u_ahb_regs/ahb_hrdata or u_ahb_regs/counter (up to -2.15 ns before repair)
   insertion, no root feeds: ho_clk_a 6.64 to 7.58 ns, sys_clk 5.67 to 6.74 ns,
     scan_clk to the HO sinks 11.68 to 12.62 ns (a chain of buf_2 that
     placement repair left on scan_clk took 5 ns)

This run::

   place_clock_roots: sys root at 962.4 1528.8, centroid of 1721 flops and 8 SRAM pins at 962.4 1391.1
   place_clock_roots: ho root at 1963.1 1066.6, centroid of 3986 flops and 8 SRAM pins at 1963.1 1066.6
   rebuild_feed: scan_clk, 3 repeaters removed, 2 clkbuf_16 at 1462.6 2081.2
   [INFO CTS-0037] Total number of delay buffers: 155
   [INFO RSZ-0032] Inserted 631 hold buffers.
   worst slack max 0.08   worst slack min 0.05   tns max 0.00

   wns_ns 0.082   tns_ns 0.000   hold_ns 0.050 (fast corner, propagated clocks)
   0.082  17 setup sys_clk sys_clk  ahb_haddr[2] -> u_ahb_regs/ahb_hrdata[9]$_DFFE_PN0P_/D

   scripts/check_clock_tree.tcl on 4_cts.odb (slow corner, placement RC), 12 of 24 items failed:
     mode10g sys  5.698 to 6.915 ns, skew 1.217 ns, SRAM pins 6.188 to 6.915 ns
     mode10g ho   6.207 to 7.432 ns, skew 1.225 ns, SRAM pins 6.477 to 7.432 ns
     mode2g5 ho   6.184 to 7.409 ns
     shift   sys  5.571 to 6.789 ns, ho 5.462 to 6.687 ns
     limits 3.50 ns and 0.60 ns; every SRAM and flop on its expected tree

   sys_clk path to a gated store register:
     sys_clock_feed 0.44, u_sys_clock_root mux2_4 1.17 (0.16 pF), clkbuf_0 0.60,
     five latency-balancing delay buffers 1.15, two tree levels 0.89,
     clock gate 0.54, three levels below the gate 1.31: 6.22 ns

What was learned
----------------

With the AHB fix the tree closes setup and hold at once (38 s of repair),
where the RTL before it left 479 endpoints on the AHB input decode. The
trees themselves miss the plan's targets by far: insertion is 5.5 to 7.4 ns
against 3.5 ns, and skew 1.2 ns against 0.6 ns, with an SRAM clock pin the
latest sink of every tree. The tree
builder balances the gated branches (clock gate plus three levels) against
the free ones by stacking ``clkbuf_16`` delay buffers below the root (155 of
them), so every sink arrives as late as the deepest gated branch; the mux at
each root is loaded with 0.16 pF and takes 1.2 ns. Without
``-balance_levels`` and with smaller sink clusters (20, 60 um) the trees
came out the same (sys 5.43 to 6.84 ns, HO 5.71 to 8.46 ns). Meeting 3.5 ns
needs a trunk of our own: a ``clkbuf_16`` abutting each scan mux, the clock
gates placed at the trunk's taps near the mux, and the tree builder run on
the tap nets only.

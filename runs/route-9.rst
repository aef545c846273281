Routed database of variant r8, rebuilt (route-9)
================================================

What ran
--------

The machine that held route-8 and its ECO rounds was replaced, and
``build/`` went with it. ``make final VARIANT=r8 NUM_CORES=11`` rebuilt the
variant from an empty ``build/`` on commit d747663 (RTL 78b5786, the same
flow scripts as route-8 for every stage up to routing): synthesis, floorplan
with the scan swap, placement, the clock tree, the mode pass, the leaf
balance and global routing stage, detailed routing with the flow's antenna
rounds, and the final stage. Then
``signoff run -D variant=r8 --only parasitics,slack --out build/signoff/r8``
extracted it and judged its slack (signoff-r9), which is the SPEF that the
ECO round reads.

Times, on 11 threads with a CI run beside it for the first 35 minutes:

::

   synthesis to the tree                  about 18 min (synthesis 2 min,
                                          placement 13 min, tree 2 min)
   mode pass, leaf balance, global route  about 16 min
   detailed routing                       2 h 33 min (first pass to 0 violations,
                                          then antenna rounds 719, 84, 22, 6, 5 nets)
   final stage                            about 5 min
   sign-off parasitics and slack          4 min on 14 threads

Tool lines
----------

::

   balance_clock_leaves: pass 1, sys tree, 152 of 270 leaf drivers padded with 206 clkbuf_8
   balance_clock_leaves: pass 1, ho tree, 504 of 531 leaf drivers padded with 1340 clkbuf_8
   align_scan_feeds: mean arrival in shift 5.832 ns sys, 6.349 ns HO, 2 clkbuf_8 on the sys feed
   global route: Total 2597321 506882 19.52% 0 / 0 / 0 (no overflow)
   detailed route: 34,870 violations after the first pass, 0 at the end
   PASS  parasitics   3 of 3 items passed
   OPEN  slack  setup/mode10g/ss -0.65842 ns, u_ahb_regs/channel_enable[1] to tx store 1
                write_pointer_gray[7]; 46 endpoints
                output_setup/mode10g/ss -0.37085 ns, lo_rx_data[53]; 1 endpoint
                hold/shift/ff -0.038575 ns, event synchronizer 23 src_toggle to its first
                stage; 10 endpoints

Against route-8
---------------

The tree stage gave the same balance as cts-11 (232 sys and 1,807 HO
clkbuf_8), but the routed result is not the same database: the first
detailed routing pass left 34,870 violations against route-8's 34,341, and
the final stage counts 35,783 standard cells and 2,186 diodes against
35,785 and 2,001. The thread counts of route-8's stages before detailed
routing were not recorded, so the cause of the difference is not known.

====================================  ================  ================
Figure                                route-8           route-9
====================================  ================  ================
worst setup, ss (ns)                  -0.910 (39)       -0.658 (46)
worst output setup, ss (ns)           -0.130 (1)        -0.371 (1)
worst hold, shift, ff (ns)            -0.071 (4)        -0.039 (10)
antenna nets after the flow's rounds  4                 5
standard cells, diodes                35,785, 2,001     35,783, 2,186
====================================  ================  ================

The worst paths are the same as route-8's: the AHB channel enables into
the transmit store write pointers, ``lo_rx_data[53]`` and the event
synchronizers in ``shift``. The ECO round (round 10, ``runs/eco-10.rst``)
takes route-9 on.

Scan chains stitched after global placement
===========================================

What ran
--------

``make place`` from synthesis on the RTL of 6a0afe2 (AHB read data
registered), with ``flow/scan.tcl`` in the post-global-placement hook, then
``make check-floorplan CHAINS_EXPECTED=1`` and ``make timing`` on
``3_place.odb``. The floorplan's scan swap now leaves out the HO clock mux's
leg registers.

Tool report
-----------

::

   swap_scan_flops: cells 285305 um2 before, 334004 um2 after, 14 leg registers kept plain
   stitch_scan_chains: chain 0 on the sys tree, 564 flops
   stitch_scan_chains: chain 1 on the sys tree, 564 flops
   stitch_scan_chains: chain 2 on the sys tree, 563 flops
   stitch_scan_chains: chain 3 on the ho tree, 797 flops  (4 to 7 alike, 797 or 798)
   stitch_scan_chains: 1691 sys and 3986 HO flops in 8 chains, 14 leg registers left out

   PASS scan_flops 5677 scan flops, 14 leg registers of which 0 scan, 0 other plain flops
   PASS scan_chains 8 of 8 chains stitched, lengths 564 564 563 797 797 797 798 797

   wns_ns -4.519   tns_ns -9982.619   failing_endpoints 4966
   -4.519  17 setup ho_clk_a ho_clk_a  scan_en -> u_tx_path/u_assemble/data[8]$_DFF_PN0_/SCE
   -1.632  22 setup sys_clk  sys_clk   ahb_haddr[5] -> u_ahb_regs/ahb_hrdata[4]$_DFFE_PN0P_/D
   hold_ns 0.025 (fast corner, ideal clocks)

The same check on a database stitched before the leg registers were kept
plain fails, as it should::

   FAIL scan_chains 8 of 8 chains stitched, lengths 553 553 553 797 797 797 798 797, 5645 of 5659 scan flops in chains

What was learned
----------------

Each flop's tree is found by following the clock net from each scan clock
mux through buffers and clock gates. The 14 registers that no root reaches
are the leg registers of ``u_ho_clock_mux`` on ``ho_clk_a`` and ``ho_clk_b``;
they are marked dont_touch around ``scan_replace`` and stay plain. Rounding
the sys share (0.30 of eight chains) gives two sys chains of 846; three sys
and five HO chains keep the longest at 798. Each chain is a recursive
bisection of its tree's flops by location, walked in bands of the mean flop
spacing, and none ends on a synchronizer's first stage. The chain order is
written to ``scan_chains.txt`` beside the database, one flop a line: chain,
position, instance name, tree.

The worst paths at placement were the flow's own: in mode10g the flow leaves
``scan_en`` free, so its fan-out of 5,677 was timed against 12 ns with a
4.8 ns input budget. No sign-off mode times those paths (the functional modes
hold ``scan_en`` low, shift holds it high), and the scan ports' budgets
against both trees pair each chain's ``scan_in`` with the other tree's clock
(``scan_in[0]`` to a sys flop failed its 12 ns crossing bound by 1.36 ns after
the tree). The flow's branch of ``constraints/mode10g.sdc`` now drops the
scan ports' own paths; sign-off reads the other branch. The one real miss
was the AHB address decode into the newly registered read data (-1.63 ns),
which the RTL changes of 5e8645c and cb84469 address.

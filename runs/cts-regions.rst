Clock trees from region leaves and NAND roots
=============================================

What changed
------------

The three earlier attempts (stock tree, own trunk with balance, padding to
the latest sink) all kept the same structure: the HO pin reached the scan
mux output through 1.77 ns of fixed cells, and each channel gate drove its
registers across the whole die, up to five levels below the gate. This
attempt changes both.

* The roots are two NAND levels (RTL 78b5786). The HO mux's leg gates are
  nand3b_4 cells blocked by ``scan_mode``, and a nand3_4 merges them with a
  NAND of ``scan_clk``, so the separate scan mux goes. The sys root is a
  nand2b_4, a nand2_4 and a nand2_8 beside the ``sys_clk`` pin.
* Every clock pin now sits one cell below the tree. Free flops and SRAM
  pins are grouped behind a clkbuf_8 leaf driver (20 pins at most), and each
  clock gate is cloned over groups of its own registers (12 at most). Each
  group lies inside one of the plan's six regions (west, column gap, east,
  by row pair) and within 120 um of half perimeter.
* The tree builder runs on the two root nets, whose sinks are the leaf
  inputs, and on the nets of the HO mux leg registers, which had no tree.
* Two clkbuf_16 form the trunk: one beside the root, and one that the
  builder moves to the centre of the sinks.
* Builder nets estimated over 0.25 pF are split, the leaf stage is balanced
  in two passes with single clkbuf_8 cells, and the scan feed of the earlier
  tree is delayed so both trees meet in shift.

Tool lines (cts-11, variant r8)
-------------------------------

::

   build_clock_leaves: sys root, 130 leaf drivers over 987 free pins, 8 gates with 132 clones
   build_clock_leaves: ho root, 101 leaf drivers over 458 free pins, 12 gates with 418 clones
   split_heavy_clock_nets: 14 nets over 0.25 pF, 28 clkbuf_16 added
   balance_clock_leaves: pass 2, ho tree, latest leaf pin 5.538 ns, 386 of 531 leaf drivers padded with 467 clkbuf_8
   align_scan_feeds: mean arrival in shift 5.832 ns sys, 6.349 ns HO, 2 clkbuf_8 on the sys feed
   FAIL mode10g sys insertion max 4.807 ns ... root output at 0.333 ns, its leaf driver's input at 4.304 ns
   PASS mode10g sys skew 0.403 ns (4.404 to 4.807 ns, SRAM pins included)
   FAIL mode10g ho insertion max 5.535 ns ... root output at 0.436 ns, its leaf driver's input at 5.027 ns
   PASS mode10g ho skew 0.448 ns (5.087 to 5.535 ns, SRAM pins included)

Deepest branch by stage
-----------------------

At ss_100C_1v60 with placement parasitics, from ``scripts/check_clock_tree.tcl``:

=====================  ============  =====================  ==========  =========
Run, tree              Pin to root   Root to leaf driver    Leaf stage  Insertion
=====================  ============  =====================  ==========  =========
cts-7 (604ea9b) sys    1.33          4.02 with the leaf     -           5.35
cts-7 (604ea9b) HO     1.77          4.63 with the leaf     -           6.40
cts-9 sys              1.70          2.73                   0.55        4.99
cts-9 HO               2.34          3.32                   0.51        6.17
cts-10 sys             0.89          3.21                   0.55        4.65
cts-10 HO              1.31          3.89                   0.51        5.71
cts-11 sys             0.33          3.97                   0.50        4.81
cts-11 HO              0.44          4.59                   0.51        5.54
=====================  ============  =====================  ==========  =========

In cts-9 each root's NAND drove the wire to the builder's first buffer
itself, 0.30 pF with a 1.25 ns slew. A single trunk buffer beside the root
did not help much (cts-10), since the builder moves the driver of each net
it is given to the centre of that net's sinks. The second buffer keeps the
first one beside the root, and the roots now take 0.33 and 0.44 ns.

Cause of what is left
---------------------

The tree between the root and the leaves takes 4.0 ns (sys) and 4.6 ns (HO).
Both trees span the die: each SRAM has its write port on one edge and its
read port on the other, so sys registers stand on both sides of the array
as well as in the column gap, and the HO tree reaches from the east edge to
the gap. The picture ``cts-11-clock.png`` shows both trees over the
floorplan, sys in blue and HO in red, the darker lines from buffer to
buffer. The builder's paths have five or six clkbuf_16 levels of 0.35 to
0.85 ns each at the slow corner, with 0.1 to 0.6 pF of wire each. The balance
then brings every leaf to within 0.4 ns of the latest, with 232 (sys) and
1,807 (HO) single clkbuf_8 cells.

The floor is set by distance. At 0.215 fF/um on met3 a clkbuf_16 spends
about 0.5 ns per millimetre of wire it drives at ss, on top of about 0.2 ns
of its own. The HO tree's far sinks lie about 2.8 mm from its pin in
Manhattan distance, and the sys tree's about 2.2 mm. A tree that meets 3.5 ns would need the
sys and HO logic each on one side of the array, which the two-port SRAMs do
not allow without a new floorplan.

Not checked
-----------

Fewer builder levels (larger leaf groups, other cluster sizes) and a
balance by buffer size instead of padding were not tried. The numbers above
use placement parasitics. The figures after routing are in the route and
sign-off records of the same variant.

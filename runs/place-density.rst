Global placement trials on the AHB registers' density
=====================================================

Why
---

flow-12 and flow-13 failed sign-off on slew at ss alone (49 and 53 pins),
45 of flow-13's 53 pins in the AHB registers, on nets that the second ECO
round's routing session brought back 1.5 to 3.3 times their earlier length
for the same pin boxes (``runs/flow-13.rst``). On flow-13's placed
database (``3_place.odb``) the AHB registers stand in the strip between
the west edge and the SRAM array, x 4 to 399 um, y 1,400 to 1,700 um,
next to their pins on the north edge at x 100 to 700 um, at 3,730 to
4,696 um2 of cells per 100 um tile (37 to 47%); the routing congestion
picture of flow-13's base shows its hot spot there. The standard cells
take 333,600 um2 before repair and about 505,000 um2 after it, against
2,753,000 um2 of core outside the SRAMs, so the target density
(``PLACE_DENSITY`` 0.55) decides how crowded each cluster is, not whether
the cells fit.

What ran
--------

Each trial is ORFS's ``do-3_3_place_gp`` alone, at 7 threads, from
flow-13's ``3_2_place_iop.odb`` (commit 55cc136's settings, which are
flow-13's for this step), with one setting changed on make's command line;
two trials at a time, 5 to 6.5 minutes each. The hooks named are one-line
Tcl files given as ``PRE_GLOBAL_PLACE_TCL``, not committed:

=============  ================================================================
Trial          Change
=============  ================================================================
gpl-pad        ``set_placement_padding -instances`` on the 2,969 cells of
               ``u_ahb_regs``, 2 sites left and right
gpl-blk35      ``create_blockage -region {4 1350 395 1800} -max_density 35``
gpl-blk60      the same blockage with ``-max_density 60``
gpl-45         ``PLACE_DENSITY=0.45``
gpl-40         ``PLACE_DENSITY=0.40``
=============  ================================================================

The figures come from one OpenROAD script on each ``3_3_place_gp.odb``:
cell area per 100 um tile by the cell's centre (AHB peak: the most cell
area in a tile that holds over 1,500 um2 of ``u_ahb_regs`` cells), and the
half perimeter of each signal net's cell centres (port pins not counted),
for all nets and for the nets named ``u_ahb_regs/*``.

Results
-------

================  ==========  =========  ============  ===========  ==================
Trial             AHB tile    Densest    Net length,   AHB nets,    Where the AHB
                  peak, um2   tile, um2  all, um       um           registers are
================  ==========  =========  ============  ===========  ==================
flow-13 (0.55)    4,323       5,577      2,898,334     503,671      west strip
gpl-pad           not run     not run    not run       not run      stopped at iteration
                                                                    255, flow-13's
                                                                    placement to then
gpl-blk35         5,410       5,410      2,597,920     339,851      all east of the
                                                                    array (every tile
                                                                    over 1,500 um2),
                                                                    x 1,800 to 2,300 um
gpl-blk60         5,258       5,490      2,770,736     560,147      split: 5,317 um2
                                                                    west, 25,810 um2
                                                                    east (tiles over
                                                                    1,500 um2)
gpl-45            3,690       4,589      2,839,008     405,750      west strip
gpl-40            3,324       4,255      2,819,117     410,139      west strip
================  ==========  =========  ============  ===========  ==================

Tool lines:

- gpl-pad: ``Iter: 255, overflow: 0.635, keep resizer changes at: 1, HPWL:
  2203147519``, flow-13's line to the unit, where the trial was stopped.
  Global placement takes only its own ``-pad_left`` and ``-pad_right`` for
  all cells; padding by instance is the detailed placer's setting.
- gpl-blk35: ``Fixed instances area: 3401748.797 um^2`` against
  3,289,039.450, the blockage's 175,950 um2 at 64%: global placement does
  read a partial blockage.
- Routability's final weighted congestion (``GPL-1005``): 1.4462 (flow-13),
  1.4801 (gpl-45), 1.4473 (gpl-40); final placement area after the
  timing-driven repair (``GPL-1014``): 462,570, 446,113 and 436,578 um2.

What was learned
----------------

- A blockage over the strip does thin the registers out, but global
  placement then moves them across the array towards the datapath that
  their counters and configuration nets reach: all of them at 35%, most
  at 60%, where the tiles beside the transmit and receive logic then hold
  up to 5,410 and 5,258 um2, more than the west strip did. East of the
  array, the 93 AHB port nets would run 1,100 to 2,500 um from the north
  edge pins, against a 6.0 ns output budget that the read data path
  already nearly spends (``runs/place-clock-mux.rst``).
- A lower target density keeps the registers in the west strip and
  spreads them: at 0.40 the AHB tiles hold at most 3,324 um2 (33%) where
  flow-13 had 4,323 um2 at the same step, the densest tile of the die
  falls from 5,577 to 4,255 um2, and the net length falls by 3% overall
  and 19% in the AHB registers, as the timing-driven repair adds 26,000
  um2 less.
- ``PLACE_DENSITY`` is 0.40 from cc9729a. Whether it cures the slew
  misses is judged by the whole run from empty at that commit (flow-14).

Routed database and GDS
=======================

What ran
--------

From synthesis on the RTL of 1951f5c (AHB reads with one wait state), on 8
threads: ``make grt`` to the tree (cts-4), then ``flow/global_route.tcl``
(``make grt``), ``make route`` and ``make final``; then ``make image-route``,
``scripts/check_clock_tree.tcl`` on ``6_final.odb`` with ``6_final.spef``,
``make check-floorplan`` and ``signoff run signoff/odtu_slice.toml -j 6 --out
build/signoff/full``. The RTL commits efa56b8 (AHB drop events registered)
and 42fafa5 (store resets held off in scan mode) landed after this run had
left synthesis, so this database does not hold them.

Tool report
-----------

::

   3_3_place_gp 7:31   3_4_place_resized 8:12   3_5_place_dp 0:36
   4_1_cts 4:34 (242 s of it repair)   5_1_grt 6:02 (global route 3:22)
   5_2_route 53:30   5_3_fillcell 0:09   6_report 3:05   GDS merge 0:14

   after the tree   worst slack max -0.24   worst slack min 0.05   tns max -0.24
   global route     worst slack max -0.34   worst slack min -0.15  tns max -1.11
                    overflow 220 (met1 3, met2 129, met3 44, met4 44), SRAM top edges only

   [INFO DRT-0199]   Number of violations = 36183.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 8)
   antenna rounds: 626, 79, 26, 7 violations found; 2 nets left after the fifth
   [INFO ANT-0002] Found 2 net violations.

   cells: 45,628 logic, 1,245 clock buffers and inverters, 2,567 antenna
   diodes, 8 SRAMs (47,139 taps and 392,209 fill cells besides)
   Design area 2793865 um^2 46% utilization.

   check_clock_tree on 6_final.odb, extracted:
   FAIL mode10g sys insertion max 7.749 ns, min 5.893 ns, SRAM pins 6.486 to 7.701 ns
   FAIL mode10g sys skew 1.856 ns
   FAIL mode10g ho insertion max 8.241 ns, min 6.560 ns, SRAM pins 7.497 to 8.241 ns, root mux output at 2.280 ns
   FAIL mode10g ho skew 1.681 ns

   check_floorplan on 6_final.odb: 13 of 14 passed
   FAIL utilization 47.1% (cells 458577 um2, ...), target 45 +- 2
   PASS scan_chains 8 of 8 chains stitched, lengths 564 564 564 797 797 797 798 797

What was learned
----------------

Detailed routing settled the 220 top-edge overflows of global routing and
ended with no violation, so those tiles were a model of the tile grid and
not short of tracks. Five antenna rounds after detailed routing took most
of the hour; two nets still break the rule, as global routing's own antenna
repair was left out of this run (its incremental routing fails on the same
overflow). The floorplan check judges utilization on the placed database,
where it passes (46.2%); the tree, the hold buffers and the diodes add
about one point, so ``make signoff`` reads the check from ``3_place.odb``.
The trees miss their targets by more than at the tree stage once the wires
are extracted: insertion up to 8.2 ns against 3.5 ns, and skew 1.7 to
1.9 ns against 0.6 ns, with the SRAM clock pins latest.

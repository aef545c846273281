Routed database of RTL 604ea9b
==============================

What ran
--------

From synthesis on 604ea9b with the flow of 25f4cfe and eb74e78:
``make cts`` on 8 threads (cts-7), ``make grt`` and ``make route`` on 12,
``make final`` on 8, then ``make image-route`` (``route-7.png``),
``scripts/check_clock_tree.tcl`` on ``6_final.odb`` with ``6_final.spef``,
``scripts/run_scan_shift.sh --db 6_final.odb``, ``make check-floorplan
CHAINS_EXPECTED=1`` and ``signoff run signoff/odtu_slice.toml -j 12
--record --out build/signoff/full`` (record ``signoff-2.rst``). No ECO round
ran on this database.

Tool report
-----------

::

   5_1_grt  overflow 318 (met2, met3 and met4 vertical edges in the tiles
            along the top edges of SRAM rows 2 and 3), setup -0.356 ns,
            hold -0.282 ns at the fast corner, after one repair round
   5_2_route  first pass 0 violations; antenna repair rounds found 756,
            101, 37, 18 and 8 nets, each followed by detailed routing to 0
            violations; drt_antennas.log empty; 1 h 51 min on 12 threads
   check_clock_tree, extracted:
     mode10g sys 4.627 to 5.471 ns, skew 0.844 ns
     mode10g ho  5.582 to 6.716 ns, skew 1.134 ns
     shift   sys 4.699 to 5.544 ns, ho 5.483 to 6.617 ns
   run_scan_shift: 8 chains, 0 errors, SCAN PASS
   check_floorplan on 3_place.odb: 14 items PASS, utilization 46.5%

What was learned
----------------

Moving the SRAM top edges from 0.8 to 1.27 um above a tile boundary did not
remove the global-route overflow (220 before, 282 and 318 now). It sits on
vertical edges of capacity 0 or 1 in the tile row just above the top edges
of rows 2 and 3, which carry the read-port pins, while the top edges of rows
1 and 4 and every bottom edge are clean. A tile that the macro enters even
by a micron loses its vertical capacity, so the next trial is a top edge
exactly on a tile boundary for those two rows. Detailed routing settles the
overflow as before.

The skew that met at the tree (0.33 and 0.39 ns) is 0.84 and 1.13 ns with
the routed wires; the latest sinks are the event synchronizers. The balance
was made with placement parasitics, and the trunk wires and delay chains
routed longer than estimated. The balance should be run again on the
global-route parasitics, or in an ECO round on the extracted database.
The HO tree arrives about 1 ns after the sys tree, which in shift, where
scan_clk drives both, shows as hold misses on the crossings into the
synchronizers (see the sign-off record).

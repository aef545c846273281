ECO rounds on route-8
=====================

What ran
--------

``make eco`` on the routed database of variant r8 (route-8), in the form
of ``flow/eco.tcl`` at 07ae639 and later: repair sessions that route
nothing, then one routing session. The first session reads sign-off's SPEF
of route-8 (signoff-3), so that its timing before repair equals sign-off's
(-0.910 ns setup, 39 endpoints). Sign-off judged eco-8c with
``signoff run -D variant=eco8c --only slack,clocks,electrical,antenna,placement,routing``
(signoff-5), and eco-8f, the last round, with a whole ``signoff run -D variant=eco8f``
(signoff-6, without ``--record``). ``scripts/check_clock_tree.tcl``
measured the trees of both (clock-eco8c, clock-eco8f).

Repair sessions (eco-8c)
------------------------

::

   mode10g  eco_clock_leaves: 570 gates, 259 clones added; 837 clkbuf_8 leaves, 16 made clkbuf_16
            eco_antenna_buffers: 4 SRAM pins over the antenna limit, each behind a buf_4
            repair_design: 120 buffers in 272 nets, 154 cells resized (418 slew violations)
            repair_timing -setup: -0.731 to +0.012 ns in session (19 resized, 3 cloned)
            repair_timing -hold: 3 buffers; 389 cells added in all
   shift    hold -0.049 ns before, 34 hold buffers
   mode2g5  no hold violation

Routing session (eco-8c, incremental)
-------------------------------------

::

   603 cells changed, 4,566 with their neighbours within 3 um, 9,602 nets rerouted
   global route of those nets: 28 overflowed edges (the kept wires take capacity)
   detailed route: 26,897, 7,134, 6,206, 1,260, 92, 22, 22, 0 violations
   antenna rounds: 116, 18, 2, 1, 0 nets
   1 h 39 min on 6 threads, beside a full reroute (eco-8b) and, for 45 min,
   a stale first session of a restarted trial

Sign-off of eco-8c against route-8
----------------------------------

====================================  ===================  ===================
Figure                                route-8 (signoff-4)  eco-8c (signoff-5)
====================================  ===================  ===================
antenna nets                          4                    0 (pass)
clock pins over 150 ps at tt          1,149 (185.6 ps)     38 (153.8 ps)
HO port skew (limit 0.5 ns)           0.453 ns             0.510 ns (1 register)
worst setup, ss (ns)                  -0.910 (39)          -2.133 (63)
worst output setup, ss (ns)           -0.130 (1)           -5.437 (9)
worst hold, shift, ff (ns)            -0.071 (4)           -0.056 (5)
slew pins over 0.75 ns at ss          194 (1.63 ns)        667 (6.81 ns)
capacitance pins over at ss           0                    38 (365 fF)
routing rules and shorts              pass                 1,044 met3 minimum area, 1 NS metal, 2 shorts
insertion sys / HO (ns)               4.50 / 5.57          4.37 / 5.62
skew sys / HO (ns)                    0.49 / 0.67          0.46 / 0.71
====================================  ===================  ===================

The clock changes did what they were for: the gate clones and the larger
leaf drivers took the clock pins over 150 ps at tt from 1,149 to 38, and
the SRAM-pin buffers with four antenna rounds left no antenna net. The
data side got worse, and the cause is in the repair, not in the router:
the first session read the SPEF alone, so repair took wire-load models for
every net it made (EST-0027 in the log). It inserted long-wire buffers whose
new nets span about 1,070 um (``wire25235``, ``wire25226``), saw them as
light, and routed they load their drivers with 312 to 365 fF against an
81 fF limit. The setup misses (event synchronizer into the AHB counters,
-2.13 ns) and the output misses (``lo_rx_data``, -5.44 ns) run through such
nets. Setup repair's +0.012 ns in session rested on the same estimate.

Placement estimates do not serve instead. Read before the SPEF, so that
the SPEF holds the routed nets, they gave the session's timing of eco-8c
as -5.354 ns before repair (sign-off -5.437 ns on the same output path),
but ``repair_design`` then stopped on EST-0104 (inconsistent parasitics
state); read after it, the same stop; read alone, they put route-8's worst
setup path at +0.25 ns against -0.91 ns routed, so setup repair would see
nothing (trial eco-8e). The round therefore keeps the SPEF with wire-load
models for new nets, and leaves design repair out of its default steps.

The routing check failed on 1,044 met3 minimum-area violations. Sign-off
notes that no wire has a patch: the routing session extracted its
parasitics before writing the database, and extraction drops the router's
patches. The session now writes the database first. The two shorts are
the probe cell's met4 and met5 shapes (below).

Round eco-8f
------------

The round from route-8 with the SPEF and the steps ``clock antenna setup
hold``:

::

   mode10g  259 gate clones, 16 clkbuf_16 leaves, 4 SRAM-pin buffers;
            setup -0.910 to -0.149 ns in session (32 resized, 3 cloned), 3 hold buffers;
            269 cells added
   shift    33 hold buffers
   mode2g5  no hold violation
   routing  338 cells changed, 2,956 with their neighbours, 6,328 nets rerouted;
            detailed route to 0 violations, antenna rounds 66, 8, 2, 0 nets;
            54 min on 10 threads

====================================  ===================  ===================
Figure                                route-8 (signoff-4)  eco-8f (signoff-6)
====================================  ===================  ===================
antenna nets                          4                    0 (pass)
clock pins over 150 ps at tt          1,149 (185.6 ps)     38 (161.8 ps)
port skew                             pass                 pass
worst setup, ss (ns)                  -0.910 (39)          -0.433 (20)
worst output setup, ss (ns)           -0.130 (1)           pass
worst hold, shift, ff (ns)            -0.071 (4)           -0.044 (3)
slew pins over 0.75 ns at ss          194 (1.63 ns)        355 (1.62 ns)
capacitance pins over at ss           0                    0
DRC, LVS, routing, IR, gatesim        pass                 pass (IR 0.57%)
insertion sys / HO (ns)               4.50 / 5.57          4.51 / 5.59
skew sys / HO (ns)                    0.49 / 0.67          0.50 / 0.68
scan shift, 8 chains                  0 errors             0 errors
====================================  ===================  ===================

Sign-off's verdict on eco-8f is SIGNOFF FAIL with 26 checks passed: slack,
clocks and electrical are open, and the record check fails because the run
compares its figures with ``runs/signoff.csv``, which holds route-8's
(setup -0.433 ns against the recorded -0.910 ns). The run was made without
``--record``.

The setup misses left are the same AHB channel-enable paths into the
transmit store write pointers, now 20 endpoints at -0.43 ns; the hold
misses are three Gray pointer bits into their synchronizers in ``shift``,
where both trees take ``scan_clk``. Without design repair the slew pins
grew from 194 to 355, with the same worst pin (a diode on tx channel 1
``fill[12]``): the added cells and their wires load nets that were near
the limit. The in-session extraction of the routing session read setup
+1.96 ns and hold -0.45 ns, as in eco-8c, and does not agree with
sign-off's; only sign-off's figures are used.

The routed picture of eco-8f is ``runs/eco-8f.png`` (``make image-route
VARIANT=eco8f``).

Trials
------

- eco-8a: the first routing session stopped on DRT-0352 in its first
  antenna round. ``repair_antennas`` reroutes its nets globally without
  accepting overflow, which marks their guides congested. The session now
  writes its database after the first detailed route, and a global route
  that accepts overflow renews the guides before each antenna round. Its
  first detailed route reached 0 violations in about 35 minutes.
- eco-8b: the same repair routed in full (every signal net, global route
  with no overflow). Detailed routing and three antenna rounds reached 0
  violations and 0 antenna nets in 2 h 20 min, and the session's own
  extraction read setup -1.915 ns and hold -0.140 ns. It then stopped
  before writing its database, as ``flow/eco.tcl`` was edited while it ran.
- In eco-8c setup repair turned a buf_6 into a ``probec_p_8``, a probe cell
  on the platform's excluded list, whose met5 shapes left its supply pin
  unconnected; the stock final report stopped on PSM-0069 and the GDS was
  written by ``do-gds`` alone. The sessions now exclude the platform's
  cells, and a ``dontuse`` repair step swaps any such cell for the allowed
  cell of the same function and width (``buf_8``).
- The first eco-8c start passed ``ECO_ROUTE`` on make's command line, which
  reached every session and made the first one route. The make variables
  are now ``ECO_FROM`` and ``ECO_ROUTING``.
- eco-8d, a second round on eco-8c (``dontuse design setup hold``), stopped
  in its first session: the swap step's call that makes the library's
  equivalence classes was given every library at once (a type error). The
  call was then dropped, which left ``find_equiv_cells`` to crash
  (signal 11) before any repair; it now takes the cell's own library. The
  step was run alone on eco-8c's database afterwards and swapped its
  ``probec_p_8`` for ``buf_8``; no ECO round has run it.
- eco-8e: the round from route-8 with placement estimates, stopped twice on
  EST-0104 as above.
- eco-8f: the round from route-8 with the SPEF and the steps ``clock
  antenna setup hold``: the same clock and SRAM-pin changes, setup repair
  from -0.910 to -0.149 ns in session (32 resized, 3 cloned), 3 hold
  buffers, 269 cells added in mode10g; then the shift and mode2g5 hold
  sessions and the incremental routing session.

Closure steps in the flow, first run to the guides (flow-10)
============================================================

Why
---

eco-17a passes sign-off (signoff-10), but it was made by eight ECO rounds
on route-9 whose steps changed from round to round, so no committed script
is known to rebuild it, and ``make signoff`` with eight rounds runs for over
eight hours. The machine that held eco-17a was then replaced, and
``build/`` went with it. The closure steps that each run needs therefore
move into the flow stage where their cause arises, and the ECO stage keeps
only the last violations, in at most two rounds.

What changed (1628dff)
----------------------

- The ECO script's step procedures are one library,
  ``flow/repair_steps.tcl``, sourced by the ECO session and by the flow's
  stages; their goals are flow settings (``flow/config.mk``, Closure steps),
  read by both.
- Clock stage, on a global route (``flow/leaf_balance.tcl``, database
  ``4_3_clock``): gate clones over eight registers or over the leaf slew are
  split, leaf drivers of 20 pins or over the leaf slew become clkbuf_16
  (eco-9c), and a clock net over the slew goal behind a clkbuf gets a
  clkbuf_16 clone beside its driver for the loads beyond the widest gap
  (eco-13a, the HO trunk net of 2,340 um). The leaf balance follows, so it
  sees the leaves as they will be routed.
- Global routing stage (``flow/global_route.tcl``, ``4_4_grt_repair``): a
  driver on a failing path whose output is over 0.5 ns into a net of
  several loads goes behind a buf_16 (eco-10a), and weak drivers of nets
  over the slew goal are sized up or buffered (signoff-8), ahead of the
  stage's design, setup and hold repair.
- The three sign-off modes are repaired on the tree's estimates
  (``4_2_modes``) and again on the global route (``4_5_grt_modes``).
- Antenna plan (``flow/antenna_plan.tcl``, ``5_1_grt``): SRAM inputs over
  the antenna limit on the guides go behind a buf_4, and
  ``repair_antennas`` plans diodes with a 30% ratio margin; detailed
  routing keeps one repair round (route-9 ran five, on 719, 84, 22, 6 and 5
  nets).
- Global-route layer adjustments 0.45, 0.35, 0.15 and 0.1 on met1 to met4
  (0.2, 0.15, 0.1 and 0.1 before), meant to leave the detailed router room
  on the crowded lower layers. Taken back after the first run (below).
- Each session from the tree to the guides writes a database of its own,
  where the mode pass and the leaf balance had written the tree's database
  in place; ``NUM_CORES`` is 14 for every stage.
- ``make signoff`` runs two ECO rounds.

What ran
--------

``make place`` and ``make cts`` with ``NUM_CORES=14`` from an empty
``build/`` (variant base, commit b93c62a's flow for those stages, which
1628dff does not change): placement in about 10 minutes, the tree in 2.
Then ``make grt NUM_CORES=14`` on 1628dff.

``make grt`` on 1628dff:

- the mode pass on the tree's estimates (``4_2_modes``), about 6 minutes:
  ``mode2g5`` hold -0.012 ns before and +0.051 ns after repair, setup
  +0.989 ns; ``shift`` hold -0.120 ns before and +0.050 ns after, setup
  +4.558 ns; ``mode10g`` setup 0.000 ns and hold +0.051 ns, no repair
  needed;
- the clock stage's first global route, at the new layer adjustments:
  met1 and met2 lost 48.7% and 38.4% of their tracks, and the router was
  still in its extra iterations against overflow (20 of 30) after about
  10 minutes. Every later session routes globally at least once, so the
  adjustments were taken back to route-9's and the run stopped there.

The clock stage and everything after it then ran again, one session at a
time as the recipe runs them, with the adjustments of route-9.

Clock stage (``4_3_clock``, 1 min 48 s on the tree's database after the
mode pass, no overflow in its global routes):

::

   eco_clock_leaves: 570 gates, 277 clones added; 794 clkbuf_8 leaves, 26 made clkbuf_16
   eco_trunk_clones: clknet_4_9_0_clock_trunk_ho_out_split_0_out (5 loads, 0.696 ns) split, 4 loads behind ..._eco_0
   eco_trunk_clones: clknet_4_13_0_clock_trunk_ho_out_split_0_out (5 loads, 0.802 ns) split, 4 loads behind ..._eco_0
   global route: Total 2596271 511780 19.71% 0 / 0 / 0
   balance_clock_leaves: pass 1, sys tree, latest leaf pin 4.769 ns, 28 of 301 leaf drivers padded with 28 clkbuf_8
   balance_clock_leaves: pass 1, ho tree, latest leaf pin 5.457 ns, 155 of 777 leaf drivers padded with 162 clkbuf_8

The trunk step found on the global route the HO trunk net that eco-13a's
sign-off had read at 0.88 ns (0.80 ns here), and a second one at 0.70 ns,
and cloned both drivers in the clock stage.

Global routing stage (``4_4_grt_repair``): setup -0.35 ns and hold
+0.04 ns on the first global route; the isolate step found 3 failing
paths and isolated no driver, and the drive step sized 66 drivers and put
15 behind a buf_16 of the 152 nets over 0.65 ns. repair_design then
stopped on EST-0104 (inconsistent parasitics state), and again with a
legalization and a new global route between the steps and the repair.
The driver steps now run in a session of their own
(``flow/grt_drivers.tcl``, ``4_4_grt_drivers``), as the leaf balance
already did for the same error. That form was started from the clock
stage's database: the driver session ended with the same step lines and
no overflow (about 10 minutes, most of it in the global route's extra
iterations), and the global routing stage's repair_design was running
past the point where it had stopped when this record was written. Nothing
after that, no detailed routing and no stage time of ``make signoff``
come from it yet.

The rest of ``make grt``, one session at a time as the recipe runs them
(driver session to antenna plan, about 35 minutes on 14 threads, 15:14 to
15:48):

::

   4_4_grt_repair   setup +0.01 ns, hold +0.05 ns, tns 0.00 (mode10g, global route), no overflow
   4_5_grt_modes    mode10g  setup +0.023, hold +0.055 ns
                    mode2g5  setup +0.083 -> +0.072, hold +0.050 -> +0.055 ns
                    shift    setup +4.526, hold -0.007 -> +0.010 ns
   5_1_grt          eco_antenna_buffers: 18 SRAM pins over the antenna limit, each behind a buf_4
                    repair_antennas: 1,189 violations found first; 860, 445, 237 and 171 diodes
                    and 3 jumpers in its rounds; 1 net left by check_antennas
                    global route Total 2596232 509165 19.61% 0 / 0 / 0
                    setup 0.00 ns, hold +0.05 ns (mode10g)

So ``make grt`` runs through on the committed scripts (613c058 with the
later clean-up 3cb4844, which changes no step), with every mode met on
the global route and no overflow. Detailed routing was not started: the
session had too little time left for it. The placement picture is
``runs/flow-10-place.png`` (``make image`` on ``3_place``).

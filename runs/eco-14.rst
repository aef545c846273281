ECO rounds 14 and 15 on eco-13a
===============================

eco-13a (``runs/eco-11.rst``) is the best database so far: its whole
sign-off run signoff-9 is SIGNOFF OPEN with electrical alone open, 68 pins
over the 0.75 ns slew limit at ss on 11 nets. Each net was read on
signoff-9's SPEF, with the SRAM outlines of route-9's floorplan (two
columns at x = 399 to 1,082 um and 1,142 to 1,825 um, four rows, the rx
stores 0 and 2 with a channel of 80 um between them at y = 1,518 to
1,598 um):

- ``eco_slew_96_out`` and ``eco_slew_160_out``: round 13's repeaters
  (buf_8) stood in the channel between rx stores 0 and 2 on the straight
  line to their inputs 500 um west in the AHB registers; the channel's
  horizontal tracks are taken, and their nets came back 2,098 and
  2,062 um long, round rx store 0 by the channel under it or over rx
  store 2 (far inputs at 1.64 ns).
- ``u_ahb_regs/net22612`` and ``net23979``: buf_16 to inputs 1,070 um west
  along the same channel, 1,986 and 2,026 um of wire.
- the HO trunk net ``clknet_4_13_0_clock_trunk_ho_out_split_0_out``: a
  clkbuf_16 at (1,395, 2,024) into a leaf at x = 301 um, a balance buffer
  at 1,089 um and two leaves and a load cell at 1,828 to 1,923 um, 2,345 um
  of wire, 0.81 ns at the driver and 0.88 ns at the far leaf. No ECO step
  touched clock nets other than leaves and gates.
- weak drivers: ``u_ahb_regs/data_select[6]`` (sdfrbp_2, 0.91 ns),
  ``slot_count[1]`` (sdfrbp_1), ``_4693_`` (a22o_1), the ``nor4b_1`` of
  ``u_rx_path/gen_channel[1].u_justify`` into the buf_16 put after it.

Trial eco-14a had stopped on DRT-1231 at
``gen_event_sync[26].u_event_sync/dst_primed[1]``'s ``RESET_B``. That
register, its nets and every cell within 10 um of it are the same in
eco-13a and in eco-14a's repaired database (read by script), so the pin
lost its access to the wires kept round it, not to a new cell.

Round 14 (d092bd8)
------------------

- The slew step puts its repeaters along the routed wire
  (``route_repeaters``): the wire is read as a graph of its points, split
  where one path starts on another and joined where two paths meet on a
  pin shape within 2 um; the repeaters stand evenly by length on the path
  from the driver to the far input, one a step (600 um) at most, and each
  input goes behind the last repeater before the point where its branch
  leaves that path. A net whose wire reaches its far input within a step
  takes the straight line as before.
- The drive step leaves buf_8 and stronger to the slew step: in the first
  start of the round it made ``eco_slew_96`` and ``eco_slew_160`` buf_16,
  which left their nets stale for the slew step, with 2,000 um of wire
  still behind them. That start was stopped after its first session.
- A trunk step: a clock net with an input over the goal behind a clkbuf
  gets the largest clkbuf and, if still over, a clone of it beside it on
  the same input net for part of its loads, on a net of the same
  non-default rule.
- The routing session runs again, from the same repaired database, when it
  stops on DRT-1231; the nets of each cell that the stopped logs name go
  with the round's. This is the remedy that sign-off's notes give for the
  same stop.

::

   make eco ECO_VARIANT=eco14b ECO_FROM=.../eco13a/6_final.odb \
     ECO_SPEF_DIR=build/signoff/eco13a/parasitics NUM_CORES=12

   mode10g  before: setup +0.033 ns, hold +0.054 ns (signoff-9's SPEF)
            drive: 27 nets over 0.65 ns; 2 drivers sized up, 7 behind a buf_16
            slew: 20 nets over 0.65 ns; 23 repeaters along 13 wires
              (u_ahb_regs/net23979 and eco_slew_96_out: 3 each over 2,027 and
              2,096 um), u_ahb_regs/net22612 left for its setup slack (0.953 ns)
            trunk: 8 clock nets over 0.65 ns, 2 clones (the HO trunk nets
              clknet_4_13_0 and clknet_4_9_0 of the HO trunk split 0)
            clock: 2 gate clones; 50 cells added
   shift    hold -0.364 ns before (the trunk clones move the HO leaves
            against the sys tree under scan_clk), +0.053 ns after 5 buffers
   mode2g5  no hold buffer
   routing  65 cells changed, 320 with their neighbours, 85 rewired in place;
            137 long nets of neighbours kept; 123 detoured nets; the first
            session stopped on DRT-1231 at the same RESET_B pin; the second,
            with that register's 5 nets, routed 763 nets to 0 violations,
            antenna rounds 0; 41 min for the round on 12 threads

Sign-off of eco-14b, ``--only parasitics,slack,electrical,clocks --out
build/signoff/eco14b``: slack passes in every mode and corner (setup
+0.038 ns, hold +0.032 ns); 69 slew pins at ss, 26 at tt, 5 at ff, worst
1.944 ns; one capacitance pin (``u_ahb_regs/_4239_``, and2_1, 129.5 fF
against 98.9 fF); clocks fails on clock slew at tt, 10 pins at 151.8 ps.

The nets of eco-13a's list are gone but two: the repeaters along the wire
mended ``eco_slew_96_out``, ``eco_slew_160_out`` and ``net23979``, and the
drive step the weak drivers. ``net22612`` was left for its slack, and the
trunk clone took the two nearest loads (an even cut by count of the five
along x), so that the original net kept the loads at 301, 1,089 and
1,828 um. The rest are new, and come from the reroute: of the nets both
databases have, 14 came back over 100 um longer (3,487 um in all) and 17
over 100 um shorter (12,075 um). The longer ones are short nets in the
AHB registers, routed again as neighbours of changed cells:
``u_ahb_regs/_1881_`` 75 um to 527 um (its and2_1 at 1.94 ns and over
its capacitance limit), ``data_select[8]`` 220 to 723 um, ``counter[372]``
114 to 263 um, and a clock leaf 214 to 324 um. The only overflowed edge
of the session's global route lies there too (276, 1,587 um).

Round 15 (4249bc2)
------------------

- The trunk clone takes the loads beyond the widest gap along the longer
  side of their box, not half of them by count.
- An input whose own nearest point of the wire lies on a part that the
  driver's part does not reach within 2 um takes the nearest point that
  the driver's wire does reach (up to 20 um off). ``u_ahb_regs/net22612``
  had fallen back to one straight-line repeater in the rx channel in the
  first start of the round, which was stopped before routing.
- An unchanged neighbour's nets keep their wires from 100 um (300 um
  before), as eco-14b's reroute had made the neighbours' AHB nets of 114
  to 296 um 50 to 230% longer; a pin that a kept wire leaves without
  access point is left to the routing session's next try, now up to four.
- Repeaters down to 0.8 ns of setup slack, as they now take the wire's
  place (``net22612``: 0.953 ns on eco-13a, 0.895 ns on eco-14b, so that
  a start with 0.9 ns left it too and was stopped in its first session).

::

   make eco ECO_VARIANT=eco15a ECO_FROM=.../eco14b/6_final.odb \
     ECO_SPEF_DIR=build/signoff/eco14b/parasitics NUM_CORES=12

   mode10g  before: setup +0.038 ns, hold +0.055 ns
            drive: 15 nets over 0.65 ns; 1 driver sized up, 6 behind a buf_16
              (data_select[8], counter[115], counter[372], counter[373], the
              and2_1 _4239_, an o22ai_2)
            slew: 9 nets over 0.65 ns; 13 repeaters along 6 wires
              (u_ahb_regs/net22612 1,978 um and net22915 1,851 um: 3 each)
            trunk: the HO trunk net's clkbuf_16 cloned again for two of its
              three loads; clock: 1 gate clone, 1 leaf made clkbuf_16;
            19 cells added
   shift    hold +0.034 ns before, 3 buffers; mode2g5 none
   routing  40 cells changed, 212 with their neighbours, 54 rewired in place;
            210 long nets of neighbours kept; 133 detoured nets; 402 nets in
            all; global route without overflow; detailed route 0
            violations in one session; 1 antenna round; 25 min on 12 threads

Sign-off of eco-15a, ``--only parasitics,slack,electrical,clocks --out
build/signoff/eco15a`` (7 min):

====================================  ===================  ===================
Figure                                eco-14b              eco-15a
====================================  ===================  ===================
setup, every mode at ss (ns)          +0.038               +0.042
hold, every mode at ss and ff (ns)    +0.032               -0.028 (shift at ff, 9)
clock checks                          10 pins 151.8 ps tt  every item passes
slew pins over 0.75 ns at ss          69 (1.944 ns)        2 on one net (0.7514 ns)
slew pins at tt / ff                  26 / 5               0 / 0
capacitance pins over at ss           1                    0
====================================  ===================  ===================

The two slew pins are the output of ``u_ahb_regs/_4882_`` and its one
input, 1.4 ps over. The hold misses are nine crossings from rx store 2's
write pointer into the read side's synchronizer in ``shift`` at ff, where
``scan_clk`` clocks both trees: the trunk clones of rounds 14 and 15 moved
the HO leaves, and the shift session judged hold with the clones' new
nets on placement estimates (+0.034 ns) where sign-off reads -0.028 ns.

Round 16 (4249bc2)
------------------

The steps of round 15, on eco-15a with signoff-eco15a's SPEF:

::

   make eco ECO_VARIANT=eco16a ECO_FROM=.../eco15a/6_final.odb \
     ECO_SPEF_DIR=build/signoff/eco15a/parasitics NUM_CORES=12

   mode10g  before: setup +0.042 ns, hold +0.055 ns
            drive: 7 nets over 0.65 ns; 4 drivers sized up (u_ahb_regs/_4882_
              a22oi_2 to a22oi_4, 0.751 to 0.493 ns)
            slew: 3 nets over 0.65 ns; 2 repeaters along u_ahb_regs/net24189
            trunk: 1 clock net over 0.65 ns, no clone; clock: none; 2 cells added
   shift    hold -0.028 ns before (sign-off's SPEF now holds the clones'
            wires), +0.055 ns after 9 buffers
   mode2g5  none
   routing  17 cells changed, 139 with their neighbours, 10 rewired in place;
            158 long nets of neighbours kept; 125 detoured nets; 324 nets in
            all; global route with 5 overflowed edges, which detailed
            routing cleared; detailed route 0 violations in one session;
            1 antenna round; 22 min on 12 threads

Sign-off of eco-16a, ``--only parasitics,slack,electrical,clocks --out
build/signoff/eco16a`` (8 min): slack passes in every mode and corner
(setup +0.047 ns, hold +0.031 ns), every clock item passes, and
electrical is open on 3 pins at ss on one net, none at tt or ff, no
capacitance pin: ``u_rx_path/gen_channel[1].u_extract/_444_`` (a22oi_1)
at 0.801 ns into two inputs, next to two gates of the same unit that the
drive step sized up in this round.

Round 17 (4249bc2)
------------------

The same steps on eco-16a with signoff-eco16a's SPEF:

::

   make eco ECO_VARIANT=eco17a ECO_FROM=.../eco16a/6_final.odb \
     ECO_SPEF_DIR=build/signoff/eco16a/parasitics NUM_CORES=12

   mode10g  before: setup +0.047 ns, hold +0.055 ns
            drive: 3 nets over 0.65 ns; 2 drivers sized up
              (u_rx_path/gen_channel[1].u_extract/_444_ a22oi_1 to a22oi_4,
              0.801 to 0.351 ns, and _434_ o21bai_1 to o21bai_2)
            slew: 1 net over 0.65 ns, left for its setup slack (0.240 ns);
            trunk, clock: nothing; no cell added
   shift    hold +0.055 ns, no buffer; mode2g5 none
   routing  2 cells changed, 27 with their neighbours; 19 long nets of
            neighbours kept; 123 detoured nets; 175 nets in all; global
            route without overflow; detailed route 0 violations in one
            session; no antenna violation; 22 min on 12 threads

Sign-off of eco-17a
-------------------

A first whole run with ``--record`` at commit 74d815c
was stopped after 7 min, once its electrical check had reported: every
slew and capacitance item passed, and the check failed only to ask for the
electrical row to leave ``signoff/pending`` (it fails while a pending row
has nothing under it). With the row gone (commit 5bdab92),
signoff-10, ``signoff run signoff/odtu_slice.toml -D variant=eco17a -j 12
--record`` (41 min, record in ``runs/signoff.csv``), gives **SIGNOFF PASS**
with 29 checks passed; frozen, rebuilt, levels, faults and record have
nothing to judge.

====================================  ===================  ===================
Figure                                eco-13a (signoff-9)  eco-17a (signoff-10)
====================================  ===================  ===================
verdict                               SIGNOFF OPEN         SIGNOFF PASS
setup, worst of all modes (ns)        +0.033               +0.042
hold, worst of all modes (ns)         +0.037               +0.027 (shift, ff)
clock checks                          21 of 21             21 of 21 (118.9 ps, port skew 0.25 ns sys, 0.23 ns HO)
slew pins over 0.75 ns (ss, tt, ff)   68, 42, 12           0, 0, 0 (worst 0.649 ns)
capacitance pins                      0                    0
DRC, LVS                              0, 10 of 10          0, 10 of 10
IR drop, power                        0.570%, 184.7 mW     0.570% (10.27 mV), 185.0 mW
placed cells (with diodes)            38,905               39,007
utilization                           47.1%                47.1%
routed wire (um)                      3,595,794            3,600,076
====================================  ===================  ===================

The project's own checks on eco-17a:

- ``scripts/check_clock_tree.tcl`` with signoff-10's SPEF (clock-eco17a):
  insertion 4.66 ns sys, 5.29 ns HO in ``mode10g`` and 5.32 ns in
  ``mode2g5``, missed; skew 0.480 ns sys, met, and 0.696 ns HO, missed.
  The HO tree's latest sinks came 0.32 ns earlier than on eco-13a, from the
  trunk clones.
- ``scripts/run_scan_shift.sh`` (scan-eco17a): 8 chains, 0 errors.
- ``scripts/run_switchover.sh --netlist ... --corner ss|ff``
  (switchover-netlist-eco17a): 26 scenarios at each corner, no runt,
  framing in time in all; the 6.0 ns phase missed in steady 10G running
  (ss: 5,937 ps at the root, 5,793 ps at an rx SRAM pin, 5,831 ps at the
  deepest flop; ff: 5,991, 5,965 and 5,999 ps), and the deepest flop's
  store clock gate stops it in each reset (10 errors at each corner).
- ``make handoff``, ``make handoff-check`` with signoff-10's SPEF and
  ``make handoff-check-fault`` (handoff-4): layout, SPEF and top checks
  pass, and every late arc lies within 0.011 ns; the timing check fails on
  the early clock-to-output of ``ahb_hreadyout`` and ``ahb_hresp`` (0.749 ns
  at ss, 0.258 ns at ff) and, in ``shift`` at ss, on ``ho_tx_data`` and
  ``scan_out`` arcs by at most 0.021 ns against the 0.02 ns tolerance;
  every check fails on its bad input.
- Not run again: the X check and the floorplan check, whose inputs (the
  RTL and route-9's placement) the rounds do not change (xcheck-9,
  floorplan-r9).

The routed picture of eco-17a is ``runs/eco-17a.png`` (``make image-route
VARIANT=eco17a``).

Script clean-up after the rounds
--------------------------------

``duplicates --change`` on the rounds' diff found the wire decoder loop
written twice (``wire_length`` and ``wire_graph``) and the repeater
insertion written twice (``route_repeaters`` and the straight-line chain);
each is now one helper (f7f943c, ef8c2a4). Checked on eco-17a, the new
``wire_length`` gives the same length on all 37,203 signal nets and
``wire_graph`` the same edges on 921 routed nets (every 40th); the drive
and slew steps on eco-13a log the same lines and write a byte-equal
database before and after. A second read (5ab9e03) put the new helpers ahead of the comment blocks that head the slew and trunk steps, made one ``input_points`` helper for the inputs both steps collected, and dropped a second dict in ``wire_graph`` and ``route_repeaters``; the drive, slew and trunk steps on eco-13a again wrote byte-equal databases, and CI passed (ci-16). Left as is: ``split_at_widest_gap`` and the
flow's ``bisect_points`` compute the longer side of a box in the same
lines, and sharing them would change the flow's clock tree script, which
would restart the flow from its tree stage.

The clock trees of eco-17a over its floorplan are ``runs/eco-17a-clock.png``
(``flow/layout_dump.tcl`` with ``IMAGE_CLOCK=1`` on eco-17a's
``6_final.odb``, then ``flow/layout_image.py``, as ``make image-clock``
does for the tree stage).

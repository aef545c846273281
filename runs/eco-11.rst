ECO rounds 11 to 14 on eco-10c
==============================

Why
---

Sign-off of eco-10c (signoff-8, ``runs/eco-10.rst``) left three classes
open: 481 pins over the 0.75 ns slew limit at ss, 11 clock pins over
150 ps at tt, and setup -0.29 ns on one path. Each round before it had
added slew pins (194 on route-8, 355 on eco-8f, 433 on eco-9c, 481 on
eco-10c). The pins and wires of signoff-8 were read against route-9's,
with sign-off's SPEF of each (signoff-r9 and signoff-8) loaded in OpenSTA
and the routed wires of both databases measured net by net:

- Route-9 has 170 pins over the limit on 62 nets, eco-10c 481 on 110.
  55 of eco-10c's nets are new, and they carry 329 of its pins.
- On 59 of the 110 nets the driver's own output is over the limit, and
  those carry 409 pins (an ``a21boi_1`` at 1.72 ns, ``sdfrbp_1`` registers
  at 1.55 ns into 107 fF, ``buf_2`` repeaters into 100 to 166 fF). The
  other 51 nets have strong drivers and slow far ends.
- The new nets' capacitance doubled or tripled in the round with the same
  pins: ``u_ahb_regs/net21933`` (a ``buf_2`` to 8 loads) went from 30.6 fF
  to 166 fF, its wire from 132 um to 730 um for a pin box of 116 um. The
  round had rerouted it as a neighbour of a changed cell.
- Its guide in eco-10c wanders 94 boxes round the AHB register area. The
  global route of the round's routing session counts the kept wires out of
  the capacity (met1 resources 808,093 against 1,071,307 in the flow's
  global route), and then takes the flow's layer adjustments (0.2, 0.15,
  0.1 and 0.1) off what is left. In crowded tiles the rerouted nets found
  no room and went round.

An experiment on eco-10c's repaired database (the routing session's
global route alone, its 6,846 nets) measured the guides with and without
the adjustments:

===================================  ==============  ==============
Guides of the rerouted nets          adjustments     none
===================================  ==============  ==============
total guide length (um)              696,623         665,693
pin boxes, half perimeters (um)      551,754         551,754
nets over twice their box + 50 um    62              22
nets over three times + 100 um       10              0
``u_ahb_regs/net22529`` (um)         1,877           925 (895 routed on route-9)
``rx_word[5]`` (um)                  1,145           821 (684 on route-9)
===================================  ==============  ==============

The clock pins over 150 ps sit on two detoured clock nets: the gated
clock of ``u_rx_path/gen_channel[2].u_gate/u_cell_clone_39`` (417 um of
wire for a pin box of 57 um, 0.46 ns at ss from an ``sdlclkp_4`` into six
registers) and ``clock_leaf_ho_49_out`` (382 um for 118 um).

Changes
-------

Round 11 (868eaec):

- a ``drive`` step, first in the ``mode10g`` session: each signal net with
  an input over 0.65 ns whose driver's output is over it too gets the next
  larger cell of the driver's family that brings the driver under 0.5 ns,
  or, where none does, a buf_16 beside the driver that takes the net over;
- the routing session's global route takes no layer adjustment;
- nets whose wire runs over 1.5 times their pin box plus 100 um are to be
  routed again with the round's nets. In round 11 this list was made after
  the round's wires were destroyed, so its nets kept their wires: it did
  nothing (fixed for round 12).

Round 12: the detour list is made before any wire goes, and the ``slew``
step runs after ``drive``: a net still over 0.65 ns at a far input behind
a strong driver gets its driver sized up and repeaters (buf_8) on the line
to its far inputs, one each 600 um at most. Clock nets get none, as a
repeater on a trunk net adds a stage to its branches alone.

Round eco-11a
-------------

::

   make eco VARIANT=r8 ECO_VARIANT=eco11a ECO_FROM=.../eco10c/6_final.odb \
     ECO_SPEF_DIR=build/signoff/eco10c/parasitics NUM_CORES=12 (script of 868eaec)

   mode10g  before: setup -0.286 ns, hold +0.057 ns (signoff-8's SPEF)
            drive: 260 nets over 0.65 ns; 89 drivers sized up, 52 behind a buf_16,
              114 with a driver under 0.65 ns, 5 left (clock, port)
            clock: no clone; 1 leaf made clkbuf_16
            antenna: 1 SRAM pin behind a buf_4
            isolate: 1 driver (clone25216, o31a_2) -> setup -0.226 ns
            setup: -0.226 to +0.041 ns in session (4 resized)
            straighten: 2 runs of 7 buffers, 1,694 um of wire less
            hold: none needed; 54 cells added
   shift    hold -0.003 ns before, 6 hold buffers
   mode2g5  no hold buffer
   routing  186 cells changed, 1,405 with their neighbours, 51 rewired in place;
            3,176 nets rerouted (110 detoured nets listed, not rerouted);
            global route no overflow; detailed route 0 violations in 15 min;
            antenna rounds 47, 6, 0 nets; 52 min for the round on 12 threads

Sign-off of eco-11a, ``signoff run ... -D variant=eco11a -j 12 --only
parasitics,slack,electrical,clocks --out build/signoff/eco11a``:

====================================  ===================  ===================
Figure                                eco-10c (signoff-8)  eco-11a
====================================  ===================  ===================
setup, every mode at ss (ns)          -0.286 (15)          +0.013, met
hold, every mode at ss and ff (ns)    -0.003 (1)           +0.019, met
slack check                           open                 every item passes
slew pins over 0.75 ns at ss          481 (1.72 ns)        117 (2.47 ns)
slew pins at tt                       22                   6
capacitance pins over at ss           1 (119.2 fF)         1 (134 fF)
clock slew at tt (limit 150 ps)       11 pins, 266.9 ps    12 pins, 271.4 ps
routed wire, all nets (um)            3,598,699            3,593,663
nets over 1.5 times box + 100 um      215                  168 (route-9: 144)
====================================  ===================  ===================

Slack passes in every mode and corner, and sign-off asks for the slack
row to be removed from ``signoff/pending``. The 117 slew pins lie on 59
nets: 45 are long nets behind buf_12 and buf_16 repeaters (1,000 to
1,500 um, most into SRAM data pins, the same wires as on route-9, where
49 SRAM pins were over), and the worst is new: ``u_ahb_regs/_2399_``, an
``a22oi_2`` into one ``nand3_1`` 41 um away, rerouted as a neighbour and
now 582 um long (46 um before), whose guide spans 145 by 166 um of the
AHB area. The two detoured clock nets kept their wires, as the detour
list did nothing in this round.

Round eco-12a
-------------

::

   make eco VARIANT=r8 ECO_VARIANT=eco12a ECO_FROM=.../eco11a/6_final.odb \
     ECO_SPEF_DIR=build/signoff/eco11a/parasitics NUM_CORES=12 (script of 58bdd40)

   mode10g  before: setup +0.013 ns, hold +0.053 ns (eco-11a's SPEF)
            drive: 152 nets over 0.65 ns; 11 drivers sized up, 12 behind a buf_16,
              127 with a driver under 0.65 ns
            slew: 132 nets over 0.65 ns; 46 left as stale or clock, 32 drivers
              sized up, 92 repeaters (buf_8)
            clock: no clone, no leaf sized; antenna: 4 SRAM pins behind a buf_4
            setup, straighten, hold: nothing to do in session; 108 cells added
   shift    hold +0.033 ns before, 8 hold buffers
   mode2g5  no hold buffer
   routing  179 cells changed, 640 with their neighbours, 258 rewired in place;
            129 detoured nets listed and rerouted; 1,448 nets in all;
            detailed route 0 violations; antenna rounds 44, 5, 0 nets;
            40 min for the round on 12 threads

Sign-off of eco-12a, ``--only parasitics,slack,electrical,clocks --out
build/signoff/eco12a``:

====================================  ===================  ===================
Figure                                eco-11a              eco-12a
====================================  ===================  ===================
setup, every mode at ss (ns)          +0.013               -0.030 (1), outputs -0.169 (``lo_rx_data[99]``)
hold, every mode at ss and ff (ns)    +0.019               +0.039
slew pins over 0.75 ns at ss          117 (2.47 ns)        104 (2.10 ns)
slew pins at tt / ff                  6 / 0                39 / 19 (antenna diodes)
capacitance pins over at ss           1 (134 fF)           1 (62.5 fF)
clock slew at tt (limit 150 ps)       12 pins, 271.4 ps    6 pins, 186.3 ps
routed wire, all nets (um)            3,593,663            3,605,618
nets over 1.5 times box + 100 um      168                  155 (route-9: 144)
====================================  ===================  ===================

The detour list worked where its nets were gross detours: the gated
clock of clone 39 went from 417 to 71 um, ``clock_leaf_ho_49_out`` from
382 to 137 um, ``u_ahb_regs/_2399_`` from 582 to 58 um and
``u_ahb_regs/net22529`` from 1,832 to 442 um (with a repeater). Three
causes of the rest were read in the pins and paths:

- ``lo_rx_data[99]`` misses by 0.17 ns through two repeaters that the slew
  step put on its chain of long-wire buffers (``eco_slew_79``,
  ``eco_slew_80``): the session sees the new nets without wires, so setup
  repair saw nothing to do.
- 46 slow nets were left as stale, among them most SRAM data nets behind
  buf_12 and buf_16: a repeater on one net of an SRAM made the SRAM a
  changed cell, and every other net of that SRAM counted as stale.
- Long nets rerouted as neighbours of changed cells came back 75 to 88%
  longer behind the same buf_16 (``u_ahb_regs/net22960``: 984 to 1,849 um),
  and ``u_config_sync/net21704``, whose buf_12 the slew step sized to a
  buf_16, from 1,388 to 1,868 um.
- The remaining clock pins over 150 ps hang on a clone of six registers
  over 115 um (``u_rx_path/gen_channel[1].u_gate/u_cell_clone_18``, 0.33 ns
  at ss), which the clock step splits only above eight registers.

Round eco-13a
-------------

Round 13 (08e7105) takes each of those causes in turn:

- a net counts as stale only when one of its own cells moved, changed its
  master or flipped, or one of its pins joined or left it;
- the slew step leaves buf_8 and stronger drivers as they are and puts no
  repeater on a net with less than 1.0 ns of setup slack;
- an unchanged neighbour's nets longer than 300 um keep their wires;
- a clock gate whose gated clock is over 0.20 ns at ss is split into two
  clones however few its registers.

The first start of round 13, without the slack guard, was stopped in its
first minute once the path to ``lo_rx_data[99]`` had been read.

::

   make eco VARIANT=r8 ECO_VARIANT=eco13a ECO_FROM=.../eco12a/6_final.odb \
     ECO_SPEF_DIR=build/signoff/eco12a/parasitics NUM_CORES=12 (script of 08e7105)

   mode10g  before: setup -0.210 ns, hold +0.053 ns (eco-12a's SPEF)
            drive: 93 nets over 0.65 ns; 10 drivers sized up, 8 behind a buf_16,
              73 with a driver under 0.65 ns
            slew: 79 nets over 0.65 ns; 6 left as stale or clock, 2 left for their
              setup slack, 4 drivers sized up, 73 repeaters
            clock: 7 gate clones for slew; antenna: 2 SRAM pins behind a buf_4
            isolate: 1 driver; setup: -> +0.011 ns (1 resized)
            straighten: 4 runs of 23 buffers, 5,495 um of wire less; 91 cells added
   shift    hold +0.042 ns before, 2 hold buffers
   mode2g5  no hold buffer
   routing  167 cells changed, 626 with their neighbours, 194 rewired in place;
            315 long nets of neighbours kept their wires; 129 detoured nets;
            1,159 nets in all; detailed route 0 violations; antenna rounds 12, 0;
            31 min for the round on 12 threads

Sign-off of eco-13a, ``--only parasitics,slack,electrical,clocks --out
build/signoff/eco13a``:

====================================  ===================  ===================
Figure                                eco-12a              eco-13a
====================================  ===================  ===================
setup, every mode at ss (ns)          -0.030, outputs -0.169  +0.033, met
hold, every mode at ss and ff (ns)    +0.039               +0.037, met
slack check                           open                 every item passes
clock checks                          6 pins over 150 ps   every item passes
slew pins over 0.75 ns at ss          104 on 41 nets       68 on 11 nets (1.64 ns)
slew pins at tt / ff                  39 / 19              42 / 12
capacitance pins over at ss           1                    0
routed wire, all nets (um)            3,605,618            3,595,794
nets over 1.5 times box + 100 um      155                  138 (route-9: 144)
====================================  ===================  ===================

Sign-off asks for the slack and clocks rows to be taken out of
``signoff/pending``. The 68 slew pins lie on 11 nets: two repeater nets of
this round whose wires run about four times their pin boxes
(``eco_slew_96_out``, 2,098 um for 555 um, and ``eco_slew_160_out``), two
long AHB nets rerouted as changed nets (``u_ahb_regs/net22612``, 1,145 um
on route-9 and 1,986 um now), the ``nor4b_1`` behind the buf_16 that
round 12 put after it (the isolation put the gate back to its own size,
1.24 ns into the buffer), a register and three gates into 150 to 340 um,
and the HO trunk net ``clknet_4_13_0_clock_trunk_ho_out_split_0_out``
(a clkbuf_16 into 450 fF over 2,340 um, 0.81 ns at its driver, the same
wire since route-9), which no step touches.

Sign-off of eco-13a
-------------------

signoff-9, ``signoff run signoff/odtu_slice.toml -D variant=eco13a -j 12
--record`` (commit 5b78a8a, 37 min, record in ``runs/signoff.csv``):
SIGNOFF OPEN with 28 checks passed and electrical open on its pending row.

====================================  ===================  ===================
Figure                                eco-10c (signoff-8)  eco-13a (signoff-9)
====================================  ===================  ===================
setup, worst of all modes (ns)        -0.286 (15)          +0.033
hold, worst of all modes (ns)         -0.003 (1)           +0.037
clock checks                          slew fails           21 of 21 pass (119.6 ps, port skew 0.32 ns)
slew pins over 0.75 ns at ss          481                  68 on 11 nets (1.64 ns)
capacitance pins                      1                    0
DRC, LVS                              0, 10 of 10          0, 10 of 10
IR drop, power                        0.569%, 184.3 mW     0.570% (10.26 mV), 184.7 mW
placed cells (with diodes)            38,441               38,905
routed wire (um)                      3,598,699            3,595,794
====================================  ===================  ===================

The project's own checks on eco-13a:

- ``scripts/check_clock_tree.tcl`` with signoff-9's SPEF (clock-eco13a):
  insertion 4.66 ns sys, 5.61 ns HO (5.64 ns in ``mode2g5``), missed;
  skew 0.482 ns sys, met, and 0.772 ns HO, missed.
- ``scripts/run_scan_shift.sh`` (scan-eco13a): 8 chains, 0 errors.
- ``scripts/run_switchover.sh --netlist ... --corner ss|ff``
  (switchover-netlist-eco13a): 26 scenarios at each corner, no runt,
  framing in time in all; the 6.0 ns phase missed in steady 10G running
  (5,938 ps at the root at ss, 5,992 ps at ff).
- ``make handoff``, ``make handoff-check`` and ``make handoff-check-fault``
  (handoff-3): layout, SPEF and top checks pass; the timing check fails on
  the early clock-to-output of ``ahb_hreadyout`` (0.750 ns at ss, 0.258 ns
  at ff) and, in ``shift`` at ss, on 204 ``ho_tx_data`` and 10 ``scan_out``
  arcs by at most 0.021 ns against the 0.02 ns tolerance. The fault cases
  had stopped before any check: they held route-7's die size, and now read
  the die and the pin's rectangle from the LEF.
- ``scripts/run_xcheck.sh`` (xcheck-9) and ``make check-floorplan`` on
  route-9's placement (floorplan-r9) pass.

Trial eco-14a
-------------

A fifth round from eco-13a on signoff-eco13a's SPEF, with the drive step
keeping the largest size it tried when it buffers a driver: 4 drivers sized
up, 7 behind a buf_16 (the ``nor4b`` of ``u_rx_path/gen_channel[1]`` went
behind a second one, as its ``nor4b_4`` still missed 0.5 ns into the first),
12 repeaters, 2 gate clones. Its routing session (507 nets) stopped in the
first pass of detailed routing on DRT-1231: the ``RESET_B`` pin of
``gen_event_sync[26].u_event_sync/dst_primed[1]`` had no access point. No
cell within 3 um of that register had changed, and the stop came again
after the 91 long nets kept for neighbours were routed as well, so the
cause was not found in the time left; the round was not repeated and
eco-13a stays the best database. The retry was taken out of the script.

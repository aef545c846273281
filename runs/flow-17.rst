make signoff with the gate block and the leaf rebalance (flow-17)
=================================================================

flow-17 is ``make signoff`` on a fresh clone of d6c6ef2 with ``build/``
empty and ``NUM_CORES=14``, started at 22:16:33. It is the first layout
of the HO clock mux with ``gate_held`` and the gate block
(``runs/mux-reset-hold.rst``), of the clock trees without the trunk relay,
and of the ECO rounds' leaf rebalance on sign-off's SPEF.

It was stopped by hand in the first repair session of ECO round 1 at
23:21. The balance step releases ``scan_mode`` after its measure, and in an
ECO session that undid the mode's case analysis: setup repair saw the
``scan_clk`` paths into the sys root's NAND at -6.7 ns and resized 694
cells and cloned 217 for them. 73c01e5 reads the round's constraints again
after the step. ``make signoff`` was started again in the same clone at
68f9a6c at 23:23:21 (which also brought the bench's new reset step in for
sign-off). Every stage up to the base database and its extraction kept its
key and was not run again (``flow/eco.tcl`` is no input of those stages),
and the run went on from ECO round 1. Its last database is eco4.

Sign-off of eco4 at 68f9a6c (signoff-17a, in ``make signoff``) failed
one item of one check: crossings, 14 of 15. The pattern entry for a leg's
registers into the synchronizers took the enable's crossing into the other
leg's request, where it joins that leg's ``gate_held`` flag, which the
entry did not name. 6356487 names it, with the reason, and sign-off of the
same eco4 at that commit (signoff-17, run by hand with ``--record``) gives
**SIGNOFF PASS** with 28 checks: setup +0.396 ns and hold +0.058 ns in every
mode at ss, tt and ff, no pin over the slew or capacitance limit,
crossings 15 of 15, IR 0.588% at 194.2 mW, LVS 10 of 10 and DRC 0, 41,616
placed cells. The two sign-offs agree in every other figure, and their
extractions differ only in the date line.

An earlier start
----------------

A start at b88563e (the RTL of 1fcc1f8) was stopped by hand after the
clock tree stage, when the restart sweep's reset scenarios showed that the
reset of both domains unblocked a dead leg's held clock gate. d6c6ef2
mends that, and flow-17 began from an empty ``build/``.

Stage times
-----------

From the keys' times (wall clock, 15 cores, with a CI run and the
project's simulations beside it for part of the time):

================================  ========  =========================================
Stage                             Time      Result
================================  ========  =========================================
synthesis                         1.2 min
floorplan, power grid             0.5 min
global placement                  3.9 min
placement (repair, legalization)  5.7 min
clock tree                        1.4 min
modes on the tree (4_2_modes)     1.3 min
clock stage (4_3_clock)           2.7 min
driver session (4_4_grt_drivers)  2.4 min
global routing stage              3.9 min   no overflow
modes on the global route         5.7 min   setup +0.650 ns, hold +0.063 ns (mode10g)
antenna plan (5_1_grt)            3.0 min
detailed routing                  17.1 min  0 violations (32,785 after the first pass)
final report and GDS              2.8 min
base at sign-off's extraction     2.6 min   setup +0.432 ns, hold -0.048 ns (shift, ff)
ECO round 1                       24.9 min  setup +0.379 ns, hold +0.042 ns
ECO round 2                       28.5 min  setup +0.398 ns, hold +0.037 ns
ECO round 3                       14.6 min  setup +0.395 ns, hold +0.050 ns
ECO round 4                       12.6 min  setup +0.396 ns, hold +0.058 ns
sign-off (signoff-17a)            26.6 min  SIGNOFF FAIL, crossings 14 of 15
sign-off (signoff-17)             28.6 min  SIGNOFF PASS, 28 checks, beside the own checks
own checks                        30.5 min  see below
================================  ========  =========================================

ECO round 1's time counts from the restart at 23:23:21.

Clock trees
-----------

The trunk relay is gone from both trees: the root's wire buffer drives
the tree builder's first buffer. At the clock tree stage, on placement
estimates, the latest leaves were 4.882 ns (sys) and 5.439 ns (HO), where
flow-16 had 4.841 and 6.112 ns.

The project's clock tree check on each database at ss in ``mode10g``, on
sign-off's extraction:

========  ==============  ==============  ==============  ==============
Database  Sys insertion   Sys skew        HO insertion    HO skew
========  ==============  ==============  ==============  ==============
base      4.439 ns        0.376 ns        5.245 ns        0.629 ns
eco1      4.430 ns        0.344 ns        5.384 ns        0.556 ns
eco2      4.422 ns        0.335 ns        5.226 ns        0.350 ns
eco4      4.422 ns        0.333 ns        5.224 ns        0.350 ns
========  ==============  ==============  ==============  ==============

Each round's balance step measured the leaves on the SPEF it read:

======  ==========================================  ==========================================
Round   Sys tree                                    HO tree
======  ==========================================  ==========================================
1       target 4.407 ns, 11 balance cells off       target 5.245 ns, 491 leaves padded
2       target 4.421 ns, 7 balance cells off        target 5.355 ns, 373 cells on 352 leaves
3       target 4.420 ns, 2 balance cells off        target 5.226 ns, none padded
4       target 4.421 ns, 1 balance cell off         target 5.228 ns, none padded
======  ==========================================  ==========================================

On the routed base the sys tree already met 0.6 ns and sat below flow-14's
4.47 ns, so the relay's removal brought the sys latency back. The HO tree
missed 0.6 ns there (0.629 ns), as its leaves had been padded on
estimates, and the balance of rounds 1 and 2 took it to 0.350 ns.

CTS trials
----------

Before the layout went on, the clock stage was run alone from flow-17's
placement with other settings, on placement estimates (latest leaf after
the placement balance):

.. list-table::
   :header-rows: 1

   * - Tree builder setting
     - Sys
     - HO
   * - as in the flow (clusters of 6 within 150 um, buffers every 400 um)
     - 4.882 ns
     - 5.439 ns
   * - the same, with a trial step (not kept) that moved late leaves to earlier nets nearby
     - 4.798 ns
     - 5.437 ns
   * - clusters of 10 within 250 um
     - 4.730 ns
     - 5.261 ns
   * - buffers every 800 um
     - 5.139 ns
     - 5.493 ns
   * - both
     - 4.871 ns
     - 5.269 ns

None of these was laid out, and the routed base came out 0.44 ns below its
placement estimate on the sys tree, so the table ranks settings only.

Own checks
----------

``make own-checks`` on eco4, run by ``make signoff`` in the clone after
signoff-17a (the clone was at 6356487 by then, whose scripts and RTL are
those of 68f9a6c):

===========================  ==================================================
Check                        Result
===========================  ==================================================
scan shift                   8 of 8 chains (570, 570, 570, 793, 793, 793, 793, 792), 0 errors
X check                      pass
floorplan                    14 of 14, utilization 46.7%, 16 leg registers
RTL switchover               32 of 32
clock tree                   skew 0.333 ns sys and 0.350 ns HO, met;
                             insertion 4.422 ns sys and 5.224 ns HO in
                             ``mode10g`` (5.259 ns HO in ``mode2g5``), missed
                             against 3.5 ns
netlist switchover           26 scenarios per corner, every one run to its
                             end; framing back in time in all; no runt, no
                             interrupted clock, no unknown output; every 10G
                             scenario at ss and all but two at ff fail on
                             steady phases under 6.0 ns
===========================  ==================================================

The shortest steady 10G high phases of the netlist switchover:

==================  =========  =========
Probe               ss         ff
==================  =========  =========
root                5,926 ps   5,994 ps
ungated flop        5,923 ps   5,984 ps
transmit SRAM       5,902 ps   5,991 ps
receive SRAM        5,991 ps   5,960 ps
gated flop          5,830 ps   5,989 ps
==================  =========  =========

At the root the rising edge takes 74 ps longer than the falling edge at ss
(flow-16: 85 ps).

Hand-off
--------

``make handoff`` and ``make handoff-check`` on eco4 with signoff-17's
extraction pass: layout and pins, both SPEF line for line as sign-off's
extraction, 1,911 arcs per view within 0.02 ns of the routed database, the
tops, and OpenSTA reading each early view with ``-min``. Four
clock-to-output arcs per view (``ahb_hreadyout`` and ``ahb_hresp``) are
later in the model than their earliest path, by up to 1.006 ns at ss and
0.331 ns at ff (1.012 ns in ``shift``), and the early views carry them.

SRAM-side margins
-----------------

From sign-off's per-endpoint slacks, worst in ``mode10g`` and ``mode2g5``,
on the kit's typical-only SRAM view with a 10% derate (estimates):

==============================================  ==========  ==========
SRAM paths on eco4                              Setup, ss   Hold, ff
==============================================  ==========  ==========
write address and data (``addr0``, ``din0``)    +8.429 ns   +0.164 ns
read address (``addr1``)                        +7.484 ns   +0.124 ns
chip selects (``csb0``, ``csb1``)               +1.532 ns   +0.193 ns
read data into the capture registers            +4.301 ns   +6.190 ns
==============================================  ==========  ==========

Not checked
-----------

- flow-17 is not one run in one piece at one commit: ECO round 1 and all
  later stages ran at 68f9a6c, the stages before them at d6c6ef2, kept by
  their keys, and the passing sign-off at 6356487. No unbroken run at
  6356487 was made.
- The netlist faults of the switchover check were not run on flow-17.
- The tree builder settings of the trials above were not laid out.
- The rebalance inserts its clkbuf_8 cells beside their leaf drivers and
  leaves them to legalization and the round's routing; the inserted cells'
  nets are not extracted inside the round, so each round's balance rests on
  the previous round's extraction.

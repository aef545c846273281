make signoff at placement density 0.40 (flow-14)
================================================

flow-14 is ``make signoff`` on a fresh clone of cc9729a with ``build/``
empty and ``NUM_CORES=14``, the first run with ``PLACE_DENSITY`` 0.40
(``runs/place-density.rst``), which is to cure the slew misses at ss that
flow-12 and flow-13 left in the AHB registers.

It stopped in the global routing stage, was mended in c814928 and resumed
from that stage, the stages before it kept by their keys. Its last
database, eco2, gives **SIGNOFF PASS** (signoff-14): 28 checks pass,
electrical among them, with no pin over the slew or capacitance limit. As
the run is not one piece from empty, no release is named from it.

The stop in the global routing stage
------------------------------------

The run started at 12:49:53 and stopped at 13:36:23 in
``4_4_grt_repair``::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clock_trunk_ho_out
   [INFO GRT-0102] Start extra iteration 1/30
   [ERROR GRT-0183] Net net23535: heap underflow during 3D maze routing.
   Error: global_route.tcl, 17 GRT-0183

Every global route of flow-14 before it, two in the clock stage and one in
the driver session, had kept overflow through the router's 30 extra
iterations, then dropped the non-default rule of the HO trunk net
``clknet_1_0_0_clock_trunk_ho_out`` (its driver at x 1,869 um, y 974 um,
its two loads east of the transmit store 3, at x 1,828 and 1,978 um) and ended with no overflow. flow-13's routes had kept the rule.
In the global routing stage the router's restart after the drop stopped on
GRT-0183, on net23535, a buf_16 net in the channel north of the receive
store 0 whose loads lie on both sides of that SRAM. The same route in a
session of its own from the driver session's database, at 7 threads,
stopped the same way. GRT-0183 is a known fault of this router version's
3D maze routing (the OpenROAD issue "Underflow error after antenna
repair"; a recovery was merged upstream later).

c814928 takes the rule off, at the start of the global routing stage, each
net that the clock stage's or the driver session's route dropped it on, as
those logs' GRT-0273 lines name them. The same route from the driver
session's database then ended with no overflow (wirelength 4,154,628 um)
in 1 min 7 s. The HO trunk net is detailed-routed without its rule from
this stage on.

Stage times
-----------

From the keys' and logs' times (wall clock, 15 cores at 2.0 GHz):

================================  ========  =========================================
Stage                             Time      Result
================================  ========  =========================================
synthesis                         2.9 min
floorplan, power grid             1.5 min
global placement                  9.2 min
placement (repair, legalization)  11.0 min
clock tree                        2.3 min
modes on the tree (4_2_modes)     2.1 min
clock stage (4_3_clock)           7.0 min
driver session (4_4_grt_drivers)  5.8 min
global routing stage              5.0 min   stopped on GRT-0183 at 13:36:23
(resumed at 15:21:50 on c814928)
global routing stage              6.7 min   no overflow; setup +0.44 ns, hold +0.05 ns
                                            on global-route estimates after repair
modes on the global route         8.2 min   mode10g session's last report: setup
                                            +0.154 ns, hold +0.051 ns
antenna plan (5_1_grt)            5.0 min
detailed routing                  22.8 min  0 violations
final report and GDS              4.6 min
sign-off extraction and slack     4.3 min   setup +0.199 ns, hold +0.001 ns
ECO round 1                       36.9 min
sign-off extraction and slack     4.9 min   setup +0.218 ns, hold +0.041 ns
ECO round 2                       26.3 min
sign-off                          53 min    PASS (signoff-14)
own scripts                       45.7 min  clock check and netlist switchover fail
================================  ========  =========================================

The sign-off ran beside ``make handoff``, ``make handoff-check`` and the
layout picture, all at the lowest priority; two preview sign-offs
(``--only parasitics,electrical``, ``-j 2``) ran beside round 1 on the
base database and beside round 2 on eco1.

The global routing stage took the rule off ``clknet_1_0_0_clock_trunk_ho_out``
and routed with no overflow; after its repair the global-route estimates
gave setup +0.44 ns in mode10g, where flow-13 had +0.03 ns.

Detailed routing had 28,876 violations after its first pass (flow-13:
35,607) and none after the seventh (flow-13: after the 28th); the antenna
repair round's reroute went from 2,581 to none in seven passes (flow-13:
3,386, eight), and the antenna check after it found 6 nets over, as in
flow-13. The stage took 22.8 min against 39.6 min. Sign-off's extraction of the base
database gives setup +0.199 ns and hold +0.001 ns (flow-13: -0.488 and
+0.004 ns), so the ECO rounds start with every setup path met.

Placement
---------

On the placed database (``3_place.odb``) the tiles of 100 um that hold
the AHB registers have at most 3,451 um2 of cells (flow-13: 4,696), the
densest tile of the die 4,228 um2 (5,597), and the signal nets' half
perimeters by cell centres add up to 2,882,657 um (2,967,522), 426,096 um
of them in the AHB registers (525,623). The clock stage's global route ran
4,134,652 um of wire against flow-13's 4,311,313 um.

ECO rounds
----------

==========  ========  ========  ===========  ===================================
Database    Setup ns  Hold ns   Slew pins    Routing session
                                over at ss
==========  ========  ========  ===========  ===================================
base        +0.199    +0.001    88
eco1        +0.218    +0.041    0            169 cells changed, 588 with their
                                             neighbours, 1,018 nets routed again
eco2        +0.193    +0.050    0            26 cells changed, 81 with their
                                             neighbours, 241 nets routed again
==========  ========  ========  ===========  ===================================

Slack of base and eco1 is sign-off's from the extraction before each
round, eco2's from the whole sign-off. The slew pins of base and eco1 come
from the preview sign-offs, eco2's from signoff-14. Of the base database's
88 pins over at ss, one lies in the AHB registers; the worst is an SRAM
data input (``u_rx_path/gen_store[2].u_ram/macro/din0[2]``, 1.129 ns),
and 50 of the 84 cell pins are diode pins; the first round leaves none. flow-13's rounds had routed 1,977 and 654 nets again and left
14 and 53 pins.

Sign-off (signoff-14)
---------------------

``signoff run signoff/odtu_slice.toml -D variant=eco2 -j 14 --record`` on
eco2::

   PASS  electrical   28 of 28 items passed, 562 s
   PASS  slack        69 of 69 items passed, 564 s
   PASS  clocks       21 of 21 items passed, 854 s
   PASS  lvs          10 of 10 items passed, 1840 s
   PASS  drc          3 of 3 items passed, 3183 s
   SIGNOFF PASS odtu_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Setup +0.193 ns and hold +0.050 ns, met in every mode at ss, tt and ff;
39,797 placed cells, 509,958 um2 of cells, utilization 47.1%; routed wire
3,416,520 um (flow-13: 3,595,360 um), DRC 0; IR drop 0.592% (10.7 mV) at
190.0 mW; clock slew 116.0 ps, port skew 0.318 ns; mutants 90% of all and
95% of control.

Hand-off views
--------------

``make handoff`` and ``make handoff-check`` with ``HANDOFF_RESULTS`` on
eco2 and ``HANDOFF_SIGNOFF`` on signoff-14's folder: PASS. Both SPEF files
are sign-off's extraction line for line, every arc of the models and their
early views is within 0.02 ns of the routed database (1,911 arcs each),
and the late models are later than the earliest path on 4 clock-to-output
arcs per scene in the two operating modes, up to 0.679 ns at ss and
0.237 ns at ff, which the early views carry (590 arcs in shift, up to
0.694 ns at ss).

Picture: ``runs/flow-14.png`` (``make image-route VARIANT=eco2``).

Own scripts (make own-checks)
-----------------------------

``make own-checks`` ran after sign-off in the same ``make signoff``, from
18:14:58 to 19:00:14, beside CI (ci-24) at the lowest priority, and
failed, so ``make signoff`` ended with an error:

- Scan shift: 8 of 8 chains (566, 566, 565, 793, 793, 793, 793, 792
  flops), 0 errors. X check: 22,250 checks, 0 unknown outputs. Floorplan
  check: 14 of 14, utilization 46.7% at placement. RTL switchover: 27 of
  27 scenarios pass.
- Clock check on sign-off's extraction at ss, 24 items, 8 failed:

  =========  ======================  =======================  ===================
  Mode       sys insertion (skew)    HO insertion (skew)      flow-13 HO (skew)
  =========  ======================  =======================  ===================
  mode10g    4.472 ns (0.508 ns)     5.437 ns (0.600 ns)      5.226 ns (0.438 ns)
  mode2g5    4.472 ns (0.508 ns)     5.470 ns (0.600 ns)      5.250 ns (0.438 ns)
  shift      6.806 ns (0.509 ns)     6.658 ns (0.600 ns)      6.463 ns (0.438 ns)
  =========  ======================  =======================  ===================

  Insertion misses 3.5 ns in every mode, as before. The HO skew, printed
  as 0.600 ns, fails against 0.60 ns in mode10g and shift and passes in
  mode2g5: the latest HO sink is ``u_rx_path/gen_channel[3].u_pack/words[3]``
  (5.437 ns in mode10g), the earliest the clock pin ``clk1`` of the
  transmit store 2 (4.837 ns). Which of the run's changes moved them (the
  wider spread of the HO logic at the lower density, or the HO trunk net
  routed without its non-default rule) has not been read.
- Netlist switchover on eco2, 26 scenarios at each corner: no interrupted
  clock, no runt. Steady 10G phases under 6.0 ns, as before: at ss down
  to 5,936 ps at the root, 5,866 ps at the gated flop, 5,952 ps at the
  ungated flop, 5,724 ps at a receive SRAM and 5,926 ps at a transmit
  SRAM clock pin; at ff 5,990, 5,993, 5,999, 5,939 and 5,997 ps. At ff 19
  of 26 scenarios fail, with no error. At ss all 26 fail, with 6 errors
  of a new kind: ``no HO clock phase measured at flop
  u_rx_path/gen_channel[3].u_pack/words[3]`` in the six 2.5G scenarios
  with a reset. The gated flop probe is the latest HO sink, which on this
  database lies in channel 3, which 2.5G mode does not use, so its clock
  gate is expected to stay closed for the whole measurement (the gate's
  enable was not read from the waveforms); the check then reports an
  error, where a gate held closed by its enable is the gate working (4
  gated stops at ss, 0 at ff; flow-13: 10 at each). This is a weakness of
  the check's probe choice and is listed; the check was not changed.

ECO round 10 on route-9
=======================

What ran
--------

One round from the routed database of route-9 (``runs/route-9.rst``), in
place of the two that eco-8f and eco-9c took, with the default steps of
``make eco`` as they stand since d552492: every session reads sign-off's
SPEF of route-9 (signoff-r9), the steps run in the order listed, setup
repair comes before ``straighten``, and clock leaves over 0.20 ns at ss are
made clkbuf_16.

Trial eco-10a
-------------

::

   make eco VARIANT=r8 ECO_VARIANT=eco10a NUM_CORES=14 (script of d552492)

   mode10g  before: setup -0.658 ns, hold +0.047 ns (sign-off: -0.658 ns)
            clock: 570 gates, 259 clones; 837 clkbuf_8 leaves, 23 made clkbuf_16 -> setup -0.729 ns
            antenna: 4 SRAM pins over the antenna limit, each behind a buf_4
            setup: -0.729 to -0.032 ns in session (31 resized, 3 cloned, pins swapped on 4)
            straighten: 11 paths, 9 runs of 31 buffers moved, 7,112 um of wire less
            hold: 5 buffers; 271 cells added
   shift    hold -0.071 ns before, 43 hold buffers
   mode2g5  no hold buffer
   routing  385 cells changed, 3,203 with their neighbours, 6,820 nets rerouted;
            global route 40 overflowed edges; detailed route 0 violations;
            antenna rounds 68, 9, 0 nets; 48 min on 14 threads

Sign-off of its first detailed route (variant eco10p, ``--only
slack,electrical,clocks``, before the antenna rounds):

====================================  ====================  ===================
Figure                                route-9 (signoff-r9)  eco-10a checkpoint
====================================  ====================  ===================
worst setup, ss (ns)                  -0.658 (46)           -0.396 (27)
worst output setup, ss (ns)           -0.371 (1)            pass
worst hold, shift, ff (ns)            -0.039 (10)           -0.003 (1)
clock slew at tt (limit 150 ps)       not run               10 pins, 253.8 ps
slew pins over 0.75 ns at ss          not run               386 (1.85 ns)
capacitance pins over at ss           not run               4 (142.2 fF)
====================================  ====================  ===================

The worst setup path starts at ``u_ahb_regs/control_mode``, an
``sdfrbp_2`` whose output net runs to six loads across the die: 171 fF,
1.56 ns of slew and 1.96 ns of delay in the register alone. Setup repair
had tried to buffer that net and failed (RSZ-0075, makeBufferedNet
failed), and the library has no stronger scan flop. The next path,
``u_config_sync/ho_config[62]`` into tx store 0's read pointer, misses by
0.16 ns through a chain of buffers across the die. The clock pins over
150 ps at tt (worst ``u_ahb_regs/counter[277]``) sit behind the gate clones
and leaves that the round made: the leaf step sizes by slew measured on
the SPEF, which does not hold the nets it has just made, so in one round
they go unmeasured; eco-9c, a second round on eco-8f, measured them and
passed.

Sign-off's parasitics check of the final database (``--only parasitics``)
found six nets with partial parasitics, that is, open. Four are nets of
cells whose pins setup repair swapped (``u_tx_path/_113_`` has
``net24064`` on pin B where route-9 had it on pin A): the round's snapshot
held each cell's place and master only, so the swapped cells counted as
unchanged and kept wires that reach the other pin. One is
``u_ahb_regs/net21842``, whose diode ``ANTENNA_715`` legalization moved a
row up: diodes were neither locked nor tracked. Since 75222b4 a cell's
snapshot holds its orientation and its pins' nets, diodes are locked and
tracked like logic, and each antenna round routes again the nets of any
cell that its legalization moved. Eco-10a is not kept, and the whole
sign-off begun on it was stopped.

Trial eco-10b, a second round on eco-10a with the ``isolate`` step, was
stopped in its first session once the open nets were found.

Round eco-10c
-------------

Its first try, with diodes locked as well as tracked, stopped in the
``mode10g`` session: two locked diodes broke their new neighbours' padding
and legalization ended on DPL-0033. Diodes are tracked but not locked
since 18f908a. The round then ran with the step ``isolate`` before
setup repair: along each path with negative setup slack, a register or
gate whose output slew exceeds 0.5 ns and whose net has more than one load
gets a buf_16 beside it, which takes the net over.

::

   make eco VARIANT=r8 ECO_VARIANT=eco10c NUM_CORES=14 (repair sessions: script of 18f908a)

   mode10g  clock: as eco-10a -> setup -0.729 ns
            isolate: u_ahb_regs/channel_enable[1] (0.544 ns, 4 loads) and
              u_ahb_regs/control_mode (0.678 ns, 6 loads), each behind a buf_16 -> -0.417 ns
            setup: -0.417 to +0.032 ns in session (15 resized, 3 cloned, pins swapped on 4)
            straighten: 7 paths, 7 runs of 24 buffers moved, 5,416 um of wire less
            hold: 5 buffers; 273 cells added
   shift    hold -0.071 ns before, 43 hold buffers
   mode2g5  no hold buffer

The first routing session, still counting a register moved to a gate clone
as a changed cell with its neighbours, took 14,505 nets into rerouting
(1,959 cells changed); it was stopped, and since 84c19a5 a cell rewired in
place sends only the old and new nets of its changed pins. The routing
session then ran alone (``make eco-route``) on the same repaired database:

::

   routing  432 cells changed, 3,370 with their neighbours, 1,527 rewired in place;
            6,846 nets rerouted; global route 48 overflowed edges (the kept
            wires take capacity); detailed route 0 violations; antenna rounds
            65, 10, 1, 0 nets, with no cell moved by their legalization;
            41 min on 14 threads

Sign-off signoff-8, ``signoff run signoff/odtu_slice.toml -D variant=eco10c -j 12 --record``
(record in ``runs/signoff.csv``):

====================================  ====================  ===================
Figure                                route-9 (signoff-r9)  eco-10c (signoff-8)
====================================  ====================  ===================
worst setup, ss (ns)                  -0.658 (46)           -0.286 (15)
worst output setup, ss (ns)           -0.371 (1)            pass
worst hold, shift, ff (ns)            -0.039 (10)           -0.003 (1)
clock slew at tt (limit 150 ps)       not run               11 pins, 266.9 ps
slew pins over 0.75 ns at ss          not run               481 (1.72 ns), 22 at tt
capacitance pins over at ss           not run               1 (119.2 fF)
antenna nets                          5 (flow's rounds)     0 (pass)
insertion sys / HO (ns)               not run               4.66 / 5.57
skew sys / HO (ns)                    not run               0.572 / 0.729
scan shift, 8 chains                  not run               0 errors
====================================  ====================  ===================

The verdict is SIGNOFF FAIL with 26 checks passed, DRC (0 violations),
LVS, antenna, routing, parasitics, IR (0.569%, 10.25 mV at 184.3 mW),
equivalence and gate-level simulation (24 of 24) among them. Slack and
electrical are open on their pending rows; clocks fails, as its pending
row had been taken out after eco-9c passed it, and is pending again.
The record check writes 16 figures and compares none.

The ``isolate`` step did what it was for: ``u_ahb_regs/control_mode`` now
drives one buf_16 (0.90 ns in the register, 0.43 ns in the buffer, against
1.96 ns before). The path still misses by 0.29 ns: it runs 10.8 ns from the
register across the die to the transmit path's mode mux and back into tx
store 3 through two chains of long-wire buffers (0.80 and 0.68 ns for the
two longest wires) and an ``o31a_2`` clone at 0.51 ns of slew, and the sys
tree puts 4.49 ns of insertion at its launch. The runs on that path were
not straightened in this round (eco-10a had moved them): in the session,
after setup repair, the path had more than the step's 0.1 ns of slack, as
the session sees the nets that repair and isolation made on wire-load
models. The slew pins are the long AHB and
justification nets that the round rerouted (``runs/eco-9.rst``).

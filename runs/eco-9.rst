ECO round 9 on eco-8f
=====================

What ran
--------

A second ECO round on eco-8f (``runs/eco-8.rst``), with the steps that
``flow/eco.tcl`` gained at fd72ded: ``straighten`` (runs of single-load
buffers on paths under 0.1 ns of slack placed again on the line between
the cells at their ends), ``slew`` (drivers of nets over the slew goal
sized up, repeaters towards far inputs), clock leaves sized by their
measured slew (``ECO_CLOCK_LEAF_SLEW``), and ``ECO_SPEF_LATER=1``, with
which the ``shift`` and ``mode2g5`` sessions read sign-off's SPEF of the
input too. Every session read the SPEF of signoff-6 (eco-8f). Sign-off
judged the checkpoint of eco-9a with
``signoff run -D variant=eco9p --only slack,electrical,clocks`` and eco-9c
with a whole ``signoff run -D variant=eco9c --record`` (signoff-7).
``scripts/check_clock_tree.tcl`` and ``scripts/run_scan_shift.sh`` ran on
eco-9c.

The machine that held these databases was replaced before eco-9d ended,
and ``build/`` went with it. The figures below are those read from the
runs' logs and reports before that; signoff-7's record is the
``runs/signoff.csv`` that the run wrote. Its DRC result and verdict line
were not read.

Trial eco-9a: clock, straighten, slew, hold
-------------------------------------------

::

   make eco VARIANT=r8 ECO_VARIANT=eco9a ECO_FROM=<eco8f>/6_final.odb
     ECO_SPEF_DIR=build/signoff/eco8f/parasitics ECO_SPEF_LATER=1
     ECO_FIRST_REPAIR="clock straighten slew hold" ECO_CLOCK_LEAF_SLEW=0.20

   mode10g  5 clock leaves made clkbuf_16 (slew over 0.20 ns at ss)
            straighten: 4 runs, 13 buffers, 3,762 um of wire less
              (the channel_enable chain into tx store 3: 3,415 -> 1,781 um)
            slew: 255 nets, 135 drivers sized, 180 repeaters
   shift    13 hold buffers
   routing  346 cells changed, 3,635 nets rerouted; global route 49
            overflowed edges (the kept wires take capacity); detailed
            route 0 violations in 19 min; antenna rounds 90, 3, 3 nets,
            then stopped

Sign-off of the first detailed route (variant eco9p, its checkpoint
``6_1_fill_routed.odb``):

====================================  ===================  ===================
Figure                                eco-8f (signoff-6)   eco-9a checkpoint
====================================  ===================  ===================
worst setup, ss (ns)                  -0.433 (20)          -0.621 (21)
worst output setup, ss (ns)           pass                 -0.610 (lo_rx_data[57])
worst hold, shift, ff (ns)            -0.044 (3)           -0.057 (30)
slew pins over 0.75 ns at ss          355 (1.62 ns)        302 (2.29 ns)
capacitance pins over at ss           0                    3 (177.4 fF)
clock slew at tt                      38 pins (161.8 ps)   pass
HO port skew (limit 0.5 ns)           pass                 0.534 ns (1 register)
====================================  ===================  ===================

The repeaters did not do what they were for. The nets that the slew step
cut were rerouted incrementally around the wires kept, and the long AHB
nets that it touched came back at about 1,000 um with 300 to 540 fF, the
worst output path running through one of its repeaters (``eco_slew_56``).
Not kept.

Trial eco-9b stopped at once: an antenna round on eco-9a's checkpoint
asked for the name ``antenna_buffer_0``, which eco-8f had given a cell
already. New cells take names that the database does not hold since
820688d.

Trial eco-9c: clock, straighten, hold
-------------------------------------

::

   make eco ... ECO_VARIANT=eco9c ECO_FIRST_REPAIR="clock straighten hold"
     ECO_SPEF_LATER=1 ECO_CLOCK_LEAF_SLEW=0.20 NUM_CORES=12 (script of fd72ded)

   mode10g  5 clock leaves made clkbuf_16; the same 13 buffers moved; 3 hold buffers
   shift    hold -0.044 ns before, 40 hold buffers
   routing  61 cells changed, 548 nets rerouted; detailed route 0
            violations; antenna rounds 21, 1, 0 nets; about 45 min

Sign-off signoff-7, ``signoff run signoff/odtu_slice.toml -D variant=eco9c -j 11 --record``:

====================================  ===================  ===================
Figure                                eco-8f (signoff-6)   eco-9c (signoff-7)
====================================  ===================  ===================
worst setup, ss (ns)                  -0.433 (20)          -0.407 (20)
worst output setup, ss (ns)           pass                 pass
worst hold, both corners (ns)         -0.044 (3)           +0.045 (met)
clock checks (tree, port skew, slew)  slew 38 pins         all items pass
slew pins over 0.75 ns at ss          355 (1.62 ns)        433 (1.85 ns), 35 at tt, 1 at ff
capacitance pins over at ss           0                    1 (142.8 fF, limit 115.4)
cell area (um2)                       501,442              502,036
power (mW)                            184.2                184.4
insertion sys / HO (ns)               4.51 / 5.59          4.49 / 5.61
skew sys / HO (ns)                    0.50 / 0.68          0.48 / 0.67
scan shift, 8 chains                  0 errors             0 errors
====================================  ===================  ===================

The checks lock, design, size, structure, equiv, crossings, bench,
coverage, placement, grid, antenna, macros, gatesim, parasitics, corners,
power, mutants, routing, constrained, exceptions, sdc, ir, rtl and lvs
passed. The clocks check's items all passed; the check was reported open
only because ``signoff/pending`` still listed it. Slack and electrical
stayed open.

The setup misses moved to another path:
``u_ahb_regs/control_mode`` into the write pointers of tx store 3, in
``mode10g`` and ``mode2g5``. The straighten step had spread that run's
buffers evenly between its ends, so that the first buffer stood 390 um of
wire from the ``sdfrbp_2`` register that drives it; that path had met
before. Since d747663 the first buffer of a run behind a driver weaker
than ``buf_8`` goes beside the driver, and a run whose first buffer stands
over 50 um from such a driver is moved even if its wire does not shorten.

The slew pins grew again (worst ``u_ahb_regs/place22035/A``, 1.85 ns): 92
nets, most of them long AHB nets whose incremental reroute went round the
wires kept. The clock check's own figures (clock-eco9c) miss insertion
(4.49 ns sys, 5.58 to 5.61 ns HO) and the HO skew (0.670 ns).

Trial eco-9d: straighten, hold, on eco-9c
-----------------------------------------

::

   ECO_FROM=<eco9c>/6_final.odb, SPEF of signoff-7, script of d747663,
   ECO_FIRST_REPAIR="straighten hold" ECO_SPEF_LATER=1

   mode10g  straighten: 8 runs, 19 buffers moved (the control_mode run put
            back beside its register, and several runs whose first buffer
            stood far from a weak driver); no hold buffer
   routing  26 cells changed, 292 nets rerouted; first detailed route 0
            violations; antenna round 1 with 1 net

The machine was replaced during its antenna round; its database was lost
before sign-off saw it.

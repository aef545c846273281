HO clock switchover on the routed netlist with sign-off delays
==============================================================

The switchover bench ran on the final netlist of route-7 (RTL 604ea9b) with
the delays of the two sign-off corners, ss_100C_1v60 and ff_n40C_1v95. Every
phase of the HO clock was measured against the 6.0 ns of the HO clock mux
section of the interface specification at four pins: the root, one SRAM
read clock of a transmit store, one SRAM write clock of a receive store and
the HO flop of the latest clock arrival. Framing was judged as on the RTL,
within two frames of the channel reset plus the sampling allowance.

The 6.0 ns limit is missed at both corners in every 10G scenario, at every
probe and in steady running, not only around a switch or a reset. Every
2.5G phase passes, and framing returns in time in every scenario.

What ran
--------

``flow/write_sdf.tcl`` reads one corner's cell Liberty and the flow's SRAM
Liberty copy, the routed database and its SPEF, and ``constraints/mode10g.sdc``
as for sign-off, propagates the clocks and writes the SDF to 1 ps. In the
same session it finds the probe pins: the driver of ``ho_root_clk``, the
latest ``clk1`` and ``clk0`` among the SRAM pins on ``ho_clk_a`` (the read
port of a transmit store and the write port of a receive store) and the
latest ``CLK`` among the HO flops. It also gives the mean clock arrival of
the sys and HO flops, at which the bench drives and samples each interface
in netlist mode, as the port budgets of the mode constraints assume.

::

   scripts/run_switchover.sh --netlist build/flow/results/sky130hd/odtu_slice/base --corner ss
   scripts/run_switchover.sh --netlist build/flow/results/sky130hd/odtu_slice/base --corner ff

   SDF_CORNER=sky130_fd_sc_hd__ss_100C_1v60 ... openroad -no_init -no_splash -exit -threads 1 flow/write_sdf.tcl
   iverilog -g2012 -DHO_ROOT=dut.ho_root_clk -I tests -s switchover_tb -o switchover_tb.vvp -gspecify -DNETLIST
     -I build/switchover_netlist/ss tests/switchover_tb.v primitives.v sky130_fd_sc_hd.v tb/sram_model.v
     build/switchover_netlist/ss/odtu_slice.v
   vvp -n switchover_tb.vvp +part=NAME

A corner takes 37 minutes (ss) and 28 minutes (ff) on three threads. The
longest part, a 2.5G reset part, takes 16 minutes at ss.

The probe pins, the same at both corners:

=======  ==============================================================  ==========  ==========
Probe    Pin                                                             Arrival ss  Arrival ff
=======  ==============================================================  ==========  ==========
root     ``u_ho_clock_root/u_cell/X``                                    1.500 ns    0.564 ns
tx_sram  ``u_tx_path/gen_store[1].u_ram/macro/clk1``                     6.408 ns    2.603 ns
rx_sram  ``u_rx_path/gen_store[2].u_ram/macro/clk0``                     6.508 ns    2.699 ns
flop     ``gen_event_sync[33].u_event_sync/src_toggle$_DFFE_PN0P_/CLK``  6.716 ns    2.843 ns
=======  ==============================================================  ==========  ==========

The mean arrivals are 4.929 ns (sys, 1,696 flops) and 5.917 ns (HO, 3,992
flops) at ss, 1.921 and 2.243 ns at ff.

How the delays reach Icarus
---------------------------

Icarus 13 finds each SDF instance and port by a linear search of its scope.
On the flat netlist of 50,636 cells a first try annotated about 90 cells a
second, about 10 minutes for the cells alone before the first clock edge,
and each of the 116,000 INTERCONNECT entries needs two such searches. The
run script therefore writes each cell's IOPATH entries into a file of its
own and annotates it on that cell alone, which takes a few seconds. Icarus
also splits an SDF path at every dot, escaped or not, so the dots in the
flat names become underscores in the netlist copy and the SDF.

=======================================  ======================================================
SDF construct                            In the simulation
=======================================  ======================================================
IOPATH of the 50,628 standard cells      annotated, the typical value of each triple
INTERCONNECT to a cell pin, 61,852       a delayed assignment with the entry's rise and fall
                                         delay at the load pin, which drops a pulse shorter
                                         than the wire delay
INTERCONNECT under 0.5 ps, 50,872        left as plain connections
INTERCONNECT to SRAM bus pins, 408       left out; the bus pins are concatenations in the
                                         netlist. The SRAM clock and select pins keep theirs
INTERCONNECT to output ports, 302        left out, no load pin to delay
INTERCONNECT to antenna diodes, 3,007    left out, the netlist does not list the diodes
TIMINGCHECK, also the negative holds     not run; Icarus warns that timing checks are not
                                         supported and makes the delayed data and clock
                                         signals of the models plain copies, so a setup or
                                         hold miss shows no unknown value
SRAM IOPATH (8 macros)                   the model has no specify block; its fixed delays
                                         stand in, output unknown from 1 ns after the clock
                                         rises and read data 3 ns after it falls
=======================================  ======================================================

OpenSTA leaves the reset and set arcs out of delay calculation unless
``sta_preset_clear_arcs_enabled`` is set, and then writes them as zero. The
script sets it. The SPEF is the flow's one extraction, used at both corners
as in the hand-off views.

Results
-------

Minimum phase over all scenarios, without rounding (the simulator resolves
1 ps and the SDF carries 1 ps):

=======  ================  ================  ================  ================
Probe    ss high (ps)      ss low (ps)       ff high (ps)      ff low (ps)
=======  ================  ================  ================  ================
root     6,456             **5,544**         6,112             **5,888**
tx_sram  6,246             **5,754**         6,049             **5,951**
rx_sram  6,239             **5,761**         6,033             **5,967**
flop     **5,870**         6,130             **5,831**         6,169
=======  ================  ================  ================  ================

These are the steady 10G phases. No phase around a switch or a reset is
shorter than them. In 2.5G the shortest phase is 23,575 ps at ss and
23,899 ps at ff. The RTL run with unit delays gives 6,000 ps both ways.

::

   MINIMUM root u_ho_clock_root/u_cell/X  high 6456 ps  low 5544 ps  phases under 6000 ps 9801
   MINIMUM flop gen_event_sync[33].u_event_sync/src_toggle$_DFFE_PN0P_/CLK  high 5870 ps  low 6130 ps  phases under 6000 ps 9801
   SUMMARY 5 scenarios, 5 failed, 0 errors, 39204 short phases

Framing, lock in ns after the channel reset or the reset pin, against the
limit, and the phase verdict of each scenario:

=======================================  ===========  ===========  ===========  =============  =============
Scenario                                 Lock ss      Lock ff      Limit        Phases ss      Phases ff
=======================================  ===========  ===========  ===========  =============  =============
reset_and_program_10g                    22,656       22,656       23,160       **fail**       **fail**
switch_10g_to_2g5_running                68,352       68,304       92,424       **fail**       **fail**
switch_2g5_to_10g_running                21,168       21,072       23,160       **fail**       **fail**
switch_10g_to_2g5_old_stopped_high       67,632       67,680       92,424       **fail**       pass
switch_2g5_to_10g_old_stopped_high       20,304       20,256       23,160       **fail**       **fail**
switch_10g_to_2g5_old_stopped_low        67,680       67,680       92,424       **fail**       **fail**
switch_2g5_to_10g_old_stopped_low        20,256       20,256       23,160       **fail**       **fail**
ho_reset_10g_clock_high                  21,983       21,983       23,160       **fail**       **fail**
ho_reset_10g_clock_low                   21,311       21,311       23,160       **fail**       **fail**
sys_reset_10g_clock_high                 622.5        622.5        23,160       **fail**       **fail**
sys_reset_10g_clock_low                  622.5        622.5        23,160       **fail**       **fail**
ho_reset_2g5_clock_high                  67,055       67,007       92,424       pass           pass
ho_reset_2g5_clock_low                   65,759       65,711       92,424       pass           pass
sys_reset_2g5_clock_high                 622.5        622.5        92,424       pass           pass
sys_reset_2g5_clock_low                  622.5        622.5        92,424       pass           pass
sys_reset_2g5_a_stopped_high_clock_high  622.5        622.5        92,424       pass           pass
sys_reset_2g5_a_stopped_low_clock_low    622.5        622.5        92,424       pass           pass
=======================================  ===========  ===========  ===========  =============  =============

A sys reset alone leaves the HO framing running, so lock comes back with the
first STATUS read. Every scenario with a 10G phase fails on the phase limit
alone; no other error was reported. The flop probe lags the root by up to
5.2 ns, so the last 10G phase before a switch to 2.5G may end after the next
scenario has started and is then counted there. That is why
switch_10g_to_2g5_old_stopped_high passes at ff and fails at ss.

Cause
-----

The HO clock path from ``ho_clk_a`` to the root delays the falling edge by
456 ps more than the rising edge at ss, so each 6.0 ns high phase of the pin
becomes 6,456 ps and each low phase 5,544 ps. From the SDF at ss:

=============================  ===========  ===========
Stage                          Rise (ns)    Fall (ns)
=============================  ===========  ===========
wire to ``u_gate_a``           0.104        0.078
and2_4 ``u_gate_a``            0.288        0.246
or2_4 ``u_merge``              0.209        0.471
clkbuf_16 ``ho_clock_feed``    0.343        0.357
wire to the root               0.013        0.013
mux2_8 root, A0 to X           0.472        0.720
total                          1.429        1.885
=============================  ===========  ===========

The or2_4 and the mux2_8 each add about 0.25 ns. At ff the same stages
give 0.538 ns rise and 0.650 ns fall, 112 ps apart. The tree below the root
takes back part of the difference on the way to the SRAM pins and more than
all of it on the way to the deep flop, whose high phase is the short one.

With a source of exactly 6.0 ns per phase, as the bench and the
specification have it, no real clock path can meet a 6.0 ns limit. The RTL
run met it only because every cell there has the same unit delay both
ways. The limit needs either an allowance for the clock
path's duty cycle distortion or a mux output stage whose rise and fall
delays match, which is a question for the specification and the HO clock
mux, not for this bench. The 2.5G clock has 24 ns phases and is far from it.

Bench changes
-------------

``tests/switchover_tb.v`` takes ``-DNETLIST`` with the files the run
script writes, and ``+part=NAME`` for the seven parts that run side by side,
three at a time, each from both resets. Short phases are counted apart from
the other errors and listed three at a time per probe and scenario, so that a
netlist whose every cycle misses the limit still runs to the end. With
delays, a phase is taken as interrupted only beyond one and a half half
periods, since the cells alone stretch a phase by up to 0.5 ns.

The netlist run found a bench fault. The first ``ID`` read after both resets
was issued one edge before the block leaves reset, two sys_clk edges after
the pins rise, and its address phase was cleared with the reset. The RTL run
passed only because the pins rose in the same time step as the clock edge
and the reset synchronizer took them at once. The bench now waits two edges
after both resets, in RTL mode too.

Seen to fail
------------

At 6.0 ns the routed netlist fails already, so the two faulty netlists
were judged at 5,000 ps (``--min-phase 5000``), below the shortest phase of
the good netlist and far above a runt. Each fault is a small scripted edit
of the netlist copy and of the cell's SDF entry, kept in ``tests/faults``.
All three ran at ss on the part ``switch_running`` (both resets, 10G to
2.5G, back to 10G).

::

   scripts/run_switchover.sh --corner ss --part switch_running --min-phase 5000
   scripts/run_switchover.sh --corner ss --part switch_running --min-phase 5000 --fault netlist_enable_rising_edge
   scripts/run_switchover.sh --corner ss --part switch_running --min-phase 5000 --fault netlist_enable_sys_clock

   ERROR 116671845 ps [switch_2g5_to_10g_running] high phase of 1288 ps at root u_ho_clock_root/u_cell/X
   SUMMARY 3 scenarios, 3 failed, 0 errors, 8 short phases

Shortest high phase in ps:

==================================================  ======  =======  =======  ======  ==============
Netlist                                             root    tx_sram  rx_sram  flop    At 5,000 ps
==================================================  ======  =======  =======  ======  ==============
route-7 as routed                                   6,456   6,246    6,239    5,870   pass
leg enable flops on the rising edge of their clock  1,288   1,078    1,071    4,931   fail, 8 phases
leg enable flops on the rising edge of sys_clk      1,490   1,280    1,273    4,787   fail, 7 phases
==================================================  ======  =======  =======  ======  ==============

With the enable on the rising edge, a leg that turns off lets through the
clock-to-output time of its flop, 0.79 to 0.90 ns at ss, and the root sees a
high phase of 1.3 ns. A leg that turns on loses the same time from its first
high phase, 5,517 ps at the root, which no flat limit can tell from the good
netlist's low phases. The runt reached both SRAM pins but not the deep
flop, whose branch (three clkbuf_2 delay cells, the HO trunk and a clkbuf_4
split) shortens every high phase by another 0.59 ns. Why the runt ends on
that branch in the simulation was not looked into; the flop probe alone
would have caught this fault only by the shortened first phase.

Route-8, every part at ss and ff (switchover-netlist-r8-all)
-------------------------------------------------------------

::

   scripts/run_switchover.sh --netlist build/flow/results/sky130hd/odtu_slice/r8 --corner ss
   scripts/run_switchover.sh --netlist build/flow/results/sky130hd/odtu_slice/r8 --corner ff

All seven parts ran at both corners on the route-8 netlist (RTL 78b5786,
NAND clock roots) with its SDF. Shortest phase in ps, high (H) or low (L):

==========  =========  =========  =========  =========
Corner      root       tx_sram    rx_sram    flop
==========  =========  =========  =========  =========
ss          5,937 H    5,892 H    5,784 H    5,616 H
ff          5,991 H    5,936 L    5,967 L    5,988 L
==========  =========  =========  =========  =========

- No runt at any probe in any scenario: the shortest phase anywhere is the
  steady 10G phase shortened by the path's rise-to-fall difference, and the
  2.5G phases stay within 64 ps of 24.0 ns.
- Framing came back within its limit in every scenario at both corners.
- At ss all 26 scenario runs fail (seven parts, each starting with
  ``reset_and_program_10g``); at ff 25 of 26, as
  ``switch_10g_to_2g5_old_stopped_high`` passes. Each scenario that runs
  10G fails the 6.0 ns limit on its steady phases. The NAND roots keep the
  root within 63 ps (ss) and 9 ps (ff) of 6.0 ns; the trees below take the
  rest.
- The reset scenarios also fail on "HO clock interrupted" at the flop
  probe, ``u_rx_path/gen_store[3].u_write/write_pointer_gray[9]``, for
  270 to 552 ns during each reset. That flop lies behind receive store 3's
  clock gate, which closes while the store is held in reset; the root and
  SRAM probes run on through the same resets. The check counts it as an
  error as written, and it stays a listed miss: the probe was chosen as the
  deepest branch and was not changed.

Eco-8f, every part at ss and ff (switchover-netlist-eco8f)
------------------------------------------------------------

The same runs on the netlist of the ECO round eco-8f (gate clones and
larger leaf drivers below the same roots). The deepest-branch flop probe is
now ``u_rx_path/gen_store[3].u_write/ram_write_enable``, behind the same
store clock gate.

==========  =========  =========  =========  =========
Corner      root       tx_sram    rx_sram    flop
==========  =========  =========  =========  =========
ss          5,936 H    5,901 H    5,697 H    5,632 H
ff          5,991 H    5,930 L    5,973 L    5,980 L
==========  =========  =========  =========  =========

No runt and framing in time, as on route-8. Both corners fail the check
for the same two reasons: the steady 10G phases under 6.0 ns, and the
probe flop's stopped clock in resets (408 ns in ``sys_reset_2g5``).
At ff ``switch_10g_to_2g5_old_stopped_high`` passes.

Not run
-------

* The scenarios outside the required set (MODE written again during a
  switch, old clock stopping during the switch, selected clock pause, both
  resets) ran on the RTL only. With them a corner would take about twice as
  long.
* Timing checks, so setup, hold, recovery and removal of the netlist were
  not checked by this simulation; static timing covers them.
* The SRAM macros' own delays, and the wires to their bus pins.
* The tt corner, and mode2g5.sdc for the SDF; the mux gate arcs of both legs
  are in the SDF of mode10g with their slews.
* The faults at ff, and the RTL fault patches on the netlist.
* Random initial state; the flops start unknown and come out of reset.

ODTU slice design review
========================

*ODTU slice design plan* was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it, recomputed its budgets and reported only faults they could show, each with its failing case. Findings R12 to R17 came from a second reading of the plan, R18 to R31 from a review of the first routed database and its sign-off run, and R32 to R36 from the review of the signed-off database eco-17a and how it was made. Each fix below is in the plan, and the last column names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - An ODU1 on two 10G slots got one justification opportunity per 8-frame multiframe, one byte in 30,464 or about 32.8 ppm, half the ODTU12 range. A far end that justified in its second slot's frame slipped the client by a byte each time.
     - high
     - Every slot carries its own JC, NJO and PJO in its own frame, and the mapper decides each opportunity from the fill. The range is about 65.7 ppm.
     - ``+test=ppm`` (slots 1 and 5, at least 50 ppm each way, every byte and the justification counters)
   * - R2
     - The channel clock gates stopped stores 1 and 3 in 2.5G mode. Those are the upper halves of the gangs, so every odd word of both ODU0 channels was lost.
     - high
     - SRAM clock pins are never gated. The logic beside a store is gated by the store's user in the current mode.
     - ``+test=odu0``, insertion and skew script in ``mode2g5`` (all eight SRAM clock pins)
   * - R3
     - A voted JC of 10 was counted as an error and taken as no justification. In ODTU01 it is a double positive justification, so a 2.5G client gained two bytes.
     - medium
     - At 2.5G a voted 10 empties NJO, PJO1 and PJO2. At 10G it is taken as no justification and counted as an error.
     - ``+test=jc10g``, ``+test=jc2g5``
   * - R4
     - With ``CHANNELS`` at 2 or 3, store 3 or channel 2 did not exist, so 2.5G mode could not form two gangs, and a fixed total throughput goal could not be met.
     - medium
     - Eight stores at every channel count. The 2.5G channels are 0 and 2 (0 and 1 at ``CHANNELS`` = 2). The throughput goal is per channel.
     - trial synthesis, ``+test=workload`` (``FIGURE channels``)
   * - R5
     - Gray pointers bounded by the destination period allowed 48 ns of skew in 2.5G on a pointer that steps every 12 ns, so a reader could see a pointer ahead of the writer.
     - low
     - Every crossing is bounded by ``set_max_delay`` of the shorter period, 12 ns in every mode.
     - sign-off timing (exceptions, constrained) in ``mode10g`` and ``mode2g5``
   * - R6
     - ``ho_rst_n`` alone cleared an RX write pointer at 200 while the read pointer stayed at 190. Several Gray bits changed at once and the reader saw 834 words in a 512-word store. ``sys_rst_n`` alone did the same to the TX stores.
     - high
     - Both pointers of a store are cleared together. Every reset reaches both sides through synchronizers, and each side stays closed until the other is out of reset.
     - ``+test=resets`` (``sys_rst_n`` alone, ``ho_rst_n`` alone and a channel reset, each with a transfer in the first cycle after the reset ends)
   * - R7
     - ``sys_rst_n`` alone returned the mode register to its reset value, so the HO clock moved under live 2.5G traffic. With ``ho_clk_a`` stopped the HO domain had no clock at all.
     - medium
     - The HO configuration is cleared only when both resets are asserted, and so are the mux leg registers, each through a synchronizer on its own clock (see R14).
     - switchover simulation (sys reset in 2.5G with ``ho_clk_a`` stopped), ``+test=resets``
   * - R8
     - In shift, a 0 shifted into the last stage of a reset synchronizer cleared every flop of its domain, so the chains unloaded zeros.
     - medium
     - In ``scan_mode`` every internal asynchronous reset is held inactive. The ``shift`` constraints set this by case analysis.
     - scan shift simulation (random patterns through every chain)
   * - R9
     - The SRAM array needs 4 x 416.54 µm plus its channels. Sized on sign-off's utilization, which counts the whole core and the taps, the core came out 22 to 45 µm too short for the 440 µm of channels then planned.
     - medium
     - Utilization is cells plus macros over the core less the keep-out, measured by the floorplan check. The channels are trimmed to about 415 µm in all.
     - floorplan check, global route without overflow
   * - R10
     - Mirroring a whole column put the HO clock and control pins of one direction's stores on the sys side, and left the farthest HO clock pin about 3.3 mm from the root, close to the 3.5 ns cap even with ``clkbuf_16``.
     - medium
     - The orientation is set per instance, MX, R0, MY and R180 for rows 1 to 4, so every HO control pin faces east. The trunk uses ``clkbuf_16``.
     - insertion and skew script after the clock tree, in ``mode10g`` and ``mode2g5``
   * - R11
     - In shift, ``scan_clk`` from the north edge had to reach both roots, about 2.9 mm apart, and insertion was not measured in shift.
     - low
     - Each scan mux sits at the centroid of its tree's sinks, ``scan_clk`` enters near the middle of the north edge, and insertion is measured in shift too.
     - insertion and skew script in ``shift``
   * - R12
     - The mapper had no rule for starting on, or running out of, an empty TX store. A channel reset leaves the fill near zero, justification adds only a byte per opportunity, and a late fabric word then empties the store, so the slot byte goes out as client data.
     - high
     - A channel starts reading only when its fill reaches the start level, the mean of the two thresholds. Until then, and after an underflow, its slot bytes are 0x00 with JC 00. An underflow sets a sticky bit.
     - ``+test=store`` (late source words after a channel reset, underflow and overflow), ``+test=enable`` (a channel enabled with a one-write channel reset does not start on an empty store)
   * - R13
     - Asserting ``sys_rst_n`` alone during an AHB write could corrupt the configuration that must survive it. The address and write-control registers were cleared asynchronously at an arbitrary time, and they feed the enables of registers that are not reset.
     - medium
     - The AHB slave's reset is a plain two-flop synchronized copy of ``sys_rst_n``, so configuration writes happen only on clock edges. The address-phase registers are cleared asynchronously only when both resets are asserted.
     - ``+test=resets`` (configuration kept), and by reasoning, since RTL simulation has no asynchronous timing hazard to show
   * - R14
     - ``ho_rst_n`` alone cleared a clock mux leg enable while the clock was high, which cut an HO pulse to about 2 ns.
     - high
     - The leg registers are reset only when both resets are asserted, each through a synchronizer on its own leg clock.
     - switchover simulation (each reset alone, every HO clock phase measured)
   * - R15
     - Disabling a channel could freeze ``lo_rx_valid`` high and an SRAM select low, because the clock gate stopped the output register first.
     - medium
     - The gated logic sees the channel inactive two cycles before its clock gate closes, drives valid low and deselects the SRAM.
     - ``+test=disable``
   * - R16
     - An AHB access in the first cycle after ``sys_rst_n`` rose was acknowledged but lost.
     - medium
     - The address phase is taken even while the slave's synchronized reset is asserted. ``hreadyout`` stays low until the reset ends, and the transfer is then performed.
     - ``+test=ahb``, ``+test=resets``
   * - R17
     - Column 15 of the OPU overhead, which holds the payload structure identifier in row 4, had no owner.
     - low
     - The block sends columns 1 to 15 as zero, and the framer inserts the PSI, whose multiplex structure must match the slot map. The integration notes say so.
     - transmit-format monitor in every bench run (word 0 lanes 0 to 14 zero)
   * - R18
     - Three clock attempts balanced one structure and left its causes: 1.77 ns from the HO pin to the scan mux output, and channel gates driving 672 registers across 2.9 mm, five levels below the gate. Insertion was 5.47 ns (sys) and 6.72 ns (HO) against 3.5 ns.
     - high
     - The roots are two NAND levels at their pins, the HO mux's output NAND taking ``scan_clk`` itself (RTL 78b5786), with a buffer at the root that drives the tree builder's first buffer (since flow-17, whose removal of the relay beside that buffer saved about 0.35 ns on every sink). Every gate is cloned over groups of at most 12 of its registers inside one region, free pins go behind clkbuf_8 leaves, and the tree builder runs on the root nets above them. The roots now take 0.33 and 0.44 ns, but the tree still spans the die on both sides of the SRAM array, and insertion misses: see the pending row.
     - ``runs/cts-regions.rst`` (cts-9 to cts-11), ``scripts/check_clock_tree.tcl`` at every stage, ``runs/cts-11-clock.png``
   * - R19
     - Skew met at the tree (0.33 and 0.39 ns) grew to 0.84 and 1.13 ns on routed wires, as the balance ran on placement parasitics.
     - high
     - The leaf stage is balanced at the tree and again on global-route parasitics in the flow's global routing stage. Routed, route-8 has 0.49 ns (sys, met) and 0.67 ns (HO, missed) against 0.39 and 0.42 ns at global route. A balance in the ECO round on the routed parasitics was tried and dropped: the nets from which the new gate clones take loads keep stale parasitics until rerouted, and it padded 555 of 761 HO leaves. The HO skew stays open (0.71 ns on eco-8c, 0.77 ns on eco-13a, 0.70 ns on eco-17a, whose trunk clones took the HO tree's latest sinks from 5.61 to 5.29 ns; the sys tree has 0.48 ns). Since flow-17 each ECO round balances the leaves on sign-off's SPEF, taking balance cells off leaves later than the latest leaf without them and padding those more than 0.4 ns ahead, and it reads the round's constraints again afterwards. flow-17 met both: the HO skew went from 0.629 ns on the routed base to 0.350 ns on eco4, the sys skew from 0.376 to 0.333 ns.
     - cts-11, grt-8, clock-r8, clock-eco8c, clock-eco13a, clock-eco17a, clock-flow17 (``scripts/check_clock_tree.tcl``), ``runs/eco-8.rst``, ``runs/flow-17.rst``
   * - R20
     - 2,156 of 5,696 clock pins were over 150 ps at tt behind clkbuf_4 split buffers, the HO mux leg registers had no tree, and one sys port register lay 0.59 ns from the mean.
     - medium
     - No clkbuf_2 or clkbuf_4 drives clock pins any more: leaves are clkbuf_8 over at most 20 pins within 120 um, gate clones over 12, and builder nets over 0.25 pF are split. A clkbuf_4 with its own small tree takes each leg's registers. Route-8 left 1,149 pins over 150 ps at tt (185.6 ps), 856 of them behind gate clones of 11 or 12 registers and 293 behind clkbuf_8 leaves of 20 pins; the port skew passed. The ECO round clones every gate over 8 registers and makes 20-pin leaves clkbuf_16: on eco-8c 38 pins stay over (153.8 ps), and one HO port register lies 0.51 ns from the mean (limit 0.5 ns). A second round that sizes leaves by their slew measured on the first round's routed SPEF passed every clock item (eco-9c, signoff-7). One round from the routed database (eco-10c) cannot measure the clones and leaves it makes itself, and leaves 11 pins over 150 ps at tt (266.9 ps). Those pins hung on two clock nets that the round's reroute had taken round the kept wires (a gate clone's 417 um for a pin box of 57 um) and, after them, on a clone of six registers at 0.33 ns at ss. Since round 12 the routing session routes detoured nets again, clock leaves included, and since round 13 a gate over the leaf slew is split however few its registers: eco-13a passes every clock item, and the clocks row left ``signoff/pending``. Round 14's reroute left 10 pins at 151.8 ps at tt (eco-14b); rounds 15 to 17 pass every clock item again (signoff-10 on eco-17a).
     - signoff-3, signoff-4 (route-8), signoff-5 (eco-8c), signoff-7 (eco-9c), signoff-8 (eco-10c), signoff-eco12a, signoff-9 (eco-13a), signoff-eco14b, signoff-10 (eco-17a), ``runs/eco-11.rst``, ``runs/eco-14.rst``
   * - R21
     - In shift the HO tree landed about 1 ns after the sys tree, so every crossing became a path of one clock and hold failed by 0.71 ns on 113 endpoints.
     - medium
     - The earlier tree's scan feed is delayed until the mean arrivals in shift meet (two clkbuf_8 on the sys feed in cts-11), and the mode pass repairs shift hold with the shift constraints.
     - ``make modes`` before global routing (shift hold -0.18 ns before repair), sign-off ``slack`` in ``shift``
   * - R22
     - The configuration paths were 30 to 33 cells deep (``tx_high`` into ``u_config_sync/transfer``, -1.70 ns routed). The synthesis record took ``-noabc`` for a netlist without logic optimization.
     - high
     - That note was wrong: ``-noabc`` drops only Yosys's own ABC pass, and the flow's ABC pass still maps with the clock as its target. Measured at placement on the frozen RTL, ABC's delay script with Yosys's pass gives 24,779 cells for 38,447 at the same area and one failing endpoint for 22, and the flow now uses it. The deep path itself was a 63-bit compare and the load enable of 64 registers in one cycle across the die: the compare is now registered (RTL 78b5786), inside the specification's four cycles.
     - ``runs/synth-settings.rst`` (place-9, synth-speed), place-10, sign-off ``slack`` of variant r8
   * - R23
     - The flow repaired ``mode10g`` only, so ``mode2g5`` and ``shift`` were first seen at sign-off.
     - medium
     - ``make modes`` reads each mode's constraints as sign-off does, repairs setup and hold in ``mode2g5`` and hold in ``shift``, and reports all three before global routing. The ECO round has one session per mode.
     - ``make modes`` logs of variant r8, ``make eco``
   * - R24
     - 858 pins were over the 0.75 ns slew limit at ss, worst 2.50 ns on long AHB wires, with no design repair after global routing.
     - medium
     - Design repair runs with a 1,500 um wire limit and 20% slew and capacitance margins after the tree, at global routing and in the ECO round. A 600 um limit filled the SRAM channels with buffers and global routing overflowed 11,935 edges (grt-8a). Route-8 kept 194 pins over the limit, most of them diodes and inputs on long nets that the antenna rounds loaded after the last repair; the ECO round repairs them on the routed parasitics. Without design repair in the ECO round the slew pins grow with each round (355 on eco-8f, 433 on eco-9c, 481 on eco-10c): the round reroutes the changed nets around the wires it keeps, and long AHB and justification nets come back longer. A repeater step in the round (eco-9a) put repeaters on the line to the far loads, but their nets were rerouted the same way and loaded their drivers with 300 to 540 fF. Read net by net against route-9, the cause was the routing session's global route: it counts the kept wires out of the capacity and then took the flow's layer adjustments off what was left, so crowded tiles looked full and rerouted nets went round them (``u_ahb_regs/net21933``: 132 um on route-9, 730 um after round 10). Rounds 11 to 13 route without the adjustments, route gross detours again, size up or buffer weak drivers on sign-off's SPEF, split long nets behind strong drivers where setup allows, and keep the wires of neighbours' long nets: the pins went from 481 to 117, 104 and 68 (eco-13a, on 11 nets). Read on eco-13a, three of the last nets had repeaters that stood on the straight line in the channel between the rx stores, whose horizontal tracks are taken, and their nets ran 2,000 um round the SRAM array. Rounds 14 to 17 (``runs/eco-14.rst``) put the repeaters along the routed wire, split the HO trunk net (2,345 um behind a clkbuf_16) with a clone of its buffer for the loads beyond the widest gap, leave buf_8 and stronger drivers to the repeaters, and keep neighbours' nets from 100 um, as round 14's reroute had made short AHB nets up to seven times longer: 69, 2, 3 and 0 pins. eco-17a passes every slew and capacitance item at ss, tt and ff, and the electrical row left ``signoff/pending``.
     - sign-off ``electrical`` of the routed run of variant r8, eco-9a, signoff-7, signoff-8, grt-eco10c-adj, signoff-eco11a to signoff-9 (``runs/eco-11.rst``), signoff-eco14b to signoff-eco16a, signoff-10 (``runs/eco-14.rst``)
   * - R25
     - Detailed routing started with 318 overflowed edges above the read-port edges of SRAM rows 2 and 3, where the top edges lay 1.27 um above a tile boundary.
     - medium
     - Each SRAM top edge now lies on a tile boundary. A trial route of the 604ea9b placement went from 159 overflowed edges (78 above row 2) to 37, none at an SRAM edge.
     - grt-trial-edge, grt-8
   * - R26
     - ``make eco`` had never run on a routed database.
     - medium
     - It ran four times on route-7 and stopped in placement or routing each time (eco-7a to 7d). It now has repair sessions that route nothing and one routing session for all, which writes its database after the first detailed route and renews the guides before each antenna round. On route-8 it finished (eco-8c): the clock slew at tt fell from 1,149 pins to 38 and antenna passed, but setup, slew and routing rules got worse. Repair took wire-load models for the nets it made, so design repair's long-wire buffers routed into 300 fF loads, extraction ran before the write and dropped the router's patches, and setup repair used an excluded probe cell. Each cause is fixed or avoided in the round (``runs/eco-8.rst``); placement estimates could not stand in for the wire-load models (EST-0104), so the round leaves design repair out. Its last form, eco-8f, is the best database: antenna and routing pass, setup -0.43 ns (20 endpoints) against -0.91 ns, outputs met, hold -0.044 ns, 38 clock pins over 150 ps at tt, but 355 slew pins against 194. It is not signed off. Round 9 on eco-8f straightened the runs of buffers on failing paths (13 buffers, 3,762 um of wire less) and repaired hold on sign-off's SPEF in every session: eco-9c reached setup -0.41 ns on one path, hold met and every clock item passed (signoff-7). That database was lost with its machine. Round 10 on route-9, the same variant rebuilt, does in one round what took two: setup repair before straightening, a buf_16 behind weak drivers of long nets on failing paths, leaves sized by measured slew. Its first trial (eco-10a) left six nets open, as the round's snapshot missed swapped pins and moved diodes; the snapshot now holds each cell's pins and orientation, and moved diodes' nets are routed again. Eco-10c: setup -0.29 ns (15 endpoints), hold -0.003 ns, 481 slew pins, 11 clock pins over 150 ps; DRC, LVS, antenna, routing and IR pass (signoff-8), and it is not signed off. Rounds 11 to 13 on eco-10c (``runs/eco-11.rst``) add the drive and slew steps, route without layer adjustments and route detours again: eco-13a meets setup and hold in every mode and corner and passes every clock item, with 68 slew pins left. A fifth round (eco-14a) stopped in detailed routing on DRT-1231, a register's reset pin left without an access point, though no cell near it had changed. The routing session now runs again from the same repaired database with the nets of each cell that the stopped log names, which routed round 14 (eco-14b) clean at the second try. Rounds 14 to 17 take the slew pins to none, with setup and hold met and every clock item passing on eco-17a (signoff-10, ``runs/eco-14.rst``).
     - eco-7a to 7d, eco-8a to 8f, signoff-5, signoff-6, eco-9a to 9d, signoff-7, eco-10a, eco-10c, signoff-8, eco-11a to eco-14a, signoff-9, eco-14b to eco-17a, signoff-10 (``runs/eco-9.rst``, ``runs/eco-10.rst``, ``runs/eco-11.rst``, ``runs/eco-14.rst``)
   * - R27
     - RTL simulation from a random start showed early ``ho_tx_data``, ``lo_rx_valid`` and sticky bits in ``jc2g5`` and ``jc10g``.
     - medium
     - The bench, not the design. It held both reset pins low from time zero, and in RTL simulation an asynchronous reset acts only on an edge, so registers such as the HO frame reset synchronizer never left their random state. The bench now applies a power-on reset first, and CI runs every bench run from a random start with seed 8.
     - ``runs/bench-random-init.rst``, CI step ``bench_random``
   * - R28
     - The SRAM deselect on a channel disable (R15) was checked only in an unfinished unit test.
     - low
     - ``+test=disable`` asserts that neither chip select of a disabled channel's stores is active, and that its gated clocks stop. The check reaches into the design, so it runs in ``scripts/run_bench.sh`` and CI but is not judged by sign-off's bench.
     - ``runs/bench-deselect.rst``
   * - R29
     - Five mutants survived within the bars.
     - low
     - One is now killed by sign-off's own ``+test=enable`` and one by the deselect check of CI. Three are equivalent within the specification, each with its case.
     - ``runs/bench-mutants.rst`` (27 of 30 and 19 of 20)
   * - R30
     - The glitch-free switchover was shown only on the RTL with its cell wrappers.
     - high
     - The same scenarios run on the routed netlist with SDF at ss and ff. On route-7 no runt appeared, but the 6.0 ns limit was missed in steady 10G running by the clock path's duty-cycle distortion (5,544 ps low phase at the root at ss), since the source has exactly 6.0 ns phases. With the NAND roots of 78b5786, route-8 holds the root within 63 ps at ss and 9 ps at ff, in all seven parts at both corners, with no runt and framing in time; the trees below take the deepest flop to 5,616 ps at ss. The limit leaves no room for any real path, and this stays open. The deepest-branch flop probe sits behind a store clock gate that closes in each reset, which the check counts as an interrupted clock. The signed-off eco-17a gives the same picture: 5,937 ps at the root and 5,793 ps at an rx SRAM pin at ss, no runt, framing in time in all 26 scenarios at both corners.
     - ``runs/switchover-netlist.rst`` (switchover-netlist-r8-all), switchover-netlist-eco13a, switchover-netlist-eco17a (``runs/eco-14.rst``)
   * - R31
     - ``make signoff`` had never run in one piece from a clean checkout.
     - medium
     - Open: ``make signoff`` has not run in one piece. On a new machine, whose ``build/`` began empty, the steps that it runs up to sign-off ran one command at a time on this checkout: ``make final`` in 3 h 14 min (route-9; detailed routing 2 h 33 min on 11 threads), sign-off's extraction and slack in 4 min, the ECO round (now the default of ``make eco``) in about 50 min, and the whole sign-off in about 45 min. The target now starts the round with sign-off's extraction of the routed database, which it lacked. Route-9 did not reproduce route-8 exactly (34,870 against 34,341 violations after the first routing pass; the thread counts of route-8's earlier stages were not recorded), so figures are compared by class, not equal. The netlist switchover, X check and floorplan check after sign-off were not run on eco-10c. The target now runs eight ECO rounds, each on sign-off's extraction of the database before it, as the best database took (eco-10c to eco-17a, ``runs/eco-11.rst``, ``runs/eco-14.rst``); in one piece that is about 3 h 14 min of flow, eight rounds of 20 to 55 min with 4 to 8 min of extraction between them, and about 40 min of sign-off, over eight hours, and it has not been run so. The rounds ran with the steps of their time, so a clean run, whose every round has today's steps, need not repeat them. On eco-17a its later steps ran one at a time: the netlist switchover at both corners, the clock check and the scan shift; the X check and the floorplan check read the RTL and route-9's placement, which the rounds do not change.
     - route-9, eco-10c, signoff-8, eco-13a, signoff-9, eco-17a, signoff-10 (``runs/route-9.rst``, ``runs/eco-10.rst``, ``runs/eco-11.rst``, ``runs/eco-14.rst``)
   * - R32
     - The closure steps ran only in ECO rounds on the routed database, eight of them with steps that changed from round to round, so no committed script was known to rebuild the signed-off database.
     - high
     - Done in the flow; sign-off not yet passed. The steps moved into the flow stages where their causes arise (1628dff, 613c058): the steps' procedures are one library shared by the stages and the ECO round; the clock stage on a global route splits gate clones, sizes leaves and clones slow trunk drivers before the leaf balance (eco-9c, eco-13a); a driver session puts weak drivers on failing paths behind a buf_16 and sizes weak drivers of slow nets (eco-10a, signoff-8), ahead of the global routing stage's repair; the sign-off modes are repaired on the tree's estimates and again on the global route; an antenna plan buffers SRAM inputs over the limit and plans diodes with a 30% ratio margin before detailed routing (route-8, route-9). ``make signoff`` runs two ECO rounds with the same committed steps on sign-off's extraction. In flow-11 the flow left setup at -0.900 ns, the first round met every slack (+0.104 ns) and the second kept it (+0.118 ns), but each round's reroute made new slew pins (123, then 107 at ss, 104 of them new), so sign-off fails on electrical alone. 77 of them came from diodes that the rounds' legalization moved, as the rounds locked only ``CORE`` masters; with unchanged diodes locked (3b5de05) the second round on eco1 leaves 16 (eco2d). Trials on flow-11's base then found three more causes, each answered in d1e80d7 and 7c9f6ff: a buf_16 isolating a driver too weak for its 14 fF input (now sized to the driver), rewired cells that moved from under their new buffers (now locked), and a path that the reroute took 0.18 ns from (setup repair now aims at +0.25 ns); with them round 2 on flow-11's eco1 leaves no slew pin (eco2M). flow-12, a whole ``make signoff`` at 7c9f6ff, meets every slack (+0.192 and +0.029 ns) and fails on electrical alone: 49 pins at ss, 4 at tt and one capacitance pin, on ten nets that the second round's reroute sent jogging through the crowded AHB registers (trial eco2K, with every neighbour's wire kept: 18). flow-13, a whole ``make signoff`` at 1a6ad47 with two reroute passes in each ECO routing session for the session's nets that came back round a detour or longer than before, meets every slack (+0.196 and +0.035 ns) and fails on electrical alone with 53 pins at ss, none at tt: the passes took round 2's such nets only from 169 to 157, and the slow nets in the AHB registers still run 1.5 to 3.3 times their eco1 wire, so the passes are off by default since. After these three attempts at the rounds, the fourth went at the crowding ahead of placement: global placement at a target density of 0.40 instead of 0.55 keeps the AHB registers beside their pins at up to 33% cell area per 100 um tile instead of 43% (trials gpl-40 and others, ``runs/place-density.rst``; cc9729a). flow-14 at that density met setup already on its base database (+0.199 ns), its rounds routed 1,018 and 241 nets again, and sign-off of its eco2 gives SIGNOFF PASS (signoff-14) with no slew or capacitance pin over. flow-14 was resumed after a stop in the global routing stage (R34), so the run in one piece that the release needs is still open.
     - flow-10, flow-11, flow-12, flow-13, flow-14 (``runs/flow-10.rst``, ``runs/flow-11.rst``, ``runs/flow-12.rst``, ``runs/flow-13.rst``, ``runs/flow-14.rst``), signoff-11, signoff-12, signoff-13, signoff-14
   * - R33
     - Detailed routing of route-9 took 2 h 33 min: 34,870 violations after the first pass, then antenna rounds on 719, 84, 22, 6 and 5 nets.
     - high
     - Done for run time. flow-12 ran ``make signoff`` from an empty ``build/`` to the end of the own scripts in 2 h 24 min on 14 threads (detailed routing 21.0 min, one antenna round), and flow-11 in 2 h 46 min, every stage and sign-off's ``-j`` pinned at 14, each stage's time in ``runs/flow-11.rst``. Detailed routing took 21 min with one antenna round (127 nets, 12 left for the ECO round) where route-9 took 2 h 33 min with five. The first pass's 35,992 violations were read by rule and layer (met1 shorts 17,503, half of them) and, from the pass run again alone, by place: 65% east of the array, 20% west of it, 13% in the channels and at SRAM pins, with the densest tiles at the AHB registers west of the array, where the slew pins of the ECO rounds also gather. Global-route adjustments of 0.45 and 0.35 on met1 and met2 kept overflow through 20 of 30 extra iterations (flow-10) and were taken back. flow-13 ran on a slower machine, where every stage took 1.5 to 2 times flow-12's time: the base database in 1 h 56 min (detailed routing 39.6 min), the whole run in 5 h 36 min with the two reroute passes in each ECO round (about 30 min a round, now off), inside the 6 hour budget. flow-14, at placement density 0.40, routed in 22.8 min on the same machine (28,876 violations after the first pass against flow-13's 35,607, none after the seventh), and its two ECO rounds took 36.9 and 26.3 min; its stages up to the driver session took 41 min, and from the global routing stage to the end of sign-off 2 h 53 min.
     - flow-10, flow-11, flow-12, flow-13, flow-14 (``runs/flow-11.rst``, ``runs/flow-12.rst``, ``runs/flow-13.rst``, ``runs/flow-14.rst``)
   * - R34
     - A stopped ``make signoff`` could not resume: the mode pass and the leaf balance wrote the tree's database in place.
     - medium
     - Done. Every stage, each session from the tree to the guides, the sign-off extraction before each ECO round and each round are make targets keyed by the SHA-256 of their inputs' content, their expanded commands and settings and the key before them (2c63622); a stage whose key is unchanged is not run again whatever the file dates, and one that runs drops its own and every later key. ``make stages`` lists each as done, stale or not run. On synthesis the keyed stage gives the files of the old target byte for byte, and CI ran the keyed stages through placement (ci-18). flow-12 ran them all in one ``make signoff`` from an empty ``build/``, each once and in order, and ``make stages`` then lists every one as done. flow-14 stopped in the global routing stage on a router fault; after c814928 changed that stage's script, ``make signoff`` in the same clone kept the eight stages before it ("key unchanged, not run again") and ran on from that stage to SIGNOFF PASS. Whether a resumed run reaches the same result as an unbroken one has not been compared.
     - stage key tests (``make synth`` twice, after ``touch``, after a content change, with an input missing), ``make -n signoff``, flow-12, flow-14
   * - R35
     - HO skew: 0.42 ns at global route, 0.70 ns routed on eco-17a, against 0.6 ns.
     - medium
     - Done in flow-17: 0.333 ns sys and 0.350 ns HO on eco4 at ss on sign-off's extraction, as each ECO round balances the leaves on that extraction (R19). On flow-17's routed base, before the rounds, the HO tree had 0.629 ns. Missed on flow-16 on the sys tree (0.698 ns sys, 0.571 ns HO on eco4), where the routed leaves spread from the transmit store write gates west of the array to the receive store read gates north of it after a balance on global-route estimates. Met on flow-15 (0.517 ns HO, 0.528 ns sys on eco4), flow-13, flow-12 and flow-11; missed on flow-14 by less than 0.5 ps (HO 0.600 ns).
     - clock-flow11 to clock-flow17 (``runs/flow-17.rst``, ``runs/flow-16.rst``, ``runs/flow-11.rst``, ``runs/flow-14.rst``, ``scripts/check_clock_tree.tcl``)
   * - R36
     - The switchover check counts the stop of the deepest-flop probe's store clock gate during each reset as an interrupted clock (10 errors at each corner), mixing a legal gated stop with a fault.
     - medium
     - Done for the gated stops; the 6.0 ns miss stays. Each probe is judged against its clock gate's latched enable, a fifth probe watches the latest ungated HO flop, and short phases outside steady running have an error of their own (4879242). On flow-11's base netlist: 0 interrupted clocks and 10 gated stops at each corner; a fault netlist with an AND in place of the flop probe's gate fails on two short phases (1,426 and 3,217 ps). Steady 10G phases stay under 6.0 ns (ss 5,744 to 5,937 ps, ff 5,900 to 5,992 ps) from the clock path's duty-cycle distortion, beside the RTL simulation's pass (27 of 27). On flow-12's eco2 netlist alike: 0 interrupted clocks, 10 gated stops at each corner, steady phases down to 5,718 ps at ss and 5,951 ps at ff; on flow-13's eco2 netlist 5,718 ps at ss and 5,949 ps at ff, with 0 interrupted clocks and 10 gated stops at each corner. On flow-14's eco2 netlist 5,724 ps at ss and 5,939 ps at ff, 0 interrupted clocks; at ss the gated flop probe, which the check takes as the latest HO sink, lies in channel 3, which 2.5G mode does not use, and the six 2.5G scenarios with a reset report that no phase was measured there, an error where the gate is held closed: the probe choice needs a flop whose gate the scenario's mode opens, which is open.
     - switchover-gated (``runs/switchover-gated.rst``), owncheck-flow12, owncheck-flow13, owncheck-flow14
   * - R37
     - The HO clock mux set a leg dead up to two leg periods and three ``sys_clk`` cycles after its clock's last edge, and the asynchronous clear then cut a clock that had run again inside that lag, down to a 16 ps high phase at the root. After that mend, a restarted clock whose first rising edge met the stop request still got a high phase of 343 to 1,393 ps at ss, as the clear reached the leg's NAND through a chain of gates.
     - high
     - Done (6dbbc9e, 8f87ac1, e942913), laid out in flow-16. A leg is cleared only when an edge flag on its own clock has seen no rising edge for the 5 ``sys_clk`` cycles of a probe window, sampled by the stop request register itself, and the enable reaches the leg's NAND only through a ``dlclkp_4`` clock gate, whose latch takes it while the clock is low. The dead flag blocks a clock stopped high. The RTL switchover bench sweeps the selected clock's pause across the stop and dead thresholds, and the gate-level restart sweep (``scripts/run_mux_restart.sh``) places the restarted clock's edges across the stop request and the dead flag at ss and ff in 25 and 20 ps steps, 2,524 runs: no short phase and no clock held past the dead flag on the current RTL, 252 runs with short phases on f20305e's RTL. The window left is the clock gate's setup and hold, 0.05 ns at ss from the library, which the simulation does not model.
     - switchover-rtl-10, mux-restart-1, mux-restart-f20305e, owncheck-flow16 (``runs/mux-clock-gate.rst``, ``runs/flow-16.rst``)
   * - R38
     - An AHB write whose address phase came on the first or second edge after both reset pins rose ended OKAY and was lost, as the address-phase registers were held by the synchronized reset of both domains.
     - high
     - Done (6dbbc9e, eba2696), laid out in flow-16. The address-phase registers take every address phase, and a phase taken while both pins were low is dropped two edges later. The phase flag is loaded from the taken address phase, so a four-state netlist leaves reset with ``hreadyout`` known. The resets test places transfers on edges 1 to 4 after the release and while both pins are low, and fails on the earlier RTL with 13 errors. The four-state netlist switchover of flow-16 eco4 runs all 26 scenarios per corner past reset, where flow-15's stopped on ``hreadyout`` unknown.
     - bench-both-resets, function-5, owncheck-flow16 (``runs/mux-stop-probe.rst``, ``runs/flow-16.rst``)
   * - R39
     - A leg of the HO clock mux whose clock stopped high while the leg was on held the HO clock high through its clock gate, while the other leg was kept off only by the sequencer's delay after the stop and not at all after a reset of both domains: leg A was turned on at once, and when leg B was found dead again the HO clock fell and rose with ``ho_clk_a``, low phases down to 318 ps at ss in the gate-level sweep. A reset of both domains asserted after the dead flag also unblocked the gate, so the low phase begun at the dead flag was as short as the time to the reset.
     - high
     - Done (1fcc1f8, d6c6ef2), laid out in flow-17. A leg counts as live while its clock gate may hold a high level (``gate_held``, set by the reset of both domains and after the stop of a leg that was on, cleared when the clock is seen running or the leg is dead), and the gate is blocked by a register that follows the dead flag without a reset, so the block holds through the reset. The gate-level restart sweep has three reset sets, 6,528 runs in all: pass on d6c6ef2, 232 runs with short phases on b713160 and 229 on 1fcc1f8, and the faults ``mux_no_gate_held`` and ``mux_block_reset`` fail. ``test=mode`` resets both domains between leg B's turn-off and its dead flag and fails on ``mux_held_b_stuck``, the sign-off mutant that had survived.
     - mux-restart-2, mux-restart-b713160, mux-restart-1fcc1f8, mux-restart-faults-2, function-7 (``runs/mux-reset-hold.rst``)

The review also worked through the frame and lane arithmetic, the store rates in both modes, the SRAM read after the falling edge with its 10% derate, both six-cycle pipelines, the pin counts per edge, the HO output budget, the mux's pulse widths with the old clock running or stopped, and the IR drop estimate, and found them sound.

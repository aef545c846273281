ODTU slice design review
========================

*ODTU slice design plan* was reviewed before design work by reviewers who had no part in it and had only the requirements and the plan. They worked concrete cases through it, recomputed its budgets and reported only faults they could show, each with its failing case. Findings R12 to R17 came from a second reading of the plan. Each fix below is in the plan, and the last column names the run that covers it.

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

The review also worked through the frame and lane arithmetic, the store rates in both modes, the SRAM read after the falling edge with its 10% derate, both six-cycle pipelines, the pin counts per edge, the HO output budget, the mux's pulse widths with the old clock running or stopped, and the IR drop estimate, and found them sound.

ODTU slice design plan
======================

The ODTU slice is one line port of the OTN switch chip, which carries four of them. On transmit it takes four 32-bit fabric channels on ``sys_clk``, buffers each in an elastic store and maps them by asynchronous mapping (AMP) into the tributary slots of a 128-bit OPU stream for the line framer. On receive it takes the framer's 128-bit stream, extracts each channel's slot bytes, removes the justification and packs the bytes into four more stores that the fabric reads on ``sys_clk``. Each direction moves one 128-bit word per HO cycle.

What is seen at the ports and registers is specified in *ODTU slice interface*, and this plan does not repeat it. Here we describe the structure behind it, the floorplan and the clocking, and derive the main sizes and margins. The block is built flat as one sign-off level, ``odtu_slice``, in sky130hd at 83.33 MHz (12 ns), with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` SRAMs and about 35,000 placed instances (estimate). We keep it flat because a partition edge would cut the 128-bit HO paths and the store ports, which are the tightest paths we have.

``CHANNELS`` is 4. Every realigner, extractor, packer and justification unit is per channel, so the cell count and the throughput both scale with it, and 2 or 3 channels are acceptable if trial synthesis shows that 4 don't fit. The eight stores stay at every channel count, because the 2.5G gangs need four stores in each direction.

Figures marked *(estimate)* rest on the cell-area estimate, on our own arithmetic with the slow-corner cell library and the flow's wire RC, or on the SRAM's typical-only view. They are planning figures, not results.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 26 16 34

   * - Mode
     - Constraints
     - HO signal
     - HO clock
     - Slots and channels
   * - 10G
     - ``mode10g``
     - ODU2 carrying up to four ODU1 (ODTU12)
     - ``ho_clk_a``, 12.0 ns
     - Eight 1.25G slots with two lanes each in every payload word. Channels 0 to 3, up to two slots each.
   * - 2.5G
     - ``mode2g5``
     - ODU1 carrying two ODU0 (ODTU01)
     - ``ho_clk_b``, 48.0 ns
     - Two 1.25G slots with eight lanes each. Channels 0 and 2, one slot each, each on a ganged store pair.
   * - Scan shift
     - ``shift``
     -
     - ``scan_clk``, 40.0 ns
     - ``scan_clk`` at both clock roots

``mode10g`` is the main mode and is listed first. All three modes close on one routed database at the slow and fast corners.

A frame is 4 rows of 239 words, 956 HO cycles, and the slot multiframe is 8 frames at 10G and 2 at 2.5G. Every slot carries its own JC, NJO and PJO in the frame of the multiframe that belongs to it, so an ODU1 on two 10G slots gets two justification opportunities per multiframe. With 3,808 of its bytes in each frame, that is a range of 2 / (8 x 3,808) = 65.7 ppm, as G.709 gives ODTU12. The mapper decides each opportunity from the store fill at that moment. The frame layout, lane numbering, JC coding and the two-of-three vote are specified in *ODTU slice interface*, sections HO frame and Channels and slots.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - Clock
     - Pin side
     - Period
     - Clocks
   * - ``sys_clk``
     - west
     - 12.0 ns
     - LO lanes, AHB slave, TX store write ports, RX store read ports
   * - ``ho_clk_a``
     - east
     - 12.0 ns
     - HO domain in 10G mode
   * - ``ho_clk_b``
     - east
     - 48.0 ns
     - HO domain in 2.5G mode
   * - ``scan_clk``
     - north
     - 40.0 ns
     - every flop and SRAM clock pin during scan shift

``sys_clk`` is asynchronous to both HO clocks. ``ho_clk_a`` and ``ho_clk_b`` meet in the glitch-free mux ``ho_clock_mux``, which sits at the east edge between their pins. Its output passes a scan clock mux and becomes the root of the HO tree. ``sys_clk`` passes its own scan clock mux at its root.

The mux select comes from ``CONTROL.MODE``. A sequencer on ``sys_clk`` deselects the running leg first and selects the new leg only when the old one has been seen off or dead. Each leg synchronizes its select into its own clock and changes its enable at a falling edge of that clock, so a leg turns on and off only while its clock is low. The clock path itself is fixed cells. Each leg has a clock gate cell, whose latch takes the enable while the leg clock is low, and a NAND gate, and a NAND gate merges the legs. A stopped leg is cleared without an edge and counts as off once it is dead, because a classic cross-coupled mux would wait for a stopped clock forever. When a leg's activity monitor has been quiet for 7 ``sys_clk`` cycles, an edge flag on the leg's own clock starts to record rising edges. The stop request register samples that flag 5 cycles later, longer than a period of either HO clock. If no edge has come, the clock has stopped, the stop request clears the leg's enable and request registers, and 4 cycles after that the leg is dead and its NAND gate is blocked. The block is a register of its own that follows the dead flag without a reset, so it holds through the reset of both domains until the clock is seen running, and it keeps the leg's enable clear. The clock gate takes the cleared enable only while the clock is low, so a rising edge is passed whole or not at all. What is left is the clock gate's own setup and hold window (0.05 ns at ss), which its latch resolves. A clock that runs has had a low phase by the time the leg is dead, so the dead flag only ends the high level of a clock stopped high, which has then lasted at least 108 ns. Until then that level can still reach the root, so a leg also counts as live, and keeps the other leg off, while its clock gate may hold it: from the cycle after the stop of a leg that was on, and from the reset of both domains, which leaves every gate's latch unknown, until the leg's clock is seen running or the leg is dead. A clock that runs again before the stop request's sample keeps its leg. One that runs again after it loses its first few edges, and the sequencer lets it back in. A switch therefore completes whether the deselected clock runs, has stopped high or has stopped low.

No high or low phase at the mux output may be shorter than 6.0 ns, the high phase of ``ho_clk_a``. Because a 10G phase is exactly 6.0 ns, the switchover check compares without rounding. The leg registers are reset only when both ``sys_rst_n`` and ``ho_rst_n`` are asserted, each through a reset synchronizer on its own leg clock and never on the muxed clock, which may not be running. A reset of one domain alone therefore neither moves the HO clock nor cuts a pulse. After a switch, software resets the channels, and receive framing and transmit alignment return within two frames of the end of that reset.

Each functional mode passes one HO clock by case analysis on the leg enables, so the HO registers are timed by the master clock itself and no generated clock is created. Both HO clocks are declared in every mode, because the leg registers run on them. Every crossing between ``sys_clk`` and the HO clock is a two-flop synchronizer, a Gray pointer or a handshake. Each is bounded by ``set_max_delay -ignore_clock_latency`` of 12 ns, the shorter of the two periods in every mode, with ``set_false_path -hold``. The bound is 12 ns even in 2.5G, because a Gray pointer on ``sys_clk`` can step every 12 ns while the HO clock runs at 48 ns. No asynchronous clock group is used.

Scan clocking
-------------

In ``scan_mode`` both scan clock muxes select ``scan_clk``, so one clock reaches every scan flop and every SRAM clock pin. Each scan mux is placed at the centroid of its tree's sinks, and ``scan_clk`` enters near the middle of the north edge, so it reaches each scan mux in about 2 mm (estimate). Scan muxes at the functional clock pins, which are about 2.9 mm apart at the west and east edges, would leave one of the two shift paths nearly 3 mm longer.

Every internal asynchronous reset is held inactive in ``scan_mode`` behind its synchronizer and behind the channel-reset decode, so a 0 shifted into a synchronizer cannot clear its domain. The ``shift`` constraints set this by case analysis on ``scan_mode``. Every clock gate takes ``scan_en`` as its test enable. The scan ports stand in the RTL with ``scan_out`` tied low, and the flow stitches eight chains. No chain mixes flops of the sys and HO trees, since the two trees reach their sinks with different insertion delays from ``scan_clk`` and a chain between them would need hold repair across trees. In shift every functional port is held to 40% of the ``scan_clk`` period.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Unit
     - Clock
     - Job
   * - ``ahb_regs``
     - sys
     - AHB-Lite slave with the mode, slot map, thresholds, channel enables and resets, counters and sticky bits
   * - ``config_sync``
     - sys, HO
     - carries ``CONTROL``, ``SLOT_MAP`` and ``TX_THRESHOLD`` to the HO domain as a whole by handshake
   * - ``ho_clock_mux``
     - sys, both HO
     - glitch-free HO clock select with dead-leg detection
   * - ``tx_store_write`` (4)
     - sys
     - LO input register at the pins, write pointer in binary and Gray, full and drop
   * - ``store_ram`` (8)
     - sys, HO
     - wrapper around ``sky130_sram_2kbyte_1rw1r_32x512_8``
   * - ``tx_store_read`` (4)
     - HO
     - read pointer, synchronized write pointer, fill in bytes, read capture register
   * - ``tx_justify`` (per channel)
     - HO
     - start level, underflow, and the JC decision at each of its slots' opportunities
   * - ``tx_realign`` (per channel)
     - HO
     - byte buffer and byte pointer that place the channel's bytes on its data lanes
   * - ``tx_assemble``
     - HO
     - merges the channels into 16 lanes by the slot map, inserts JC and NJO, output register at the pins
   * - ``ho_tx_frame``, ``ho_rx_frame``
     - HO
     - frame and multiframe position from the framer's strobes, with lock
   * - ``rx_extract`` (per channel)
     - HO
     - selects the channel's data-lane bytes from the whole 128-bit word
   * - ``rx_justify`` (per channel)
     - HO
     - two-of-three JC vote, NJO and PJO handling, counter events
   * - ``rx_pack`` (per channel)
     - HO
     - packs a variable byte count per cycle into store words
   * - ``rx_store_write`` (4)
     - HO
     - write pointer in binary and Gray, full and overflow
   * - ``rx_store_read`` (4)
     - sys
     - read pointer, synchronized write pointer, read capture register, LO output register at the pins
   * - ``tx_path``, ``rx_path``
     -
     - one direction's units, its four stores and its clock gates
   * - ``clock_scan_mux``, ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``event_sync``
     -
     - wrappers around the scan mux, clock gate and synchronizer cells

The realigners and extractors are the hardest units. Each realigner and each extractor selects from the whole 128-bit word, so the HO bus fans out to all four channels and back through ``tx_assemble``. The realigner's byte pointer, which sets the next word's alignment, must close in one cycle, because the justification stream fixes it word by word. That loop holds the pointer update only.

Each channel's logic has a clock gate per domain and direction (``sky130_fd_sc_hd__sdlclkp`` through the ``clock_gate`` wrapper), so an unused channel, such as channel 1 or 3 in 2.5G mode, stops its own logic. The logic beside a store (pointers, pin registers and the read capture register) is gated by the store's user in the current mode, so store 1 runs whenever channel 0 runs. SRAM clock pins are never gated, and an idle SRAM is held by its chip select. A gate enable is registered on the root clock and turns off two cycles after the channel becomes inactive. In those two cycles the gated logic drives its valid low and deselects its SRAM, so no output is frozen in its active state when the clock stops.

Stores
------

Channel *c* owns TX store *c* and RX store *c*, 512 words of 32 bits each. A TX store is written on port 0 (``clk0`` on ``sys_clk``) and read on port 1 (``clk1`` on the HO clock). An RX store is written on port 0 on the HO clock and read on port 1 on ``sys_clk``. The user of store *s* is channel *s* in 10G mode and channel *s* with bit 0 cleared in 2.5G mode. In 2.5G mode stores 0 and 1 form one 512 x 64 store for channel 0 and stores 2 and 3 one for channel 2, with even LO words in the lower store and odd ones in the upper, at the same address.

Each store keeps 10-bit pointers (9 address bits and a wrap bit), and each pointer crosses in Gray code through a two-flop synchronizer. A Gray pointer is safe only while it moves one step at a time, so both pointers of a store are always cleared together. Every reset reaches both sides of each store through reset synchronizers in both domains, and each side keeps its port closed until the other side is also out of reset.

The store rates follow from the frame. A 10G channel on two slots carries 4 lanes of each of the 952 payload words of a frame, and a 2.5G channel 8 lanes::

   10G   3,808 bytes / 956 cycles = 3.98 bytes per HO cycle = 0.996 reads of 4 bytes
   2.5G  7,616 bytes / 956 cycles = 7.97 bytes per HO cycle = 0.996 gang reads of 8 bytes

The mapper's read side must therefore sustain a read every HO cycle, and the RX store's ``sys_clk`` side must deliver a word in 99.6% of cycles at 10G. That leaves 0.4% of headroom on the LO lanes, far more than any offset between ``sys_clk`` and the HO clock.

The mapper compares each channel's fill with ``LOW`` and ``HIGH`` of ``TX_THRESHOLD`` (256 and 768 bytes after reset). A store holds 2,048 bytes and a gang 4,096, so the thresholds leave room on both sides. A channel starts reading only when its fill reaches the start level, the mean of the two thresholds (512 bytes after reset). Until then, and after an underflow, its data lanes carry 0x00 and its JC is 00. An underflow also sets a sticky bit. Without the start level, a channel reset would leave the fill near zero, justification would add only one byte per opportunity, and a fabric word arriving a little late would empty the store while its slot bytes went out as client data.

The SRAM returns read data after the falling edge of its clock and has a typical view only. Each read is therefore captured in a register placed beside the macro, with no logic between them. The budget for that half-period read is under Timing budgets.

Resets
------

``sys_rst_n`` and ``ho_rst_n`` are asserted asynchronously and released through a reset synchronizer in each domain, so the logic leaves reset two edges after the pin rises. What a reset of each domain alone does is specified in *ODTU slice interface*, section Resets. The following structure gives that behaviour.

- Mode, slot map, channel enables and resets, and thresholds are cleared only when both resets are asserted. So are the HO clock mux's leg registers. A reset of one domain alone therefore leaves the HO clock and the slot map unchanged under live traffic.
- The AHB slave's own reset is a two-flop synchronized copy of ``sys_rst_n``, cleared at once by the reset of both domains. After ``sys_rst_n`` alone it asserts two edges after the pin falls, so a configuration write happens only on a clock edge and a reset during a write cannot corrupt the configuration that must survive it.
- The slave's address-phase registers have no reset, and the slave takes every address phase, also during a reset. It holds ``hreadyout`` low until its reset ends and then performs the transfer, so an access in the first cycle after the pins rise is not lost, whether ``sys_rst_n`` alone or both were low.
- Two edges after an address phase, the synchronized reset of both domains shows whether both pins were low at that phase's edge. If it is asserted then, the slave drops the data phase, which ends with OKAY and no effect.
- ``CH_RESET[c]`` reaches both sides of channel *c*'s stores through synchronizers in both domains, together with the domain resets. Its transmit lanes are 0x00 with JC 00 while it is set.
- In ``scan_mode`` every internal asynchronous reset is held inactive.

Pipeline
--------

The mapper takes at most six HO cycles from store read to ``ho_tx_data``:

1. read address registered at the SRAM
2. read data captured beside the macro
3. byte buffer
4. realigned lanes
5. merge of the channels with JC and NJO insertion
6. output register at the pins

The demapper takes at most six HO cycles from ``ho_rx_data`` to the store write: the input register at the pins, extraction, justification, packing and the registered store write. Every HO port and every LO lane is registered at the pin. When ``ho_tx_fs`` is sampled at HO edge *n*, word 0 of row 1 is on ``ho_tx_data`` at edge *n* + 8, as *ODTU slice interface*, section Transmit, states.

A pipeline stage has about 8 ns of logic at the slow corner (estimate)::

   12.0 ns period
   - 0.30 setup uncertainty - 0.45 clock to Q - 0.15 setup - 0.18 scan mux in the flop
   - 0.6 skew allowance = 10.3 ns
   less 5% OCV and about a fifth for wires = about 8 ns, or six or seven mux4 levels

Throughput
----------

At 10G a channel on two slots receives 3,808 payload bytes per frame of 956 HO cycles, a nominal 3,983 bytes per 1000 HO cycles, or 15,933 for four channels. The goal is at least 3,970 bytes per 1000 HO cycles per channel. The difference of 0.3% covers the bytes in flight at the ends of the measuring window and the 4-byte steps of the LO lanes, while justification moves the rate by less than 70 ppm.

The workload run loads every channel at 10G on two slots each, with the HO stream looped back from ``ho_tx_data`` to ``ho_rx_data``. Over at least four frames after lock it counts the payload bytes delivered on the LO receive lanes and prints ``FIGURE payload_bytes_per_kcycle N`` (all channels together, per 1000 HO cycles) and ``FIGURE channels N``. The per-channel figure is the first divided by the second. Lost bytes are caught by the data check of every run, not by this figure.

Floorplan
---------

Core and die
~~~~~~~~~~~~

Utilization is cell area plus macro area over the core area less the keep-out, and the floorplan starts at 45% in a 1.4:1 rectangle. The core is sized from the synthesized cell area. With about 0.40 mm² of cells (estimate)::

   SRAM       8 x 683.1 x 416.54 µm = 8 x 0.2845 mm² = 2.276 mm²
   cells + SRAM                     = 2.676 mm²
   core less keep-out  2.676 / 0.45 = 5.947 mm²
   core w = 1.4 h, keep-out (h/4)²:  (1.4 - 1/16) h² = 5.947 mm²
   h = 2109 µm, w = 2952 µm, keep-out 527 µm on a side

The core is therefore near 2950 x 2110 µm (estimate), and the die adds one row height at the top and bottom and ten sites at each side. The floorplan check measures utilization by this definition. Sign-off's utilization counts the whole core and the tap cells, so it reads about a point lower. Cells fill only about 11% of the area left outside the macros and the keep-out (estimate). The block is bound by its macros, its pins and the channels between the macros, not by cell area.

Keep-out
~~~~~~~~

The chip's process monitor takes a square in the south-east corner of the core, a quarter of the core height on a side (about 527 µm). It has a hard placement blockage and no pins. We also keep signal routing out of it and stop the power stripes at its edge, so the monitor's own wiring is free. The keep-out shares the east edge with the HO pins and sits beside the TX rows, which crowds the ``ho_tx`` pins (see Pins).

SRAM array
~~~~~~~~~~

The eight SRAMs stand in two columns of four between a west region for the sys logic and an east region for the HO logic, which is the larger. Rows are counted from the south. Rows 1 and 2 hold the TX stores, rows 3 and 4 the RX stores. Signals use met1 to met4 only and the macro blocks all four, so no signal crosses an SRAM and every store port must face a channel.

In R0 the macro has port 0's data pins on its south face and its control pins and ``clk0`` on its west face. Port 1's data pins and ``clk1`` are on its north face, ``clk1`` near the east corner, and its control pins are on the east face, with ``addr1[8:7]`` on the south face at the south-east corner. The orientation is set per instance:

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 35 35

   * - Row
     - Stores
     - Orientation
     - Faces south
     - Faces north
   * - 4
     - RX
     - R180
     - port 1 data and ``clk1`` (sys)
     - port 0 data (HO)
   * - 3
     - RX
     - MY
     - port 0 data (HO)
     - port 1 data and ``clk1`` (sys)
   * - 2
     - TX
     - R0
     - port 0 data (sys)
     - port 1 data and ``clk1`` (HO)
   * - 1
     - TX
     - MX
     - port 1 data and ``clk1`` (HO)
     - port 0 data (sys)

The five horizontal channels, from the south, then serve HO, sys, HO, sys and HO. In both columns every HO control pin faces east and every sys control pin faces west, and each clock pin on a north or south face sits in a channel of its own domain. The exception is ``addr1[8:7]``, which sits on the other port's data face at the corner of its own side, so two address bits of each store are routed into the end of the neighbouring channel. The gap between the columns takes the west column's 32 HO control pins and the east column's 32 sys control pins, on about 130 met2 tracks. Mirroring a whole column instead would put one direction's HO pins on the sys side of the column.

The channels start at about 65, 85, 115, 85 and 65 µm, and 60 µm between the columns::

   4 rows      4 x 416.54 µm = 1,666.2 µm
   channels    65 + 85 + 115 + 85 + 65 = 415 µm
   total       2,081.2 µm against a core height of 2,108.7 µm, 27.5 µm spare

The outer channels see the data pins of one row, the sys channels those of two rows. The middle channel is the widest, because it takes the HO read data of row 2 and the HO write data of row 3 and also carries the HO clock trunk west to the gap between the columns. In the middle channel, the 73 HO signals of the west column's two stores run past the east column on about 169 met3 tracks (estimate). The spare 27.5 µm is split among the channels in proportion, and the rows then snap to the cell rows. That leaves almost no slack in the core height, so a channel is widened only by moving the other rows, never by growing the outline. The widths are to be confirmed at global route. Sizing the core on sign-off's utilization instead would give a core height of about 2061 µm and only 395 µm for the channels.

Across the core, the two columns and the gap take 2 x 683.1 + 60 = 1,426.2 µm, which leaves 1,526 µm and a free area of 2.94 mm² outside the keep-out. The floorplan gives the west region the sys share of the synthesized cell area. At a sys share of a fifth to a third (estimate) the west region is 280 to 460 µm wide, and the east region takes the rest, 1,070 to 1,250 µm, of which 527 µm beside the TX rows is keep-out. The column of each store follows the logic of its channel. The floorplan script finds the stores by their master and their instance path and computes their places from the core size and the channel widths.

Pins
~~~~

The HO pins take the east edge above the keep-out, with ``ho_tx`` in its southern part beside the TX rows and ``ho_rx`` in its northern part. ``ho_clk_a``, ``ho_clk_b`` and ``ho_rst_n`` sit between the two groups at the height of the middle channel, with ``ho_clock_mux`` beside them. The LO pins take the west edge in the same order, and the AHB and scan pins take the north edge, with ``scan_clk`` near its middle. The south edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 14 13 13

   * - Edge
     - Pins
     - Count
     - Length
     - Per pin
     - Tracks per pin
   * - west
     - ``sys_clk``, ``sys_rst_n``, ``lo_tx`` (132), ``lo_rx`` (132)
     - 266
     - 2109 µm
     - 7.9 µm
     - 11.6 met3
   * - east
     - ``ho_clk_a``, ``ho_clk_b``, ``ho_rst_n``, ``ho_tx`` (137), ``ho_rx`` (137)
     - 277
     - 1582 µm above the keep-out
     - 5.7 µm
     - 8.4 met3
   * - north
     - ``ahb`` (59 in, 34 out), ``scan`` (19)
     - 112
     - 2952 µm
     - 26 µm
     - 57 met2

The tightest group is ``ho_tx``. The TX rows end at about 983 µm, so its 137 pins have the 456 µm between the keep-out and the middle channel, 3.3 µm or about five met3 tracks each, which is enough when the pins are spread evenly over that length.

Timing budgets
--------------

Timing is closed at ss, 1.60 V, 100 C for setup and also at ff for hold, with 5% OCV on cells and nets. Setup uncertainty is 2.5% of each period (0.30 ns for a 12 ns clock, 1.2 ns for ``ho_clk_b`` and 1.0 ns for ``scan_clk``), and hold uncertainty is 50 ps. Every input is driven by ``sky130_fd_sc_hd__buf_4``. The loads are 10 fF on HO and scan outputs, 30 fF on LO outputs, which cross the die to the fabric, and 15 fF on AHB outputs.

.. list-table::
   :header-rows: 1
   :widths: 20 10 18 52

   * - Interface
     - Period
     - External
     - Left inside the block
   * - HO in, 10G
     - 12.0 ns
     - 4.8 ns (40%)
     - 12.0 - 4.8 - 0.30 = 6.9 ns to the pin register
   * - HO out, 10G
     - 12.0 ns
     - 5.4 ns (45%)
     - 6.3 ns from the clock edge at the pin, of which the HO insertion takes about 3.3 ns with OCV (estimate), leaving about 3.0 ns for clock to Q and the pin wire
   * - HO in, 2.5G
     - 48.0 ns
     - 19.2 ns (40%)
     - 48.0 - 19.2 - 1.2 = 27.6 ns
   * - HO out, 2.5G
     - 48.0 ns
     - 21.6 ns (45%)
     - 25.2 ns
   * - LO in
     - 12.0 ns
     - 6.0 ns
     - 5.7 ns to the pin register
   * - LO out
     - 12.0 ns
     - 6.0 ns
     - 5.7 ns, of which the sys insertion takes about 2.1 ns with OCV (estimate), leaving about 3.6 ns to drive 30 fF
   * - AHB in
     - 12.0 ns
     - 5.5 ns
     - 6.2 ns for the address decode into the registered select
   * - AHB out
     - 12.0 ns
     - 6.0 ns
     - about 3.6 ns after the sys insertion (estimate), for clock to Q, the AND-OR selection of 34 register words and the pin
   * - scan ports, shift
     - 40.0 ns
     - 16.0 ns (40%)
     - 40.0 - 16.0 - 1.0 = 23.0 ns

The HO output is registered at the pin, so its 3.0 ns holds only a clock to Q and a short wire, and it has about 2 ns of margin (estimate). The AHB read data was the tightest port path. Its 34 register words lie across the die, since each counter sits near its event source, and an AND-OR of them straight to the pins missed the 6.0 ns output budget by 0.1 to 0.4 ns at placement, while taking the word at the end of the address phase missed by up to 2.1 ns from the 5.5 ns input budget. A read therefore takes one wait state: the one-hot select is registered with the address phase, the word is muxed over a whole cycle into a read data register, and ``hrdata`` leaves that register.

Every input has a minimum external delay of 0, and its register's clock arrives after the tree's insertion. Hold at the fast corner therefore needs each input path to be longer than that insertion, about 1.4 ns on the HO side and 0.9 ns on the sys side (estimate), and the flow pads the input paths by that much. At the slow corner the padding costs roughly what the late capture clock gives back, so the input figures above stay the usable budget.

SRAM read
~~~~~~~~~

The SRAM's read data follows the falling edge of its clock, so a read gets half a period into the capture register beside the macro::

   half period at 12 ns                           6.00 ns
   setup uncertainty                             -0.30 ns
   capture register setup, slow corner           -0.15 ns (estimate)
   skew between the macro pin and the register   -0.60 ns (the per-domain bound)
   left for clock to data and the wire           about 5 ns

The typical view gives 0.38 to 0.53 ns from the falling edge to ``dout1``, about 0.6 ns with a 10% derate, and the kit's behavioural model uses 3 ns. Both fit within 5 ns, but there is no slow-corner view, so every SRAM read margin is an estimate. At 2.5G the HO half period is 24 ns. The kit's model drives ``dout1`` unknown from 1 ns after the rising edge, which the view does not show to timing analysis. The capture register is placed beside the macro on the same clock branch, so its clock never lags the macro's by more than the 0.6 ns skew bound, and at least 0.4 ns of that 1 ns stays as hold margin (estimate).

Clock trees
-----------

Both trees must reach all eight SRAMs, because every store has a clock pin in each. Insertion delay is at most 3.5 ns to every flop and SRAM clock pin, and skew at most 0.6 ns within each domain, SRAM pins included. Insertion is measured from ``ho_clk_a`` in ``mode10g``, from ``ho_clk_b`` in ``mode2g5`` and from ``scan_clk`` in ``shift``, so the HO tree is measured through the clock mux and the mux counts against the cap.

The HO tree is the tight one. Its root, the HO scan mux, sits at the centroid of the HO sinks, near (2320, 1150) µm at a west region of 350 µm (estimate). The farthest HO clock pin is ``clk1`` of the west column's row 1 store, about 1.8 mm from the root in a straight line and about 2.4 mm along the channels (estimate). The trunk runs west along the middle channel to the gap between the columns and then north and south in the gap. It uses ``clkbuf_16`` stages of about 1 mm of met3, each about 0.52 ns at the slow corner (estimate). The insertion to that pin is then (estimate)::

   AND and OR gates of the HO clock mux            0.70 ns
   pin to scan mux, 0.74 mm                        0.38 ns
   scan mux                                        0.50 ns
   scan mux to the farthest pin, 2.41 mm           1.25 ns
   last branch to the SRAM pin                     0.30 ns
   total                                           about 3.1 ns against 3.5 ns

In ``shift``, ``scan_clk`` travels about 1.8 mm from the north edge to the HO scan mux and the same 2.41 mm on, about 3.0 ns in all (estimate). The sys tree reaches its farthest pin, on the east column, within about 2.0 ns, and about 2.8 ns in shift (estimate). The HO margin of about 0.4 ns holds only with long trunk stages. A trunk buffered every 200 µm runs at about 1.5 ns per mm and would miss the cap.

The gated leaves near the root (clock gate and two or three buffer levels) come to about 3 ns as well (estimate), so the 0.6 ns skew bound is met by balancing, and the tree adds delay to the near sinks rather than speeding up the far ones. Mirroring whole columns would have put the west column's RX clock pins on its west face, another 0.7 mm from the root, which is why the orientations are set per instance.

Power grid
----------

The grid has met1 rails on the cell rows, met4 stripes running north over the cell regions and channels, stopping at the macros, and met5 stripes running east over the whole core, 1.6 µm wide every 27.2 µm per net. The met5 stripes cross the met4 supply pins along both side edges of every SRAM, so every SRAM reaches the grid. The block's supply pins are its met5 stripes, and sign-off's IR-drop feed points are their ends at the west and east edges, where the chip grid meets them. The stripes stop at the keep-out.

IR drop is held to 3% per rail with 6 mW per SRAM. This is the block's share of the chip's drop, since the drops of the levels add. Our estimate is about 1.5% at the worst point. The power is 8 x 6 = 48 mW for the SRAMs and about 60 mW for the cells (estimate, mainly about 10,000 flops at about 4 µW each with their clock pins), about 110 mW or 61 mA per rail. The SRAM view's clock pin energy, 13.8 pJ per edge, gives 2.3 mW per port at 83.33 MHz, so 6 mW covers both ports (typical view, estimate). A met5 stripe is 17.8 Ω per mm, 52.6 Ω across the core, and there are about 77 per net. We then bound the drop in two places::

   full stripes, fed at both ends, all current at mid-length
      I R / (4 N) = 61 mA x 52.6 Ω / (4 x 77)           = 10 mV, 0.6%
   stripes beside the keep-out, fed from the west end only
      19 per net, 2,425 µm long = 43 Ω each
      row 1's two SRAMs and the cells beside them, about 24 mW = 13 mA
      all at the far end: 13 mA / 19 x 43 Ω                = 30 mV, 1.7%

The worst point is therefore the south-east corner of the cell area, beside the keep-out. The row 1 SRAMs sit near the middle of those stripes, and the met4 stripes tie the band to the full stripes above it, so the real figure lies below the 1.7% bound. We carry about 1.5% for planning, half the limit (estimate).

Verification
------------

The reference model is a Python model of the mapper and demapper written from *ODTU slice interface*. It generates receive streams and expected byte streams for the testbench and cross-checks its monitors. The self-checking top-level testbench is written from the same specification alone, independently of the RTL. Every run checks every byte of every loaded channel, and a transmit-format monitor checks ``ho_tx_data`` in every run (word 0 lanes 0 to 14 zero, the three JC copies equal and never 10, NJO zero unless JC is 01, unassigned lanes zero, word 0 of row 1 at edge *n* + 8).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Case
   * - ``+test=workload``
     - 10G, all four channels on two slots each, HO stream looped back, throughput figures and the activity for power
   * - ``+test=odu0``
     - 2.5G traffic on channels 0 and 2 through the ganged stores, every word checked, channels 1 and 3 enabled but unusable
   * - ``+test=ppm``
     - a channel on slots 1 and 5 with the source 60 ppm fast, and channels 60 ppm slow on slots 3 and 8 and on slots 2 and 4, with the justification counters and, once ``LOW`` is set above ``HIGH``, every JC decision
   * - ``+test=jc10g``
     - every JC value and single-bit JC errors in 10G mode from model streams, with the counters
   * - ``+test=jc2g5``
     - the same in 2.5G mode, with voted 10 as double positive justification
   * - ``+test=resets``
     - ``sys_rst_n`` alone, a channel reset and ``ho_rst_n`` alone in mid-traffic, then both, each followed by an access on every port in the first cycle after it ends, configuration kept, data back within two frames
   * - ``+test=store``
     - transmit overflow and underflow, receive overflow, late source words after a channel reset, sticky bits and counters
   * - ``+test=ahb``
     - every register and reset value, the ERROR response, the colliding cases of the specification, an address phase in and in the first cycle after ``sys_rst_n``
   * - ``+test=mode``
     - 10G to 2.5G and back by the software sequence, data back within two frames of the channel reset, switches to and from a stopped leg
   * - ``+test=disable``
     - a channel disabled under traffic, ``lo_rx_valid`` low and staying low, a frame start one row early
   * - ``+test=clocks``
     - gaps in ``ho_clk_a`` shorter than the dead-leg time under traffic, and a phase in ``scan_mode`` that runs the block from ``scan_clk``

The project's own scripts cover what sign-off does not measure:

- The switchover simulation (Icarus, four-state) switches 10G to 2.5G and back with the deselected clock running, stopped high and stopped low, applies each reset alone while the HO clock is high and low, and applies both together. It fails on any HO clock phase under 6.0 ns and on framing that does not return within two frames of the channel reset. A second four-state run fails if any control output is unknown after reset.
- The scan shift simulation shifts random patterns through every chain in ``scan_mode``.
- The insertion and skew script measures every flop and SRAM clock pin after the clock tree, from each mode's clock port, against 3.5 ns and 0.6 ns.
- The floorplan check reads the placed database and the flow settings and checks utilization as defined above, the die aspect, the keep-out, pin sides, macro orientation by row, routing and supply layers, and the scan chains.

Each of these checks must be seen to fail once on a bad input. Sign-off itself covers the bench on RTL and netlists, coverage, mutants, equivalence, clock-domain crossings, timing in every mode and corner, power, IR drop and the layout checks. Results are kept in the run records, not here.

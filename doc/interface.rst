Interface of the ODTU slice
===========================

This document specifies what is seen at the ports and registers of ``odtu_slice``. It is written so that a testbench can be built from it alone. The plan in *ODTU slice design plan* gives the structure behind it.

Conventions
-----------

A 128-bit HO word has sixteen byte lanes. Lane 0 is bits 127:120 and is sent first, so lane *k* is bits ``127-8k`` down to ``120-8k``. A 32-bit LO word carries four bytes of a channel's byte stream, the first in bits 31:24. Channel *c* uses bits ``32c+31`` to ``32c`` of each LO bus. ``CHANNELS`` is 4. Register fields are given as bit ranges of the 32-bit register.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 14 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``sys_clk``
     - in
     -
     - Fabric clock, 83.33 MHz, asynchronous to the HO clocks
   * - ``sys_rst_n``
     - in
     - async
     - Reset of the sys domain, active low
   * - ``lo_tx_data[127:0]``
     - in
     - ``sys_clk``
     - Transmit words, 32 bits per channel
   * - ``lo_tx_valid[3:0]``
     - in
     - ``sys_clk``
     - One per channel. A word is offered in every cycle in which it is high. There is no back-pressure.
   * - ``lo_rx_data[127:0]``
     - out
     - ``sys_clk``
     - Receive words, 32 bits per channel
   * - ``lo_rx_valid[3:0]``
     - out
     - ``sys_clk``
     - One per channel. The fabric must take the word in every cycle in which it is high.
   * - ``ho_clk_a``
     - in
     -
     - HO clock in 10G mode, 83.33 MHz
   * - ``ho_clk_b``
     - in
     -
     - HO clock in 2.5G mode, 20.83 MHz
   * - ``ho_rst_n``
     - in
     - async
     - Reset of the HO domain, active low
   * - ``ho_tx_fs``
     - in
     - HO
     - Frame start request from the framer, one cycle per frame
   * - ``ho_tx_mfas[7:0]``
     - in
     - HO
     - Multiframe count of the frame that ``ho_tx_fs`` starts
   * - ``ho_tx_data[127:0]``
     - out
     - HO
     - Transmit OPU stream, one word per HO cycle
   * - ``ho_rx_data[127:0]``
     - in
     - HO
     - Receive OPU stream, one word per HO cycle
   * - ``ho_rx_fs``
     - in
     - HO
     - High with word 0 of row 1 on ``ho_rx_data``
   * - ``ho_rx_mfas[7:0]``
     - in
     - HO
     - Multiframe count, valid with ``ho_rx_fs``
   * - ``ahb_*``
     - both
     - ``sys_clk``
     - AHB-Lite slave (``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready`` in; ``hrdata[31:0]``, ``hreadyout``, ``hresp`` out)
   * - ``scan_clk``
     - in
     -
     - Shift clock, 25 MHz
   * - ``scan_en``
     - in
     - ``scan_clk``
     - Shift enable, and test enable of every clock gate
   * - ``scan_mode``
     - in
     - static
     - Test mode. Selects ``scan_clk`` at both clock roots and holds every internal reset inactive. A reset pin pulsed in ``scan_mode`` acts when ``scan_mode`` falls, unless ``scan_clk`` has run two cycles since the pin rose. For the legs of the HO clock mux after a pulse of both pins, the cycles that count are those of ``ho_clk_a`` and ``ho_clk_b``.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``scan_clk``
     - Scan chains. ``scan_out`` is low until the chains are stitched.

"HO" is the clock selected by the HO clock mux: ``ho_clk_a`` in 10G mode and ``ho_clk_b`` in 2.5G mode. Every HO input is sampled on the rising edge of that clock and every output changes after it. In functional use ``scan_mode`` and ``scan_en`` are low.

HO frame
--------

A frame is 4 rows of 239 words, 956 HO cycles. Word 0 of a row carries OPU columns 1 to 16 and word *w* (1 to 238) carries columns 17 + 16(*w* - 1) to 32 + 16(*w* - 1), lane *k* holding column 17 + 16(*w* - 1) + *k*. Rows and words run in order, so word *w* of row *r* is cycle 239(*r* - 1) + *w* of the frame.

Tributary slots are 1.25G slots. In 10G mode there are eight and lane *k* belongs to slot (*k* mod 8) + 1, so each slot has two lanes in every payload word. In 2.5G mode there are two and lane *k* belongs to slot (*k* mod 2) + 1, so each slot has eight lanes.

The slot multiframe is 8 frames in 10G mode and 2 in 2.5G mode. A frame's number in it is ``mfas`` mod 8 or mod 2, taken at the frame start, and frame number *f* belongs to slot *f* + 1. Only the slot that a frame belongs to has justification overhead in that frame:

.. list-table::
   :header-rows: 1

   * - Byte
     - Place
     - Content
   * - JC1, JC2, JC3
     - word 0, lane 15 (column 16), rows 1, 2 and 3
     - bits 7:2 zero, bits 1:0 the justification control
   * - NJO
     - word 0, lane 15, row 4
     - a data byte when JC is 01, else 0x00
   * - PJO1
     - word 1 of row 4, the slot's lowest lane
     - a data byte unless JC is 11 or (2.5G) 10, else 0x00
   * - PJO2
     - word 1 of row 4, the slot's second-lowest lane
     - a data byte unless JC is 10 in 2.5G mode, else 0x00

In word 0 every other lane, and lane 15 in the frames of a slot that has no active channel, is sent as 0x00. Columns 1 to 14 are the framer's. Column 15 (lane 14) is also sent as 0x00: the payload structure identifier in it, whose multiplex structure must match the slot map, is inserted by the framer.

The mapper sends JC 00 (no justification), 01 (negative: NJO carries data) or 11 (positive: PJO1 carries none), never 10. On receive, bits 7:2 of JC are ignored, and the demapper votes each of bits 1:0 two of three over JC1 to JC3:

.. list-table::
   :header-rows: 1

   * - Voted JC
     - 10G mode
     - 2.5G mode
   * - 00
     - NJO empty, PJO1 and PJO2 data
     - same
   * - 01
     - NJO, PJO1 and PJO2 data
     - same
   * - 11
     - NJO and PJO1 empty, PJO2 data
     - same
   * - 10
     - as 00, and counted in ``RX_JC_ERROR``
     - NJO, PJO1 and PJO2 empty (double positive)

Channels and slots
------------------

``SLOT_MAP`` assigns slots to channels. A channel is active when its ``CH_ENABLE`` bit is set and it is usable in the mode: every channel in 10G mode, channels 0 and 2 in 2.5G mode. A channel's lanes in a word are the lanes of the slots assigned to it while it is active. Its data lanes are its lanes with the justification overhead applied as in the table above, and in row 4 of its slot's frame lane 15 of word 0 (NJO) when JC is 01. In every word the channel's next bytes fill its data lanes in ascending lane order, word after word, so the byte stream keeps its order across the frame.

In 10G mode a channel may have at most two slots, which carries an ODU1 (ODTU12). In 2.5G mode it may have one slot, which carries an ODU0 (ODTU01) on a ganged store pair. A channel given more slots than this underflows, and the block stays in a defined state. Lanes of unassigned slots, and of slots whose channel is inactive, are 0x00 and are ignored on receive.

Each channel has a transmit store and a receive store of 512 words of 32 bits. In 2.5G mode channel 0 uses stores 0 and 1 and channel 2 uses stores 2 and 3, in each direction, as one store of 512 words of 64 bits, with the even LO words in the lower store and the odd ones in the upper. The user of store *s* is channel *s* in 10G mode and channel *s* with bit 0 cleared in 2.5G mode.

Transmit
--------

A word on ``lo_tx_data`` with its ``lo_tx_valid`` bit high is written to the channel's transmit store when the channel is active, out of reset on both sides of the store and the store is not full. Otherwise it is dropped. A drop of an active channel's word is counted in ``LO_TX_DROP`` and sets ``STICKY.TX_DROP``. The word of an inactive channel is ignored and not counted.

The fill of a channel is the number of bytes in its transmit store (both stores of a gang), as seen on the HO side. The mapper also holds up to 32 bytes (channels 0 and 2, ganged or not) or 16 bytes (channels 1 and 3) read ahead of the channel's data lanes. They are in neither the store nor the fill, so a waiting channel takes up to 520, 516 or, as a gang, 1,032 LO words before it drops one.

A channel starts when its fill reaches the start level, (``LOW`` + ``HIGH``) / 2 rounded down, and from then on its data lanes carry its byte stream. Until it starts, and after an underflow, the data lanes carry 0x00 and the channel's justification decisions are 00. An underflow is a data lane that the store cannot serve, and every data lane of that word is 0x00. It sets ``STICKY.TX_UNDERFLOW`` and returns the channel to the waiting state, so it starts again at the start level. The bytes already read for that word go out first when the channel starts again.

For each frame that belongs to a slot of a started channel, the mapper takes the fill once before row 1 of that frame and decides the JC sent in it: 11 if the fill is below ``LOW``, else 01 if it is above ``HIGH``, else 00. ``TX_PJ`` and ``TX_NJ`` count the decisions 11 and 01. A channel on two slots therefore has two opportunities in each multiframe of 8 frames, about 65.7 ppm of range.

The framer gives ``ho_tx_fs`` for one cycle per frame with ``ho_tx_mfas``. If ``ho_tx_fs`` is sampled high at HO edge *n*, word 0 of row 1 is on ``ho_tx_data`` when it is sampled at edge *n* + 8. Between frame starts the block runs on with 956-cycle frames and counts the frame number on. An ``ho_tx_fs`` that comes on a frame boundary of the running count (a whole number of frames after the last one, so a missing frame start changes nothing) sets ``STATUS.TX_LOCK``. One that comes elsewhere re-aligns the frame at once, clears ``TX_LOCK`` and, if it was set, sets ``STICKY.TX_FRAME``. A frame start is taken from the third HO edge after ``ho_rst_n`` rises, counting only edges that the HO clock mux passes. The first one after an HO reset aligns the frame without setting ``TX_LOCK``, which the second one sets. Before the first frame start after an HO reset, ``ho_tx_data`` is zero.

Receive
-------

``ho_rx_fs`` marks word 0 of row 1 on ``ho_rx_data`` in the same cycle, with ``ho_rx_mfas``. The receive frame counter and ``STATUS.RX_LOCK`` follow the same rules as on transmit (``STICKY.RX_FRAME``), and ``ho_rx_fs`` is taken from the second HO edge after ``ho_rst_n`` rises. Nothing is extracted before the first ``ho_rx_fs`` after an HO reset.

For each active channel the demultiplexer takes the bytes of its data lanes, in order, and packs them into words: 32-bit words in 10G mode and pairs of words in 2.5G mode, the first byte in bits 31:24 of the first word. Each complete word is written to the receive store, or dropped with ``STICKY.RX_OVERFLOW`` if the store is full. The voted JC is counted as in the table of registers.

The receive store is read on ``sys_clk``. ``lo_rx_valid`` is high with a word in every cycle in which the store holds a word and both of its sides are out of reset. In 2.5G mode channel 0's words come alternately from stores 0 and 1, and channel 2's from stores 2 and 3.

After a channel's logic leaves reset the first packed word starts at an arbitrary byte of the received stream. The bytes that the far end sent before its own channel started are 0x00, and a few bytes of the old stream may still be in the HO pipeline. Receive framing and transmit alignment are not disturbed by a channel reset, so data from a started far end is delivered within two frames of the reset.

HO clock mux
------------

``CONTROL.MODE`` selects the HO clock: ``ho_clk_a`` when 0 and ``ho_clk_b`` when 1. On a change, the running leg is turned off at a falling edge of its own clock, then the new leg is turned on at a falling edge of its clock. A leg whose clock has stopped is turned off without an edge 8 to 17 ``sys_clk`` cycles after the clock's last edge (12 to 15 for ``ho_clk_a``) and is dead 4 cycles later. A dead leg counts as off, so a switch completes whether the old clock runs, has stopped high or has stopped low. A leg is turned off this way only when its clock has had no rising edge for at least 5 ``sys_clk`` cycles. Each rising edge of a leg's clock is passed whole or not at all, wherever it comes relative to the turn-off, so a clock that runs is never cut in its high phase. The only exception is an edge within the setup and hold window of the leg's clock gate cell, 0.05 ns at ss and 0.01 ns at ff, which that cell's latch resolves. A clock that has stopped high holds the HO clock high until its leg is dead, and the other leg is turned on only after that. If the selected clock runs again after its leg was turned off, the mux does not pass its first 5 or 6 rising edges (``ho_clk_a``) or 3 or 4 (``ho_clk_b``) and then turns the leg on again, and the framing realigns at the next frame starts. A shorter pause loses no edge. ``STATUS`` shows each leg as on and as dead.

No high or low phase of the HO clock is shorter than 6.0 ns, the high phase of ``ho_clk_a``, in any switch or reset. Only when both ``sys_rst_n`` and ``ho_rst_n`` are asserted are the legs turned off without the sequencer, each at its clock's next low phase, and then every HO register is in reset. A leg whose clock stopped high while the leg was on has no such phase, as its clock gate still holds the enable. If the leg is already dead, its gate stays blocked through the reset until the clock is seen running, and the HO clock stays low. If the reset comes between the leg's turn-off and its dead flag, the HO clock stays high until the leg is found dead, 16 ``sys_clk`` cycles after the reset ends. After both resets end, the other leg is seen running or found dead within 17 ``sys_clk`` cycles. The leg that ``CONTROL.MODE`` selects (``ho_clk_a``) is turned on after that, within three periods of its clock, and the HO clock then carries whole phases of the selected clock.

To change the mode, software sets ``CH_RESET`` for every channel, writes ``CONTROL.MODE``, waits until ``STATUS`` shows the new leg on, and clears ``CH_RESET``. Framing returns within two frames of that.

Resets
------

Both resets are asserted asynchronously and released through synchronizers, so the logic leaves reset two clock edges after the pin rises. The AHB slave's reset is timed differently, as described under AHB-Lite slave. ``CH_RESET`` and the reset pins reach both sides of each store through synchronizers in both domains, and a side accepts nothing until the other side is also out of reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``sys_rst_n`` alone
     - Resets the AHB slave, counters, sticky bits, both sides of every store and every channel's logic in both domains. Keeps ``CONTROL``, ``SLOT_MAP`` and ``TX_THRESHOLD``, the HO clock and the HO framing. During it ``lo_rx_valid`` is low, LO transmit words are dropped without a count, and the channels' lanes on ``ho_tx_data`` are 0x00 with JC 00.
   * - ``ho_rst_n`` alone
     - Resets the HO framing (locks cleared, ``ho_tx_data`` zero until the next frame start), both sides of every store and every channel's logic. Keeps the configuration, counters, sticky bits and the HO clock. LO transmit words of active channels are dropped and counted.
   * - both
     - Resets everything, the configuration and the HO clock mux too.
   * - ``CH_RESET[c]``
     - While set, resets channel *c*'s logic and both sides of the stores it uses. Its lanes on ``ho_tx_data`` are 0x00 with JC 00, ``lo_rx_valid[c]`` is low, and its LO transmit words are dropped and counted. It acts when it is set for one ``sys_clk`` cycle or longer. The receive justification counts of an opportunity (JC1 to row 4) that the reset overlaps, or that begins less than one row after the reset ends, are not defined.

When a channel becomes inactive (``CH_ENABLE`` cleared or a mode in which it is unused), ``lo_rx_valid`` goes low and its stores are deselected within two cycles of each domain. Only then are its clocks gated. Software enables a channel with its ``CH_RESET`` bit set and then clears the bit.

AHB-Lite slave
--------------

Transfers are 32 bits wide (``hsize`` = 010). A write takes no wait state. A read takes exactly one: in the first cycle of its data phase ``hreadyout`` is low while the register word is taken, and the data is on ``hrdata`` in the second, so ``hrdata`` comes straight from a register. A read returns its register as it stands at the end of that first cycle, after any write before it, and a counter is cleared at that edge. ``haddr[1:0]``, ``hburst`` and ``hprot`` are ignored. A transfer of another size gets a two-cycle ERROR response and has no effect. An unmapped address reads as zero and ignores writes. ``htrans`` BUSY is treated as IDLE.

An address phase is taken at every edge at which ``hsel``, ``hready`` and ``htrans[1]`` are high, also while the slave is in reset. If the slave is in reset in the data phase, ``hreadyout`` stays low until the reset ends, and the transfer is then performed. This holds for an address phase at any edge after the reset pins rise, the first included, after ``sys_rst_n`` alone and after a reset of both domains.

A 32-bit transfer whose address phase comes while both reset pins are low ends after two wait states with an OKAY response and has no effect, and a read returns 0. A transfer still open when both pins fall ends the same way, after at most two wait states.

After ``sys_rst_n`` alone, the slave's reset follows the pin two ``sys_clk`` edges late in both directions, so a transfer whose data phase is open when the pin falls completes normally. Writes to ``CONTROL``, ``SLOT_MAP`` and ``TX_THRESHOLD`` are only ever performed on a clock edge, so ``sys_rst_n`` falling during a write can't corrupt them. After a reset of both domains, the slave's reset is asserted at once and ends four edges after ``sys_rst_n`` rises, or fewer if ``ho_rst_n`` rose earlier.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4F44_0100
   * - 0x004
     - ``CONTROL``
     - RW
     - [0] ``MODE`` (0 10G, 1 2.5G), [7:4] ``CH_ENABLE``, [11:8] ``CH_RESET``. Reset 0.
   * - 0x008
     - ``SLOT_MAP``
     - RW
     - Bits 4*i*+3:4*i* for slot *i* + 1: [3] assigned, [1:0] channel. Reset 0.
   * - 0x00C
     - ``TX_THRESHOLD``
     - RW
     - [12:0] ``LOW``, [28:16] ``HIGH``, in bytes. Reset ``LOW`` 256, ``HIGH`` 768.
   * - 0x010
     - ``STATUS``
     - RO
     - [0] leg A on, [1] leg B on, [2] leg A dead, [3] leg B dead, [4] ``TX_LOCK``, [5] ``RX_LOCK``, [11:8] channel started
   * - 0x014
     - ``STICKY``
     - W1C
     - [3:0] ``TX_DROP``, [7:4] ``TX_UNDERFLOW``, [11:8] ``RX_OVERFLOW``, [15:12] ``RX_JC_ERROR``, [16] ``RX_FRAME``, [17] ``TX_FRAME``, per channel where four bits wide
   * - 0x100 + 0x20 *c*
     - ``TX_PJ``
     - RC
     - Positive justifications sent by channel *c*
   * - 0x104 + 0x20 *c*
     - ``TX_NJ``
     - RC
     - Negative justifications sent
   * - 0x108 + 0x20 *c*
     - ``RX_PJ``
     - RC
     - Voted 11, plus 2 for each voted 10 in 2.5G mode
   * - 0x10C + 0x20 *c*
     - ``RX_NJ``
     - RC
     - Voted 01
   * - 0x110 + 0x20 *c*
     - ``RX_JC_ERROR``
     - RC
     - Voted 10 in 10G mode
   * - 0x114 + 0x20 *c*
     - ``RX_JC_CORRECTED``
     - RC
     - Opportunities whose three JC copies differ in bits 1:0
   * - 0x118 + 0x20 *c*
     - ``LO_TX_DROP``
     - RC
     - Dropped LO transmit words of an active channel

Bits outside the fields read as 0 and are ignored, except bit 2 of each ``SLOT_MAP`` entry, which reads back as written and has no effect.

Counters are 16 bits, saturate at 0xFFFF and clear when read. Events from the HO domain reach them a few ``sys_clk`` cycles after they happen. ``sys_clk`` may stop only while low. While it is stopped, the counters and ``STICKY`` may miss HO events. ``STATUS`` bits from the HO domain are synchronized to ``sys_clk``. ``CONTROL``, ``SLOT_MAP`` and ``TX_THRESHOLD`` reach the HO domain through a handshake, as a whole, within 4 ``sys_clk`` and 4 HO cycles.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A counter counts in the first cycle of a read's data phase
     - The read returns the old value and the counter holds the new event (1).
   * - A counter is written
     - The write is ignored.
   * - ``STICKY`` is written 1 in the cycle a bit is set
     - The bit stays set.
   * - ``CONTROL`` or ``SLOT_MAP`` changes under traffic
     - The new value takes effect in the HO domain as a whole. The bytes of the channels whose slots or mode changed are undefined until software resets those channels. Framing and the other channels go on.
   * - ``CONTROL.MODE`` is written again during a switch
     - The mux follows the latest value, and at most one leg is ever on.
   * - A word arrives in the cycle its store becomes full
     - The write side sees the read pointer a few cycles late, so the word is dropped and counted. No word is ever overwritten.
   * - A transmit store is read empty
     - Underflow as described under Transmit.
   * - An AHB address phase in the first cycle after ``sys_rst_n`` rises, alone or with ``ho_rst_n``
     - The transfer waits with ``hreadyout`` low and is performed when the slave leaves reset.
   * - ``ho_rst_n`` falls in the cycle after a misplaced frame start
     - The frame event may be lost, so ``STICKY.RX_FRAME`` or ``TX_FRAME`` may stay clear. The HO reset restarts the framing anyway.

Integration notes for the ODTU slice
====================================

The chip carries four copies of ``odtu_slice``, one per line port. Each copy is a hardened block with its own clocks from the framer and the fabric, and it is placed with its east edge toward its framer and its west edge toward the switch fabric. The port behaviour is given in *ODTU slice interface*, and the structure and budgets in *ODTU slice design plan*. This note lists what the chip top has to provide.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Period
     - Source at the chip
   * - ``sys_clk``
     - west
     - 12.0 ns
     - fabric clock, asynchronous to the HO clocks
   * - ``ho_clk_a``
     - east
     - 12.0 ns
     - line framer, 10G mode
   * - ``ho_clk_b``
     - east
     - 48.0 ns
     - line framer, 2.5G mode
   * - ``scan_clk``
     - north
     - 40.0 ns
     - test controller, shift only

Both HO clocks may run at the same time, and either may stop. The block selects one of them with ``CONTROL.MODE`` through its own glitch-free mux, so the chip needs no clock mux of its own. A leg whose clock has stopped is detected after 16 ``sys_clk`` cycles, so ``sys_clk`` must run whenever the mode is changed. The software sequence for a mode change is in *ODTU slice interface*, section HO clock mux.

Insertion delay inside the block is held to 3.5 ns from each clock port, through the mux and the scan mux for the HO clocks, so the chip's tree can be balanced against that figure. The timing model of the block carries the measured latency of each mode.

Resets and test
---------------

``sys_rst_n`` and ``ho_rst_n`` are active low and may be asserted at any time without a clock. Each is synchronized inside the block. The configuration and the HO clock mux are cleared only when both are asserted, so a chip-level reset that should return the block to its reset state must assert both.

``scan_mode`` is static and must be low in functional use. In test mode it selects ``scan_clk`` at both clock roots and holds every internal reset inactive. ``scan_en`` shifts the eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. No chain mixes the sys and HO clock trees. The HO clock mux's own leg registers run on the HO clock pins and are left out of the chains.

Framer side
-----------

The framer sends ``ho_tx_fs`` with ``ho_tx_mfas`` once per frame and takes word 0 of row 1 on ``ho_tx_data`` eight HO edges later. On receive it marks word 0 of row 1 with ``ho_rx_fs`` in the same cycle. The HO inputs must be valid 40% of the period after the clock edge at the pin (4.8 ns at 10G) and the outputs are valid 45% of the period before the next edge (5.4 ns at 10G).

The block sends OPU columns 1 to 15 as zero. The framer fills columns 1 to 14 and inserts the payload structure identifier in column 15, whose multiplex structure must match the ``SLOT_MAP`` that software writes. The block's own demultiplexer never reads column 15, so a wrong PSI passes a loopback test and is caught only by the far end.

Fabric side
-----------

The LO lanes have a valid bit and no back-pressure. The fabric must accept ``lo_rx_data`` in every cycle in which ``lo_rx_valid`` is high. The LO inputs and outputs have 6.0 ns budgets at the block's pins and are loaded with 30 fF, since the fabric is across the die.

Floorplan and power
-------------------

The block is a 1.4:1 rectangle with pins on three edges: the HO bus and HO clocks on the east edge above the keep-out, the LO lanes and ``sys_clk`` on the west edge, AHB and scan on the north edge. The south-east corner holds a keep-out square, a quarter of the block height on a side, for the chip's process monitor. It has no cells, macros, pins, signal routing or block power stripes, so the monitor and its wiring may use it freely.

Signals use met1 to met4. The block's supply pins are its met5 stripes, which run east across the whole block. The chip grid must join them at the west and east edges. Inside the block the static IR drop is held to 3% of each rail, with 6 mW assumed for each SRAM. The chip's own grid adds its drop on top of that, so the chip budget for the rails at the block's edges is the chip's total limit less the block's share.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/handoff``: the GDS, the abstract LEF, the final netlist without fill, tap and decap cells, a Liberty timing model and a SPEF for each corner (slow and fast), the SDC of each mode and the pin order. The timing models are built in 10G mode and leave out the SDC's driving cells and derates, so the chip top applies its own. The kit has a single set of extraction rules, so the two SPEFs hold the same extraction. The pin order has one line per signal pin with its name, its edge (N, S, E or W) and its position in um along that edge from the die's south-west corner, sorted by edge and position. The supply pins are given in the LEF.

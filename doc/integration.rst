Integration notes for the ODTU slice
====================================

The chip carries four copies of ``odtu_slice``, one per line port. Each copy is a hardened block of 2916.86 x 2083.52 um (*ODTU slice*, section Status, from the floorplan check of route-9's placement) with eight SRAMs, its own clock roots and a keep-out for the chip's process monitor in its south-east corner. It faces its line framer on the east edge, the switch fabric on the west edge and the AHB bus and the test controller on the north edge. The port behaviour is specified in *Interface of the ODTU slice*, the structure in *ODTU slice design plan* and the constraints in *ODTU slice timing constraints*.

The block is delivered as the views that ``make handoff`` writes from the routed database into ``build/handoff`` (see Hand-off views). The current database is flow-17's fourth ECO round, eco4, on which sign-off passes. Its figures are given under Current database, and the targets that the project's own checks miss and the open items that concern the chip are listed under Open items.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 9 9 22 48

   * - Clock
     - Pin edge
     - Period
     - Source at the chip
     - Path inside the block
   * - ``sys_clk``
     - west
     - 12.0 ns
     - fabric clock
     - sys root ``u_sys_clock_root``, placed beside the pin
   * - ``ho_clk_a``
     - east
     - 12.0 ns
     - line framer, 10G
     - leg A of the HO clock mux ``u_ho_clock_mux``, which sits at the east edge between the HO clock pins
   * - ``ho_clk_b``
     - east
     - 48.0 ns
     - line framer, 2.5G
     - leg B of the same mux
   * - ``scan_clk``
     - north, near the middle
     - 40.0 ns
     - test controller
     - a buffered feed from the pin to both roots, used in ``scan_mode`` only

The block has three modes. ``mode10g`` and ``mode2g5`` are functional and are chosen by software through ``CONTROL.MODE``, which passes ``ho_clk_a`` or ``ho_clk_b`` to the HO tree. ``shift`` is scan shift, with ``scan_mode`` and ``scan_en`` high and ``scan_clk`` at both roots. The periods and the setup uncertainties (2.5% of each period) are those of *ODTU slice timing constraints*, section Clocks. The SDCs declare every clock with a 50% waveform.

The sys root is two NAND levels, a ``nand2b_4`` for ``sys_clk`` and a ``nand2_4`` for ``scan_clk`` into a ``nand2_8`` (``u_sys_clock_root/u_cell``). The HO root is the mux's own output stage. Each leg is a ``dlclkp_4`` clock gate that takes the leg's enable (``u_clock_gate_a``, ``u_clock_gate_b``) and a ``nand3b_4`` of the gated clock and the inverse of the leg's gate block, blocked by ``scan_mode``. A ``nand2_4`` takes ``scan_clk`` in ``scan_mode``, and a ``nand3_4`` merges the three (``u_ho_clock_mux/u_merge``). The mode constraints hold the legs by case analysis on the pins ``u_gate_a/B`` and ``u_gate_b/B``.

The chip must provide the following (*Interface of the ODTU slice*, sections Ports and HO clock mux).

- ``sys_clk`` at 83.33 MHz, asynchronous to both HO clocks. It must run whenever ``CONTROL.MODE`` changes, because the mux's sequencer and its dead-leg detection run on it. It may stop only while low, and while it is stopped the counters and ``STICKY`` may miss HO events (*Interface of the ODTU slice*, section Registers).
- ``ho_clk_a`` at 83.33 MHz and ``ho_clk_b`` at 20.83 MHz from the framer. Both may run at once, and either may stop, high or low. The block selects one with its own glitch-free mux, so the chip needs no clock mux of its own for them.
- ``scan_clk`` at 25 MHz in test. In functional use ``scan_mode`` is held low, which blocks ``scan_clk`` at both roots, and ``scan_en`` is held low.
- Clock phases as close to 50% as the source allows. *Interface of the ODTU slice*, section HO clock mux, asks that no HO clock phase inside the block be shorter than 6.0 ns, the high phase of ``ho_clk_a``. The HO clock path delays one edge more than the other, so the switchover simulation of the current database's netlist with sign-off delays finds steady 10G phases shorter than that at the root and at every clock pin probed (see Current database). Any duty-cycle error of the chip's ``ho_clk_a`` adds to that.

The block's port budgets count from the mean clock arrival at its own registers, not from the clock pin (*ODTU slice timing constraints*, section Ports). The chip tree that clocks the framer and the fabric must therefore be balanced against the block's insertion delay, which the timing models carry as clock latency (see Hand-off views for their limits). The insertion delay is above the 3.5 ns that the plan set as target, and it is one of the open items.

The 16 leg registers of the HO clock mux, eight on each HO clock, and its two clock gate cells sit on ``ho_clk_a`` and ``ho_clk_b`` ahead of any tree.

Mode switchover
---------------

The software sequence is that of *Interface of the ODTU slice*, section HO clock mux. Register fields are given there under Registers.

1. Set ``CONTROL.CH_RESET`` (bits 11:8) for every channel.
2. Write ``CONTROL.MODE`` (bit 0), 0 for 10G and 1 for 2.5G. The write carries all fields of ``CONTROL``, so it keeps ``CH_ENABLE`` and ``CH_RESET`` as they stand. If the slot map changes with the mode, it is written here too, while the channels are held, since a slot map that changes under traffic leaves the bytes of the affected channels undefined until they are reset (*Interface of the ODTU slice*, section Requests that meet).
3. Wait until ``STATUS`` shows the new leg on, bit 0 for leg A (``ho_clk_a``) or bit 1 for leg B (``ho_clk_b``). Bits 2 and 3 show a leg dead.
4. Clear ``CH_RESET``. Receive framing and transmit alignment return within two frames.

The old leg is turned off at a falling edge of its own clock before the new leg is turned on at a falling edge of its clock. A leg whose clock has stopped is turned off without an edge 8 to 17 ``sys_clk`` cycles after the clock's last edge (12 to 15 for ``ho_clk_a``) and counts as off once it is dead, 4 cycles later, so the switch completes when the old clock has stopped. A clock stopped high holds the HO clock high until then. The new leg turns on only at edges of its own clock, so if the new clock does not run, ``STATUS`` never shows it on and the software's wait in step 3 needs a time-out of its own. In 2.5G mode only channels 0 and 2 carry traffic, each on a ganged store pair.

Resets
------

Both reset pins are active low, asserted asynchronously and released through synchronizers inside the block, so the logic leaves reset two clock edges after the pin rises. They need no clock to assert. The table follows *Interface of the ODTU slice*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``sys_rst_n`` alone
     - Resets the AHB slave, counters, sticky bits, both sides of every store and every channel's logic. Keeps ``CONTROL``, ``SLOT_MAP``, ``TX_THRESHOLD``, the HO clock and the HO framing.
   * - ``ho_rst_n`` alone
     - Resets the HO framing, both sides of every store and every channel's logic. Keeps the configuration, counters, sticky bits and the HO clock.
   * - both
     - Resets everything, the configuration and the HO clock mux included. Only this turns both legs off.

The reset of both domains is asserted only while both pins are low, and it ends when either pin rises. At power-on the chip therefore asserts both pins together, and so does any chip reset that must return the block to its reset state. The interface sets no order for their release. ``sys_clk`` and ``ho_clk_a`` must run for the block to leave reset, since after both resets the mux turns on leg A (``CONTROL.MODE`` is 0). It does so within three periods of ``ho_clk_a`` after leg B has been seen running or found dead, which takes up to 17 ``sys_clk`` cycles after the reset ends. If ``ho_clk_b`` stopped high while leg B was on and the reset came before leg B was dead, the HO clock is held high until then. The first edge of ``ho_clk_a`` follows a whole low phase.

In ``scan_mode`` every internal reset is held inactive. A reset pin pulsed in ``scan_mode`` acts when ``scan_mode`` falls, unless ``scan_clk`` has run two cycles since the pin rose. For the legs of the HO clock mux after a pulse of both pins, the cycles that count are those of ``ho_clk_a`` and ``ho_clk_b`` (*Interface of the ODTU slice*, section Ports).

Framer side and the PSI
-----------------------

The framer gives ``ho_tx_fs`` with ``ho_tx_mfas`` once per frame and gets word 0 of row 1 on ``ho_tx_data`` eight HO edges later. On receive it marks word 0 of row 1 with ``ho_rx_fs`` in the same cycle (*Interface of the ODTU slice*, sections Transmit and Receive).

The block sends OPU columns 1 to 15, lanes 0 to 14 of word 0, as zero. Columns 1 to 14 are the framer's. Column 15 holds the payload structure identifier in row 4, and the framer inserts it (*Interface of the ODTU slice*, section HO frame). Its multiplex structure must match the ``SLOT_MAP`` that software writes, and it has to follow a mode switch. The block's receive side reads only its channels' data lanes and the justification bytes in lane 15, so a wrong PSI is not seen by the block and shows only at the far end. The bench checks in every run that lanes 0 to 14 of word 0 go out as zero (*ODTU slice design plan*, section Verification).

Process-monitor keep-out
------------------------

The south-east corner of the core is kept for the chip's process monitor, a square of a quarter of the core height on a side, rounded down to whole rows. The floorplan check of place-9 measured it as 519.52 um square and empty (*ODTU slice*, section Status). It holds no cells, macros, pins, fill or signal routing, and met1 to met4 are obstructed in the block. The met5 supply stripes stop at its edge, so the stripes beside it reach only the west edge.

The abstract LEF leaves the corner open on every layer, out to the die's south and east edges, from 2401.04 to 2924.68 um in x and 0 to 521.76 um in y (*Hand-off views of route-7*, section What changed and why). At the keep-out's north and west edges the obstructions reach 0.48 um into it, because the rails of the row above and their vias reach 0.24 um in. The layout check of the same run found no GDS shape in the open corner apart from the floorplan's placement blockages, which are listed under Hand-off views.

Since the corner holds no fill, the chip's own fill has to cover what its monitor leaves empty. Sign-off's DRC run did not check density.

Supply pins and IR drop
-----------------------

The block has one supply domain with the nets ``VDD`` and ``VSS``, and the SRAMs' ``vccd1`` and ``vssd1`` join them. The grid has met1 rails on the cell rows, met4 stripes running north and met5 stripes running east. The met5 stripes are 1.6 um wide every 27.2 um per net (*ODTU slice design plan*, section Power grid). The met5 stripes reach the die edge and are the block's supply pins in the LEF. Signals use met1 to met4 only.

The chip grid feeds the block at the ends of the met5 stripes, and sign-off places each feed point 0.8 um inside the die. Every stripe is fed at its west end, and the stripes above the keep-out also at their east end. The feed points in the sign-off configuration (``[power]``) are 76 west and 57 east for each net. They follow the floorplan and are written again by ``make power-sources`` from the final database.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Assumption
     - Value
     - Source
   * - Static IR drop limit per rail, inside the block
     - 3%
     - specification's limits in the sign-off configuration
   * - Power assumed for each SRAM
     - 6 mW
     - same, under ``power``

Sign-off feeds each net at these points and measures the drop from them, so the block's 3% counts from the stripe ends. The chip's own grid drop up to those ends comes on top, since the drops of the levels add (*ODTU slice design plan*, section Power grid). The chip's budget for the rails at the block's edges is therefore its total limit less the block's 3%. The chip's total is not given in this repository. The worst drop that sign-off measures is given under Current database. The 6 mW per SRAM rests on the typical view alone, which has no slow-corner data.

Scan chains
-----------

The flow swaps every flop on the two trees for a scan flop and stitches eight chains after global placement. No chain mixes the sys and HO trees. The 16 leg registers of the HO clock mux run on ``ho_clk_a`` and ``ho_clk_b`` and stay plain flops out of the chains, so scan does not test them.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24

   * - Chain
     - Tree
     - Ports
   * - 0
     - sys
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1
     - sys
     - ``scan_in[1]``, ``scan_out[1]``
   * - 2
     - sys
     - ``scan_in[2]``, ``scan_out[2]``
   * - 3 to 7
     - HO
     - ``scan_in[7:3]``, ``scan_out[7:3]``

The chain lengths are given under Current database. The flow writes the chain order beside its database as ``scan_chains.txt``, one flop a line with chain, position, instance and tree. ``make handoff`` does not copy it, and the test team needs it.

In shift, ``scan_mode`` and ``scan_en`` are held high, ``scan_clk`` drives both roots and every clock gate is open. ``scan_mode`` is static. The flow delays the earlier of the two ``scan_clk`` feeds so that both trees arrive together in shift. The insertion delay that remains on each tree is given under Current database. Every port is budgeted at 40% of the ``scan_clk`` period in ``shift``. The constraints time shift only, and no mode times capture with ``scan_en`` low in ``scan_mode``.

SRAM macros
-----------

The eight stores are ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros from the kit, in two columns of four (*ODTU slice design plan*, section SRAM array). Each is ``u_tx_path/gen_store[s].u_ram/macro`` or ``u_rx_path/gen_store[s].u_ram/macro``, and the even store of each pair sits in the west column.

.. list-table::
   :header-rows: 1
   :widths: 10 30 20

   * - Row from the south
     - Stores
     - Orientation
   * - 1
     - TX 0 and 1
     - MX
   * - 2
     - TX 2 and 3
     - R0
   * - 3
     - RX 0 and 1
     - MY
   * - 4
     - RX 2 and 3
     - R180

The SRAM has a typical Liberty view only, which every corner uses with a 10% derate on its cell delays (*ODTU slice timing constraints*, section Limits and variation). The flow reads run-time copies of the kit's views, which ``make macros`` writes. The Liberty copy drops the 0.04 ns slew limit of the address and mask pins, which no cell meets at the slow corner, and those pins are held to the 0.75 ns design limit. The LEF copy gives each input pin an antenna gate area of 0.06, so that antenna repair protects the nets into the macro. The block's GDS holds the macros merged from the kit's GDS, and sign-off's DRC treats them as the kit's black boxes.

Pins and placement on the chip
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 44 9 20

   * - Edge
     - Pins, from the south or the west
     - Count
     - Layer, size
   * - west
     - ``lo_tx`` channels 0 to 3 level with SRAM rows 1 and 2, ``sys_rst_n`` and ``sys_clk`` in the middle channel, ``lo_rx`` channels 0 to 3 level with rows 3 and 4
     - 266
     - met3, 1.0 x 0.3 um
   * - east
     - ``ho_tx`` from 10 um above the keep-out to the top of row 2, ``ho_rst_n``, ``ho_clk_a`` and ``ho_clk_b`` in the middle channel, ``ho_rx`` beside rows 3 and 4
     - 277
     - met3, 1.0 x 0.3 um
   * - north
     - AHB over the west region, ``scan_in``, ``scan_mode``, ``scan_clk``, ``scan_en`` and ``scan_out`` around the middle
     - 112
     - met2, 0.14 x 1.0 um
   * - south
     - none
     - 0
     -

The counts are those of the floorplan check of place-9 (*ODTU slice*, section Status). The layers and sizes are those the floorplan gives its pins.

``make handoff`` writes the pin order twice. ``odtu_slice.pins`` is a table with a ``#`` header line and one line per signal pin, with the columns pin, edge, order, layer, x, y, width, height and position. Edges are N, E, S and W, the order counts from the west or south end of each edge, and x, y and position are in um from the die's south-west corner. The lines are sorted by edge and then by position. A chip floorplan script reads it by column and adds the instance's origin, and orientation if any, to reach chip coordinates. ``odtu_slice_pins.tcl`` holds the same pins as ``place_pin`` commands with layer, centre and size, for a die of the block's own size. Supply pins are in the LEF only.

For four slices side by side, the following holds for each copy.

- Every edge except the south one carries signal pins, and the abstract obstructs met1 to met4 up to the die edge, so a pin can be reached only from outside the die. An edge with pins cannot be abutted to a neighbour.
- In a row, the east edge of one slice faces the west edge of the next. The channel between them carries that slice's HO bus to its framer, the next slice's LO lanes to the fabric, and the chip grid to the met5 stripe ends of both.
- In a column, the north edge of one slice faces the south edge of the next, and the channel between them carries the AHB bus and the scan ports.
- Identical copies at the same height put their met5 stripes of one net at the same heights. If two slices were joined through them, one slice would be fed through the other, which the block's IR analysis does not cover.
- Each copy has its own keep-out in its south-east corner. A corner that the chip does not use for a monitor stays empty and needs the chip's fill.

No chip-top router has yet reached the pins through the abstract (*Hand-off views of route-7*, section What failed or was not checked).

Hand-off views
--------------

``make handoff`` reads ``6_final.odb`` and ``6_final.gds`` of the routed design and writes the views into ``build/handoff``. ``make handoff-check`` compares them with the routed database and sign-off's extraction. Neither the views nor the check reports are committed, so they are made again from the database at hand.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - Contents
   * - ``odtu_slice.gds``
     - the flow's GDS with the eight SRAMs merged from the kit's GDS
   * - ``odtu_slice.lef``
     - abstract with the signal pins by edge, the met5 supply pins and obstructions on every layer outside the keep-out corner
   * - ``odtu_slice.v``
     - final netlist without fill, tap and decap cells
   * - ``odtu_slice_<mode>_<corner>.lib``
     - Liberty timing model for ``mode10g``, ``mode2g5`` and ``shift`` at ``ss_100C_1v60`` and ``ff_n40C_1v95``, six in all, without the SDC's driving cells and derates
   * - ``odtu_slice_<mode>_<corner>_early.lib``
     - early view of each model, read for hold (see Early timing view)
   * - ``odtu_slice_<mode>.sdc``
     - the SDC of each mode as sign-off reads it
   * - ``odtu_slice_<corner>.spef``
     - extraction with the kit's rules of that corner, max at ``ss_100C_1v60`` and min at ``ff_n40C_1v95``
   * - ``odtu_slice.pins``, ``odtu_slice_pins.tcl``
     - pin order as a table and as ``place_pin`` commands

On the current database ``make handoff-check`` passes. The layout check and the top checks pass, both SPEFs equal sign-off's extraction line for line, every late arc of the models and every arc of the early views lies within 0.02 ns of the routed database, and OpenSTA reads each early view with ``-min`` (the method is in *Hand-off views of route-7*, section Checks). The views of the earlier database eco-17a, which also passed sign-off, are listed with their SHA-256 sums in *Release 1.0-rc1*. The chip top must allow for the following.

- Each model has one clock-to-output arc per pin, the latest path. Where the earliest path is shorter, the early view carries it (see Current database), so the chip must time hold on the early views, as described under Early timing view.
- The models carry clock latency as ``max_clock_tree_path`` and ``min_clock_tree_path``. The minimum on ``ho_clk_a`` is taken to be that of the leg registers of the HO clock mux beside the pin (0.64 ns against a maximum of 4.92 ns in ``mode10g`` at ss on eco-17a). The latencies were not checked, and a chip tree balanced on the minimum would be wrong.
- The setup and hold arcs are single values with no slew axis, so a slow input edge at the chip top is not seen.
- The models leave the driving cells and the derates to the chip top, and the chip top's own derates on the models were not compared with sign-off's derated slacks.
- There is no model at the typical corner.
- The GDS holds layer 14/0 boxes from the floorplan's placement blockages, which the chip's merge should drop.

Early timing view
~~~~~~~~~~~~~~~~~

``write_timing_model`` times the latest path alone, so a chip that reads only the model would take the latest clock-to-output arc for hold as well. Where the block's earliest path to a pin is shorter, that hold check is optimistic. ``make handoff`` therefore writes an early view beside each model. The session that writes a model also times the earliest path to every output, at the SDC's load, with on-chip variation and without derates, as the timing check's reference times it. Where that path is more than 0.02 ns shorter than the model's arc, the early view moves the arc's delay table down by the difference. The pins come out of each run, so they can differ between modes, corners and databases. Everything else in the early view is the late model, including the setup and hold arcs. The early view's library is named ``odtu_slice_<mode>_<corner>_early``, and its cell is still ``odtu_slice``.

The chip's OpenSTA reads both views of a corner into that corner, the model for max and the early view for min, beside the cell libraries of the corner. For ``mode10g`` this is:

.. code-block:: tcl

   define_corners ss ff
   read_liberty -corner ss -max odtu_slice_mode10g_ss_100C_1v60.lib
   read_liberty -corner ss -min odtu_slice_mode10g_ss_100C_1v60_early.lib
   read_liberty -corner ff -max odtu_slice_mode10g_ff_n40C_1v95.lib
   read_liberty -corner ff -min odtu_slice_mode10g_ff_n40C_1v95_early.lib

Setup then takes the late arc and hold the early one. Two mistakes go unnoticed by the tool. An early view read without ``-min`` replaces the late arcs for setup too. OpenSTA also finds the early arcs by cell and pin name, and with a single corner it times hold on the late arcs, without a message, if the early view's cell has another name. With several corners ``link_design`` stops on such a view with STA-1112.

``make handoff-check-timing`` compares each early view with the earliest paths of the routed database, within the same 0.02 ns, as it compares each model with the latest ones. ``make handoff-check-early-read`` reads the views as above into OpenROAD's OpenSTA and checks that setup takes the late arc and hold the early one. It does this first on a small top whose block has views of its own, and then for each mode and corner on a top that captures every moved pin of ``odtu_slice`` in a register.

As an example, the table gives the arcs that ``make handoff`` wrote on an earlier database, flow-11 before its ECO rounds (``base`` in ``runs/runs.csv``). There the early views moved the arcs of ``ahb_hreadyout`` and ``ahb_hresp`` and no other in every mode and corner, 4 of 604 clock-to-output arcs each. The times count from the clock's edge at the block's pin (``sys_clk`` in the functional modes and ``scan_clk`` in ``shift``) at the SDC's load of 15 fF and the pin's own capacitance, so they hold the block's insertion delay. ``mode10g`` and ``mode2g5`` gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 25 25

   * - Pin
     - Mode
     - Corner
     - Late, rise / fall, ns
     - Early, rise / fall, ns
   * - ``ahb_hreadyout``
     - mode10g, mode2g5
     - ss
     - 6.404 / 6.248
     - 5.791 / 5.497
   * - ``ahb_hreadyout``
     - mode10g, mode2g5
     - ff
     - 2.280 / 2.238
     - 2.056 / 1.981
   * - ``ahb_hreadyout``
     - shift
     - ss
     - 8.168 / 8.011
     - 7.547 / 7.253
   * - ``ahb_hreadyout``
     - shift
     - ff
     - 2.937 / 2.895
     - 2.708 / 2.632
   * - ``ahb_hresp``
     - mode10g, mode2g5
     - ss
     - 5.577 / 6.151
     - 5.436 / 5.997
   * - ``ahb_hresp``
     - mode10g, mode2g5
     - ff
     - 2.040 / 2.134
     - 1.984 / 2.080
   * - ``ahb_hresp``
     - shift
     - ss
     - 7.341 / 7.914
     - 7.192 / 7.753
   * - ``ahb_hresp``
     - shift
     - ff
     - 2.697 / 2.791
     - 2.635 / 2.731

On the same database every late arc of the models lies within 0.011 ns of the routed database and every arc of the early views within 0.019 ns. The largest difference in an early view is on ``ho_tx_data[59]`` in ``mode10g`` at ss, whose earliest path is 0.018 ns shorter than the late arc it keeps. The SPEFs were not compared with sign-off's extraction, of which this database had none, so the timing check failed on that alone. The moved arcs of each mode and corner are listed in ``build/handoff/work/<mode>_<corner>.early.arcs``, and the check's comparison in ``build/handoff_check/timing/<mode>_<corner>.early.arcs``.

The early view has limits of its own. A moved table keeps the late path's slope along the load, and its output transitions are those of the late path, so away from the SDC's load (15 fF on the AHB outputs) the early delay is an estimate. The chip's hold margin on these pins should allow for that.

Current database
----------------

The views and figures in these notes are those of eco4, the fourth ECO round of *make signoff with the gate block and the leaf rebalance (flow-17)*, ``make signoff`` from an empty ``build/`` at commit d6c6ef2, resumed at 68f9a6c after its first ECO round was stopped, with the RTL of d6c6ef2. Sign-off passes on it at 6356487 (SIGNOFF PASS, run signoff-17). Setup and hold are met in every mode at ss, tt and ff, and no pin is over the slew or capacitance limit. Paths that touch an SRAM are estimates, as the kit's only SRAM timing view is typical. The runs are listed in ``runs/runs.csv``.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Result
     - Value
     - Run
   * - Worst setup and hold slack
     - +0.396 ns and +0.058 ns
     - signoff-17
   * - Static IR drop, worst rail
     - 0.588% at 194.2 mW
     - signoff-17
   * - Insertion delay at ss, ``mode10g``
     - 4.42 ns sys, 5.22 ns HO
     - clock-flow17
   * - Insertion delay at ss, ``shift``
     - 5.97 ns sys, 6.10 ns HO
     - clock-flow17
   * - Skew at ss
     - 0.333 ns sys, 0.350 ns HO
     - clock-flow17
   * - Netlist switchover
     - 26 scenarios per corner with no runt and framing in time; steady 10G phases of 5,926 ps at the root and 5,830 ps at a gated flop at ss, 5,994 ps at the root at ff
     - owncheck-flow17
   * - Early arcs shorter than the model's late arc
     - ``ahb_hreadyout`` and ``ahb_hresp`` in every mode, up to 1.01 ns at ss and 0.33 ns at ff
     - handoff-flow17-eco4
   * - Scan chain lengths, chains 0 to 7
     - 570, 570, 570, 793, 793, 793, 793 and 792 flops, shifted with no error
     - owncheck-flow17

Open items
----------

Every target stands with its run in the status table of *ODTU slice*, section Status, and in ``signoff/pending``. The items that concern integration are these.

- Insertion delay on both trees is above the 3.5 ns target, so the chip tree has more latency to match than the plan assumed.
- The HO clock phases miss the 6.0 ns limit in the 10G scenarios of the netlist switchover run, from the rise and fall difference of the clock path, with no runt and framing in time. The limit needs an allowance for duty-cycle distortion or a root with matched edges.
- The chain order file is not among the hand-off views, and capture in ``scan_mode`` is not constrained.
ODTU slice timing constraints
=============================

The block is signed off in three modes on one routed database. Each mode has its own SDC under ``constraints/``, and each file stands alone, so that a flow which copies the file elsewhere still reads all of it. The layout flow repairs with ``mode10g.sdc``. Before global routing, ``make modes`` reads each of the three files as sign-off does, in a session of its own, repairs setup and hold in ``mode2g5`` and hold in ``shift``, and reports all three. The ECO round likewise has one session per mode. The clocks, modes and port budgets come from *ODTU slice design plan*, sections Clocks and Scan clocking, and from the specification's locked limits.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Mode
     - File
     - What it times
   * - ``mode10g``
     - ``mode10g.sdc``
     - The main mode. ``ho_clk_a`` through the HO clock mux, ``sys_clk``, and ``ho_clk_b`` on the registers of its own leg.
   * - ``mode2g5``
     - ``mode2g5.sdc``
     - ``ho_clk_b`` through the HO clock mux, ``sys_clk``, and ``ho_clk_a`` on the registers of its own leg.
   * - ``shift``
     - ``shift.sdc``
     - ``scan_clk`` at both clock roots. ``ho_clk_a`` and ``ho_clk_b`` still clock the leg registers of the HO clock mux, which sit ahead of the scan mux.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Modes
   * - ``sys_clk``
     - 12.0 ns
     - 0.30 ns
     - 0.05 ns
     - all
   * - ``ho_clk_a``
     - 12.0 ns
     - 0.30 ns
     - 0.05 ns
     - all
   * - ``ho_clk_b``
     - 48.0 ns
     - 1.20 ns
     - 0.05 ns
     - all
   * - ``scan_clk``
     - 40.0 ns
     - 1.00 ns
     - 0.05 ns
     - ``shift``

Setup uncertainty is 2.5% of each period. No generated clock is created. The HO registers are timed by the master clock that the mux passes in the mode. ``sys_clk`` reaches no register in ``shift``. It is declared there so that its port is a clock source in every mode.

Ports
-----

Every input is driven by ``sky130_fd_sc_hd__buf_4``, clock ports included. Outputs carry 30 fF on the LO lanes, 15 fF on AHB and 10 fF elsewhere. Delays count from the mean clock arrival at the registers. Each file sources ``/opt/signoff/sdc.tcl`` after its clocks, case analysis and loads, and takes the clock argument from ``at_mean_arrival``. Before the clock tree is built that is the clock alone. Once the flow has set ``::clock_tree_built`` and reads the file again, it adds the reference pin of the register nearest the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - Clock
     - Input (max)
     - Output (max)
   * - ``lo_*``
     - ``sys_clk``
     - 6.0 ns
     - 6.0 ns
   * - ``ahb_*``
     - ``sys_clk``
     - 5.5 ns
     - 6.0 ns
   * - ``ho_*`` in ``mode10g``
     - ``ho_clk_a``
     - 4.8 ns (40%)
     - 5.4 ns (45%)
   * - ``ho_*`` in ``mode2g5``
     - ``ho_clk_b``
     - 19.2 ns (40%)
     - 21.6 ns (45%)
   * - ``scan_in[2:0]``, ``scan_out[2:0]`` in functional modes
     - ``sys_clk``
     - 4.8 ns (40%)
     - 4.8 ns (40%)
   * - ``scan_en``, ``scan_mode`` in functional modes
     - ``sys_clk``
     - 4.8 ns (40%)
     -
   * - ``scan_in[7:3]``, ``scan_out[7:3]`` in ``mode10g``
     - ``ho_clk_a``
     - 4.8 ns (40%)
     - 4.8 ns (40%)
   * - ``scan_in[7:3]``, ``scan_out[7:3]`` in ``mode2g5``
     - ``ho_clk_b``
     - 19.2 ns (40%)
     - 19.2 ns (40%)
   * - every port in ``shift``
     - ``scan_clk``
     - 16.0 ns (40%)
     - 16.0 ns (40%)

Every minimum delay is 0.0 ns, so each port keeps its hold check. Chains 0 to 2 run on the sys tree and chains 3 to 7 on the HO tree, so in the functional modes the ports of each chain are budgeted against the clock of its own tree. Only sign-off times the scan ports in the functional modes, and it holds ``scan_en`` and ``scan_mode`` by case analysis. The layout flow drops the paths from ``scan_en``, ``scan_mode`` and ``scan_in`` and those to ``scan_out``. The reset pins have no port delay, as they are asynchronous (see below).

Limits and variation
--------------------

Every pin is held to a slew of 0.75 ns. The SRAM's Liberty limits its address and mask pins to 0.04 ns, which no cell meets at the slow corner. Those pins are listed in the sign-off configuration and held to the 0.75 ns design limit in place of their own, and the flow reads a copy of the SRAM's Liberty without the 0.04 ns limit.

Cell and net delays are derated by 5% early and late. The SRAM has a typical view only, so its cell delays are derated by 10% each way in every corner.

Exceptions
----------

Each exception in the files has its reason in a comment right above it. This section gives the reasons in full.

HO clock mux leg enables (``mode10g``, ``mode2g5``)
  Case analysis on the enable input (``B``) of the two leg NAND gates in ``u_ho_clock_mux``. In ``mode10g`` leg A's gate is held at 1 and leg B's at 0, and in ``mode2g5`` the reverse. Only one clock then reaches the merging NAND gate and the HO tree, and the HO registers are timed by ``ho_clk_a`` or ``ho_clk_b`` directly. The leg registers keep their own clocks. A software switch between the modes resets the channels, as *Interface of the ODTU slice*, section HO clock mux, requires, so no functional path spans a switch.

``scan_mode`` and ``scan_en`` held at 0 (``mode10g``, ``mode2g5``, sign-off only)
  ``scan_mode`` low selects the functional clock at both scan clock muxes and lets every internal reset act, and functional use keeps ``scan_en`` low. The holds are applied only when sign-off reads the file (it sets ``SIGNOFF_MODE``). The layout flow leaves both free. With ``scan_en`` free, the scan paths between flops get their hold repair against the functional clocks. With ``scan_mode`` free, design repair buffers its fan-out into the reset hold-offs and the clock muxes, whereas a constant net would be left unbuffered.

``scan_mode`` and ``scan_en`` held at 1 (``shift``)
  ``scan_mode`` selects ``scan_clk`` at both roots and holds every internal reset inactive behind its synchronizer. ``scan_en`` opens every clock gate and selects the scan input of every scan flop.

Reset pins (every mode)
  ``sys_rst_n`` and ``ho_rst_n`` are asserted asynchronously and released through reset synchronizers in each domain. Paths from them are bounded by ``set_max_delay 12.0 -ignore_clock_latency`` and their hold check is dropped by ``set_false_path -hold``, since the pins have no clock.

Clock domain crossings (every mode)
  ``sys_clk``, ``ho_clk_a`` and ``ho_clk_b`` are unrelated, and so are ``scan_clk`` and the two HO clocks in ``shift``. For each ordered pair of these clocks, ``set_max_delay 12.0 -ignore_clock_latency`` bounds every path and ``set_false_path -hold`` drops its hold check. The bound is the shorter period in every mode. A Gray pointer on ``sys_clk`` can step every 12 ns even when the HO clock runs at 48 ns, and each step must arrive before the next. The paths are Gray pointers of the stores, two-flop synchronizers of resets, store states and status levels, the request and acknowledge of the configuration handshake with its held transfer word, the event toggles, and the select, enable and activity signals of the HO clock mux. Clock groups and full false paths are not used, because they would leave these paths with no bound.

Crossings
---------

The sign-off configuration lists each crossing with its scheme. The Gray pointers, event toggles, handshake toggles, store open levels, status levels and the mux's activity toggles and edge flags are two-flop synchronizers. The configuration word is qualified by the synchronized request. The reset pins and the registered channel resets reach only reset synchronizers. A leg's select reaches its request synchronizer through logic that also takes the other leg's enable, and the synchronizer is cleared by the leg's stop and dead flags. These are listed as the gating of that synchronizer. The asynchronous clear of a stopped leg, and the probe and stop request that reach its edge flag, are listed as a scheme of their own, since the clock has stopped when the clear acts and no synchronizer can take it.

In the functional modes the case analysis holds both leg enables, so the paths from a leg's enable to the sequencer and to the other leg's request are seen only in ``shift``. The crossings check does not search ``shift`` once the scan flops are in. The entry for the leg registers therefore names them by pattern, so that it matches the activity toggles in the functional modes, and the enables too in a netlist whose scan flops are not yet stitched.

The leg registers of the HO clock mux run on ``ho_clk_a`` and ``ho_clk_b`` in every mode, also in ``scan_mode``. They must stay out of the scan chains, which run on ``scan_clk``.

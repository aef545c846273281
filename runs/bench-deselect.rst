Store deselect of a disabled channel
====================================

*Interface of the ODTU slice*, Resets, says that a channel that becomes inactive has its stores deselected within two cycles of each domain, and that only then are its clocks gated. In the RTL the sys side follows ``CONTROL`` at once. The transmit write enable and the receive read enable are combinational from the active bit, so each SRAM takes its chip select high at the first ``sys_clk`` edge after the write. The HO side follows the configuration handshake. The transmit read enable and the receive write enable are registers that clear at the first HO edge after ``ho_active`` falls, so the SRAM takes the deselect at the second. The channel's clock gates pass two more edges after the channel turns inactive in their domain and then close.

Check
-----

The top-level bench now judges both chip selects of every store of a disabled channel, at each rising edge of the SRAM port's clock, as the SRAM itself takes them. It also counts the edges of the channel's gated clocks, which must not run while the channel is disabled. The bounds start when the disabling write has completed. The sys side is judged from the next ``sys_clk`` edge. The HO side and the clocks are judged after 3 more ``sys_clk`` cycles and 6 HO cycles, which covers the handshake (4 cycles of each domain) and the two cycles of deselect. ``+test=disable`` arms the check when channel 2 is disabled under the four-channel workload and lifts it when the channel is enabled again. Before arming, the bench asks that each of the eight ports had been selected under traffic, so that the check can't pass on an idle store.

The probes reach inside the design (``dut.u_tx_path.gen_store[2].u_ram.macro.csb0`` and so on). The sign-off asks for a bench that does not reach inside the design, and its design check counts such places. Its gate-level runs also have no such hierarchy, so the probes are compiled only with ``RTL_PROBES``, which ``scripts/run_bench.sh`` defines. The sign-off's own runs of ``+test=disable`` print that the selects were not judged. The probes name the stores and gates of 10G mode, where each store's user is its own channel.

Results
-------

All runs are on the committed RTL of 604ea9b with the bench of 0c2e69c.

::

   scripts/run_bench.sh disable
   50258 ns channel 2 disabled: store selects judged at 5892 sys and 5876 HO edges, 0 gated clock edges
   BENCH PASS

   scripts/run_bench.sh --fault store_read_selected
   test=disable     FAIL    0.8 s
       14912 ns ERROR receive store 2 port 1 (sys_clk) selected while its channel is disabled
       BENCH FAIL 5884 errors, first: receive store 2 port 1 (sys_clk) selected while its channel is disabled

   signoff run signoff/odtu_slice.toml --only design,bench,... (run test=disable, no probes)
   50162 ns store selects and gated clocks not judged: this build has no probes inside the design
   PASS  design       14 of 14 items passed

.. list-table::
   :header-rows: 1

   * - Design
     - ``+test=disable``
     - Other eleven runs
   * - RTL
     - pass, no select and no gated clock edge at 5,892 sys and 5,876 HO port edges
     - pass
   * - ``tests/faults/store_read_selected.patch``, read port of every store always selected
     - fail, 5,884 errors, from a zero start and from seed 7
     - pass, so no other check sees it
   * - ``tests/faults/rx_gate2_on.patch``, receive clock gate of channel 2 always enabled
     - fail, ``u_rx_path.gen_channel[2].u_gate of disabled channel 2 ran``
     - pass

Open
----

The check runs on RTL in ``scripts/run_bench.sh`` and in the CI step ``bench_random``, not in the sign-off's bench, mutant or gate-level runs. Only channel 2 in 10G mode is disabled under the check. A channel made inactive by a change to 2.5G mode, and the stores of a gang, are not judged.

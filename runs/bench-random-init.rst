Bench runs from a random initial state
======================================

RTL simulation from a random initial state (Verilator ``+verilator+rand+reset+2`` on the bench built with ``--x-initial unique``) showed ``ho_tx_data`` before the first frame start, ``lo_rx_valid`` where it must stay low and set sticky bits in ``+test=jc2g5`` and ``+test=jc10g``. The same runs pass from a zero start, and the gate-level runs pass. The cause is in the bench, and the design meets *Interface of the ODTU slice*, Resets.

Cause
-----

The bench held ``sys_rst_n`` and ``ho_rst_n`` low from time zero. In silicon an asynchronous clear acts on its level, but an RTL register with ``negedge rst_n`` in its event list is only cleared by a falling edge of its reset or by a clock edge while the reset is low. A pin that is low from time zero never falls. Neither does an internal reset whose synchronizer flops start low, nor one whose synchronizer flops start high and see no clock edge. With both pins low the HO clock mux turns both legs off, so the HO domain has no clock until after both pins have risen, and gated registers have no clock until their channel is enabled. The gate-level cell models clear on the level, which is why those runs pass.

A debug build of the old bench with references into the design, seed 3 and ``+test=jc10g``, shows each path:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Register at time zero
     - Reset that never acted
     - Seen at the port
   * - ``u_tx_path.u_assemble.data``, random
     - ``u_ho_frame_reset_sync`` starts with both stages high, and the HO clock first runs at 138.5 ns, after ``ho_rst_n`` rose
     - ``ho_tx_data`` 40c6756b... at every HO sample from 13 ns to 133 ns, one more random word at 145 ns
   * - ``u_rx_path.u_frame.frame_start_q`` at 1
     - the same, so the first HO edge at 138.5 ns took a frame start that never came on ``ho_rx_fs``
     - words of 0x00 extracted from the idle input, ``lo_rx_valid`` 1111 from 620 ns, once the channels were enabled
   * - ``u_rx_path.gen_store[0].u_write.overflow`` at 1
     - ``store_ho_rst_n[0]`` low from time zero, behind the channel's gated clock
     - its event toggle flips in every HO cycle from 150.5 ns, ``STICKY.RX_OVERFLOW[0]`` set at 176.3 ns

Seeds 1 to 8 all failed both runs in the same ways. Each began with ``ho_tx_data`` before the first frame start, seeds 1, 2, 5, 6 and 8 ended with one ``RX_OVERFLOW`` bit set (``STICKY`` 0x200, 0x400 or 0x800 besides the expected bits), and seeds 3, 4 and 7 also had ``lo_rx_valid`` high where it must stay low on every enabled channel, some 7,500 times in each run, as the misframed receive side delivered words of 0x00 before the vectors began. The specification says nothing of the state before the first reset. What a reset guarantees is met in silicon, so no register needs a reset that it lacks.

Fix
---

The bench now starts every run with a power-on reset. Both pins are low from time zero for six ``sys_clk`` cycles and then high for 40, which lets every synchronizer shift in ones while the framer waits. The reset of the common bring-up then brings a falling edge to every internal reset, as the level does in silicon. The ``ho_tx_data`` monitor starts once that reset is asserted, and ``lo_rx_valid`` must now stay low from the first cycle of that reset to the end of the bring-up.

``scripts/run_bench.sh`` takes ``BENCH_RANDOM=1`` for a random start, ``BENCH_SEED``, ``BENCH_BUILD`` and ``--fault NAME`` (a patch from ``tests/faults`` on a copy of ``rtl/``). CI runs all twelve bench runs from a random start with seed 8 on one thread, as the step ``bench_random``.

Results
-------

All figures are from the committed RTL of 604ea9b with the bench of 0c2e69c.

::

   old bench, seed 3, +test=jc10g
   13 ns ERROR ho_tx_data is 40c6756b33510e0d1e45a4e8fcb980f9 before the first frame start
   626 ns ERROR lo_rx_valid[0] is high where it must stay low
   BENCH FAIL 7573 errors, first: ho_tx_data is 40c6756b33510e0d1e45a4e8fcb980f9 before the first frame start

   new bench, BENCH_RANDOM=1 BENCH_SEED=8 scripts/run_bench.sh (the CI step)
   test=jc10g       PASS    1.1 s
   test=jc2g5       PASS    2.7 s
   run_bench: all runs passed

.. list-table::
   :header-rows: 1

   * - Runs
     - Old bench
     - New bench
   * - ``+test=jc2g5`` and ``+test=jc10g`` from random starts, seeds 1 to 8
     - 16 of 16 fail
     - 16 of 16 pass
   * - all twelve runs from random starts, seeds 1, 2, 3, 7 and 8
     - not run
     - 60 of 60 pass
   * - all twelve runs from a zero start
     - 12 pass
     - 12 pass
   * - sign-off gate-level runs on the synthesized and final netlists of route-7
     - 24 of 24 pass (signoff-2)
     - 24 of 24 pass (``signoff run ... --only gatesim``, 253 s)

The fault ``tests/faults/tx_data_unreset.patch`` leaves the HO output register without reset, so ``ho_tx_data`` keeps the word it held when both resets stopped the HO clock::

   BENCH_RANDOM=1 BENCH_SEED=8 BENCH_BUILD=build/bench_fault_ci scripts/run_bench.sh --fault tx_data_unreset jc2g5 jc10g
   test=jc2g5       FAIL    2.6 s
       565 ns ERROR ho_tx_data is 4d0000382700000000dc004d27004d00 before the first frame start
   test=jc10g       FAIL    1.0 s
   run_bench: 2 run(s) failed

From random starts it fails with seeds 2, 8, 9 and 10 and passes with seeds 1 and 3 to 7, as the word it keeps is zero unless a channel's lanes held bytes at the last HO edge before the reset. CI therefore takes seed 8. From a zero start it passes ``+test=jc2g5`` and ``+test=jc10g`` and fails ``+test=resets`` and ``+test=enable``, where both resets come in mid-traffic.

Open
----

A random start is one draw per seed, and a register without reset escapes a given seed about half the time, so the CI step finds such a register only by chance. A receive valid register left without reset (a patch that was tried and dropped) passed all random starts of seeds 1 to 10, most likely because its gated clock takes an edge during the power-on reset (not traced), and only the mid-traffic resets of the zero-start runs catch it. The sign-off's own bench and mutant runs start from zeros.

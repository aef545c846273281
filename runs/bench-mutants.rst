Surviving mutants of the function sign-off
==========================================

The sign-off draws 30 mutants over all modules and 20 more in control logic, each one bit of an operator, condition, constant or register, inverted or stuck, or a lost reset. On RTL 604ea9b with the bench of dfe6f67 five survived, within the bars (27 of 30 and 18 of 20). Each is answered below by a test that kills it or by the case that shows why no test within *Interface of the ODTU slice* can tell it from the design. The design was not changed. Each survivor was also planted as a patch in ``tests/faults`` and run with ``scripts/run_bench.sh --fault NAME``, from a zero start and from the random start of seed 7.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 27 17 48

   * - Number
     - Mutant
     - Fault patch
     - Answer
   * - 4
     - ``rx_path.sv:99``, ``ho_active[c] || active_delayed`` stuck at 1 in ``u_rx_path.gen_channel[2].gate_enable``
     - ``rx_gate2_on``
     - Killed by the gated clock check of ``+test=disable``. The specification says a disabled channel's clocks are gated once its stores are deselected, and the bench counts the edges of every gated clock of channel 2 while it is disabled. The check reaches inside the design, so it runs in ``scripts/run_bench.sh`` and CI but not in the sign-off's mutant runs, where the mutant still survives.
   * - 14
     - ``tx_path.sv:212``, ``u_tx_path.gen_channel[0].ho_hold[1]`` stuck at 0
     - ``tx_hold0_short``
     - Equivalent within the specification. The gate of channel 0 closes after one HO edge instead of two once ``ho_active[0]`` falls. At that edge every register that reaches a port or a store pin settles as in the design (``jc``, ``started``, the events, ``taken`` and the read enable), so the store is deselected before the gate closes, as required. Only ``read_pending`` and ``captured_valid`` keep a value, and the channel reset that the specification asks for before the channel is enabled again clears them. A bench could only tell the two apart by asking for exactly two gated edges, which the specification does not state.
   * - 24
     - ``tx_realign.sv:179``, bit 1 of the constant in ``level + read_bytes`` inverted for channel 1
     - none
     - Equivalent. Channel 1 is narrow, so ``read_bytes`` is 4 and the mutant makes it 6 in ``fits_with_read`` only. The two differ only when ``word_count`` is 5 or 6 above ``level``, so when ``word_count`` is at least 5. ``take`` also needs ``word_fits``, which is registered from the same value as ``word_count`` and is true only when it is at most 4 (the width of a narrow word). So ``take`` is false in every such cycle either way. A channel given more than two slots has word counts of 6 or more and underflows in both.
   * - 98
     - ``tx_store_read.sv:49``, ``u_tx_path.gen_store[1].u_read.read_enable`` never reset
     - ``tx_read_enable1_unreset``
     - Killed by ``+test=enable``, also in the sign-off's own runs. Both resets fall while channel 1 reads its store, so the mutant's enable stays high with the HO clock stopped. When channel 1 is enabled again after a short channel reset its gate opens out of reset, the stale enable issues one read of the old store contents, and its four bytes go out on ``ho_tx_data`` ahead of the new stream. The specification says a channel's data lanes carry 0x00 until it starts and its byte stream from then on, so the bench now asks that the bytes on channel 1's lanes ahead of the header of its new stream are all 0x00. The search for the header had passed over them before.
   * - 105
     - ``ho_rx_frame.sv:75``, ``u_rx_path.u_frame.frame_error`` never reset
     - ``rx_frame_error_unreset``
     - Equivalent within the specification. The register is written on every HO edge, and the HO clock runs during ``ho_rst_n`` alone and stops at once in both resets, so it holds 0 through every reset but one case: ``ho_rst_n`` falling in the cycle after a misplaced ``ho_rx_fs`` has set it. The design then clears it and loses the event, and the mutant keeps it for one more edge, whose event toggle is reset only with both resets, so ``STICKY.RX_FRAME`` is set. The specification (Requests that meet) lets that event be lost or kept. From a random start the power-on reset lets the HO clock write it before the reset that the bench judges, so the random start doesn't reach it either.

Results
-------

Each fault was run with all twelve runs from a zero start and with four runs from the random start of seed 7.

.. list-table::
   :header-rows: 1

   * - Fault patch
     - Zero start, twelve runs
     - Seed 7: jc2g5, jc10g, enable, disable
   * - ``rx_gate2_on``
     - ``+test=disable`` fails, 11 pass
     - ``+test=disable`` fails
   * - ``tx_hold0_short``
     - 12 pass
     - 4 pass
   * - ``tx_read_enable1_unreset``
     - ``+test=enable`` fails, 11 pass
     - ``+test=enable`` fails
   * - ``rx_frame_error_unreset``
     - 12 pass
     - 4 pass

::

   scripts/run_bench.sh --fault tx_read_enable1_unreset
   test=enable      FAIL    0.3 s
       33998 ns ERROR ho_tx_data channel 1 carried 4 bytes other than 0x00 ahead of its header

   scripts/run_bench.sh --fault rx_gate2_on
   test=disable     FAIL    0.5 s
       15007 ns ERROR u_rx_path.gen_channel[2].u_gate of disabled channel 2 ran

The sign-off run on the committed RTL of 604ea9b with the bench of 0c2e69c (``signoff run signoff/odtu_slice.toml --only design,bench,coverage,mutants -j 2``)::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        18 of 18 items passed, 233 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  mutants      2 of 2 items passed, 712 s
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   98,control,caught,test=enable,rtl/tx_store_read.sv:49: u_tx_path.gen_store[1].u_read.read_enable is never reset

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - Before (run function-2)
     - After
   * - All modules
     - 27 of 30
     - 27 of 30
   * - Control logic
     - 18 of 20
     - 19 of 20

Open
----

Mutant 4 is killed only by a check that the sign-off does not run, so mutants 4, 14 and 24 of the first draw and 105 of the control draw stay survivors of the sign-off, each with its reason above. The lock check was left out of this run. Lines stay at 100% and branches at 99.6%. No formal proof was run for 24 and 105. The reasons for 14 and 105 rest on the software sequence and on the open case of the specification, not on the RTL alone.

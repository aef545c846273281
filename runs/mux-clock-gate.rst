HO clock mux clock gates and the gate-level restart sweep
=========================================================

The HO clock mux of 6dbbc9e cleared a stopped leg's enable
asynchronously, and that enable drove pin B of the leg's NAND directly.
The clear came from ``stop = stop_request & ~edge_seen``, so a restarted
clock whose first rising edge came near the stop request either glitched
the clear through the edge flag or was passed before the clear reached the
gate. A gate-level simulation of the mux with SDF cell delays gave high
phases of 343 to 1,393 ps at ss for restarts 475 to 1,525 ps after the
stop request's ``sys_clk`` edge, and 103 to 423 ps at ff.

The RTL change (8f87ac1, with e942913) and the layout flow's change
(880cd92) were made before flow-16, the layout of this RTL
(``runs/flow-16.rst``).

Mend
----

- Each leg's enable reaches its NAND only through a ``dlclkp_4`` clock gate
  (``u_clock_gate_a``, ``u_clock_gate_b``), whose latch takes the enable
  while the leg clock is low. A rising edge is passed whole or not at all,
  and the window left is the clock gate's setup and hold for a falling
  ``GATE``: 0.273 and -0.227 ns at ss, 0.099 and -0.088 ns at ff, from the
  library's tables at 0.15 ns transitions, so 0.05 ns at ss and 0.01 ns at
  ff.
- The stop request register samples the edge flag itself, at quiet count
  11, so ``clear_n`` comes from registers only and can't glitch. The
  crossing list has an entry for that sample.
- Pin B of each leg's NAND is the leg's live flag (not dead). A clock that
  stopped high keeps its clock gate open until the dead flag, 4 cycles after
  the stop request, blocks the NAND. A clock that runs has had a low phase
  with the cleared enable by then.
- The other leg still waits only for a leg's enable or dead flag. 8f87ac1
  also counted a leg as live during its stop, which turned leg A off while a
  deselected leg B stopped (bench ``test=mode``, 28 errors). e942913 took
  that back. The other leg passes no edge before a stopped leg is dead: the
  sequencer takes 3 ``sys_clk`` cycles to select it, and its request then
  takes two rising edges and a falling edge of its own clock.
- The layout flow's clock walk took the new ``dlclkp`` cells for tree clock
  gates and stopped in the leaf step of the clock stage. 880cd92 makes them
  stops, like the mux's NAND gates.

Restart sweep
-------------

``scripts/run_mux_restart.sh`` synthesizes the mux with Yosys onto
``sky130_fd_sc_hd``, writes SDF cell delays with OpenSTA at
``ss_100C_1v60`` and ``ff_n40C_1v95`` (0.15 ns input transition, 0.05 pF
on ``clk_out``), and runs Icarus with the kit's cell models. ``sys_clk``
runs at 12 ns, and the selected clock is ``ho_clk_a`` (12 ns) in 10G and
``ho_clk_b`` (48 ns) in 2.5G, with the other clock running. Each set
sweeps one edge of the restarted clock across one event:

.. list-table::
   :header-rows: 1

   * - Stop
     - Edge swept
     - Around
     - Offsets at ss
     - Offsets at ff
   * - low or high
     - first rising edge
     - stop request
     - -1.0 to +3.0 ns, 25 ps
     - -0.6 to +1.5 ns, 20 ps
   * - high
     - falling edge
     - stop request
     - -1.0 to +3.0 ns, 25 ps
     - -1.0 to +3.0 ns, 20 ps
   * - high
     - falling edge
     - dead flag
     - -1.0 to +3.0 ns, 25 ps
     - -1.0 to +3.0 ns, 20 ps

That is 2,524 runs over both modes and corners, about 35 s on four jobs.
Every phase of ``clk_out`` after the stop is judged against 6.0 ns less the
shortfall of the steady phases of the same run, and a clock that is high
when the dead flag rises must leave ``clk_out`` low within 1.6 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - mux-restart-1
     - e942913
     - PASS. No short phase, no clock held past the dead flag. Steady
       phases 5,963 ps at ss and 5,954 ps at ff (high 6,037 and 6,046 ps).
       Dead flag to ``clk_out`` low 778 ps (leg A) and 818 ps (leg B) at
       ss, 255 and 265 ps at ff.
   * - mux-restart-f20305e
     - f20305e
     - FAIL. 252 runs with short phases, all in the first-rising-edge sets:
       339 ps at ss (offsets -250 to +875 ps from the register's output) and
       113 ps at ff.
   * - mux-restart-faults
     - e942913 with a fault
     - ``mux_async_gate_clear`` (enable into the NAND past the clock gate):
       FAIL, 444 runs with short phases, 349 ps at ss. ``mux_no_dead_block``
       (pin B tied high): FAIL, 355 runs held high past the dead flag.

In the closest case on the current RTL at ss, ``ho_clk_a`` rose 5 ps
before the enable fell and ``clk_out`` gave a whole 6,037 ps high phase,
and 20 ps later the edge was dropped with ``clk_out`` low throughout.

Other runs on e942913
---------------------

- RTL switchover (switchover-rtl-10): 32 of 32 scenarios pass, no short
  phase, no enable cut on a running clock. The pause sweeps give the turn-off
  8.0 to 15.0 ``sys_clk`` cycles after the clock's last edge (12.5 to 15.0
  for ``ho_clk_a``), dead 4 cycles later, and 5 or 6 (``ho_clk_a``) or 3 or 4
  (``ho_clk_b``) edges lost on a restart.
- Function sign-off (function-5): bench 18 of 18, coverage 100% lines and
  99.7% branches, mutants 90% and 95% with the survivors of
  ``runs/bench-mutants.rst``.
- X check: pass.
- RTL switchover with the mux fault patches: ``mux_dead_wait``,
  ``mux_leg_reset_ho_only`` and ``mux_sys_reset_only`` still fail (running
  clocks interrupted). ``mux_rising_edge_enable``, which moves the enable
  register to the rising edge, now passes 32 of 32: the clock gate takes the
  enable only while the clock is low, so that change no longer cuts a phase.

Weaknesses
----------

- The sweep runs on a synthesis of the mux alone with cell delays and no
  wires. The routed netlist is judged by the netlist switchover, which does
  not sweep restarts.
- The kit's latch model decides exactly at the clock edge and Icarus runs no
  timing checks, so the clock gate's 0.05 ns window is not simulated.
- ``sys_clk`` and ``ho_clk_a`` have one fixed phase relation in the sweep.
- With ``mux_no_dead_block``, a falling edge up to 0.78 ns (ss) or 1.28 ns
  (ff) after the dead flag passes the 1.6 ns bound, so the fault is caught
  by the later offsets and the reference runs.
- A reset asserted while a leg whose clock stopped high is dead clears the
  dead flag, and the held high level reaches the HO root again until the
  clock falls, while every HO register is in reset. This follows from the
  RTL and is not simulated. It was simulated later, with worse results,
  and mended (``runs/mux-reset-hold.rst``).

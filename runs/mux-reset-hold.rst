HO clock mux: the held high level across a reset of both domains
=================================================================

The clock gate of each leg of the HO clock mux (``runs/mux-clock-gate.rst``)
keeps the enable it had when its clock last rose. When a leg that is on has
its clock stop high, its enable register is cleared without an edge, but
the gate stays open and holds the HO clock high until the dead flag blocks
the leg's NAND. Two defects followed from this on the RTL of e942913
(b713160):

- The other leg was kept off only by the sequencer's delay after a stop,
  and not at all after a reset of both domains, which clears the dead flag
  and the enable register together. After the reset, leg A was turned on
  while leg B's gate still held ``clk_out`` high, and when leg B was found
  dead again, 16 ``sys_clk`` cycles after the release, ``clk_out`` fell and
  rose with ``ho_clk_a`` a moment later.
- A reset asserted after the dead flag unblocked the NAND, so ``clk_out``,
  which had fallen at the dead flag, rose again at the reset. The low phase
  was as short as the time from the flag to the reset.

Mend
----

- 1fcc1f8: a ``gate_held`` register per leg on ``sys_clk``, set by the reset
  of both domains and in the cycle after the stop of a leg that was on,
  cleared when the leg's clock is seen running or the leg is dead. A leg is
  live while its enable or ``gate_held`` is set and it is not dead, so no
  leg is requested while the other leg's gate may hold a high level.
- d6c6ef2: a ``blocked`` register per leg that follows the dead flag's next
  state without a reset. It drives pin B of the leg's NAND and is one of the
  leg's clears, so a dead leg's gate stays blocked through the reset until
  its clock is seen running, and a leg is never turned on while its own gate
  is blocked. At power-up it is unknown until the clock is seen running or
  the leg is found dead, while the clear holds the leg off.
- The crossing entries of ``signoff/odtu_slice.toml`` name both registers.

Tests
-----

``scripts/run_mux_restart.sh`` runs the mux alone, synthesized by Yosys
onto ``sky130_fd_sc_hd``, with OpenSTA's SDF cell delays at ``ss_100C_1v60``
and ``ff_n40C_1v95`` in Icarus. Three reset sets were added to the restart
sets of ``runs/mux-clock-gate.rst``, each at both corners and for either leg
stopped high (leg B with ``mode`` 1 returning to 0 at the reset, leg A with
``mode`` 0 and 1 written four cycles after the release):

.. list-table::
   :header-rows: 1

   * - Set
     - Both resets asserted
     - Swept
   * - reset after the dead flag
     - 29 ns after the dead flag, for 100 ns
     - the other clock's phase against ``sys_clk``, 100 ps steps (120 phases
       of ``ho_clk_a``, 480 of ``ho_clk_b``)
   * - reset after the stop request
     - 29 ns after the stop request, 19 ns before the dead flag
     - as above
   * - timed reset
     - from 20 ns before to 20 ns after the dead flag
     - the reset time, 100 ps steps (401 runs)

Every phase of ``clk_out`` from the stop on is judged against 6.0 ns less
the steady shortfall of the run, the held level must end at the first dead
flag, and after the reset the new clock must reach ``clk_out`` within five
of its periods and then carry its phases only. With the earlier sets the
sweep is 6,528 runs, about 90 s on four jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - mux-restart-2
     - d6c6ef2
     - PASS, 6,528 runs. No short phase, no clock held past the dead flag.
       ``clk_out`` low 0 to 569 ps (ss) and 0 to 172 ps (ff) after the first
       dead flag. The stopped leg is dead again 186.8 ns (ss) after the
       release, and ``ho_clk_a`` reaches ``clk_out`` 33.3 ns after that,
       ``ho_clk_b`` 131.1 to 167.1 ns after it.
   * - mux-restart-b713160
     - b713160
     - FAIL (4,924 runs, the timed set not yet in). 232 runs with short
       phases in the two phase-swept reset sets of leg B, 57 of 120 phases at
       ss in each, down to 318 ps, and 59 of 120 at ff, down to 149 ps. The
       leg A sets pass, as leg A stays selected and the sequencer waits for
       its dead flag.
   * - mux-restart-1fcc1f8
     - 1fcc1f8
     - FAIL. 229 runs with short phases, all in the timed set, for resets
       from 0 to 5.7 ns after the dead flag: down to 319 ps at ss and 157
       ps at ff. In every run with the reset after the dead flag,
       ``clk_out`` rose again at the reset.
   * - mux-restart-faults-2
     - d6c6ef2 with a fault
     - ``mux_no_gate_held`` (``gate_held`` out of the live flag): FAIL, 116
       runs with short phases (289 ps at ss), 990 held past the dead flag.
       ``mux_block_reset`` (the block gets the dead flag's reset): FAIL, 228
       with short phases, 804 held. ``mux_async_gate_clear``: FAIL, 404 with
       short phases. ``mux_no_dead_block``: FAIL, 4,359 held past the dead
       flag.

Other runs on d6c6ef2: function sign-off with bench 18 of 18, coverage and
mutants (function-6), the bench from a random start of all flops at seed 8,
the RTL switchover 32 of 32 (switchover-rtl-11) and the X check pass.

The sign-off's mutant 3 of function-6, ``leg_held[1]`` stuck at 0 in
``leg_live``, survived the bench (26 of 30). Since 68f9a6c ``test=mode``
stops ``ho_clk_b`` high with leg B on, asserts both resets between its
turn-off and its dead flag, and reads ``STATUS`` every second cycle after
the release: leg A must not show on while leg B is neither on nor dead.
The fault ``mux_held_b_stuck`` plants the mutant and fails with 6 errors,
and the function sign-off catches it (function-7, 27 of 30). The bench's
zero-delay cells put the extra fall of ``clk_out`` inside a high phase of
``ho_clk_a``, so its phase check does not see this mutant, and in the
sign-off's build, which has no probes inside the design, the reset comes
after 10 cycles rather than on the stop request.

flow-17 is the layout of this RTL (``runs/flow-17.rst``).

Weaknesses
----------

- The sweep runs on the mux alone with cell delays and no wires, and the
  clock gate's setup and hold window and the flops' recovery and removal
  are not simulated.
- In the leg B sets the release is aligned to ``sys_clk`` and ``ho_clk_a``
  has phase 0 in the timed set, so the take-up after the release is seen at
  one phase there. The phase-swept sets vary it.
- A reset that comes less than a clock-to-output delay after the dead
  flag's ``sys_clk`` edge clears the flag before it shows. ``clk_out`` falls
  on the block then, and the check that it stays low until the new clock is
  what judges those runs.
- The block register samples the activity flag, whose registers are reset
  asynchronously. If the reset lands on a ``sys_clk`` edge while they
  disagree, the block of a dead leg could clear. This is a race of the
  reset's assertion with one clock edge, argued here and not simulated.
- The held level of a reset between the stop request and the dead flag
  lasts until the leg is found dead, 16 cycles after the release, about
  280 ns in all. No edge reaches the HO tree in that time.
- In four-state simulation without a reset of ``blocked``, ``clk_out`` is
  unknown after power-up until each leg's clock has been seen running. With
  ``mux_no_gate_held`` this shows as unknown outputs, while the current RTL
  keeps the new leg off until then.

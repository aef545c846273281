HO clock mux stop probe and AHB transfers after both resets
===========================================================

Two RTL defects were mended together (6dbbc9e) and each got a test that
fails on the earlier RTL: a runt HO clock pulse when the selected clock
restarts near the dead-leg threshold, and an AHB write lost in the first
two edges after both reset pins rise. The RTL switchover run, the bench
and the X check were run on both RTLs. The layout run that follows is
``runs/flow-15.rst``.

HO clock mux
------------

The mux set ``dead`` on ``sys_clk`` 16 cycles after the last change it had
seen of a leg's activity toggle. The toggle changes at every second rising
edge and passes a two-flop synchronizer, so ``dead`` lagged the clock's
last edge by up to two leg periods and three ``sys_clk`` cycles. A clock
that ran again inside that lag was already running when ``dead`` rose, and
the asynchronous clear of the leg enable cut its high phase at any point.

Each leg now has a probe and an edge flag. The probe opens after 7 quiet
``sys_clk`` cycles, and from then on the flag, a register on the leg's own
clock, records any rising edge. The stop request comes 5 cycles later,
longer than a period of either HO clock, and clears the leg only if the
flag is still clear. A high phase that the clear ends therefore began
before the probe and has lasted at least 60 ns. The flag can't be set once
the stop is requested, so a clear that has started holds until the
sequencer ends it, and ``dead`` follows 4 cycles later.

The switchover bench got four sweeps of the selected clock's pause (60 to
360 ns for ``ho_clk_a``, 60 to 400 ns for ``ho_clk_b``, 1 ns steps, stopped
low and stopped high, ``sys_clk`` a few ps off its half period)::

   SCENARIO selected_pause_sweep_10g_high  FAIL  min_high 16 ps ...   (earlier RTL)
   SUMMARY 32 scenarios, 4 failed, 0 errors, 49 short phases (49 irregular), 0 interrupted clocks, 0 gated stops, 156 enables cut on a running clock
   NOTE [selected_pause_sweep_10g_low] from the last edge of ho_clk_a: enable cleared after 13 to 15 sys_clk cycles, leg_dead[0] rose after 17 to 19 sys_clk cycles
   NOTE [selected_pause_sweep_2g5_low] from the last edge of ho_clk_b: enable cleared after 9 to 13 sys_clk cycles, leg_dead[1] rose after 13 to 17 sys_clk cycles
   SUMMARY 32 scenarios, 0 failed, 0 errors, 0 short phases (0 irregular), 0 interrupted clocks, 0 gated stops, 0 enables cut on a running clock

.. list-table::
   :header-rows: 1

   * - Sweep
     - Earlier RTL
     - Current RTL
   * - 10G, stopped low
     - 16 short phases, 62 to 5,920 ps, gaps 185 to 215 ns
     - none, edges lost on restart 5 or 6
   * - 10G, stopped high
     - 13 short phases, 16 to 5,892 ps, gaps 189 to 217 ns
     - none, 5 or 6
   * - 2.5G, stopped low
     - 9 short phases, 899 to 5,333 ps, gaps 139 to 199 ns
     - none, 3 or 4
   * - 2.5G, stopped high
     - 8 short phases, 497 to 5,045 ps, gaps 146 to 203 ns
     - none, 3 or 4

On the current RTL the leg is turned off 9 to 15 ``sys_clk`` cycles after
the last edge (13 to 15 for ``ho_clk_a``) and is dead 4 cycles later.
Framing lost lock after a restart with lost edges and locked again within
its two-frame limit in every rerun, in 10G at 21.0 to 22.9 us against
23.16 us. The RTL run now takes about 7 min instead of 2. The fault
``mux_dead_wait`` (stop request at the probe's own count) fails the bench
with lock failures and 94 interrupted clocks.

AHB slave after both resets
---------------------------

The address-phase registers were cleared by the synchronized reset of both
domains, which releases two ``sys_clk`` edges after the pins rise. An
address phase on edge 1 or 2 was not recorded, ``hreadyout`` stayed high
and the transfer ended OKAY without effect. These registers now have no
reset and take every address phase. The synchronized reset, seen at the
second edge after a phase, tells whether both pins were low at the phase's
own edge, and such a phase, or power-up state, is dropped. The bench's
``resets`` test now places a write, two reads and a transfer of another
size on each of edges 1 to 4 after both pins rise together, and reads each
data phase cycle by cycle (``w`` wait, ``o`` OKAY, ``e`` and ``E`` the two
ERROR cycles):

.. list-table::
   :header-rows: 1

   * - Address phase
     - Write
     - Read
     - Other size
   * - edge 1
     - ``wwwo``
     - ``wwwwo``
     - ``eE``
   * - edge 2
     - ``wwo``
     - ``wwwo``
     - ``eE``
   * - edge 3
     - ``wo``
     - ``wwo``
     - ``eE``
   * - edge 4
     - ``o``
     - ``wo``
     - ``eE``

A write and a read while both pins are low each read ``wwo``, the write
has no effect and the read returns 0. Without the drop of such a phase the
test fails, as its data phase then stays open.

On the earlier RTL the test fails with 13 errors, among them::

   ERROR SLOT_MAP written on edge 1 after both resets: register 008 reads 00000000, expected 8c9d0101
   ERROR read of 000 on edge 2 after both resets: data phase o, expected wait states and OKAY

The whole bench passes 12 of 12 on the current RTL, and sign-off's bench,
coverage and mutant checks pass on it (mutants 27 of 30 and 19 of 20, the
same survivors). The X check passes. Its fault ``regs_error_unreset`` no
longer applies, since the error flag has no reset, and
``regs_error_uncleared``, which leaves that flag uncleared in the reset of
both domains, fails it with ``ahb_hreadyout`` and ``ahb_hresp`` unknown.

Synthesis mapped the enables of the new unreset registers to ``edfxtp`` and
``edfxbp``, which have no scan twin, and global placement's scan check
stopped on them. The enable flops are now on the don't-use list (a0117ee).

Not checked
-----------

- The pause sweeps run in the RTL run only. The netlist run takes its
  seven named parts, and the sweeps have not run on a netlist.
- A rising edge that lands on the stop request itself, after at least
  5 cycles with none, races with the clear. That window is of the order of
  a flop's clock-to-output time, and no simulation covers it.
- A fault patch with a reset left off the read data register did not fail
  the X check, as every read loads that register before ``hrdata`` is
  read.

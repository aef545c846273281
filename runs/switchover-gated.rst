HO clock switchover on the routed netlist, judged against the clock gates
=========================================================================

The switchover bench ran on the final netlist of the base variant
(``6_final.odb``, ``6_final.v`` and ``6_final.spef`` of flow-11 at 16a235b, before its ECO rounds)
at ss_100C_1v60 and ff_n40C_1v95. Every probe behind a clock gate is now
judged against that gate's latched enable, and a fifth probe watches the
deepest flop with no gate on its clock path. No HO clock is interrupted at
either corner. The ten stops of the gated flop probe during resets, which
the check counted as interrupted clocks before, are the gate at work. The
known miss of the 6.0 ns limit in steady 10G running stays, so both corners
still fail.

What changed
------------

Until now the flop probe was the HO flop of latest clock arrival. On this
netlist, as on route-8 and eco-8f, that flop sits behind a clock gate of
the receive path, which closes while its channel is held in reset. The
bench reported each of those stops as "HO clock interrupted", so a legal
stop and a fault were mixed in one count.

``flow/write_sdf.tcl`` now walks the clock path of each probe pin back to
``ho_root_clk``. Buffers and inverters are passed, an ``sdlclkp`` or
``dlclkp`` cell is recorded as the probe's gate, and any other cell stops
the script. Of the 3,970 HO flops, 3,514 are behind a gate, 450 have none
and 6 are clocked from ``ho_clk_a`` without passing the root. The
flop probe is the latest of the gated flops, and the new ``ungated_flop``
probe is the latest of the ungated ones. A gated probe's line in
``probes.txt`` also names the gate, its clock and enable pins and the
arrival at its clock pin. The SRAM pins are now kept only where
``ho_clk_a`` arrives, since ``all_registers -clock_pins`` also returns the
sys clock pin of an SRAM that has one HO port. On this netlist the SRAM
probes are the same as before.

The bench keeps a copy of each gate's latch, open while the gate's ``CLK``
is low and loaded with ``GATE | SCE``, and marks every rising edge at
``CLK`` as passed or blocked. The marks are delayed by the insertion from
the gate's ``CLK`` to the probe. A stopped clock at the probe in a reset
scenario is taken as the gate at work when the gate blocked at least one
edge inside the stop and passed none, with 2 ns of margin at both ends for
the rise and fall difference. Such a stop is listed as a NOTE and counted
as a gated stop. Otherwise it is an error, reported as "interrupted while
its gate was enabled". Phases on both sides of a stop are still checked
against the limit.

Short phases are now also sorted into steady and irregular. With fixed
cell delays a steady phase repeats to the picosecond, so a short phase that
equals (within 10 ps) the phase of the same level before or after it is
the clock path's duty cycle distortion. Any other short phase gets an
ERROR line of its own, "short outside steady running". Both kinds still
fail the run. ``SUMMARY`` gives short phases, the irregular ones among them,
interrupted clocks and gated stops separately.

The new fault ``tests/faults/netlist_gate_and.py`` replaces the flop
probe's gate with a plain ``and2_4`` of the gate's ``CLK`` and ``GATE``
nets. The gate stays in place with its output left open, so that the bench
still reads the enable from its pins, and the AND takes the gate's
``CLK`` to ``GCLK`` delays in the SDF. The run script now passes
``probes.txt`` to every netlist fault as a third argument.

::

   bash scripts/run_switchover.sh
   bash scripts/run_switchover.sh --netlist /var/cache/clean/odtu/build/flow/results/sky130hd/odtu_slice/base --corner ss
   bash scripts/run_switchover.sh --netlist /var/cache/clean/odtu/build/flow/results/sky130hd/odtu_slice/base --corner ff
   bash scripts/run_switchover.sh --netlist /var/cache/clean/odtu/build/flow/results/sky130hd/odtu_slice/base --corner ss --fault netlist_gate_and

Each corner ran its seven parts three at a time in 17 minutes (ss) and
16 minutes (ff). The RTL run passes as before::

   SUMMARY 27 scenarios, 0 failed, 0 errors, 0 short phases (0 irregular), 0 interrupted clocks, 0 gated stops
   SWITCHOVER PASS

Probes
------

=============  ===================================================================  ==========  ==========
Probe          Pin                                                                  Arrival ss  Arrival ff
=============  ===================================================================  ==========  ==========
root           ``u_ho_clock_mux/u_merge/Y``                                         0.405 ns    0.139 ns
tx_sram        ``u_tx_path/gen_store[0].u_ram/macro/clk1``                          5.255 ns    2.124 ns
rx_sram        ``u_rx_path/gen_store[2].u_ram/macro/clk0``                          5.237 ns    2.126 ns
flop           ``u_rx_path/gen_store[2].u_write/write_pointer[5]$_DFFE_PN0P_/CLK``  5.509 ns    2.281 ns
ungated_flop   ``u_rx_path/u_frame/word_index[4]$_DFFE_PN0P_/CLK``                  5.331 ns    2.162 ns
=============  ===================================================================  ==========  ==========

The flop probe's gate is ``u_rx_path/gen_channel[2].u_gate/u_cell_clone_5``
(``sdlclkp_4``), a clone of receive channel 2's gate, 414 ps (ss) and
138 ps (ff) ahead of the probe. The SRAM clocks are not gated, as the
stores' SRAM ports take ``ho_clk`` straight from the root. The mean
arrivals are 4.142 ns (sys, 1,697 flops) and 5.134 ns (HO, 3,970 flops) at
ss, 1.642 and 2.061 ns at ff.

Results
-------

Over all seven parts, per probe. The short phases are every phase under
6.0 ns, and every one of them is steady.

=============  ==============  =============  ===========  ==============  =============  ===========  ============
Probe          ss min high     ss min low     ss short     ff min high     ff min low     ff short     Gated stops
                                                                                                       per corner
=============  ==============  =============  ===========  ==============  =============  ===========  ============
root           **5,937**       6,063          27,430       **5,992**       6,008          27,427       0
tx_sram        **5,913**       6,087          27,427       6,081           **5,919**      27,421       0
rx_sram        **5,817**       6,183          27,427       6,047           **5,953**      27,421       0
flop           **5,744**       6,256          27,041       6,100           **5,900**      27,028       10
ungated_flop   **5,869**       6,131          27,427       6,055           **5,945**      27,421       0
=============  ==============  =============  ===========  ==============  =============  ===========  ============

At both corners: 0 errors, 0 irregular short phases, 0 interrupted clocks.
Of the 26 scenario runs (seven parts, each starting with
``reset_and_program_10g``) 20 fail at ss and 19 at ff, every one on steady
10G phases alone. ``switch_10g_to_2g5_old_stopped_high`` passes at ff, as
before. In the 2.5G reset scenarios no phase at any probe is shorter than
23,745 ps (ss) or 23,907 ps (ff). Framing came back within its limit in
every scenario.

::

   NOTE 24119235 ps [ho_reset_10g_clock_high] low phase of 390256 ps at flop u_rx_path/gen_store[2].u_write/write_pointer[5]$_DFFE_PN0P_/CLK, stopped by its gate u_rx_path/gen_channel[2].u_gate/u_cell_clone_5 with the enable low
   MINIMUM ungated_flop u_rx_path/u_frame/word_index[4]$_DFFE_PN0P_/CLK  high 5869 ps  low 6131 ps  phases under 6000 ps 9801  irregular 0  gated stops 0
   SUMMARY 5 scenarios, 5 failed, 0 errors, 48880 short phases (0 irregular), 0 interrupted clocks, 4 gated stops

The gated stops last 270 to 552 ns, one per reset scenario: the HO and
sys resets alone in 10G and in 2.5G, and the sys reset with ``ho_clk_a``
stopped.

The same netlist at ss with the previous bench, run script and
``write_sdf.tcl``:

=================================  ===============  ===============
ss                                 Before           After
=================================  ===============  ===============
Probes                             4                5
Interrupted clocks, as errors      10               0
Gated stops                        not judged       10
Scenario runs failed               26 of 26         20 of 26
Short phases                       109,325          136,752
=================================  ===============  ===============

The six 2.5G reset scenarios failed before on the stops alone and pass now.
The count of short phases grows only by the new probe's 27,427.

Cause of the remaining miss
---------------------------

The miss is the one described in the record "HO clock switchover on the
routed netlist with sign-off delays". With a
source of exactly 6.0 ns per phase, the rise and fall delays of the clock
path shorten one phase at every probe, by 63 ps at the root at ss and by
up to 256 ps at the gated flop. The ungated flop (5,869 ps at ss) lies
between the root and the gated flop. The limit needs an allowance for the
clock path's duty cycle distortion, or an output stage with matched rise
and fall delays, which is a question for the specification.

Seen to fail
------------

The fault ran once, at ss, on all seven parts::

   fault: u_rx_path/gen_channel[2].u_gate/u_cell_clone_5 (sky130_fd_sc_hd__sdlclkp_4) drives nothing, and fault_gate_and of \u_rx_path/gen_channel[2].u_gate/u_cell_clone_5_balance_global_routing_1_0_out and net24490 drives \u_rx_path/gen_channel[2].u_gate/u_cell_clone_5_gclk
   ERROR 47328661 ps [ho_reset_10g_clock_low] high phase of 1426 ps at flop u_rx_path/gen_store[2].u_write/write_pointer[5]$_DFFE_PN0P_/CLK, short outside steady running
   ERROR 94514452 ps [sys_reset_10g_clock_low] high phase of 3217 ps at flop u_rx_path/gen_store[2].u_write/write_pointer[5]$_DFFE_PN0P_/CLK, short outside steady running
   MINIMUM flop u_rx_path/gen_store[2].u_write/write_pointer[5]$_DFFE_PN0P_/CLK  high 1426 ps  low 6256 ps  phases under 6000 ps 9675  irregular 2  gated stops 4
   SUMMARY 5 scenarios, 5 failed, 0 errors, 48880 short phases (2 irregular), 0 interrupted clocks, 4 gated stops

When the reset drops the enable while the gate's clock is high, the AND
cuts the high phase to 1,426 ps (HO reset) and 3,217 ps (sys reset). In the
``clock_high`` variants no phase was cut, so there the enable fell while
the gate's clock was low. The same cut in 2.5G leaves 16.5 to 17.9 ns,
above the 6.0 ns limit, so the 2.5G parts show no error for it. The stops
themselves are still judged as gated, since the enable is low throughout
them.

The error for a stop with the enable high was seen only on a netlist
synthesized with Yosys for the purpose, without a clock tree, with the
probe's enable forced high in the bench's include file. All four reset
stops then gave "HO clock interrupted while its gate ... was enabled".
That check was not seen on the routed netlist.

Not run
-------

* The fault at ff, and the older netlist faults
  (``netlist_enable_rising_edge``, ``netlist_enable_sys_clock``) with the
  new bench.
* The scenarios outside the required set, as in the earlier netlist
  record.
* Timing checks, the SRAM macros' own delays and the wires to their bus
  pins, as before. The 4,015 wire delays to cells that the netlist does not
  list, such as the antenna diodes, were left out.

Weak points
-----------

* A stop is judged only in the reset scenarios, where the bench expects
  the clock to run. A gate that stops its branch during a switch is not
  checked.
* Two gates in series on a probe's path stop ``write_sdf.tcl``. No probe
  has two today.
* The steady and irregular sorting depends on fixed delays. An irregular
  phase that is resolved in the next scenario is counted on that
  scenario's ``PROBE`` line.
* The AND fault moves the gate's delays to the AND unchanged, so its
  ``GATE`` to output delay is the gate's clock delay, not the AND's own.

First whole sign-off run on the routed database
===============================================

What ran
--------

``signoff run signoff/odtu_slice.toml -j 6 --out build/signoff/full`` on
``6_final.odb`` and ``6_final.gds`` of route-6 (RTL 1951f5c), 30m20s, then
``make eco`` (``flow/eco.tcl``) on the same database.

Tool report
-----------

::

   SIGNOFF FAIL odtu_slice (not signed off): 7 passed; failed: equiv, crossings,
   placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics,
   sdc, constrained, exceptions; open: gatesim, rtl, structure, antenna, slack,
   clocks, electrical, record

Every failed check above fails only on its pending row ("nothing fails under
the pending row ...: remove the row"); its own items pass, DRC and LVS
included. The items that fail under a pending row::

   slack   setup/mode10g/ss: -1.629 ns, scan_in[1] to u_rx_path/gen_store[2].u_read/write_pointer_sync/stage1[8]/SCD, 43 endpoints
           setup/mode2g5/ss: -15.999 ns, same kind of path, 42 endpoints
           output_setup/mode10g/ss: -0.497 ns, u_rx_path/gen_store[3].u_read/word[31]/Q to lo_rx_data[127], 8 endpoints
           hold/mode10g: -0.639 ns (ss), -0.428 (tt), -0.192 (ff, 49 endpoints),
             u_ahb_regs/counter[156]/Q to u_rx_path/gen_store[3].u_read/word[26]/SCD
   clocks  port_skew/mode10g/ss/sys_clk 1.105 ns (at most 0.5), 53 of 425 port registers
           slew/mode10g/tt 1145 ps (at most 150) at u_rx_path/gen_store[3].u_read/word[28]/CLK, 311 of 5692 pins
   electrical  slew/mode10g/ss: 1703 pins over 0.75 ns, worst u_ho_clock_mux/_112_/A 3.988 ns
           capacitance/mode10g/ss: 10 pins, worst u_rx_path/gen_store[1].u_read/capture_data[26]/Q 408.8 fF (at most 341.5)
   antenna 2 nets on met3: u_tx_path/gen_store[2].u_read/net15491 (ratio 14090, at most 7495), .../net15839
   rtl     68 of 5806 registers differ from the RTL, u_ahb_regs.counter[*] (RTL of efa56b8 is newer than this netlist)
   structure  20 unread inputs not listed under [[allow]]: ahb_haddr[0], ahb_haddr[1], ahb_hburst[*] and 15 more
   gatesim synth and final, test=jc2g5: ho_tx_data JC copies of slot 2 differ (the synthesized netlist fails too)
   record  runs/signoff.csv has no row yet

The ECO round::

   repair_timing -setup on the extracted database: Signal 11 received at its first move
   hold only: [ERROR GRT-0232] Routing congestion too high.  (global_route -start_incremental)

What was learned
----------------

The layout is clean where the kit judges it: DRC, LVS, routing, grid,
placement, macros and IR drop pass. What fails is timing at the clock
trees and the scan ports. The scan inputs are budgeted against both trees
in every mode, and in sign-off's functional modes the SCD checks of the
first flop of each chain still time them, so each chain's port meets the
other tree's clock (the flow dropped those paths for itself). Budgeting
``scan_in[0..2]`` and ``scan_out[0..2]`` against ``sys_clk`` and the others
against the HO clock, as the chains are split, would match the layout.
The skew of 1.7 to 1.9 ns breaks the port-register window, leaves hold
misses on scan paths after routing, and one gated leaf net into the LO
output registers has 1.1 ns of slew. ``scan_mode`` is held constant in the
flow's SDC, so repair never buffered its fan-out, which gives most of the
slew misses. The ECO round cannot start on this database: incremental
global routing refuses the 220 overflowed SRAM edge tiles that detailed
routing had settled.

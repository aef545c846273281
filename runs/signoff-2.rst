Whole sign-off run of route-7
=============================

What ran
--------

``signoff run signoff/odtu_slice.toml -j 12 --record --out build/signoff/full``
on ``6_final.odb`` and ``6_final.gds`` of route-7 (RTL 604ea9b, flow of
d299a27), then ``signoff run ... --only structure`` again after the
multiframe inputs were allowed.

Tool report
-----------

::

   PASS  lock, design, size, bench, equiv, coverage, crossings, placement,
         grid, parasitics, mutants, corners, power, macros, exceptions,
         constrained, sdc, ir, routing
   FAIL  gatesim, antenna, rtl: only their old pending rows, nothing fails
         under them (24 of 24 gate-level runs pass, no antenna net, the
         netlist matches the RTL)
   OPEN  structure: 10 unread multiframe bits (ho_tx_mfas[7:3],
         ho_rx_mfas[7:3]); PASS 7 of 7 once they are allowed
   OPEN  slack
     setup/mode10g/ss   -1.7045 ns  u_ahb_regs/tx_high[6] -> u_config_sync/transfer[15], 77 endpoints
     output_setup/ss    -0.17653 ns u_rx_path/gen_store[3].u_read/word[1] -> lo_rx_data[97], 2 endpoints
     hold/mode10g/ff    -0.085535 ns u_tx_path/gen_store[1].u_read/read_address[5] -> u_ram/macro/addr1[5], 11 endpoints
     hold/shift/ss      -0.70871 ns u_rx_path/gen_store[2].u_read/read_pointer_gray[0]
                        -> u_rx_path/gen_store[2].u_write/read_pointer_sync/stage1[0], 113 endpoints
   OPEN  clocks
     tree: ho_clk_a, ho_clk_b drive 7 registers each with no tree between
     port_skew/sys_clk 0.58559 ns (at most 0.5), 1 of 426 port registers
     slew/tt 1247.8 ps (at most 150), 2156 of 5696 clock pins
   OPEN  electrical
     slew/ss 858 pins, worst u_ahb_regs/wire22117/A 2.498 ns
     capacitance/ss clock_leaf_split_278/X 402.7 fF (at most 330.5)
   ir    VDD 0.57 % worst at 187 mW (133 feed points)
   PASS  drc (3195 s), lvs
   FAIL  record: only its old pending row; 16 figures written to runs/signoff.csv
   SIGNOFF FAIL odtu_slice (not signed off): 22 passed; failed: gatesim, rtl,
         antenna, record (old pending rows only); open: structure, slack,
         clocks, electrical

What was learned
----------------

Against the first whole run (signoff-1, RTL 1951f5c) the scan port budgets
per chain tree removed the -16 ns misses, the allowed AHB and multiframe
inputs clear the structure check, the bench fix clears gatesim, and the
antenna repair now ends with no net left. The scan_mode fan-out no longer
shows among the slew misses.

What fails now comes from the clock network and the missing ECO round. The
trunk balance was made on placement parasitics and does not hold on the
routed wires, the clkbuf_4 split buffers drive up to 400 fF, which gives
most of the clock slew misses, and the named-net tree left the HO clock
mux legs without a tree. The 1.70 ns setup miss on the AHB configuration
paths grew from -0.36 ns at global route. None of these was repaired, since
the ECO round was not run on this database.

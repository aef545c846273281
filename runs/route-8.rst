Routed database of variant r8
=============================

What ran
--------

The whole flow from synthesis on RTL 78b5786 in variant r8: the delay-script
synthesis, the SRAM top edges on tile boundaries, the region clock leaves
with the NAND roots (cts-11), the mode pass, the leaf balance on a global
route and the global routing stage (grt-8, no overflow), detailed routing
with its antenna rounds, and the final stage. Detailed routing took 2 h 36
min on 11 threads, shared with a CI run and ECO trials.
``scripts/check_clock_tree.tcl`` measured the extracted database, and
``signoff run -D variant=r8 --only slack,clocks,electrical,antenna`` judged
it. The rest of sign-off (DRC, LVS, IR, gate-level simulation, equivalence
and the record) was not run on it, nor the scan shift, the netlist
switchover, the hand-off views or an ECO round.

Tool lines
----------

::

   detailed route: 34,341 violations after the first pass, 0 after 28 passes
   antenna rounds: 687, 58, 13, 6 and 4 nets; 4 left
   PASS mode10g sys skew 0.490 ns (4.010 to 4.500 ns, SRAM pins included)
   FAIL mode10g ho skew 0.671 ns (4.901 to 5.572 ns, SRAM pins included)
   OPEN  slack   setup/mode10g/ss -0.91011 ns, u_ahb_regs/channel_enable[1] to tx store 1 write_pointer_gray[7]; 39 endpoints
                 output_setup/mode10g/ss -0.12953 ns, lo_rx_data[53]; 1 endpoint
                 hold/shift/ff -0.071251 ns, tx store 0 write_pointer_gray[7] to its read-side synchronizer; 4 endpoints
   OPEN  clocks  slew/tt 185.56 ps (at most 150); 1149 of 5675 pins over
   OPEN  electrical  slew/ss 194 pins over; worst 1.628 ns at a diode beside tx channel 1 fill[12]
   FAIL  antenna 4 nets break an antenna rule at SRAM address pins on met3

Against route-7
---------------

====================================  ================  ================
Figure                                route-7           route-8
====================================  ================  ================
standard cells at the end             50,777            35,785
global route overflow                 318               0
worst setup, extracted (ns)           -1.705            -0.910
failing setup endpoints               77                39
worst hold (ns)                       -0.709 (shift)    -0.071 (shift)
clock pins over 150 ps at tt          2,156 (1,248 ps)  1,149 (185.6 ps)
HO mux leg registers without a tree   14                0
sys port skew                         0.59 ns           within 0.5 ns
slew pins over 0.75 ns at ss          858               194
antenna nets                          0                 4
insertion sys / HO (ns)               5.47 / 6.72       4.50 / 5.57
skew sys / HO (ns)                    0.84 / 1.13       0.49 / 0.67
====================================  ================  ================

What is left
------------

The setup misses are the AHB channel enables into the write pointers of
the transmit stores, a path that crosses from the AHB slave to the column
gap. The clock slew at tt is the leaf nets, whose drivers see 150 to 190 ps
with 20 pins over 120 um; a leaf of about 14 pins would meet it. The HO
skew grew from 0.42 ns at global route to 0.67 ns routed. All of these
were meant for the ECO round, which did not run on this database.

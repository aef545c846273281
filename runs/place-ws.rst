Placement after the AHB read wait state
=======================================

What ran
--------

``make place VARIANT=ws NUM_CORES=6`` from synthesis on efa56b8 (AHB reads with one wait
state, drop events registered in the slave), with the channel blockages of efc501c, then
``flow/report_timing.tcl`` in mode10g at ss_100C_1v60 (5% derate, 0.30 ns uncertainty,
ideal clocks) and ``make check-floorplan`` with the chains expected.

Tool report
-----------

::

   wns_ns 0.387   tns_ns 0.000   failing_endpoints 0
   hold_ns 0.020 (fast corner, ideal clocks)
   0.387  34 setup  ho_clk_a  u_config_sync/ho_config[62] -> u_tx_path/gen_store[2].u_read/has_data
   0.783  29 setup  sys_clk   u_ahb_regs/channel_enable[0] -> u_ahb_regs/drop_event[1]

   PASS utilization 46.5% (cells 419929 um2, SRAMs 2276308 um2, core less keep-out 5804560 um2)
   PASS die_aspect 1.4001 (2924.68 x 2088.96 um)
   PASS scan_chains 8 of 8 chains stitched, lengths 565 566 565 797 797 797 798 797

   44,936 standard cells placed (taps not counted), 47,139 taps, 8 SRAMs

What was learned
----------------

Before the two changes the same floorplan gave -2.09 ns on the read register fed from the
address pins (run on cb84469) and -1.65 ns on the drop sticky bit (1951f5c). With the read
word taken over a whole cycle and the drop decision registered, every path meets at
placement, the worst now being the configuration handshake into the transmit store read
sides. The placement picture is ``place-ws.png``. Hold is judged with ideal clocks here, and
the clock tree, routing and extracted timing of this commit were not run.

Global routing: layer capacity and the SRAM channels
====================================================

What ran
--------

Global route trials on the placement of place-5 (``make route-trial`` with
the layer adjustment set in the script), then ``make grt`` after the tree of
cts-2 with ``flow/hooks/pre_global_route.tcl`` (0.2, 0.15, 0.1 and 0.1 on
met1 to met4), and the same database in a variant of its own with
``-allow_congestion``, 20 congestion iterations and the clock nets'
non-default rules taken off, to read the congestion map.

Tool report
-----------

Layer adjustments at placement::

   0.2 on every layer (platform)      overflow 29   (met1 1, met2 11, met3 17)   3m50s
   0.45, 0.35, 0.1, 0.1               overflow 38   (met1 4, met2 28, met3 5, met4 1)   10m19s
   0.6, 0.45, 0.2, 0.15               stopped after 7 minutes of extra iterations

After the tree, on the RTL of cb84469::

   met1  850535  220204  25.89%   8 /  1 /  7084
   met2  761171  191575  25.17%   1 / 11 / 13431
   met3  622233   83008  13.34%   6 /  1 /   781
   met4  391745   22801   5.82%   1 /  4 /  1421
   Total                          16 / 17 / 22717
   Total wirelength: 4518340 um

   12,402 of 12,579 congested tiles have no capacity: they lie over the
   west column's RX stores (rows 3 and 4); u_ahb_regs nets make 10,350 of
   the entries, for example u_ahb_regs/_2291_ from 747,1091 to 690,1531
   across the row 3 store. AHB cells sat in the channel between rows 3 and 4
   at x 424 to 1014 um and y 1525 to 1559 um; u_ahb_regs has 6,157 cells
   from x 40 to 2236 um.

With the channels blocked (grt-2), after 25 extra iterations::

   congestion-25.rpt: 225 tiles, 1,261 overflow, 1,000 of it in five tiles:
   Vertical 0 200 200 (890.1, 483.0) net:clknet_1_0_0_u_tx_path/store_sys_clk[1]
   Vertical 0 200 200 (1800.9, 483.0) net:u_tx_path/store_ho_clk[1]
   Vertical 0 200 200 (1462.8, 2021.7) net:u_rx_path/channel_clk[2]
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_tx_path/channel_clk[2]
   [INFO GRT-0102] Start extra iteration 1/30

What was learned
----------------

The platform's 0.2 on every layer beats the heavier adjustments that
shorten detailed routing elsewhere: this block's channels are short of
met2 and met3, so the flow gives met3 and met4 more room instead. The
overflow after the tree is not a capacity matter: global placement put the
AHB slave's logic into the channel between the RX rows and on both sides of
the west column's RX stores, so its nets crossed the stores. Soft
blockages now cover every horizontal channel over the columns' span
(``block_channels``), as the column gap already was, so the logic stays in
the regions beside the columns and only the capture registers, which move
there after global placement, and repair buffers go into the channels.

The clock nets keep the tree builder's non-default rule (double spacing)
into global routing. Where such a net reaches an SRAM clock pin inside a
tile that the macro leaves without capacity, the router counts it 200 times
over, drops the rule from that one net and starts its 30 extra iterations
again. The flow now takes the rules off every net before global routing.

Along the SRAM top edges (grt-3 and grt-4)::

   met1 3, met2 129, met3 44, met4 44: total overflow 220, the same after 30
   extra iterations and after -grid_origin {0 800}
   Vertical 0 3 3 (1366.2, 483.0) net:u_tx_path/gen_store[1].u_ram/net20426 ...
   Vertical 1 4 3 (641.7, 986.7) net:u_tx_path/gen_store[2].read_data[6] ...
   [ERROR GRT-0116] Global routing finished with congestion.  (global_route -end_incremental)

Every overflowed tile lies on the top edge of a row 1 or row 2 store, whose
edge is 0.8 um above a tile boundary (the floorplan's routed offset), so the
tile is counted as blocked for the pins on that edge while the detailed
router has the tracks above them. ``-grid_origin`` did not move the tiles.
The stock stage fails on any overflow in its incremental steps, so the flow
keeps the global routes as written on failure and leaves the pins to
detailed routing. The next floorplan should put the top edges on a tile
boundary (an offset of 0 or 6.9 um) and check the bottom edges the same way
at a global route trial.

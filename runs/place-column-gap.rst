Column gap kept for routing, and a global route trial
=====================================================

What ran
--------

A global route trial on ``3_place.odb`` before the clock tree (``make route-trial``, a session of
its own: the platform's ``fastroute.tcl``, met1 to met4,
``global_route -allow_congestion``), first on the placement of
place-capture.rst, then after a soft placement blockage over the 60 um gap
between the SRAM columns (``block_column_gap``) and a full ``make place`` from
synthesis on the RTL of the time.

Tool report
-----------

Before::

   met1 2754, met2 4119, met3 283, met4 239: total overflow 7395
   Total wirelength: 3996162 um, runtime 00:18:44
   6656 of the overflow inside SRAM boxes (zero capacity), 148 in the column
   gap, 567 in the horizontal channels, most in the channel between rows 3
   and 4

After::

   met1 1, met2 11, met3 17, met4 0: total overflow 29
   Total wirelength: 3622375 um, runtime 00:03:50
   12 tiles, all in the horizontal channels (between rows 3 and 4, and at
   the east end of the middle channel)

   wns_ns -0.416   tns_ns -0.802   failing_endpoints 4 (ahb_hrdata only)
   utilization 46.0%, 43,840 cells and 8 SRAMs placed, GPL overflow 0.0998

What was learned
----------------

Global placement filled the gap between the columns with logic, so the pins
that face it (the west column's HO controls and the east column's sys
controls) had no room and routes spilled across the SRAMs. With the gap kept
clear, the trial routes with 29 overflows in five times less time. The
channels between rows 3 and 4, which carry the read data of both RX rows and
their capture registers, are the next place to watch at global route. The
AHB read data miss moved from -0.18 to -0.42 ns with the new placement and
RTL, so it needs the RTL change rather than placement luck.

Placement with the HO clock mux at the east edge
================================================

What ran
--------

``make place`` on the real RTL (``ABC_AREA=1``, no adder map, ``-noabc``,
``PLACE_DENSITY=0.55``, timing- and routability-driven global placement),
then ``flow/report_timing.tcl`` on ``3_place.odb`` in mode10g at the slow
corner with the SDC's 5% derate and 0.30 ns setup uncertainty.

The first run moved every cell of ``u_ho_clock_mux`` into a box at the east
edge between ``ho_clk_a`` and ``ho_clk_b`` after global placement.

Tool report
-----------

First run::

   wns_ns -0.493   tns_ns -1.018   failing_endpoints 5
   -0.493  15  sys_clk  u_ho_clock_mux/gen_leg[0].dead$_DFFE_PN0P_/Q -> ahb_hrdata[2]
      u_ahb_regs/wire19508 .. wire19505, place18005, place18004: six repeaters, 0.96 -> 2.85 ns

Second run, with only the clock path moved (the gates, the leg registers on
``ho_clk_a`` and ``ho_clk_b`` and the logic feeding them, 33 cells)::

   wns_ns -0.102   tns_ns -0.148   failing_endpoints 3
   -0.102  14  sys_clk  u_ahb_regs/data_select[28]$_DFFE_PN0P_/Q -> ahb_hrdata[6]

What was learned
----------------

The mux's leg-dead monitors run on ``sys_clk`` and are read by the AHB slave
at the north-west. Moved to the east edge they added 1.9 ns of wire to the
read data path. Only the clock path belongs beside the HO clock pins. The
remaining misses are the AHB read data outputs, 14 cells deep from the
read-select register to the pin against a 6.0 ns output budget, which is a
matter for ``ahb_regs``.

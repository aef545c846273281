CI run through global placement
===============================

What ran
--------

``make flow-ci VARIANT=ci`` from an empty build folder on 8 threads: synthesis,
floorplan, global placement, then ``flow/ci_checks.tcl`` and
``signoff run signoff/odtu_slice.toml --early`` on ``3_3_place_gp.odb``.

Tool report
-----------

::

   1_synth 2 s (yosys 37 s), 2_1_floorplan 20 s, 2_4_floorplan_pdn 8 s, 3_3_place_gp 275 s
   real 8m09s to the end of the CI checks, then 1m20s for checks and early sign-off

   PASS sdc_read 0 warnings
   FAIL unconstrained_endpoints 1 outside unstitched scan inputs {u_slave_reset_sync/stage1$_DFF_PN0_/D}
   PASS sram_legal (8 of 8), PASS power_grid VDD, PASS power_grid VSS

   PASS  constrained  26 of 26 items passed
         note: timed by set_max_delay alone, with no port budget: ho_rst_n, sys_rst_n
   SIGNOFF PARTIAL odtu_slice (not signed off): 5 passed

What was learned
----------------

The run takes about ten minutes, well inside twenty. The flow's timer finds
one endpoint without a constraint: ``sys_rst_n`` feeds the first stage of
``u_slave_reset_sync`` as data, and ``set_max_delay -from`` on a port without
an input delay gives OpenSTA no arrival there. Sign-off counts the same path
as timed by the max delay, so the two disagree and CI fails until the
constraints give the reset ports an arrival. The 11,318 scan inputs with no
driver yet are left out by both, as the chains are stitched later.

``make ci-checks-fault`` shows the checks failing on a constraint that names
a missing pin (``FAIL sdc_read``) and on an SRAM moved off the manufacturing
grid and turned to R0 in row 1 (``FAIL sram_legal``).

Synthesis settings against timing at the floorplan
==================================================

What ran
--------

``make synth floorplan`` twice on the same flow, each in its own variant, then
``flow/report_timing.tcl`` on ``2_floorplan.odb`` in mode10g at the slow corner
(cells not yet placed, so no wires):

- ``stock``: ``ABC_AREA=0``, the platform's adder map, no ``SYNTH_ARGS``.
- ``base``: ``ABC_AREA=1``, empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS=-noabc``.

Both are hierarchical (``SYNTH_HIERARCHICAL=1``). The RTL was still being
edited: the two netlists come from working trees five minutes apart, with
edits to the transmit path in between.

Tool report
-----------

::

   stock  23,453 cells (21,258 at its first synthesis), 0.271 mm2 of cells
   wns_ns -10.109   tns_ns -8645.981   failing_endpoints 1520
   -1.182  30 setup  u_config_sync/ho_config[62]$_DFFE_PN0P_/Q -> u_tx_path/gen_channel[0].u_realign/credit[5]$_DFF_PN0_/D

   base   36,269 cells at its first synthesis, 0.280 mm2 of cells
   wns_ns -1.043    tns_ns -506.011    failing_endpoints 808
   data_failing_endpoints 2   (both gen_store_reset[1,3].u_ho_reset_sync -> u_sys_open_sync)

In both the worst paths are the unbuffered reset fan-outs of the store reset
synchronizers (404 loads on one nand2), which repair_design buffers at
placement.

What was learned
----------------

The stock script leaves register-to-register paths of 25 to 30 cells in the
transmit realigner and misses by 1.2 ns before any wire. The area script with
no adder map meets every register-to-register path at the floorplan, for 3%
more cell area and 1.7 times the cells. The flow keeps ``ABC_AREA=1``, no
adder map and ``-noabc``.

Scan replacement then takes the cell area from 0.282 to 0.331 mm2 (+17%), as
``scan_replace`` picks ``sdfrbp_1`` (35.0 um2) for ``dfrtp_1`` (25.0 um2). The
die is therefore sized after the swap.

At placement, on the frozen RTL
-------------------------------

The comparison above was made at the floorplan, on a moving RTL, and its
notes took ``-noabc`` for a netlist without logic optimization. That is not
so: ``-noabc`` only drops Yosys's own ABC pass inside ``synth``. The flow's
ABC pass (``abc_area.script`` with the clock period as ``-D``) still maps
and optimizes every module. The two settings were therefore measured again,
both through ``make place`` and ``make timing`` (mode10g, slow corner,
ideal clocks) on RTL 604ea9b, the second in a variant of its own:

- ``base``: ``ABC_AREA=1``, empty ``ADDER_MAP_FILE``, ``SYNTH_ARGS=-noabc``
  (run place-9).
- ``speed``: ``ABC_AREA=0`` (``abc_speed.script``, the same ``-D`` target),
  empty ``ADDER_MAP_FILE``, no ``SYNTH_ARGS``, so Yosys's ABC pass runs too.

::

   base   38,447 cells at synthesis, 2.560 mm2 with the SRAMs
          wns -1.411 ns, tns -24.336 ns, 22 failing endpoints
          -1.411  33  u_ahb_regs/channel_enable[2] -> tx store 3 csb0
   speed  24,779 cells at synthesis, 2.551 mm2 with the SRAMs
          wns -2.212 ns, tns -2.212 ns, 1 failing endpoint
          -2.212  38  tx store 0 read_pointer[2] -> has_data
          +1.049  24  next worst

============================  =========  =========
At placement, 604ea9b         base       speed
============================  =========  =========
cells at synthesis            38,447     24,779
cell area with SRAMs (mm2)    2.560      2.551
worst logic depth             33         38
WNS (ns)                      -1.411     -2.212
TNS (ns)                      -24.336    -2.212
failing endpoints             22         1
============================  =========  =========

The delay script gives two thirds of the cells for the same area, and all
but one path meet with a nanosecond to spare. The one deep path stays
inside the read side of one store, where repair after the tree works on it.
The flow now uses ``speed``. The worst depth is one path, not the rule:
the next worst path has 24 cells.

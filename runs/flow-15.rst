make signoff of the mended mux and AHB slave (flow-15)
======================================================

flow-15 is ``make signoff`` on a fresh clone of a0117ee with ``build/``
empty and ``NUM_CORES=14``, the first layout of the RTL of 6dbbc9e (the HO
clock mux's stop probe and the AHB slave's address phase after both
resets, ``runs/mux-stop-probe.rst``). The flow reached the routed base
database in 55 min. Two ECO rounds did not clear the last slew pins, so
the run went on to four rounds, each added to the Makefile before it ran
(3e5b86d, c9cb1a4), with the earlier stages kept by their keys. The clone
was moved on to those commits, and to 2ca4dcd before them, which changed
only the bench, the switchover bench, documents and records. Its last
database is eco4.

Sign-off of eco4 (signoff-15) gives **SIGNOFF PASS** with 28 checks:
setup +0.093 ns and hold +0.052 ns in every mode at ss, tt and ff, no pin
over the slew or capacitance limit, IR 0.563% at 184.7 mW, LVS 10 of 10
and DRC 0. As its ECO rounds were added while it ran, no release is named
from it.

The first start
---------------

The first start at 6dbbc9e stopped in global placement's scan check::

   Error: global_place.tcl, 78 scan: u_ahb_regs/data_write$_DFFE_PP_ on the sys tree is no scan flop

The AHB slave's address-phase registers have no reset now, and Yosys
mapped their enables to ``edfxtp``, and with that cell excluded to
``edfxbp``. ``scan_replace`` has no scan twin for either. a0117ee puts
``sky130_fd_sc_hd__edfx*`` on the don't-use list, so an enable is a mux
ahead of a plain flop (2,219 ``dfxtp``, no ``edfx`` cell), and the run
began again from an empty ``build/`` at 03:27:55.

Stage times
-----------

From the keys' times (wall clock, 15 cores):

================================  ========  =========================================
Stage                             Time      Result
================================  ========  =========================================
synthesis                         1.3 min
floorplan, power grid             0.5 min
global placement                  3.3 min
placement (repair, legalization)  4.3 min
clock tree                        1.3 min
modes on the tree (4_2_modes)     1.2 min
clock stage (4_3_clock)           2.6 min   no overflow, no non-default rule dropped
driver session (4_4_grt_drivers)  2.0 min
global routing stage              3.3 min   no overflow
modes on the global route         5.5 min
antenna plan (5_1_grt)            3.1 min   144 diodes
detailed routing                  24.0 min  0 violations (34,393 after the first pass)
final report and GDS              3.0 min
base at sign-off's extraction     2.8 min   setup -0.431 ns, hold +0.017 ns, 186 slew pins at ss
ECO round 1                       26.4 min  setup -0.500 ns, 23 slew pins (worst 1.58 ns)
ECO round 2                       21.8 min  setup +0.190 ns, 6 slew pins (worst 1.59 ns)
ECO round 3                       18.9 min  setup -0.010 ns, 17 slew pins (worst 0.80 ns)
ECO round 4                       22.8 min  setup +0.093 ns, hold +0.052 ns, no slew pin
sign-off                          23.1 min  SIGNOFF PASS, 28 checks
own checks                        45+ min   see below
================================  ========  =========================================

The ECO rows give sign-off's extraction of each round's database at ss,
from the stage that extracts it for the next round. The base misses setup
on the read chip select of the receive store 1 (``csb1`` from
``u_ahb_regs/channel_enable[0]``) and slew on 186 pins at ss (flow-14's
base: +0.199 ns and 88 pins), which round 1 mended.

The rounds after two
--------------------

Round 1's setup repair cloned a gate on the AHB write-data path of
``ahb_hwdata[2]`` and placed the clone (``clone24189``, a ``clkbuf_16``)
1.9 mm east of the ``buf_16`` that drives its input. After the reroute
that net, ``u_ahb_regs/net23243``, had 1,966 um of wire and 1.59 ns of
slew at ss. Round 2's slew step passed over it::

   eco_slew_nets: u_ahb_regs/net23243 left, setup slack -0.443 ns

as the step gives no repeater to a net with less than
``REPAIR_SLEW_MIN_SLACK`` (0.6 ns) of setup slack. Round 2's setup repair
then met setup by sizing, but the net kept its slew, and a third round
with the same settings would have passed it over again at +0.247 ns. A
trial round from eco2 with the setting at 0.2 ns put three repeaters
along the net. 3e5b86d makes that the setting of rounds 3 on, and the
keyed round 3 gave the same database as the trial, byte for byte (DEF and
netlist). It left 17 pins at 0.78 to 0.80 ns of slew at ss, on two
realign nets of transmit channels 1 and 2, and setup at -0.010 ns on
``ahb_hwdata[2]`` into ``u_ahb_regs/tx_low[2]``.

Round 4's setup repair then stopped OpenROAD::

   0*  ...  0.047  ...  u_ahb_regs/tx_low\[2\]$_DFFE_PN0P_/D
   Signal 11 received
    2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
    3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
    7# rsz::UnbufferMove::doMove(sta::Path const*, float)

The session sees that path at +0.047 ns, under the 0.25 ns margin, and
tried to remove one of round 3's repeaters on it. c9cb1a4 runs round 4
with a setup margin of 0, so it sizes the drivers of the slow nets (8
drivers) and repairs hold, and leaves setup alone.

Round 4 left setup alone, yet its reroute brought the write-data path to
+0.093 ns at sign-off's extraction, the worst path of eco4, and its sizing
cleared the slew pins::

   PASS  electrical   28 of 28 items passed, 263 s
   PASS  slack        69 of 69 items passed, 264 s
   SIGNOFF PASS odtu_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The +0.093 ns is therefore owed to the reroute, not to a repair aimed at
that path.

SRAM-side margins
-----------------

Sign-off's per-endpoint slacks (``sta.tsv`` of each mode and corner) were
read for the SRAM pins, worst in ``mode10g`` and ``mode2g5``. They rest on
the kit's typical-only SRAM view, used at every corner with a 10% derate,
so they are estimates:

==============================================  ==========  ==========
SRAM paths on eco4                              Setup, ss   Hold, ff
==============================================  ==========  ==========
write address and data (``addr0``, ``din0``)    +8.614 ns   +0.094 ns
read address (``addr1``)                        +7.574 ns   +0.122 ns
chip selects (``csb0``, ``csb1``)               +0.140 ns   +0.170 ns
read data into the capture registers            +4.461 ns   +6.177 ns
==============================================  ==========  ==========

Own checks
----------

``make own-checks`` on eco4:

===========================  ==================================================
Check                        Result
===========================  ==================================================
scan shift                   8 of 8 chains (569, 569, 568, 793, 793, 793, 793, 792)
X check                      pass
floorplan                    14 of 14, utilization 46.7%, 16 leg registers
RTL switchover               32 of 32
clock tree                   skew 0.528 ns sys and 0.517 ns HO, met; insertion
                             4.596 ns sys and 5.444 ns HO, missed
netlist switchover           stopped at the 100-error limit in the first
                             scenario of all seven parts per corner
===========================  ==================================================

In the netlist switchover at both corners ``hreadyout`` and ``hresp``
stayed unknown after reset::

   ERROR 24283343 ps [reset_and_program_10g] hreadyout x for 2000 cycles in the address phase

The bench feeds ``hready`` back from ``hreadyout``. The AHB slave's
address-phase registers have no reset since 6dbbc9e, and its phase flag
was loaded from ``hready``, so the clear of a phase taken in reset
depended on an unknown, which the gate-level logic keeps. The RTL
simulation takes an unknown if-condition as false and hid it. eba2696
loads the flag from a taken address phase, which is 0 with the bus idle
in reset. A gate-level simulation of the synthesized slave alone, with
``hready`` fed back and an unknown start, gave ``hreadyout`` unknown for
flow-15's netlist and 1 within reset for eba2696's. Bench, RTL switchover
and the X check pass on eba2696. It has not been laid out.

Not checked
-----------

- flow-15 is not one ``make signoff`` at one commit: rounds 3 and 4 were
  added while it ran. A run from empty at c9cb1a4 would repeat it at 14
  threads, which the byte-equal third round supports, but it has not been
  run.
- The eco4 path at +0.093 ns was not repaired by round 4, whose setup
  repair was off. A setup repair on that path stops OpenROAD as above.
- eba2696's RTL has no layout. The gate-level check of its slave is a
  one-off simulation of the synthesized module, not a project script.

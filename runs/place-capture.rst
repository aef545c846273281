SRAM read capture registers beside their pins
=============================================

What ran
--------

``make place`` (global placement onwards) with each register that takes an
SRAM ``dout1`` pin moved after global placement to the channel just outside
that pin, together with any buffers between them, then
``flow/report_timing.tcl`` in mode10g at the slow corner.

Tool report
-----------

Before, the read path of the west TX store crossed the east column::

   1.056  17  ho_clk_a  u_tx_path/gen_store[0].u_ram/macro/dout1[26] -> u_tx_path/gen_store[0].u_read/captured_data[26]$_DFF_P_/D
      dout1 at 6.44 ns, 14 repeaters, D at 10.18 ns; register at x 2058 um, macro at x 419 to 1102 um

Moving only the registers on the pin's net left 56 of the 256 behind buffers
that timing-driven global placement had added (1.044 ns, unchanged). Following
the buffers::

   move_capture_registers: 256 registers beside their dout1 pins
   wns_ns -0.180   tns_ns -0.195   failing_endpoints 2
   data_wns_ns 1.942 (ahb_hsel -> u_ahb_regs/data_select[6])

What was learned
----------------

Global placement pulls the capture registers of the west column toward the
HO logic of the east region. Beside the macro, every SRAM read path has more
than 2 ns of slack and repair_design adds 278 buffers in place of 912. The
AHB read data outputs remain the only misses (-0.18 ns, varying by 0.08 ns
from run to run with placement).

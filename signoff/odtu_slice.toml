# ODTU slice: the implementation's part of the sign-off configuration
include = "signoff/odtu_slice.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/odtu_slice/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/odtu_slice/base/6_final.odb"
gds = "build/flow/results/sky130hd/odtu_slice/base/6_final.gds"

# Modes, the main one first
[[mode]]
name = "mode10g"
sdc = ["constraints/mode10g.sdc"]

[[mode]]
name = "mode2g5"
sdc = ["constraints/mode2g5.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Stores
# The LEF is the flow's run-time copy, with an antenna gate area on each input pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.v"]

[[timing.macro_pin]]
name = ["*macro/addr0", "*macro/addr1", "*macro/wmask0"]
reason = "the SRAM's Liberty limits the slew on its address and mask pins to 0.04 ns, which no cell meets at the slow corner, so they are held to the SDC's design limit"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains between scan_in and scan_out, and functional use holds scan_en and scan_mode low"

# IR-drop feed points
# The chip grid feeds the block at the ends of its met5 stripes, 0.8 um inside
# the die. Every stripe is fed at its west end, and each stripe that reaches the
# east edge above the keep-out also at its east end. The points follow the
# floorplan of the flow run and move with the die.
[power]
sources.VDD = [
  ["met5", 0.8, 29.92], ["met5", 0.8, 57.12], ["met5", 0.8, 84.32], ["met5", 0.8, 111.52],
  ["met5", 0.8, 138.72], ["met5", 0.8, 165.92], ["met5", 0.8, 193.12], ["met5", 0.8, 220.32],
  ["met5", 0.8, 247.52], ["met5", 0.8, 274.72], ["met5", 0.8, 301.92], ["met5", 0.8, 329.12],
  ["met5", 0.8, 356.32], ["met5", 0.8, 383.52], ["met5", 0.8, 410.72], ["met5", 0.8, 437.92],
  ["met5", 0.8, 465.12], ["met5", 0.8, 492.32], ["met5", 0.8, 519.52], ["met5", 0.8, 546.72],
  ["met5", 2919.74, 546.72], ["met5", 0.8, 573.92], ["met5", 2919.74, 573.92], ["met5", 0.8, 601.12],
  ["met5", 2919.74, 601.12], ["met5", 0.8, 628.32], ["met5", 2919.74, 628.32], ["met5", 0.8, 655.52],
  ["met5", 2919.74, 655.52], ["met5", 0.8, 682.72], ["met5", 2919.74, 682.72], ["met5", 0.8, 709.92],
  ["met5", 2919.74, 709.92], ["met5", 0.8, 737.12], ["met5", 2919.74, 737.12], ["met5", 0.8, 764.32],
  ["met5", 2919.74, 764.32], ["met5", 0.8, 791.52], ["met5", 2919.74, 791.52], ["met5", 0.8, 818.72],
  ["met5", 2919.74, 818.72], ["met5", 0.8, 845.92], ["met5", 2919.74, 845.92], ["met5", 0.8, 873.12],
  ["met5", 2919.74, 873.12], ["met5", 0.8, 900.32], ["met5", 2919.74, 900.32], ["met5", 0.8, 927.52],
  ["met5", 2919.74, 927.52], ["met5", 0.8, 954.72], ["met5", 2919.74, 954.72], ["met5", 0.8, 981.92],
  ["met5", 2919.74, 981.92], ["met5", 0.8, 1009.12], ["met5", 2919.74, 1009.12], ["met5", 0.8, 1036.32],
  ["met5", 2919.74, 1036.32], ["met5", 0.8, 1063.52], ["met5", 2919.74, 1063.52], ["met5", 0.8, 1090.72],
  ["met5", 2919.74, 1090.72], ["met5", 0.8, 1117.92], ["met5", 2919.74, 1117.92], ["met5", 0.8, 1145.12],
  ["met5", 2919.74, 1145.12], ["met5", 0.8, 1172.32], ["met5", 2919.74, 1172.32], ["met5", 0.8, 1199.52],
  ["met5", 2919.74, 1199.52], ["met5", 0.8, 1226.72], ["met5", 2919.74, 1226.72], ["met5", 0.8, 1253.92],
  ["met5", 2919.74, 1253.92], ["met5", 0.8, 1281.12], ["met5", 2919.74, 1281.12], ["met5", 0.8, 1308.32],
  ["met5", 2919.74, 1308.32], ["met5", 0.8, 1335.52], ["met5", 2919.74, 1335.52], ["met5", 0.8, 1362.72],
  ["met5", 2919.74, 1362.72], ["met5", 0.8, 1389.92], ["met5", 2919.74, 1389.92], ["met5", 0.8, 1417.12],
  ["met5", 2919.74, 1417.12], ["met5", 0.8, 1444.32], ["met5", 2919.74, 1444.32], ["met5", 0.8, 1471.52],
  ["met5", 2919.74, 1471.52], ["met5", 0.8, 1498.72], ["met5", 2919.74, 1498.72], ["met5", 0.8, 1525.92],
  ["met5", 2919.74, 1525.92], ["met5", 0.8, 1553.12], ["met5", 2919.74, 1553.12], ["met5", 0.8, 1580.32],
  ["met5", 2919.74, 1580.32], ["met5", 0.8, 1607.52], ["met5", 2919.74, 1607.52], ["met5", 0.8, 1634.72],
  ["met5", 2919.74, 1634.72], ["met5", 0.8, 1661.92], ["met5", 2919.74, 1661.92], ["met5", 0.8, 1689.12],
  ["met5", 2919.74, 1689.12], ["met5", 0.8, 1716.32], ["met5", 2919.74, 1716.32], ["met5", 0.8, 1743.52],
  ["met5", 2919.74, 1743.52], ["met5", 0.8, 1770.72], ["met5", 2919.74, 1770.72], ["met5", 0.8, 1797.92],
  ["met5", 2919.74, 1797.92], ["met5", 0.8, 1825.12], ["met5", 2919.74, 1825.12], ["met5", 0.8, 1852.32],
  ["met5", 2919.74, 1852.32], ["met5", 0.8, 1879.52], ["met5", 2919.74, 1879.52], ["met5", 0.8, 1906.72],
  ["met5", 2919.74, 1906.72], ["met5", 0.8, 1933.92], ["met5", 2919.74, 1933.92], ["met5", 0.8, 1961.12],
  ["met5", 2919.74, 1961.12], ["met5", 0.8, 1988.32], ["met5", 2919.74, 1988.32], ["met5", 0.8, 2015.52],
  ["met5", 2919.74, 2015.52], ["met5", 0.8, 2042.72], ["met5", 2919.74, 2042.72], ["met5", 0.8, 2069.92],
  ["met5", 2919.74, 2069.92],
]
sources.VSS = [
  ["met5", 0.8, 16.32], ["met5", 0.8, 43.52], ["met5", 0.8, 70.72], ["met5", 0.8, 97.92],
  ["met5", 0.8, 125.12], ["met5", 0.8, 152.32], ["met5", 0.8, 179.52], ["met5", 0.8, 206.72],
  ["met5", 0.8, 233.92], ["met5", 0.8, 261.12], ["met5", 0.8, 288.32], ["met5", 0.8, 315.52],
  ["met5", 0.8, 342.72], ["met5", 0.8, 369.92], ["met5", 0.8, 397.12], ["met5", 0.8, 424.32],
  ["met5", 0.8, 451.52], ["met5", 0.8, 478.72], ["met5", 0.8, 505.92], ["met5", 0.8, 533.12],
  ["met5", 2919.74, 533.12], ["met5", 0.8, 560.32], ["met5", 2919.74, 560.32], ["met5", 0.8, 587.52],
  ["met5", 2919.74, 587.52], ["met5", 0.8, 614.72], ["met5", 2919.74, 614.72], ["met5", 0.8, 641.92],
  ["met5", 2919.74, 641.92], ["met5", 0.8, 669.12], ["met5", 2919.74, 669.12], ["met5", 0.8, 696.32],
  ["met5", 2919.74, 696.32], ["met5", 0.8, 723.52], ["met5", 2919.74, 723.52], ["met5", 0.8, 750.72],
  ["met5", 2919.74, 750.72], ["met5", 0.8, 777.92], ["met5", 2919.74, 777.92], ["met5", 0.8, 805.12],
  ["met5", 2919.74, 805.12], ["met5", 0.8, 832.32], ["met5", 2919.74, 832.32], ["met5", 0.8, 859.52],
  ["met5", 2919.74, 859.52], ["met5", 0.8, 886.72], ["met5", 2919.74, 886.72], ["met5", 0.8, 913.92],
  ["met5", 2919.74, 913.92], ["met5", 0.8, 941.12], ["met5", 2919.74, 941.12], ["met5", 0.8, 968.32],
  ["met5", 2919.74, 968.32], ["met5", 0.8, 995.52], ["met5", 2919.74, 995.52], ["met5", 0.8, 1022.72],
  ["met5", 2919.74, 1022.72], ["met5", 0.8, 1049.92], ["met5", 2919.74, 1049.92], ["met5", 0.8, 1077.12],
  ["met5", 2919.74, 1077.12], ["met5", 0.8, 1104.32], ["met5", 2919.74, 1104.32], ["met5", 0.8, 1131.52],
  ["met5", 2919.74, 1131.52], ["met5", 0.8, 1158.72], ["met5", 2919.74, 1158.72], ["met5", 0.8, 1185.92],
  ["met5", 2919.74, 1185.92], ["met5", 0.8, 1213.12], ["met5", 2919.74, 1213.12], ["met5", 0.8, 1240.32],
  ["met5", 2919.74, 1240.32], ["met5", 0.8, 1267.52], ["met5", 2919.74, 1267.52], ["met5", 0.8, 1294.72],
  ["met5", 2919.74, 1294.72], ["met5", 0.8, 1321.92], ["met5", 2919.74, 1321.92], ["met5", 0.8, 1349.12],
  ["met5", 2919.74, 1349.12], ["met5", 0.8, 1376.32], ["met5", 2919.74, 1376.32], ["met5", 0.8, 1403.52],
  ["met5", 2919.74, 1403.52], ["met5", 0.8, 1430.72], ["met5", 2919.74, 1430.72], ["met5", 0.8, 1457.92],
  ["met5", 2919.74, 1457.92], ["met5", 0.8, 1485.12], ["met5", 2919.74, 1485.12], ["met5", 0.8, 1512.32],
  ["met5", 2919.74, 1512.32], ["met5", 0.8, 1539.52], ["met5", 2919.74, 1539.52], ["met5", 0.8, 1566.72],
  ["met5", 2919.74, 1566.72], ["met5", 0.8, 1593.92], ["met5", 2919.74, 1593.92], ["met5", 0.8, 1621.12],
  ["met5", 2919.74, 1621.12], ["met5", 0.8, 1648.32], ["met5", 2919.74, 1648.32], ["met5", 0.8, 1675.52],
  ["met5", 2919.74, 1675.52], ["met5", 0.8, 1702.72], ["met5", 2919.74, 1702.72], ["met5", 0.8, 1729.92],
  ["met5", 2919.74, 1729.92], ["met5", 0.8, 1757.12], ["met5", 2919.74, 1757.12], ["met5", 0.8, 1784.32],
  ["met5", 2919.74, 1784.32], ["met5", 0.8, 1811.52], ["met5", 2919.74, 1811.52], ["met5", 0.8, 1838.72],
  ["met5", 2919.74, 1838.72], ["met5", 0.8, 1865.92], ["met5", 2919.74, 1865.92], ["met5", 0.8, 1893.12],
  ["met5", 2919.74, 1893.12], ["met5", 0.8, 1920.32], ["met5", 2919.74, 1920.32], ["met5", 0.8, 1947.52],
  ["met5", 2919.74, 1947.52], ["met5", 0.8, 1974.72], ["met5", 2919.74, 1974.72], ["met5", 0.8, 2001.92],
  ["met5", 2919.74, 2001.92], ["met5", 0.8, 2029.12], ["met5", 2919.74, 2029.12], ["met5", 0.8, 2056.32],
  ["met5", 2919.74, 2056.32], ["met5", 0.8, 2083.52], ["met5", 2919.74, 2083.52],
]

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tx_path.gen_store[*].u_*_pointer*", "u_rx_path.gen_store[*].u_*_pointer*"]
to = ["*_pointer_sync.stage1"]
reason = "store pointers in Gray code, which step once a cycle at most and are cleared with both sides of the store"

[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "ho_rst_n", "store_channel_reset"]
reason = "both reset pins and the registered channel resets reach only reset synchronizers, which assert at once and release two edges later"

[[crossing]]
scheme = "synchroniser"
from = ["gen_event_sync[*].u_event_sync.src_toggle"]
reason = "each HO event flips a toggle, and events of one source come at least three sys_clk cycles apart"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.sys_request", "u_config_sync.ho_acknowledge"]
reason = "request and acknowledge toggles of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.transfer"]
reason = "the transfer register holds still while a request is out, and the HO side loads it only on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["gen_store_reset[*].u_ho_reset_sync.stage2", "gen_store_reset[*].u_sys_reset_sync.stage2"]
to = ["gen_store_reset[*].u_sys_open_sync.stage1", "gen_store_reset[*].u_ho_open_sync.stage1"]
reason = "each side of a store learns that the other side is out of reset through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*lock", "*started"]
to = ["u_status_sync.stage1"]
reason = "HO status levels, the frame locks and the started flags, each from its own register"

[[crossing]]
scheme = "synchroniser"
from = ["u_ho_clock_mux.leg_select", "u_ho_clock_mux.gen_leg[*].dead"]
to = ["u_ho_clock_mux.gen_leg[*].u_request_sync.stage1"]
gated_by = ["u_ho_clock_mux.gen_leg[*].dead", "u_ho_clock_mux.gen_leg[*].enable"]
reason = "a leg's select, held back while the other leg is live, reaches the leg through a two-flop synchronizer"

# The leg enables are held by case analysis in the functional modes, so their
# crossings show only in shift, which the search skips once the scan flops are
# in. The pattern takes the activity toggles as well, and so matches either way.
[[crossing]]
scheme = "synchroniser"
from = ["u_ho_clock_mux.gen_leg[*].*"]
to = ["u_ho_clock_mux.gen_leg[*].u_*_sync.stage1"]
gated_by = ["u_ho_clock_mux.leg_select", "u_ho_clock_mux.gen_leg[*].dead"]
reason = "a leg's activity toggle and its enable reach the select sequencer, and the enable the other leg's request, each through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_ho_clock_mux.gen_leg[*].dead"]
reason = "a dead leg's clock has stopped, so its enable and request registers are cleared without an edge"

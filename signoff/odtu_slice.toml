# ODTU slice: the implementation's part of the sign-off configuration
include = "signoff/odtu_slice.limits.toml"
design = "design.json"

# The routed database of the flow run, or of an ECO round with -D variant=eco
[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/odtu_slice/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/odtu_slice/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/odtu_slice/$variant/6_final.gds"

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

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "the AHB slave takes word transfers only and ignores haddr[1:0], hburst and hprot, and it treats BUSY as IDLE, so htrans[0] has no effect"

[[allow]]
what = "unread_input"
names = ["ho_tx_mfas[3]", "ho_tx_mfas[4]", "ho_tx_mfas[5]", "ho_tx_mfas[6]", "ho_tx_mfas[7]", "ho_rx_mfas[3]", "ho_rx_mfas[4]", "ho_rx_mfas[5]", "ho_rx_mfas[6]", "ho_rx_mfas[7]"]
reason = "a frame's place in the slot multiframe is mfas mod 8 in 10G mode and mod 2 in 2.5G mode, so only mfas[2:0] are read"

# IR-drop feed points
# The chip grid feeds the block at the ends of its met5 stripes, 0.8 um inside
# the die. Every stripe is fed at its west end, and each stripe that reaches the
# east edge above the keep-out also at its east end. The points follow the
# floorplan of the flow run and move with the die; make power-sources writes
# them from the final database.
[power]
sources.VDD = [
  ["met5", 0.80, 29.92], ["met5", 0.80, 57.12], ["met5", 0.80, 84.32], ["met5", 0.80, 111.52],
  ["met5", 0.80, 138.72], ["met5", 0.80, 165.92], ["met5", 0.80, 193.12], ["met5", 0.80, 220.32],
  ["met5", 0.80, 247.52], ["met5", 0.80, 274.72], ["met5", 0.80, 301.92], ["met5", 0.80, 329.12],
  ["met5", 0.80, 356.32], ["met5", 0.80, 383.52], ["met5", 0.80, 410.72], ["met5", 0.80, 437.92],
  ["met5", 0.80, 465.12], ["met5", 0.80, 492.32], ["met5", 0.80, 519.52], ["met5", 0.80, 546.72],
  ["met5", 0.80, 573.92], ["met5", 0.80, 601.12], ["met5", 0.80, 628.32], ["met5", 0.80, 655.52],
  ["met5", 0.80, 682.72], ["met5", 0.80, 709.92], ["met5", 0.80, 737.12], ["met5", 0.80, 764.32],
  ["met5", 0.80, 791.52], ["met5", 0.80, 818.72], ["met5", 0.80, 845.92], ["met5", 0.80, 873.12],
  ["met5", 0.80, 900.32], ["met5", 0.80, 927.52], ["met5", 0.80, 954.72], ["met5", 0.80, 981.92],
  ["met5", 0.80, 1009.12], ["met5", 0.80, 1036.32], ["met5", 0.80, 1063.52], ["met5", 0.80, 1090.72],
  ["met5", 0.80, 1117.92], ["met5", 0.80, 1145.12], ["met5", 0.80, 1172.32], ["met5", 0.80, 1199.52],
  ["met5", 0.80, 1226.72], ["met5", 0.80, 1253.92], ["met5", 0.80, 1281.12], ["met5", 0.80, 1308.32],
  ["met5", 0.80, 1335.52], ["met5", 0.80, 1362.72], ["met5", 0.80, 1389.92], ["met5", 0.80, 1417.12],
  ["met5", 0.80, 1444.32], ["met5", 0.80, 1471.52], ["met5", 0.80, 1498.72], ["met5", 0.80, 1525.92],
  ["met5", 0.80, 1553.12], ["met5", 0.80, 1580.32], ["met5", 0.80, 1607.52], ["met5", 0.80, 1634.72],
  ["met5", 0.80, 1661.92], ["met5", 0.80, 1689.12], ["met5", 0.80, 1716.32], ["met5", 0.80, 1743.52],
  ["met5", 0.80, 1770.72], ["met5", 0.80, 1797.92], ["met5", 0.80, 1825.12], ["met5", 0.80, 1852.32],
  ["met5", 0.80, 1879.52], ["met5", 0.80, 1906.72], ["met5", 0.80, 1933.92], ["met5", 0.80, 1961.12],
  ["met5", 0.80, 1988.32], ["met5", 0.80, 2015.52], ["met5", 0.80, 2042.72], ["met5", 0.80, 2069.92],
  ["met5", 2916.06, 546.72], ["met5", 2916.06, 573.92], ["met5", 2916.06, 601.12], ["met5", 2916.06, 628.32],
  ["met5", 2916.06, 655.52], ["met5", 2916.06, 682.72], ["met5", 2916.06, 709.92], ["met5", 2916.06, 737.12],
  ["met5", 2916.06, 764.32], ["met5", 2916.06, 791.52], ["met5", 2916.06, 818.72], ["met5", 2916.06, 845.92],
  ["met5", 2916.06, 873.12], ["met5", 2916.06, 900.32], ["met5", 2916.06, 927.52], ["met5", 2916.06, 954.72],
  ["met5", 2916.06, 981.92], ["met5", 2916.06, 1009.12], ["met5", 2916.06, 1036.32], ["met5", 2916.06, 1063.52],
  ["met5", 2916.06, 1090.72], ["met5", 2916.06, 1117.92], ["met5", 2916.06, 1145.12], ["met5", 2916.06, 1172.32],
  ["met5", 2916.06, 1199.52], ["met5", 2916.06, 1226.72], ["met5", 2916.06, 1253.92], ["met5", 2916.06, 1281.12],
  ["met5", 2916.06, 1308.32], ["met5", 2916.06, 1335.52], ["met5", 2916.06, 1362.72], ["met5", 2916.06, 1389.92],
  ["met5", 2916.06, 1417.12], ["met5", 2916.06, 1444.32], ["met5", 2916.06, 1471.52], ["met5", 2916.06, 1498.72],
  ["met5", 2916.06, 1525.92], ["met5", 2916.06, 1553.12], ["met5", 2916.06, 1580.32], ["met5", 2916.06, 1607.52],
  ["met5", 2916.06, 1634.72], ["met5", 2916.06, 1661.92], ["met5", 2916.06, 1689.12], ["met5", 2916.06, 1716.32],
  ["met5", 2916.06, 1743.52], ["met5", 2916.06, 1770.72], ["met5", 2916.06, 1797.92], ["met5", 2916.06, 1825.12],
  ["met5", 2916.06, 1852.32], ["met5", 2916.06, 1879.52], ["met5", 2916.06, 1906.72], ["met5", 2916.06, 1933.92],
  ["met5", 2916.06, 1961.12], ["met5", 2916.06, 1988.32], ["met5", 2916.06, 2015.52], ["met5", 2916.06, 2042.72],
  ["met5", 2916.06, 2069.92],
]
sources.VSS = [
  ["met5", 0.80, 16.32], ["met5", 0.80, 43.52], ["met5", 0.80, 70.72], ["met5", 0.80, 97.92],
  ["met5", 0.80, 125.12], ["met5", 0.80, 152.32], ["met5", 0.80, 179.52], ["met5", 0.80, 206.72],
  ["met5", 0.80, 233.92], ["met5", 0.80, 261.12], ["met5", 0.80, 288.32], ["met5", 0.80, 315.52],
  ["met5", 0.80, 342.72], ["met5", 0.80, 369.92], ["met5", 0.80, 397.12], ["met5", 0.80, 424.32],
  ["met5", 0.80, 451.52], ["met5", 0.80, 478.72], ["met5", 0.80, 505.92], ["met5", 0.80, 533.12],
  ["met5", 0.80, 560.32], ["met5", 0.80, 587.52], ["met5", 0.80, 614.72], ["met5", 0.80, 641.92],
  ["met5", 0.80, 669.12], ["met5", 0.80, 696.32], ["met5", 0.80, 723.52], ["met5", 0.80, 750.72],
  ["met5", 0.80, 777.92], ["met5", 0.80, 805.12], ["met5", 0.80, 832.32], ["met5", 0.80, 859.52],
  ["met5", 0.80, 886.72], ["met5", 0.80, 913.92], ["met5", 0.80, 941.12], ["met5", 0.80, 968.32],
  ["met5", 0.80, 995.52], ["met5", 0.80, 1022.72], ["met5", 0.80, 1049.92], ["met5", 0.80, 1077.12],
  ["met5", 0.80, 1104.32], ["met5", 0.80, 1131.52], ["met5", 0.80, 1158.72], ["met5", 0.80, 1185.92],
  ["met5", 0.80, 1213.12], ["met5", 0.80, 1240.32], ["met5", 0.80, 1267.52], ["met5", 0.80, 1294.72],
  ["met5", 0.80, 1321.92], ["met5", 0.80, 1349.12], ["met5", 0.80, 1376.32], ["met5", 0.80, 1403.52],
  ["met5", 0.80, 1430.72], ["met5", 0.80, 1457.92], ["met5", 0.80, 1485.12], ["met5", 0.80, 1512.32],
  ["met5", 0.80, 1539.52], ["met5", 0.80, 1566.72], ["met5", 0.80, 1593.92], ["met5", 0.80, 1621.12],
  ["met5", 0.80, 1648.32], ["met5", 0.80, 1675.52], ["met5", 0.80, 1702.72], ["met5", 0.80, 1729.92],
  ["met5", 0.80, 1757.12], ["met5", 0.80, 1784.32], ["met5", 0.80, 1811.52], ["met5", 0.80, 1838.72],
  ["met5", 0.80, 1865.92], ["met5", 0.80, 1893.12], ["met5", 0.80, 1920.32], ["met5", 0.80, 1947.52],
  ["met5", 0.80, 1974.72], ["met5", 0.80, 2001.92], ["met5", 0.80, 2029.12], ["met5", 0.80, 2056.32],
  ["met5", 2916.06, 533.12], ["met5", 2916.06, 560.32], ["met5", 2916.06, 587.52], ["met5", 2916.06, 614.72],
  ["met5", 2916.06, 641.92], ["met5", 2916.06, 669.12], ["met5", 2916.06, 696.32], ["met5", 2916.06, 723.52],
  ["met5", 2916.06, 750.72], ["met5", 2916.06, 777.92], ["met5", 2916.06, 805.12], ["met5", 2916.06, 832.32],
  ["met5", 2916.06, 859.52], ["met5", 2916.06, 886.72], ["met5", 2916.06, 913.92], ["met5", 2916.06, 941.12],
  ["met5", 2916.06, 968.32], ["met5", 2916.06, 995.52], ["met5", 2916.06, 1022.72], ["met5", 2916.06, 1049.92],
  ["met5", 2916.06, 1077.12], ["met5", 2916.06, 1104.32], ["met5", 2916.06, 1131.52], ["met5", 2916.06, 1158.72],
  ["met5", 2916.06, 1185.92], ["met5", 2916.06, 1213.12], ["met5", 2916.06, 1240.32], ["met5", 2916.06, 1267.52],
  ["met5", 2916.06, 1294.72], ["met5", 2916.06, 1321.92], ["met5", 2916.06, 1349.12], ["met5", 2916.06, 1376.32],
  ["met5", 2916.06, 1403.52], ["met5", 2916.06, 1430.72], ["met5", 2916.06, 1457.92], ["met5", 2916.06, 1485.12],
  ["met5", 2916.06, 1512.32], ["met5", 2916.06, 1539.52], ["met5", 2916.06, 1566.72], ["met5", 2916.06, 1593.92],
  ["met5", 2916.06, 1621.12], ["met5", 2916.06, 1648.32], ["met5", 2916.06, 1675.52], ["met5", 2916.06, 1702.72],
  ["met5", 2916.06, 1729.92], ["met5", 2916.06, 1757.12], ["met5", 2916.06, 1784.32], ["met5", 2916.06, 1811.52],
  ["met5", 2916.06, 1838.72], ["met5", 2916.06, 1865.92], ["met5", 2916.06, 1893.12], ["met5", 2916.06, 1920.32],
  ["met5", 2916.06, 1947.52], ["met5", 2916.06, 1974.72], ["met5", 2916.06, 2001.92], ["met5", 2916.06, 2029.12],
  ["met5", 2916.06, 2056.32],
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
from = ["u_ho_clock_mux.leg_select", "u_ho_clock_mux.gen_leg[*].dead", "u_ho_clock_mux.gen_leg[*].gate_held"]
to = ["u_ho_clock_mux.gen_leg[*].u_request_sync.stage1"]
gated_by = ["u_ho_clock_mux.gen_leg[*].dead", "u_ho_clock_mux.gen_leg[*].blocked", "u_ho_clock_mux.gen_leg[*].stop_request", "u_ho_clock_mux.gen_leg[*].edge_seen", "u_ho_clock_mux.gen_leg[*].enable", "u_ho_clock_mux.gen_leg[*].gate_held"]
reason = "a leg's select, held back while the other leg is on or its clock gate may hold a high level, and that leg is not dead, reaches the leg through a two-flop synchronizer"

# The leg enables are held by case analysis in the functional modes, so their
# crossings show only in shift, which the search skips once the scan flops are
# in. The pattern takes the activity toggles as well, and so matches either way.
[[crossing]]
scheme = "synchroniser"
from = ["u_ho_clock_mux.gen_leg[*].*"]
to = ["u_ho_clock_mux.gen_leg[*].u_*_sync.stage1"]
gated_by = ["u_ho_clock_mux.leg_select", "u_ho_clock_mux.gen_leg[*].dead", "u_ho_clock_mux.gen_leg[*].blocked", "u_ho_clock_mux.gen_leg[*].stop_request", "u_ho_clock_mux.gen_leg[*].edge_seen", "u_ho_clock_mux.gen_leg[*].gate_held"]
reason = "a leg's activity toggle, its edge flag and its enable reach the select sequencer, and the enable the other leg's request, each through a two-flop synchronizer. The enable and the gate_held flag of a leg join in that request, but gate_held is set only in the cycle after a stop of the leg while it is on, when the other leg's select is still low, and cleared only when the leg is seen running or is dead, when its enable is low"

[[crossing]]
scheme = "other"
from = ["u_ho_clock_mux.gen_leg[*].edge_seen"]
to = ["u_ho_clock_mux.gen_leg[*].stop_request"]
reason = "the stop request register takes the edge flag itself, so the stop is decided in one register, which resolves either way. A flag seen set withholds the stop, and a flag set after that sample reaches the sequencer through its synchronizer and ends the stop again"

[[crossing]]
scheme = "other"
from = ["u_ho_clock_mux.gen_leg[*].dead", "u_ho_clock_mux.gen_leg[*].blocked", "u_ho_clock_mux.gen_leg[*].stop_request", "u_ho_clock_mux.gen_leg[*].probe"]
reason = "a leg's enable and request registers are cleared without an edge only when its clock has had no rising edge in the 5 sys_clk cycles since the probe opened, and stay clear while the leg is dead or its gate blocked, which ends only when the clock is seen running. The leg's clock gate cell takes the cleared enable only while the clock is low, so a rising edge is passed whole or not at all. The edge flag is cleared by the probe, which closes only after the stop request has fallen, and can't be set once the stop is requested"

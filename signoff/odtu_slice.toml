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
from = ["u_ho_clock_mux.gen_leg[*].monitor_toggle"]
reason = "a leg clock's activity toggle, whose levels each last two periods of that clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ho_clock_mux.leg_select", "u_ho_clock_mux.gen_leg[*].dead"]
to = ["u_ho_clock_mux.gen_leg[*].u_request_sync.stage1"]
gated_by = ["u_ho_clock_mux.gen_leg[*].dead", "u_ho_clock_mux.gen_leg[*].enable"]
reason = "a leg's select, held back while the other leg is live, reaches the leg through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_ho_clock_mux.gen_leg[*].dead"]
reason = "a dead leg's clock has stopped, so its enable and request registers are cleared without an edge"

{
  "top": "odtu_slice",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/event_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_scan_mux.sv",
    "rtl/store_ram.sv",
    "rtl/ho_clock_mux.sv",
    "rtl/config_sync.sv",
    "rtl/ahb_regs.sv",
    "rtl/ho_tx_frame.sv",
    "rtl/tx_store_write.sv",
    "rtl/tx_store_read.sv",
    "rtl/tx_justify.sv",
    "rtl/tx_realign.sv",
    "rtl/tx_assemble.sv",
    "rtl/tx_path.sv",
    "rtl/ho_rx_frame.sv",
    "rtl/rx_extract.sv",
    "rtl/rx_justify.sv",
    "rtl/rx_pack.sv",
    "rtl/rx_store_write.sv",
    "rtl/rx_store_read.sv",
    "rtl/rx_path.sv",
    "rtl/odtu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "sys_clk", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "ho_clk_a", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "ho_clk_b", "period_ns": 48.0, "target_ns": 48.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "sys_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ho_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "odtu_slice_tb",
    "files": ["tb/sram_model.v", "tb/odtu_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=odu0", "+test=ppm", "+test=jc10g", "+test=jc2g5", "+test=resets", "+test=store", "+test=ahb", "+test=mode", "+test=disable", "+test=clocks", "+test=enable"]
  },
  "spec": "doc/interface.rst",
  "model": "model/odtu_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mode10g.sdc"]},
  "goal": {"figure": "payload_bytes_per_kcycle_per_channel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

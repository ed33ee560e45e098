{
  "top": "lubeck_ibc",
  "files": [
    "rtl/ibc_clock_gate.sv",
    "rtl/ibc_reset_sync.sv",
    "rtl/ibc_sram_2p.sv",
    "rtl/ibc_sram_1p.sv",
    "rtl/ibc_skid.sv",
    "rtl/ibc_res_fifo.sv",
    "rtl/ibc_passthru.sv",
    "rtl/ibc_regs.sv",
    "rtl/ibc_cmd.sv",
    "rtl/ibc_window.sv",
    "rtl/ibc_far.sv",
    "rtl/ibc_align.sv",
    "rtl/ibc_recon.sv",
    "rtl/lubeck_ibc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.47, "target_ns": 8.47},
    {"port": "reg_clk", "period_ns": 16.94, "target_ns": 16.94}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lubeck_ibc_tb",
    "files": ["tb/lubeck_ibc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ibc_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/lubeck_ibc_func.sdc"]},
  "goal": {"figure": "bench_ctu_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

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
    "rtl/ibc_tu_geometry.sv",
    "rtl/ibc_status.sv",
    "rtl/ibc_decode.sv",
    "rtl/ibc_unit_queue.sv",
    "rtl/ibc_plan.sv",
    "rtl/ibc_walk.sv",
    "rtl/ibc_chroma_walk.sv",
    "rtl/ibc_cmd.sv",
    "rtl/ibc_window.sv",
    "rtl/ibc_far.sv",
    "rtl/ibc_align.sv",
    "rtl/ibc_recon.sv",
    "rtl/lubeck_ibc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "reg_clk",
      "period_ns": 16.94,
      "target_ns": 16.94
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lubeck_ibc_tb",
    "files": [
      "tb/lubeck_ibc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=errors",
      "+test=chroma420",
      "+test=walk",
      "+test=walk +flow=random +seed=2",
      "+test=chroma420 +flow=random +seed=3",
      "+test=errors +flow=random +seed=4",
      "+test=core_reset +flow=random +seed=5",
      "+test=far_rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ibc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/lubeck_ibc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

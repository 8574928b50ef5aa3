{
  "top": "npd_top",
  "files": [
    "rtl/common/npd_sync.sv",
    "rtl/common/npd_reset_sync.sv",
    "rtl/common/npd_clock_gate.sv",
    "rtl/common/npd_lane_clock_gate.sv",
    "rtl/common/npd_clock_mux.sv",
    "rtl/lane/npd_lane_input.sv",
    "rtl/lane/npd_slicer.sv",
    "rtl/lane/npd_predictor.sv",
    "rtl/lane/npd_coef_shadow.sv",
    "rtl/lane/npd_snapshot_writer.sv",
    "rtl/lane/npd_lane_output.sv",
    "rtl/lane/npd_lane.sv",
    "rtl/top/npd_clock_root.sv",
    "rtl/top/npd_lane_link.sv",
    "rtl/top/npd_snapshot_ram.sv",
    "rtl/top/npd_read_bus.sv",
    "rtl/top/npd_engine_store.sv",
    "rtl/top/npd_engine_corr.sv",
    "rtl/top/npd_engine_update.sv",
    "rtl/top/npd_engine_transfer.sv",
    "rtl/top/npd_engine_sender.sv",
    "rtl/top/npd_engine.sv",
    "rtl/top/npd_lpi_ctrl.sv",
    "rtl/top/npd_ahb_slave.sv",
    "rtl/top/npd_regs.sv",
    "rtl/top/npd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_b",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_adp",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_a_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_b_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "npd_top_tb",
    "files": [
      "tb/fakeregfile_128x64.sv",
      "tb/npd_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=quiet",
      "+test=r5",
      "+test=resets",
      "+test=reset_min +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=r6",
      "+test=r7",
      "+test=r8",
      "+test=r9",
      "+test=clear",
      "+test=resume",
      "+test=wake"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/npd_model.py",
  "macros": [
    "fakeregfile_128x64",
    "npd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/npd_top/config.mk",
    "sdc": [
      "constraints/npd_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

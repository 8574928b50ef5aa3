{
  "top": "npd_top",
  "files": [
    "build/npd_top_wake/source/rtl/common/npd_sync.sv",
    "build/npd_top_wake/source/rtl/common/npd_reset_sync.sv",
    "build/npd_top_wake/source/rtl/common/npd_clock_gate.sv",
    "build/npd_top_wake/source/rtl/common/npd_clock_mux.sv",
    "build/npd_top_wake/source/rtl/lane/npd_lane_input.sv",
    "build/npd_top_wake/source/rtl/lane/npd_slicer.sv",
    "build/npd_top_wake/source/rtl/lane/npd_predictor.sv",
    "build/npd_top_wake/source/rtl/lane/npd_coef_shadow.sv",
    "build/npd_top_wake/source/rtl/lane/npd_snapshot_writer.sv",
    "build/npd_top_wake/source/rtl/lane/npd_lane_output.sv",
    "build/npd_top_wake/source/rtl/lane/npd_lane.sv",
    "build/npd_top_wake/source/rtl/top/npd_clock_root.sv",
    "build/npd_top_wake/source/rtl/top/npd_lane_link.sv",
    "build/npd_top_wake/source/rtl/top/npd_snapshot_ram.sv",
    "build/npd_top_wake/source/rtl/top/npd_read_bus.sv",
    "build/npd_top_wake/source/rtl/top/npd_engine_store.sv",
    "build/npd_top_wake/source/rtl/top/npd_engine_corr.sv",
    "build/npd_top_wake/source/rtl/top/npd_engine_update.sv",
    "build/npd_top_wake/source/rtl/top/npd_engine_transfer.sv",
    "build/npd_top_wake/source/rtl/top/npd_engine_sender.sv",
    "build/npd_top_wake/source/rtl/top/npd_engine.sv",
    "build/npd_top_wake/source/rtl/top/npd_lpi_ctrl.sv",
    "build/npd_top_wake/source/rtl/top/npd_ahb_slave.sv",
    "build/npd_top_wake/source/rtl/top/npd_regs.sv",
    "build/npd_top_wake/source/rtl/top/npd_top.sv"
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
      "build/npd_top_wake/source/tb/fakeregfile_128x64.sv",
      "build/npd_top_wake/source/tb/npd_top_tb.sv"
    ],
    "inc": [
      "build/npd_top_wake/source/tb"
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
      "constraints/npd_top_wake_func.sdc"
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

{
  "top": "npd_lane",
  "files": [
    "rtl/common/npd_lane_clock_gate.sv",
    "rtl/lane/npd_lane_input.sv",
    "rtl/lane/npd_slicer.sv",
    "rtl/lane/npd_predictor.sv",
    "rtl/lane/npd_coef_shadow.sv",
    "rtl/lane/npd_snapshot_writer.sv",
    "rtl/lane/npd_lane_output.sv",
    "rtl/lane/npd_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "npd_lane_tb",
    "files": ["tb/npd_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=r1",
      "+test=r4",
      "+test=commands",
      "+test=snapshot",
      "+test=reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/npd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/npd_lane/config.mk", "sdc": ["constraints/npd_lane_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

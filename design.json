{
  "top": "pewter_vd",
  "files": [
    "rtl/vd_clock_gate.v",
    "rtl/vd_gated_reg.v",
    "rtl/vd_sram.v",
    "rtl/vd_input.v",
    "rtl/vd_core_config.v",
    "rtl/vd_prelim.v",
    "rtl/vd_loop_error.v",
    "rtl/vd_delay_line.v",
    "rtl/vd_np_filter.v",
    "rtl/vd_branch_metric.v",
    "rtl/vd_acs.v",
    "rtl/vd_traceback.v",
    "rtl/vd_regs.v",
    "rtl/pewter_vd.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "aclk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "pewter_vd_tb",
    "files": ["tb/pewter_vd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_pulse",
      "+test=config",
      "+test=delay_min",
      "+test=delay_max",
      "+test=ties",
      "+test=saturated",
      "+test=dr1",
      "+test=noise"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pewter_vd_model.py",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/Makefile", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

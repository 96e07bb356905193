{
  "top": "tcd",
  "files": [
    "rtl/tcd_pkg.sv",
    "rtl/tcd_reset_sync.sv",
    "rtl/tcd_reset_control.sv",
    "rtl/tcd_clock_gate.sv",
    "rtl/tcd_sram_2p.sv",
    "rtl/tcd_input.sv",
    "rtl/tcd_front_end.sv",
    "rtl/tcd_branch_metrics.sv",
    "rtl/tcd_acs_unit.sv",
    "rtl/tcd_acs_array.sv",
    "rtl/tcd_best_state.sv",
    "rtl/tcd_schedule.sv",
    "rtl/tcd_tracer.sv",
    "rtl/tcd_traceback.sv",
    "rtl/tcd_reslicer.sv",
    "rtl/tcd_llr.sv",
    "rtl/tcd_lifo.sv",
    "rtl/tcd_port.sv",
    "rtl/tcd_output.sv",
    "rtl/tcd_csr.sv",
    "rtl/tcd_counters.sv",
    "rtl/tcd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_axi", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_axi_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tcd_tb",
    "files": ["tb/tcd_reference.sv", "tb/tcd_model.sv", "tb/tcd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=idle_noise +seed=3",
      "+test=core_reset +seed=4",
      "+test=axi_reset +seed=5",
      "+test=enables +seed=6",
      "+test=errors +seed=7",
      "+test=axi +seed=8",
      "+test=saturation +seed=9",
      "+test=random +seed=10",
      "+test=llr_neg +seed=11",
      "+test=llr_neg_resets +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tcd_model.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_port_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

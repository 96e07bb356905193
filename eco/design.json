{
  "top": "tcd",
  "files": [
    "build/eco/src/rtl/tcd_pkg.sv",
    "build/eco/src/rtl/tcd_reset_sync.sv",
    "build/eco/src/rtl/tcd_reset_control.sv",
    "build/eco/src/rtl/tcd_clock_gate.sv",
    "build/eco/src/rtl/tcd_sram_2p.sv",
    "build/eco/src/rtl/tcd_input.sv",
    "build/eco/src/rtl/tcd_front_end.sv",
    "build/eco/src/rtl/tcd_branch_metrics.sv",
    "build/eco/src/rtl/tcd_acs_unit.sv",
    "build/eco/src/rtl/tcd_acs_array.sv",
    "build/eco/src/rtl/tcd_best_state.sv",
    "build/eco/src/rtl/tcd_schedule.sv",
    "build/eco/src/rtl/tcd_tracer.sv",
    "build/eco/src/rtl/tcd_traceback.sv",
    "build/eco/src/rtl/tcd_reslicer.sv",
    "build/eco/src/rtl/tcd_llr.sv",
    "build/eco/src/rtl/tcd_lifo.sv",
    "build/eco/src/rtl/tcd_port.sv",
    "build/eco/src/rtl/tcd_output.sv",
    "build/eco/src/rtl/tcd_csr.sv",
    "build/eco/src/rtl/tcd_counters.sv",
    "build/eco/src/rtl/tcd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_axi",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcd_tb",
    "files": [
      "build/eco/src/tb/tcd_reference.sv",
      "build/eco/src/tb/tcd_model.sv",
      "build/eco/src/tb/tcd_tb.sv"
    ],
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
  "model": "build/eco/src/tb/tcd_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "pucch_engine",
  "files": [
    "build/eco/rtl/pucch_pkg.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/macros/fakeram_256x128.sv",
    "build/eco/rtl/macros/fakeram7_64x256.sv",
    "build/eco/rtl/macros/fakeregfile_128x64.sv",
    "build/eco/rtl/sram_256x128.sv",
    "build/eco/rtl/sram_64x256.sv",
    "build/eco/rtl/sram_128x64_1r1w.sv",
    "build/eco/rtl/pucch_grid_buf.sv",
    "build/eco/rtl/pucch_correlator.sv",
    "build/eco/rtl/pucch_lane_sched.sv",
    "build/eco/rtl/pucch_metric_lane.sv",
    "build/eco/rtl/pucch_decision.sv",
    "build/eco/rtl/pucch_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pucch_tb",
    "files": [
      "build/eco/rtl/pucch_pass_station.sv",
      "build/eco/rtl/pucch_dispatch.sv",
      "build/eco/rtl/pucch_re_stage.sv",
      "build/eco/rtl/pucch_report_stage.sv",
      "build/eco/rtl/pucch_report_out.sv",
      "build/eco/rtl/pucch_regs.sv",
      "build/eco/rtl/pucch_counters.sv",
      "build/eco/rtl/pucch_top.sv",
      "tb/pucch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=workload +saturate",
      "+test=formats +saturate",
      "+test=doppler +saturate",
      "+test=scale +saturate",
      "+test=dtx +saturate",
      "+test=framing +saturate",
      "+test=engines +saturate",
      "+test=backpressure +saturate",
      "+test=gaps +saturate",
      "+test=core_reset +saturate",
      "+test=axi_reset +saturate",
      "+test=registers +saturate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pucch_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pucch_engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

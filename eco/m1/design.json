{
  "top": "sse",
  "files": [
    "build/sse_1g25_m1/src/rtl/sse_pkg.sv",
    "build/sse_1g25_m1/src/rtl/sse.sv",
    "build/sse_1g25_m1/src/rtl/sse_ahb.sv",
    "build/sse_1g25_m1/src/rtl/sse_angle_buffer.sv",
    "build/sse_1g25_m1/src/rtl/sse_cdc.sv",
    "build/sse_1g25_m1/src/rtl/sse_clock_gate.sv",
    "build/sse_1g25_m1/src/rtl/sse_clock_mux.sv",
    "build/sse_1g25_m1/src/rtl/sse_clock_root.sv",
    "build/sse_1g25_m1/src/rtl/sse_cordic.sv",
    "build/sse_1g25_m1/src/rtl/sse_crossbar.sv",
    "build/sse_1g25_m1/src/rtl/sse_lane.sv",
    "build/sse_1g25_m1/src/rtl/sse_measurement_store.sv",
    "build/sse_1g25_m1/src/rtl/sse_reset_sync.sv",
    "build/sse_1g25_m1/src/rtl/sse_result_buffer.sv",
    "build/sse_1g25_m1/src/rtl/sse_solver.sv",
    "build/sse_1g25_m1/src/rtl/sse_solver_divider.sv",
    "build/sse_1g25_m1/src/rtl/sse_solver_mac.sv",
    "build/sse_1g25_m1/src/rtl/sse_sram_2048x39.sv",
    "build/sse_1g25_m1/src/rtl/sse_sram_256x128.sv",
    "build/sse_1g25_m1/src/rtl/sse_sram_256x256.sv",
    "build/sse_1g25_m1/src/rtl/sse_sram_256x64.sv",
    "build/sse_1g25_m1/src/rtl/sse_stream_out.sv",
    "build/sse_1g25_m1/src/rtl/sse_sync.sv",
    "build/sse_1g25_m1/src/rtl/sse_unwrap.sv",
    "build/sse_1g25_m1/src/rtl/sse_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "shift_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "shift_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sse_tb",
    "files": [
      "build/sse_1g25_m1/src/tb/sse_tb_ahb.sv",
      "build/sse_1g25_m1/src/tb/sse_tb_source.sv",
      "build/sse_1g25_m1/src/tb/sse_tb_sink.sv",
      "build/sse_1g25_m1/src/tb/sse_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/sse_1g25_m1/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_cases",
      "+test=reset_race +verilator+rand+reset+2 +verilator+seed+11 +seed=11",
      "+test=reset_race +verilator+rand+reset+2 +verilator+seed+29 +seed=29",
      "+test=backpressure",
      "+test=long_solve",
      "+test=pairs_taps",
      "+test=ahb",
      "+test=realign",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/sse_1g25_m1/src/model/sse_model",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/grade.mk",
    "sdc": [
      "constraints/1g25/flow.sdc",
      "constraints/1g25/flow_test.sdc"
    ]
  },
  "goal": {
    "figure": "strip_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

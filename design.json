{
  "top": "thirsk_sic",
  "files": [
    "rtl/sic_tables_pkg.sv",
    "rtl/sic_sync.sv",
    "rtl/sic_reset_sync.sv",
    "rtl/sic_clock_gate.sv",
    "rtl/sic_ram_1p_128x64.sv",
    "rtl/sic_ram_2c_128x64.sv",
    "rtl/sic_canceller.sv",
    "rtl/sic_tap_out.sv",
    "rtl/sic_capture.sv",
    "rtl/sic_apb_bridge.sv",
    "rtl/sic_cmac_lane.sv",
    "rtl/sic_cordic.sv",
    "rtl/sic_measure.sv",
    "rtl/sic_solver.sv",
    "rtl/sic_regs.sv",
    "rtl/sic_core.sv",
    "rtl/thirsk_sic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "smp_clk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    },
    {
      "port": "apb_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thirsk_sic_tb",
    "files": [
      "tb/sic_tb_pkg.sv",
      "tb/sic_tb_apb_master.sv",
      "tb/sic_tb_stream.sv",
      "tb/sic_tb_canceller_check.sv",
      "tb/thirsk_sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=saturate",
      "+test=registers",
      "+test=collide",
      "+test=reset_smp",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_all",
      "+test=reset_all +seed=2",
      "+test=xcheck"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/thirsk_sic_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

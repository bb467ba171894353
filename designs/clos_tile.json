{
  "top": "clos_tile",
  "files": [
    "rtl/clos_pkg.sv",
    "rtl/clos_clock_gate.sv",
    "rtl/clos_matcher_arbiter.sv",
    "rtl/clos_matcher.sv",
    "rtl/clos_ingress_queue.sv",
    "rtl/clos_ingress.sv",
    "rtl/clos_middle_link.sv",
    "rtl/clos_middle.sv",
    "rtl/clos_egress_fifo.sv",
    "rtl/clos_egress_port.sv",
    "rtl/clos_egress.sv",
    "rtl/clos_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "clos_top_tb",
    "files": [
      "rtl/clos_sync.sv",
      "rtl/clos_reset_sync.sv",
      "rtl/clos_link_stage.sv",
      "rtl/clos_top_popcount.sv",
      "rtl/clos_top_total.sv",
      "rtl/clos_counters.sv",
      "rtl/clos_cfg_core.sv",
      "rtl/clos_apb_regs.sv",
      "rtl/clos_top.sv",
      "tb/clos_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/reference_uniform.txt",
      "tests/cases/reference_hotspot_5.txt",
      "tests/cases/reference_hotspot_21.txt"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "instance": "dut.gen_tile[0].u_tile",
    "plusargs": [
      "+test=smoke",
      "+test=uniform",
      "+test=idle",
      "+test=workload",
      "+test=hotspot,egress_sweep",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_reset,reset_enable",
      "+test=reference",
      "+test=idle_disable,idle_race",
      "+test=starve,grant_turns"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clos_model.cpp",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/clos_tile/config.mk",
    "sdc": [
      "constraints/clos_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

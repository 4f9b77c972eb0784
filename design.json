{
  "top": "krabi_rlic",
  "files": [
    "rtl/rlic_pkg.sv",
    "rtl/rlic_sync.sv",
    "rtl/rlic_reset_sync.sv",
    "rtl/rlic_clock_gate.sv",
    "rtl/rlic_sram_2048x64.sv",
    "rtl/rlic_sram_512x64.sv",
    "rtl/rlic_ingress.sv",
    "rtl/rlic_cmd_parser.sv",
    "rtl/rlic_sym_stage.sv",
    "rtl/rlic_lane.sv",
    "rtl/rlic_arbiter.sv",
    "rtl/rlic_ring_port.sv",
    "rtl/rlic_reest.sv",
    "rtl/rlic_status.sv",
    "rtl/krabi_rlic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "clk_fe",
      "period_ns": 50.862,
      "target_ns": 50.862
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "krabi_rlic_tb",
    "files": [
      "tb/krabi_rlic_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cancel",
      "+test=order",
      "+test=timing",
      "+test=fence",
      "+test=reestimate",
      "+test=reset_fe",
      "+test=reset_core",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_release +verilator+rand+reset+2 +verilator+seed+11",
      "+test=backpressure +seed=2",
      "+test=malformed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rlic_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/krabi_rlic_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

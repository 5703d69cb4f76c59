{
  "top": "daffodil_dec",
  "files": [
    "rtl/dec_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/relay_stage.sv",
    "rtl/uf_compare.sv",
    "rtl/uf_node.sv",
    "rtl/uf_edge.sv",
    "rtl/uf_array.sv",
    "rtl/uf_control.sv",
    "rtl/lane_store_ram.sv",
    "rtl/lane_corr_ram.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_loader.sv",
    "rtl/lane_commit.sv",
    "rtl/dec_lane.sv",
    "rtl/rec_ingress.sv",
    "rtl/round_sequencer.sv",
    "rtl/egress_arbiter.sv",
    "rtl/frame_tracker.sv",
    "rtl/apb_regs.sv",
    "rtl/core_regs.sv",
    "rtl/daffodil_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.04167,
      "target_ns": 1.04167
    },
    {
      "port": "apb_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "daffodil_tb",
    "files": [
      "tb/daffodil_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=late",
      "+test=backpressure",
      "+test=config",
      "+test=gaps",
      "+test=clean",
      "+test=dense",
      "+test=boundary",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/daffodil_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x28",
    "dec_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/daffodil_dec/config.mk",
    "sdc": [
      "constraints/daffodil_dec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
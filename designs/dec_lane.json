{
  "top": "dec_lane",
  "files": [
    "rtl/dec_pkg.sv",
    "rtl/clock_gate.sv",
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
    "rtl/dec_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.04167,
      "target_ns": 1.04167
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "daffodil_tb",
    "files": [
      "rtl/dec_pkg.sv",
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/relay_stage.sv",
      "rtl/rec_ingress.sv",
      "rtl/round_sequencer.sv",
      "rtl/egress_arbiter.sv",
      "rtl/frame_tracker.sv",
      "rtl/apb_regs.sv",
      "rtl/core_regs.sv",
      "rtl/daffodil_dec.sv",
      "tb/daffodil_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dec_lane/config.mk",
    "sdc": [
      "constraints/dec_lane.sdc"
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
{
  "top": "dre_slice",
  "files": [
    "rtl/dre_pkg.sv",
    "rtl/dre_fp32_add.sv",
    "rtl/dre_fp32_mul.sv",
    "rtl/dre_bf16_mul.sv",
    "rtl/dre_clock_gate.sv",
    "rtl/dre_tie_low.sv",
    "rtl/dre_state_bank.sv",
    "rtl/dre_token_ram.sv",
    "rtl/dre_bank_ctrl.sv",
    "rtl/dre_update_lane.sv",
    "rtl/dre_reduction.sv",
    "rtl/dre_error_scale.sv",
    "rtl/dre_token_ctrl.sv",
    "rtl/dre_part_output.sv",
    "rtl/dre_partition.sv",
    "rtl/dre_clock_mux.sv",
    "rtl/dre_sync.sv",
    "rtl/dre_reset_sync.sv",
    "rtl/dre_handshake.sv",
    "rtl/dre_spine_fifo.sv",
    "rtl/dre_norm_engine.sv",
    "rtl/dre_distributor.sv",
    "rtl/dre_merge_node.sv",
    "rtl/dre_collector.sv",
    "rtl/dre_ring_node.sv",
    "rtl/dre_ring.sv",
    "rtl/dre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dre_slice_tb",
    "files": [
      "tb/dre_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=numerics +period_ns=1.0",
      "+test=state +period_ns=1.0",
      "+test=records +period_ns=1.0",
      "+test=backpressure +period_ns=1.0",
      "+test=ring +period_ns=1.0",
      "+test=core_reset +period_ns=1.0",
      "+test=ring_reset +period_ns=1.0",
      "+test=crossing +period_ns=1.0",
      "+test=resets_random +seed=1 +period_ns=1.0",
      "+test=resets_random +seed=2 +period_ns=1.0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dre_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "dre_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice_func.sdc",
      "constraints/slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_token",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "dre_slice",
  "files": [
    "build/revb/rtl/dre_pkg.sv",
    "build/revb/rtl/dre_fp32_add.sv",
    "build/revb/rtl/dre_fp32_mul.sv",
    "build/revb/rtl/dre_bf16_mul.sv",
    "build/revb/rtl/dre_clock_gate.sv",
    "build/revb/rtl/dre_tie_low.sv",
    "build/revb/rtl/dre_state_bank.sv",
    "build/revb/rtl/dre_token_ram.sv",
    "build/revb/rtl/dre_bank_ctrl.sv",
    "build/revb/rtl/dre_update_lane.sv",
    "build/revb/rtl/dre_reduction.sv",
    "build/revb/rtl/dre_error_scale.sv",
    "build/revb/rtl/dre_token_ctrl.sv",
    "build/revb/rtl/dre_part_output.sv",
    "build/revb/rtl/dre_partition.sv",
    "build/revb/rtl/dre_clock_mux.sv",
    "build/revb/rtl/dre_sync.sv",
    "build/revb/rtl/dre_reset_sync.sv",
    "build/revb/rtl/dre_handshake.sv",
    "build/revb/rtl/dre_spine_fifo.sv",
    "build/revb/rtl/dre_norm_engine.sv",
    "build/revb/rtl/dre_distributor.sv",
    "build/revb/rtl/dre_merge_node.sv",
    "build/revb/rtl/dre_collector.sv",
    "build/revb/rtl/dre_ring_node.sv",
    "build/revb/rtl/dre_ring.sv",
    "build/revb/rtl/dre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/revb/tb/dre_slice_tb.sv"
    ],
    "inc": [
      "build/revb/tb"
    ],
    "data": [
      "build/revb/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/revb/tests/cases/",
      "+test=numerics +cases=build/revb/tests/cases/",
      "+test=state +cases=build/revb/tests/cases/",
      "+test=records +cases=build/revb/tests/cases/",
      "+test=backpressure +cases=build/revb/tests/cases/",
      "+test=ring +cases=build/revb/tests/cases/",
      "+test=core_reset +cases=build/revb/tests/cases/",
      "+test=ring_reset +cases=build/revb/tests/cases/",
      "+test=crossing +cases=build/revb/tests/cases/",
      "+test=resets_random +seed=1 +cases=build/revb/tests/cases/",
      "+test=resets_random +seed=2 +cases=build/revb/tests/cases/",
      "+test=revision_b +cases=build/revb/tests/cases/"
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

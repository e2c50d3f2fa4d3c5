{
  "top": "dre_partition",
  "files": [
    "build/lanes4/rtl/dre_pkg.sv",
    "build/lanes4/rtl/dre_fp32_add.sv",
    "build/lanes4/rtl/dre_fp32_mul.sv",
    "build/lanes4/rtl/dre_bf16_mul.sv",
    "build/lanes4/rtl/dre_clock_gate.sv",
    "build/lanes4/rtl/dre_tie_low.sv",
    "build/lanes4/rtl/dre_state_bank.sv",
    "build/lanes4/rtl/dre_token_ram.sv",
    "build/lanes4/rtl/dre_bank_ctrl.sv",
    "build/lanes4/rtl/dre_update_lane.sv",
    "build/lanes4/rtl/dre_reduction.sv",
    "build/lanes4/rtl/dre_error_scale.sv",
    "build/lanes4/rtl/dre_token_ctrl.sv",
    "build/lanes4/rtl/dre_part_output.sv",
    "build/lanes4/rtl/dre_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dre_slice_tb",
    "instance": "dut.g_part[0].u_part",
    "files": [
      "build/lanes4/rtl/dre_clock_mux.sv",
      "build/lanes4/rtl/dre_sync.sv",
      "build/lanes4/rtl/dre_reset_sync.sv",
      "build/lanes4/rtl/dre_handshake.sv",
      "build/lanes4/rtl/dre_spine_fifo.sv",
      "build/lanes4/rtl/dre_norm_engine.sv",
      "build/lanes4/rtl/dre_distributor.sv",
      "build/lanes4/rtl/dre_merge_node.sv",
      "build/lanes4/rtl/dre_collector.sv",
      "build/lanes4/rtl/dre_ring_node.sv",
      "build/lanes4/rtl/dre_ring.sv",
      "build/lanes4/rtl/dre_slice.sv",
      "tb/dre_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=numerics",
      "+test=state",
      "+test=records",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=crossing",
      "+test=resets_random +seed=1",
      "+test=resets_random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dre_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/partition/config.mk",
    "sdc": [
      "constraints/partition_func.sdc",
      "constraints/partition_shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

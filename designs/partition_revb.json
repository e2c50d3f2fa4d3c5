{
  "top": "dre_partition",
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
    "build/revb/rtl/dre_partition.sv"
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
      "build/revb/rtl/dre_slice.sv",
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

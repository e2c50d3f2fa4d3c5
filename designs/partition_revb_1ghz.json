{
  "top": "dre_partition",
  "files": [
    "build/revb-1ghz/rtl/dre_pkg.sv",
    "build/revb-1ghz/rtl/dre_fp32_add.sv",
    "build/revb-1ghz/rtl/dre_fp32_mul.sv",
    "build/revb-1ghz/rtl/dre_bf16_mul.sv",
    "build/revb-1ghz/rtl/dre_clock_gate.sv",
    "build/revb-1ghz/rtl/dre_tie_low.sv",
    "build/revb-1ghz/rtl/dre_state_bank.sv",
    "build/revb-1ghz/rtl/dre_token_ram.sv",
    "build/revb-1ghz/rtl/dre_bank_ctrl.sv",
    "build/revb-1ghz/rtl/dre_update_lane.sv",
    "build/revb-1ghz/rtl/dre_reduction.sv",
    "build/revb-1ghz/rtl/dre_error_scale.sv",
    "build/revb-1ghz/rtl/dre_token_ctrl.sv",
    "build/revb-1ghz/rtl/dre_part_output.sv",
    "build/revb-1ghz/rtl/dre_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/revb-1ghz/rtl/dre_clock_mux.sv",
      "build/revb-1ghz/rtl/dre_sync.sv",
      "build/revb-1ghz/rtl/dre_reset_sync.sv",
      "build/revb-1ghz/rtl/dre_handshake.sv",
      "build/revb-1ghz/rtl/dre_spine_fifo.sv",
      "build/revb-1ghz/rtl/dre_norm_engine.sv",
      "build/revb-1ghz/rtl/dre_distributor.sv",
      "build/revb-1ghz/rtl/dre_merge_node.sv",
      "build/revb-1ghz/rtl/dre_collector.sv",
      "build/revb-1ghz/rtl/dre_ring_node.sv",
      "build/revb-1ghz/rtl/dre_ring.sv",
      "build/revb-1ghz/rtl/dre_slice.sv",
      "build/revb-1ghz/tb/dre_slice_tb.sv"
    ],
    "inc": [
      "build/revb-1ghz/tb"
    ],
    "data": [
      "build/revb-1ghz/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/revb-1ghz/tests/cases/ +period_ns=1.0",
      "+test=numerics +cases=build/revb-1ghz/tests/cases/ +period_ns=1.0",
      "+test=state +cases=build/revb-1ghz/tests/cases/ +period_ns=1.0",
      "+test=records +cases=build/revb-1ghz/tests/cases/ +period_ns=1.0",
      "+test=backpressure +cases=build/revb-1ghz/tests/cases/ +period_ns=1.0",
      "+test=ring +cases=build/revb-1ghz/tests/cases/ +period_ns=1.0",
      "+test=core_reset +cases=build/revb-1ghz/tests/cases/ +period_ns=1.0",
      "+test=ring_reset +cases=build/revb-1ghz/tests/cases/ +period_ns=1.0",
      "+test=crossing +cases=build/revb-1ghz/tests/cases/ +period_ns=1.0",
      "+test=resets_random +seed=1 +cases=build/revb-1ghz/tests/cases/ +period_ns=1.0",
      "+test=resets_random +seed=2 +cases=build/revb-1ghz/tests/cases/ +period_ns=1.0",
      "+test=revision_b +cases=build/revb-1ghz/tests/cases/ +period_ns=1.0"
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

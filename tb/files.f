rtl/dre_pkg.sv
rtl/dre_bank_ctrl.sv
rtl/dre_bf16_mul.sv
rtl/dre_clock_gate.sv
rtl/dre_clock_mux.sv
rtl/dre_collector.sv
rtl/dre_distributor.sv
rtl/dre_error_scale.sv
rtl/dre_fp32_add.sv
rtl/dre_fp32_mul.sv
rtl/dre_handshake.sv
rtl/dre_merge_node.sv
rtl/dre_norm_engine.sv
rtl/dre_part_output.sv
rtl/dre_partition.sv
rtl/dre_reduction.sv
rtl/dre_reset_sync.sv
rtl/dre_ring.sv
rtl/dre_ring_node.sv
rtl/dre_slice.sv
rtl/dre_spine_fifo.sv
rtl/dre_state_bank.sv
rtl/dre_sync.sv
rtl/dre_tie_low.sv
rtl/dre_token_ctrl.sv
rtl/dre_token_ram.sv
rtl/dre_update_lane.sv
sim/AO22x2_ASAP7_75t_L.v
sim/ICGx1_ASAP7_75t_L.v
sim/INVx1_ASAP7_75t_L.v
sim/TIELOx1_ASAP7_75t_L.v
sim/fakeram_256x128.v
sim/fakeregfile_64x64.v
sim/DFFASRHQNx1_ASAP7_75t_L.v

// DRE partition

module dre_partition
  import dre_pkg::LANES;
  import dre_pkg::D;
  import dre_pkg::BANKS;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   part_id,

  // Broadcast from the distributor
  input  logic         bc_valid,
  input  logic [2:0]   bc_kind,
  input  logic [1:0]   bc_head,
  input  logic [11:0]  bc_index,
  input  logic [127:0] bc_data,
  output logic         bc_ready,

  // Words to the collector
  output logic         col_valid,
  output logic [127:0] col_data,
  output logic         col_kind,
  output logic [10:0]  col_index,
  output logic         col_parity,
  input  logic         col_ready,

  // Settings and status
  input  logic         cfg_enable,
  output logic [7:0]   sts_word,

  // Scan, stitched in layout
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  assign scan_out = 2'b00;

  // Register the inputs at the pins. The units check their assertions only
  // while both rst_n and rst_q are high, because rst_q starts at random and
  // the slice clears rst_n from the moment its reset pin falls.
  logic         rst_q;
  logic [2:0]   part_id_q;
  logic         bc_valid_q;
  logic [2:0]   bc_kind_q;
  logic [1:0]   bc_head_q;
  logic [11:0]  bc_index_q;
  logic [127:0] bc_data_q;
  logic         col_ready_q;
  logic         cfg_enable_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    part_id_q <= part_id;
    bc_kind_q <= bc_kind;
    bc_head_q <= bc_head;
    bc_index_q <= bc_index;
    bc_data_q <= bc_data;
    col_ready_q <= col_ready;
    cfg_enable_q <= cfg_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
    end
  end

  // Bank controller
  logic                 zeroing;
  logic                 pending;
  logic                 pass_busy;
  logic [3:0]           passes_done;
  logic                 pass_ready;
  logic                 pass_token;
  logic [1:0]           pass_seq;
  logic                 pass_start;
  logic                 token_done;
  logic                 credit_ok;
  logic                 issue_reserve;
  logic                 load_write;
  logic [10:0]          load_word;
  logic [127:0]         load_data;
  logic                 issue;
  logic [10:0]          issue_word;
  logic                 issue_token;
  logic                 issue_apply;
  logic [1:0]           issue_seq;
  logic [1:0]           issue_prev;
  logic [D+1:1]         stage_valid;
  logic                 lane_group;
  logic [1:0]           lane_row;
  logic                 lane_apply;
  logic [LANES*32-1:0]  lane_state;
  logic [LANES*32-1:0]  lane_result;
  logic                 reduce_valid;
  logic                 reduce_group;
  logic                 reduce_last_group;
  logic [10:0]          reduce_word;
  logic                 reduce_slot;
  logic                 reduce_parity;
  logic                 unload_push;
  logic [10:0]          unload_index;
  logic                 unload_parity;
  logic [127:0]         unload_data;
  logic [BANKS-1:0]     bank_enable;
  logic [BANKS-1:0]     bank_write;
  logic [8*BANKS-1:0]   bank_addr;
  logic [127:0]         bank_write_data;
  logic [128*BANKS-1:0] bank_read_data;

  dre_bank_ctrl u_bank_ctrl (
    .clk(clk),
    .rst_n(rst_q),
    .rst_pin_n(rst_n),
    .cfg_enable(cfg_enable_q),
    .pass_ready(pass_ready),
    .pass_token(pass_token),
    .pass_seq(pass_seq),
    .pass_start(pass_start),
    .token_done(token_done),
    .credit_ok(credit_ok),
    .issue_reserve(issue_reserve),
    .load_write(load_write),
    .load_word(load_word),
    .load_data(load_data),
    .issue(issue),
    .issue_word(issue_word),
    .issue_token(issue_token),
    .issue_apply(issue_apply),
    .issue_seq(issue_seq),
    .issue_prev(issue_prev),
    .stage_valid(stage_valid),
    .lane_group(lane_group),
    .lane_row(lane_row),
    .lane_apply(lane_apply),
    .lane_state(lane_state),
    .lane_result(lane_result),
    .reduce_valid(reduce_valid),
    .reduce_group(reduce_group),
    .reduce_last_group(reduce_last_group),
    .reduce_word(reduce_word),
    .reduce_slot(reduce_slot),
    .reduce_parity(reduce_parity),
    .unload_push(unload_push),
    .unload_index(unload_index),
    .unload_parity(unload_parity),
    .unload_data(unload_data),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data),
    .zeroing(zeroing),
    .pending_status(pending),
    .pass_busy(pass_busy),
    .passes_done(passes_done)
  );

  // State banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dre_state_bank u_bank (
      .clk(clk),
      .enable(bank_enable[bank]),
      .write(bank_write[bank]),
      .addr(bank_addr[8*bank +: 8]),
      .write_data(bank_write_data),
      .read_data(bank_read_data[128*bank +: 128])
    );
  end

  // Token buffer controller
  logic         ready_next;
  logic         loading;
  logic [63:0]  key_prev_word;
  logic [63:0]  error_prev_word;
  logic [63:0]  key_word;
  logic [63:0]  query_word;
  logic [63:0]  value_word;
  logic         error_write;
  logic         error_slot;
  logic [3:0]   error_index;
  logic [63:0]  error_data;
  logic [31:0]  beta;
  logic [31:0]  rho_k;
  logic [31:0]  rho_q;
  logic [31:0]  gamma;
  logic [3:0]   ram_read;
  logic [23:0]  ram_read_addr;
  logic [255:0] ram_read_data;
  logic [3:0]   ram_write;
  logic [23:0]  ram_write_addr;
  logic [255:0] ram_write_data;

  dre_token_ctrl u_token_ctrl (
    .clk(clk),
    .rst_n(rst_q),
    .rst_pin_n(rst_n),
    .scan_en(scan_en),
    .head(part_id_q[2:1]),
    .half(part_id_q[0]),
    .cfg_enable(cfg_enable_q),
    .zeroing(zeroing),
    .pass_busy(pass_busy),
    .beat_valid(bc_valid_q),
    .beat_head(bc_head_q),
    .beat_kind(bc_kind_q),
    .beat_index(bc_index_q),
    .beat_data(bc_data_q),
    .ready_next(ready_next),
    .pass_ready(pass_ready),
    .pass_token(pass_token),
    .pass_seq(pass_seq),
    .pass_start(pass_start),
    .token_done(token_done),
    .load_write(load_write),
    .load_word(load_word),
    .load_data(load_data),
    .loading(loading),
    .issue(issue),
    .issue_word(issue_word),
    .issue_token(issue_token),
    .issue_apply(issue_apply),
    .issue_seq(issue_seq),
    .issue_prev(issue_prev),
    .stage_valid(stage_valid),
    .key_prev_word(key_prev_word),
    .error_prev_word(error_prev_word),
    .key_word(key_word),
    .query_word(query_word),
    .value_word(value_word),
    .error_write(error_write),
    .error_slot(error_slot),
    .error_index(error_index),
    .error_data(error_data),
    .scalar_slot(error_slot),
    .beta(beta),
    .rho_k(rho_k),
    .rho_q(rho_q),
    .gamma(gamma),
    .ram_read(ram_read),
    .ram_read_addr(ram_read_addr),
    .ram_read_data(ram_read_data),
    .ram_write(ram_write),
    .ram_write_addr(ram_write_addr),
    .ram_write_data(ram_write_data)
  );

  // Token buffers
  for (genvar ram = 0; ram < 4; ram++) begin : g_buffer
    dre_token_ram u_buffer (
      .clk(clk),
      .read_enable(ram_read[ram]),
      .read_addr(ram_read_addr[6*ram +: 6]),
      .read_data(ram_read_data[64*ram +: 64]),
      .write_enable(ram_write[ram]),
      .write_addr(ram_write_addr[6*ram +: 6]),
      .write_data(ram_write_data[64*ram +: 64])
    );
  end

  // Gate the lanes and reductions between passes
  logic datapath_clk;

  dre_clock_gate u_datapath_gate (
    .clk(clk),
    .rst_n(rst_q),
    .enable(pass_busy),
    .scan_en(scan_en),
    .gated_clk(datapath_clk)
  );

  // Update lanes
  logic [15:0] correction;

  assign correction = error_prev_word[16*lane_row +: 16];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dre_update_lane u_lane (
      .clk(datapath_clk),
      .apply(lane_apply),
      .state(lane_state[32*lane +: 32]),
      .correction(correction),
      .key(key_prev_word[16*(LANES*lane_group + lane) +: 16]),
      .updated(lane_result[32*lane +: 32])
    );
  end

  // Reductions of the updated elements against key and query
  logic [LANES*16-1:0] truncated;
  logic [LANES*16-1:0] key_part;
  logic [LANES*16-1:0] query_part;
  logic                key_row_valid;
  logic                query_row_valid;
  logic [31:0]         key_sum;
  logic [31:0]         query_sum;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_truncate
    assign truncated[16*lane +: 16] = lane_result[32*lane + 16 +: 16];
  end

  assign key_part = key_word[16*LANES*reduce_group +: 16*LANES];
  assign query_part = query_word[16*LANES*reduce_group +: 16*LANES];

  dre_reduction u_key_reduction (
    .clk(datapath_clk),
    .rst_n(rst_q),
    .in_valid(reduce_valid),
    .in_last_group(reduce_last_group),
    .in_word(reduce_word[4:0]),
    .elements(truncated),
    .vector(key_part),
    .row_valid(key_row_valid),
    .row_sum(key_sum)
  );

  dre_reduction u_query_reduction (
    .clk(datapath_clk),
    .rst_n(rst_q),
    .in_valid(reduce_valid),
    .in_last_group(reduce_last_group),
    .in_word(reduce_word[4:0]),
    .elements(truncated),
    .vector(query_part),
    .row_valid(query_row_valid),
    .row_sum(query_sum)
  );

  // Note the row that the reductions are finishing
  logic [5:0] row_tag;
  logic       slot_tag;
  logic       parity_tag;

  always_ff @(posedge clk) begin
    if (reduce_valid && reduce_last_group && reduce_word[4:0] == 5'd31) begin
      row_tag <= reduce_word[10:5];
      slot_tag <= reduce_slot;
      parity_tag <= reduce_parity;
    end
  end

  // Check that both reductions finish together
  always_ff @(posedge clk) begin
    if (rst_n && rst_q) begin
      assert (key_row_valid == query_row_valid) else $error("reductions out of step");
    end
  end

  // Error-and-scale unit
  logic         output_push;
  logic [3:0]   output_index;
  logic         output_parity;
  logic [127:0] output_data;

  dre_error_scale u_error_scale (
    .clk(clk),
    .rst_n(rst_q),
    .rst_pin_n(rst_n),
    .scan_en(scan_en),
    .row_valid(key_row_valid),
    .row_in(row_tag),
    .slot_in(slot_tag),
    .parity_in(parity_tag),
    .key_sum(key_sum),
    .query_sum(query_sum),
    .slot(error_slot),
    .beta(beta),
    .rho_k(rho_k),
    .rho_q(rho_q),
    .gamma(gamma),
    .value_word(value_word),
    .error_write(error_write),
    .error_index(error_index),
    .error_data(error_data),
    .output_push(output_push),
    .output_index(output_index),
    .output_parity(output_parity),
    .output_data(output_data),
    .token_done(token_done)
  );

  // Output stage
  dre_part_output u_output (
    .clk(clk),
    .rst_n(rst_q),
    .rst_pin_n(rst_n),
    .scan_en(scan_en),
    .zeroing(zeroing),
    .issue_reserve(issue_reserve),
    .credit_ok(credit_ok),
    .output_push(output_push),
    .output_index(output_index),
    .output_parity(output_parity),
    .output_data(output_data),
    .unload_push(unload_push),
    .unload_index(unload_index),
    .unload_parity(unload_parity),
    .unload_data(unload_data),
    .col_ready_seen(col_ready_q),
    .col_valid(col_valid),
    .col_data(col_data),
    .col_kind(col_kind),
    .col_index(col_index),
    .col_parity(col_parity)
  );

  // Register bc_ready and the status at the pins
  logic busy;

  assign busy = pass_busy || pass_ready || loading;

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_q) begin
      bc_ready <= 1'b0;
      sts_word <= 8'b0000_0100;
    end else begin
      bc_ready <= ready_next && !zeroing;
      sts_word <= {passes_done, 1'b0, zeroing, pending, busy};
    end
  end

endmodule

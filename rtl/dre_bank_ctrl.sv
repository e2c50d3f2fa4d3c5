// State bank controller

module dre_bank_ctrl
  import dre_pkg::LANES;
  import dre_pkg::GROUPS;
  import dre_pkg::D;
  import dre_pkg::BANKS;
  import dre_pkg::LANE_LATENCY;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_pin_n,
  input  logic                 cfg_enable,

  // Queued passes
  input  logic                 pass_ready,
  input  logic                 pass_token,
  input  logic [1:0]           pass_seq,
  output logic                 pass_start,
  input  logic                 token_done,

  // Output credits
  input  logic                 credit_ok,
  output logic                 issue_reserve,

  // State beats of a load
  input  logic                 load_write,
  input  logic [10:0]          load_word,
  input  logic [127:0]         load_data,

  // Word issue, seen by the token buffers
  output logic                 issue,
  output logic [10:0]          issue_word,
  output logic                 issue_token,
  output logic                 issue_apply,
  output logic [1:0]           issue_seq,
  output logic [1:0]           issue_prev,
  output logic [D+1:1]         stage_valid,

  // Update lanes
  output logic                 lane_group,
  output logic [1:0]           lane_row,
  output logic                 lane_apply,
  output logic [LANES*32-1:0]  lane_state,
  input  logic [LANES*32-1:0]  lane_result,

  // Reductions
  output logic                 reduce_valid,
  output logic                 reduce_group,
  output logic                 reduce_last_group,
  output logic [10:0]          reduce_word,
  output logic                 reduce_slot,
  output logic                 reduce_parity,

  // State words of an unload
  output logic                 unload_push,
  output logic [10:0]          unload_index,
  output logic                 unload_parity,
  output logic [127:0]         unload_data,

  // State banks
  output logic [BANKS-1:0]     bank_enable,
  output logic [BANKS-1:0]     bank_write,
  output logic [8*BANKS-1:0]   bank_addr,
  output logic [127:0]         bank_write_data,
  input  logic [128*BANKS-1:0] bank_read_data,

  // Status
  output logic                 zeroing,
  output logic                 pending_status,
  output logic                 pass_busy,
  output logic [3:0]           passes_done
);

  localparam int READ_STAGE = 2;
  localparam int LANE_STAGE = READ_STAGE + 1;
  localparam int RESULT_STAGE = LANE_STAGE + LANE_LATENCY;
  localparam int WRITE_STAGE = D + 1;

  // Clear all eight banks after reset
  logic [7:0] zero_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zeroing <= 1'b1;
      zero_addr <= 8'd0;
    end else if (zeroing) begin
      zeroing <= zero_addr != 8'hFF;
      zero_addr <= zero_addr + 8'd1;
    end
  end

  // Current pass
  logic        active;
  logic [10:0] word;
  logic        cur_token;
  logic        cur_apply;
  logic        cur_parity;
  logic [1:0]  cur_seq;
  logic [1:0]  cur_prev;
  logic [1:0]  prev_seq;
  logic        next_parity;
  logic        wait_cycle;
  logic        needs_credit;
  logic        last_word;
  logic        start_allowed;
  logic [1:0]  in_flight;
  logic        pending;

  // Hold back a word that makes an output entry until one is free
  assign needs_credit = !cur_token || word[6:0] == 7'h7F;
  assign issue = active && !wait_cycle && (!needs_credit || credit_ok);
  assign issue_reserve = issue && needs_credit;
  assign last_word = word == 11'h7FF;

  // A token pass starts with the last issue of the pass before. An unload waits until
  // every earlier row has left the error-and-scale unit, so its words follow the last output word.
  assign start_allowed = pass_token ? !active || (issue && last_word) : !active && in_flight == 2'd0;
  assign pass_start = pass_ready && cfg_enable && !zeroing && start_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      word <= 11'd0;
      wait_cycle <= 1'b0;
      pending <= 1'b0;
      prev_seq <= 2'd0;
      next_parity <= 1'b0;
    end else begin
      wait_cycle <= GROUPS == 2 && issue;
      if (pass_start) begin
        active <= 1'b1;
        word <= 11'd0;
        pending <= pass_token;
        next_parity <= ~next_parity;
        if (pass_token) begin
          prev_seq <= pass_seq;
        end
      end else if (issue) begin
        active <= !last_word;
        word <= word + 11'd1;
      end
      if (load_write) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      cur_token <= pass_token;
      cur_apply <= pending;
      cur_parity <= next_parity;
      cur_seq <= pass_seq;
      cur_prev <= prev_seq;
    end
  end

  assign issue_word = word;
  assign issue_token = cur_token;
  assign issue_apply = cur_apply;
  assign issue_seq = cur_seq;
  assign issue_prev = cur_prev;

  // Follow each issued word to its write-back
  logic        pipe_valid [1:WRITE_STAGE];
  logic [10:0] pipe_word [1:WRITE_STAGE];
  logic        pipe_token [1:WRITE_STAGE];
  logic        pipe_apply [1:WRITE_STAGE];
  logic        pipe_parity [1:WRITE_STAGE];
  logic        pipe_slot [1:WRITE_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid[1] <= 1'b0;
    end else begin
      pipe_valid[1] <= issue;
    end
    pipe_word[1] <= word;
    pipe_token[1] <= cur_token;
    pipe_apply[1] <= cur_apply;
    pipe_parity[1] <= cur_parity;
    pipe_slot[1] <= cur_seq[0];
    for (int i = 2; i <= WRITE_STAGE; i++) begin
      if (!rst_n) begin
        pipe_valid[i] <= 1'b0;
      end else begin
        pipe_valid[i] <= pipe_valid[i - 1];
      end
      pipe_word[i] <= pipe_word[i - 1];
      pipe_token[i] <= pipe_token[i - 1];
      pipe_apply[i] <= pipe_apply[i - 1];
      pipe_parity[i] <= pipe_parity[i - 1];
      pipe_slot[i] <= pipe_slot[i - 1];
    end
  end

  for (genvar i = 1; i <= WRITE_STAGE; i++) begin : g_stage
    assign stage_valid[i] = pipe_valid[i];
  end

  // Count passes until their last row or last unload word is done
  logic unload_done;

  assign unload_done = pipe_valid[WRITE_STAGE] && !pipe_token[WRITE_STAGE] && pipe_word[WRITE_STAGE] == 11'h7FF;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
      passes_done <= 4'd0;
    end else begin
      in_flight <= in_flight + 2'(pass_start) - 2'(token_done) - 2'(unload_done);
      passes_done <= passes_done + 4'(token_done) + 4'(unload_done);
    end
  end

  assign pass_busy = active || in_flight != 2'd0;

  // Report a correction as pending until the unload that applies it has written its last word
  logic unload_applying;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_applying <= 1'b0;
    end else if (pass_start && !pass_token) begin
      unload_applying <= pending;
    end else if (unload_done) begin
      unload_applying <= 1'b0;
    end
  end

  assign pending_status = pending || unload_applying;

  // Select the read bank and keep its word
  logic [2:0]   read_bank;
  logic [127:0] read_word;

  assign read_bank = pipe_word[READ_STAGE][2:0];

  always_ff @(posedge clk) begin
    if (pipe_valid[READ_STAGE]) begin
      read_word <= bank_read_data[128*read_bank +: 128];
    end
  end

  // Feed the lanes one group of elements a cycle
  if (GROUPS == 2) begin : g_two_groups
    assign lane_group = !pipe_valid[LANE_STAGE];
  end else begin : g_one_group
    assign lane_group = 1'b0;
  end

  assign lane_state = read_word[32*LANES*lane_group +: 32*LANES];
  assign lane_row = lane_group ? pipe_word[LANE_STAGE + 1][6:5] : pipe_word[LANE_STAGE][6:5];
  assign lane_apply = lane_group ? pipe_apply[LANE_STAGE + 1] : pipe_apply[LANE_STAGE];

  // Feed the reductions the updated elements of token passes
  if (GROUPS == 2) begin : g_two_reduce
    assign reduce_group = !pipe_valid[RESULT_STAGE];
    assign reduce_last_group = reduce_group;
  end else begin : g_one_reduce
    assign reduce_group = 1'b0;
    assign reduce_last_group = 1'b1;
  end

  assign reduce_valid = reduce_group ? pipe_valid[RESULT_STAGE + 1] && pipe_token[RESULT_STAGE + 1] : pipe_valid[RESULT_STAGE] && pipe_token[RESULT_STAGE];
  assign reduce_word = reduce_group ? pipe_word[RESULT_STAGE + 1] : pipe_word[RESULT_STAGE];
  assign reduce_slot = reduce_group ? pipe_slot[RESULT_STAGE + 1] : pipe_slot[RESULT_STAGE];
  assign reduce_parity = reduce_group ? pipe_parity[RESULT_STAGE + 1] : pipe_parity[RESULT_STAGE];

  // Assemble the updated word for its write-back
  logic [LANES*32-1:0] first_groups;
  logic [127:0]        updated_word;

  always_ff @(posedge clk) begin
    if (pipe_valid[RESULT_STAGE]) begin
      first_groups <= lane_result;
    end
  end

  if (GROUPS == 2) begin : g_two_write
    assign updated_word = {lane_result, first_groups};
  end else begin : g_one_write
    assign updated_word = first_groups;
  end

  // Drive the bank ports: zeroing, load writes, write-backs and reads
  logic [7:0]   write_addr;
  logic [7:0]   load_addr;
  logic [7:0]   read_addr;
  logic [10:0]  write_word;
  logic         write_from_pass;
  logic [127:0] load_reg;

  assign write_word = pipe_word[WRITE_STAGE - 1];
  assign write_addr = {write_word[10:5], write_word[4:3]};
  assign load_addr = {load_word[10:5], load_word[4:3]};
  assign read_addr = {word[10:5], word[4:3]};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic write_back;
    logic write_load;
    logic read;

    assign write_back = pipe_valid[WRITE_STAGE - 1] && write_word[2:0] == 3'(bank);
    assign write_load = load_write && load_word[2:0] == 3'(bank);
    assign read = issue && word[2:0] == 3'(bank);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= zeroing || write_back || write_load || read;
        bank_write[bank] <= zeroing || write_back || write_load;
      end
    end

    always_ff @(posedge clk) begin
      if (zeroing) begin
        bank_addr[8*bank +: 8] <= zero_addr;
      end else if (write_back) begin
        bank_addr[8*bank +: 8] <= write_addr;
      end else if (write_load) begin
        bank_addr[8*bank +: 8] <= load_addr;
      end else begin
        bank_addr[8*bank +: 8] <= read_addr;
      end
    end

    // Check that a bank is never read and written in one cycle
    always_ff @(posedge clk) begin
      if (rst_n && rst_pin_n) begin
        assert (!(read && (write_back || write_load || zeroing))) else $error("bank %0d read and written in one cycle", bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_from_pass <= 1'b0;
    end else begin
      write_from_pass <= pipe_valid[WRITE_STAGE - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (zeroing) begin
      load_reg <= '0;
    end else if (load_write) begin
      load_reg <= load_data;
    end
  end

  assign bank_write_data = write_from_pass ? updated_word : load_reg;

  // Send unload words to the output stage as they are written
  assign unload_push = pipe_valid[WRITE_STAGE] && !pipe_token[WRITE_STAGE];
  assign unload_index = pipe_word[WRITE_STAGE];
  assign unload_parity = pipe_parity[WRITE_STAGE];
  assign unload_data = updated_word;

endmodule

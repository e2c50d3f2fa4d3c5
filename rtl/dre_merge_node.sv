// Merge node of the result collector

module dre_merge_node #(
  parameter logic [1:0] HEAD = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [1:0]   col_valid,
  input  logic [1:0][127:0] col_data,
  input  logic [1:0]   col_kind,
  input  logic [1:0][10:0] col_index,
  input  logic [1:0]   col_parity,
  output logic [1:0]   col_ready,

  input  logic         up_valid,
  input  logic [143:0] up_word,
  output logic         up_pop,

  output logic         down_valid,
  output logic [143:0] down_word,
  input  logic         down_pop
);

  // Receive every word sent, including those in flight when col_ready falls
  localparam int RECEIVE_DEPTH = 3;

  logic [1:0]   receive_pop;
  logic [140:0] receive_head [2];
  logic [2:0]   receive_count [2];
  logic [2:0]   receive_count_next [2];

  for (genvar half = 0; half < 2; half++) begin : g_receive
    dre_spine_fifo #(
      .WIDTH(141),
      .DEPTH(RECEIVE_DEPTH)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(col_valid[half]),
      .push_data({col_parity[half], col_kind[half], col_index[half], col_data[half]}),
      .pop(receive_pop[half]),
      .head(receive_head[half]),
      .count(receive_count[half])
    );

    assign receive_count_next[half] = receive_count[half] + 3'(col_valid[half]) - 3'(receive_pop[half]);
  end

  // Allow a send only if its own FIFO can take every word that its ready history allows
  // Each partition has a ready of its own, because words of one partition's next
  // record wait in its FIFO until the current record is complete, and must not
  // stop its twin's words of that record.
  logic [1:0] ready_before;

  for (genvar half = 0; half < 2; half++) begin : g_ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        col_ready[half] <= 1'b0;
        ready_before[half] <= 1'b0;
      end else begin
        col_ready[half] <= receive_count_next[half] + 3'(col_ready[half]) + 3'(ready_before[half])
                           < 3'(RECEIVE_DEPTH);
        ready_before[half] <= col_ready[half];
      end
    end
  end

  // Pick a word of the record that leaves now
  logic        expected_parity;
  logic [11:0] record_beats;
  logic [1:0]  candidate;
  logic        prefer_upper;
  logic        local_half;
  logic        local_valid;

  for (genvar half = 0; half < 2; half++) begin : g_candidate
    assign candidate[half] = receive_count[half] != 3'd0 && receive_head[half][140] == expected_parity;
  end

  assign local_valid = candidate != 2'b00;
  assign local_half = candidate == 2'b10 || (candidate == 2'b11 && prefer_upper);

  // Form the result word
  logic         local_kind;
  logic [10:0]  local_index;
  logic [127:0] local_data;
  logic [11:0]  result_index;
  logic         result_last;
  logic [143:0] local_word;

  assign {local_kind, local_index, local_data} = receive_head[local_half][139:0];
  assign result_index = local_kind ? {local_half, local_index} : {7'd0, local_half, local_index[3:0]};
  assign result_last = local_kind ? record_beats == 12'd4095 : record_beats == 12'd31;
  assign local_word = {result_last, HEAD, local_kind, result_index, local_data};

  // Alternate between the chain and this head when both wait
  logic         buffer_ready;
  logic         prefer_chain;
  logic         take_chain;
  logic         take_local;
  logic [2:0]   buffer_count;

  assign buffer_ready = buffer_count < 3'd2;
  assign take_chain = buffer_ready && up_valid && (!local_valid || prefer_chain);
  assign take_local = buffer_ready && local_valid && !take_chain;
  assign up_pop = take_chain;
  assign receive_pop[0] = take_local && !local_half;
  assign receive_pop[1] = take_local && local_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_chain <= 1'b0;
      prefer_upper <= 1'b0;
      expected_parity <= 1'b0;
      record_beats <= '0;
    end else begin
      if (up_valid && local_valid && buffer_ready) begin
        prefer_chain <= !prefer_chain;
      end
      if (take_local) begin
        prefer_upper <= !local_half;
        if (result_last) begin
          expected_parity <= !expected_parity;
          record_beats <= '0;
        end else begin
          record_beats <= record_beats + 12'd1;
        end
      end
    end
  end

  // Buffer the words toward the east
  dre_spine_fifo #(
    .WIDTH(144),
    .DEPTH(2)
  ) u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(take_chain || take_local),
    .push_data(take_chain ? up_word : local_word),
    .pop(down_pop),
    .head(down_word),
    .count(buffer_count)
  );

  assign down_valid = buffer_count != 3'd0;

endmodule

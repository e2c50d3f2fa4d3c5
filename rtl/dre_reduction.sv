// Dot-product reduction

module dre_reduction
  import dre_pkg::LANES;
  import dre_pkg::GROUPS;
  import dre_pkg::FP32_ADD_LATENCY;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  input  logic                  in_last_group,
  input  logic [4:0]            in_word,
  input  logic [LANES*16-1:0]   elements,
  input  logic [LANES*16-1:0]   vector,
  output logic                  row_valid,
  output logic [31:0]           row_sum
);

  localparam int PAIRS = LANES / 2;

  // Multiply the truncated elements by the vector
  logic [31:0] products [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_product
    dre_bf16_mul u_mul (
      .clk(clk),
      .a(elements[16*lane +: 16]),
      .b(vector[16*lane +: 16]),
      .product(products[lane])
    );
  end

  // Track each group through the products and the pair sums
  localparam int PAIR_DONE = 1 + FP32_ADD_LATENCY;

  logic       step_valid [1:PAIR_DONE];
  logic       step_last [1:PAIR_DONE];
  logic [4:0] step_word [1:PAIR_DONE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid[1] <= 1'b0;
    end else begin
      step_valid[1] <= in_valid;
    end
    step_last[1] <= in_last_group;
    step_word[1] <= in_word;
    for (int i = 2; i <= PAIR_DONE; i++) begin
      if (!rst_n) begin
        step_valid[i] <= 1'b0;
      end else begin
        step_valid[i] <= step_valid[i - 1];
      end
      step_last[i] <= step_last[i - 1];
      step_word[i] <= step_word[i - 1];
    end
  end

  // Add neighbouring products
  logic [31:0] pair_sums [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    dre_fp32_add u_add (
      .clk(clk),
      .a(products[2*pair]),
      .b(products[2*pair + 1]),
      .sum(pair_sums[pair])
    );
  end

  // Keep the first pair sum of a word until its second arrives
  logic [31:0] word_left;
  logic [31:0] word_right;
  logic        word_start;

  if (GROUPS == 2) begin : g_narrow
    logic [31:0] first_pair;

    always_ff @(posedge clk) begin
      if (step_valid[PAIR_DONE] && !step_last[PAIR_DONE]) begin
        first_pair <= pair_sums[0];
      end
    end

    assign word_left = first_pair;
    assign word_right = pair_sums[0];
  end else begin : g_wide
    assign word_left = pair_sums[0];
    assign word_right = pair_sums[PAIRS - 1];
  end

  assign word_start = step_valid[PAIR_DONE] && step_last[PAIR_DONE];

  // Add the two pair sums of a word
  logic [31:0] word_sum;

  dre_fp32_add u_word (
    .clk(clk),
    .a(word_left),
    .b(word_right),
    .sum(word_sum)
  );

  // Track each word through the word sum and the accumulator
  localparam int ACC_DONE = 2 * FP32_ADD_LATENCY;

  logic       word_valid [1:ACC_DONE];
  logic [4:0] word_index [1:ACC_DONE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid[1] <= 1'b0;
    end else begin
      word_valid[1] <= word_start;
    end
    word_index[1] <= step_word[PAIR_DONE];
    for (int i = 2; i <= ACC_DONE; i++) begin
      if (!rst_n) begin
        word_valid[i] <= 1'b0;
      end else begin
        word_valid[i] <= word_valid[i - 1];
      end
      word_index[i] <= word_index[i - 1];
    end
  end

  // Accumulate word w into accumulator w mod 4, starting each row at +0
  logic [31:0] accumulators [4];
  logic [31:0] acc_in;
  logic [31:0] acc_sum;
  logic [4:0]  next_word;
  logic [4:0]  done_word;
  logic        forward;

  assign next_word = word_index[FP32_ADD_LATENCY - 1];
  assign done_word = word_index[ACC_DONE];
  assign forward = word_valid[ACC_DONE] && done_word[1:0] == next_word[1:0];

  // Pick the accumulator a cycle early, taking the sum that is being written to it
  always_ff @(posedge clk) begin
    if (next_word < 5'd4) begin
      acc_in <= 32'd0;
    end else if (forward) begin
      acc_in <= acc_sum;
    end else begin
      acc_in <= accumulators[next_word[1:0]];
    end
  end

  dre_fp32_add u_acc (
    .clk(clk),
    .a(acc_in),
    .b(word_sum),
    .sum(acc_sum)
  );

  always_ff @(posedge clk) begin
    if (word_valid[ACC_DONE]) begin
      accumulators[done_word[1:0]] <= acc_sum;
    end
  end

  // Sum the four accumulators as (acc0 + acc1) + (acc2 + acc3), with registered operands
  localparam int FINAL_DONE = 2 * FP32_ADD_LATENCY + 2;

  logic                row_end;
  logic [FINAL_DONE:0] final_step;
  logic [31:0]         final_left;
  logic [31:0]         final_right;
  logic [31:0]         final_sum;
  logic [31:0]         low_half;

  assign row_end = word_valid[ACC_DONE] && done_word == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_step <= '0;
    end else begin
      final_step <= {final_step[FINAL_DONE-1:0], row_end};
    end
  end

  always_ff @(posedge clk) begin
    if (final_step[FP32_ADD_LATENCY]) begin
      low_half <= final_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      final_left <= accumulators[0];
      final_right <= accumulators[1];
    end else if (final_step[0]) begin
      final_left <= accumulators[2];
      final_right <= accumulators[3];
    end else if (final_step[FP32_ADD_LATENCY + 1]) begin
      final_left <= low_half;
      final_right <= final_sum;
    end
  end

  dre_fp32_add u_final (
    .clk(clk),
    .a(final_left),
    .b(final_right),
    .sum(final_sum)
  );

  assign row_valid = final_step[FINAL_DONE];
  assign row_sum = final_sum;

endmodule

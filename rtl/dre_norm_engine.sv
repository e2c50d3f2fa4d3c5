// Norm engine of the token distributor

module dre_norm_engine
  import dre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         issue,
  input  logic [1:0]   issue_sum,
  input  logic [1:0]   issue_slot,
  input  logic [127:0] issue_left,
  input  logic [127:0] issue_right,
  input  logic         start,
  output logic         busy,
  output logic [31:0]  rho_k,
  output logic [31:0]  rho_q,
  output logic [31:0]  gamma
);

  localparam int TREE_LATENCY = BF16_MUL_LATENCY + 3 * FP32_ADD_LATENCY;
  localparam logic [31:0] ONE_AND_HALF = 32'h3FC0_0000;
  localparam logic [31:0] POSITIVE_INF = 32'h7F80_0000;
  localparam logic [31:0] INVSQRT_MAGIC = 32'h5F37_59DF;

  // Sums in the register file
  localparam logic [1:0] SUM_K = 2'd0;
  localparam logic [1:0] SUM_Q = 2'd1;
  localparam logic [1:0] SUM_X = 2'd2;

  // Finishing steps
  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_PAIRS = 4'd1;
  localparam logic [3:0] STEP_HALVES = 4'd2;
  localparam logic [3:0] STEP_SEED = 4'd3;
  localparam logic [3:0] STEP_SY = 4'd4;
  localparam logic [3:0] STEP_SYY = 4'd5;
  localparam logic [3:0] STEP_CORRECT = 4'd6;
  localparam logic [3:0] STEP_UPDATE = 4'd7;
  localparam logic [3:0] STEP_SELECT = 4'd8;
  localparam logic [3:0] STEP_GAMMA = 4'd9;

  // Operation units
  localparam logic [1:0] UNIT_ADD = 2'd0;
  localparam logic [1:0] UNIT_MUL = 2'd1;
  localparam logic [1:0] UNIT_SEED = 2'd2;
  localparam logic [1:0] UNIT_SELECT = 2'd3;

  // Multiply the eight element pairs
  logic [31:0] products [8];

  for (genvar i = 0; i < 8; i++) begin : g_product
    dre_bf16_mul u_mul (
      .clk(clk),
      .a(issue_left[16*i +: 16]),
      .b(issue_right[16*i +: 16]),
      .product(products[i])
    );
  end

  // Add the products in the fixed order
  logic [31:0] pair_sums [4];
  logic [31:0] half_sums [2];
  logic [31:0] beat_sum;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    dre_fp32_add u_add (
      .clk(clk),
      .a(products[2*i]),
      .b(products[2*i+1]),
      .sum(pair_sums[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_half
    dre_fp32_add u_add (
      .clk(clk),
      .a(pair_sums[2*i]),
      .b(pair_sums[2*i+1]),
      .sum(half_sums[i])
    );
  end

  dre_fp32_add u_beat_add (
    .clk(clk),
    .a(half_sums[0]),
    .b(half_sums[1]),
    .sum(beat_sum)
  );

  // Carry each beat's tag beside the tree
  logic [TREE_LATENCY-1:0] tree_valid;
  logic [3:0]              tree_tag [TREE_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_valid <= '0;
    end else begin
      tree_valid <= {tree_valid[TREE_LATENCY-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tree_tag[0] <= {issue_sum, issue_slot};
    for (int i = 1; i < TREE_LATENCY; i++) begin
      tree_tag[i] <= tree_tag[i-1];
    end
  end

  logic       sum_ready;
  logic [3:0] sum_tag;

  assign sum_ready = tree_valid[TREE_LATENCY-1];
  assign sum_tag = tree_tag[TREE_LATENCY-1];

  // Size the finishing steps. A step lasts its issues plus its unit's
  // latency, so the next step reads its first operand in the cycle after the
  // last result that it needs is written.
  logic [3:0] step;
  logic [3:0] step_cycle;
  logic [1:0] round;
  logic [2:0] step_issues;
  logic [3:0] step_length;
  logic       finish_issue;

  always_comb begin
    step_issues = 3'd2;
    step_length = 4'(2 + FP32_MUL_LATENCY);
    case (step)
      STEP_PAIRS: begin
        step_issues = 3'd6;
        step_length = 4'(6 + FP32_ADD_LATENCY);
      end
      STEP_HALVES: begin
        step_issues = 3'd3;
        step_length = 4'(3 + FP32_ADD_LATENCY);
      end
      STEP_SEED: begin
        step_length = 4'd2;
      end
      STEP_SELECT: begin
        // Wait one more cycle, because the gamma step reads rho_q at once
        step_length = 4'd3;
      end
      STEP_CORRECT: begin
        step_length = 4'(2 + FP32_ADD_LATENCY);
      end
      STEP_GAMMA: begin
        step_issues = 3'd1;
        step_length = 4'(1 + FP32_MUL_LATENCY);
      end
      default: begin
      end
    endcase
  end

  assign finish_issue = step != STEP_IDLE && step_cycle < 4'(step_issues);

  // Step through the schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      step_cycle <= '0;
      round <= '0;
    end else if (step == STEP_IDLE) begin
      if (start) begin
        step <= STEP_PAIRS;
        step_cycle <= '0;
      end
    end else if (step_cycle == step_length - 4'd1) begin
      step_cycle <= '0;
      if (step == STEP_UPDATE && round != 2'd2) begin
        step <= STEP_SY;
        round <= round + 2'd1;
      end else if (step == STEP_UPDATE) begin
        step <= STEP_SELECT;
        round <= '0;
      end else if (step == STEP_GAMMA) begin
        step <= STEP_IDLE;
      end else begin
        step <= step + 4'd1;
      end
    end else begin
      step_cycle <= step_cycle + 4'd1;
    end
  end

  // Decode the operation of this cycle
  logic [1:0] op_unit;
  logic [3:0] op_read_a;
  logic [3:0] op_read_b;
  logic [3:0] op_write;
  logic       op_a_constant;
  logic       op_b_half;
  logic [1:0] lane;

  always_comb begin
    lane = step_cycle[1:0];
    op_unit = UNIT_MUL;
    op_read_a = '0;
    op_read_b = '0;
    op_write = '0;
    op_a_constant = 1'b0;
    op_b_half = 1'b0;
    case (step)
      STEP_PAIRS: begin
        op_unit = UNIT_ADD;
        op_read_a = {step_cycle[2:1], step_cycle[0], 1'b0};
        op_read_b = {step_cycle[2:1], step_cycle[0], 1'b1};
        op_write = {step_cycle[2:1], step_cycle[0], 1'b0};
      end
      STEP_HALVES: begin
        op_unit = UNIT_ADD;
        op_read_a = {lane, 2'd0};
        op_read_b = {lane, 2'd2};
        op_write = {lane, 2'd0};
      end
      STEP_SEED: begin
        op_unit = UNIT_SEED;
        op_read_a = {lane, 2'd0};
        op_write = {lane, 2'd1};
      end
      STEP_SY: begin
        op_read_a = {lane, 2'd0};
        op_read_b = {lane, 2'd1};
        op_write = {lane, 2'd2};
      end
      STEP_SYY: begin
        op_read_a = {lane, 2'd2};
        op_read_b = {lane, 2'd1};
        op_write = {lane, 2'd2};
      end
      STEP_CORRECT: begin
        op_unit = UNIT_ADD;
        op_a_constant = 1'b1;
        op_b_half = 1'b1;
        op_read_b = {lane, 2'd2};
        op_write = {lane, 2'd2};
      end
      STEP_UPDATE: begin
        op_read_a = {lane, 2'd1};
        op_read_b = {lane, 2'd2};
        op_write = {lane, 2'd1};
      end
      STEP_SELECT: begin
        op_unit = UNIT_SELECT;
        op_read_a = {lane, 2'd0};
        op_read_b = {lane, 2'd1};
        op_write = {lane, 2'd3};
      end
      STEP_GAMMA: begin
        op_read_a = {SUM_Q, 2'd3};
        op_read_b = {SUM_X, 2'd0};
        op_write = {SUM_X, 2'd1};
      end
      default: begin
      end
    endcase
  end

  // Register the decoded operation, which reads the register file a cycle later
  logic       issue_valid;
  logic [1:0] issue_unit;
  logic [3:0] issue_read_a;
  logic [3:0] issue_read_b;
  logic [3:0] issue_write;
  logic       issue_a_constant;
  logic       issue_b_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= finish_issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_unit <= op_unit;
    issue_read_a <= op_read_a;
    issue_read_b <= op_read_b;
    issue_write <= op_write;
    issue_a_constant <= op_a_constant;
    issue_b_half <= op_b_half;
  end

  // Hold the twelve accumulators and the values formed from them
  logic [31:0] sums [12];
  logic        write_valid;
  logic [3:0]  write_index;
  logic [31:0] write_data;

  // Read the register file. Only port A passes the adder's result of this cycle through,
  // which an accumulator needs when its key beats come four cycles apart.
  // The finishing steps are spaced so that they never read a result in the
  // cycle in which it is written.
  logic [3:0]  read_a_index;
  logic [3:0]  read_b_index;
  logic [31:0] read_a;
  logic [31:0] read_b;
  logic        add_done;

  assign read_a_index = sum_ready ? sum_tag : issue_read_a;
  assign read_b_index = issue_read_b;
  assign read_a = add_done && add_tag[FP32_ADD_LATENCY] == read_a_index ? add_result : sums[read_a_index];
  assign read_b = sums[read_b_index];

  // Halve by the exponent, which equals mul(0.5, t) bit for bit, then negate
  logic [31:0] half_b;
  logic [31:0] operand_a_next;
  logic [31:0] operand_b_next;

  always_comb begin
    if (read_b[30:23] == 8'hFF && read_b[22:0] != 23'd0) begin
      half_b = CANONICAL_NAN;
    end else if (read_b[30:23] == 8'hFF) begin
      half_b = read_b;
    end else if (read_b[30:24] == 7'd0) begin
      half_b = {read_b[31], 31'd0};
    end else begin
      half_b = {read_b[31], read_b[30:23] - 8'd1, read_b[22:0]};
    end
  end

  always_comb begin
    operand_a_next = issue_a_constant ? ONE_AND_HALF : read_a;
    operand_b_next = issue_b_half ? {~half_b[31], half_b[30:0]} : read_b;
    if (sum_ready) begin
      operand_a_next = read_a;
      operand_b_next = beat_sum;
    end
  end

  // Register the operands of both units
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_ff @(posedge clk) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
  end

  // Run the adder and the multiplier and track their results
  logic [31:0] add_result;
  logic [31:0] mul_result;

  dre_fp32_add u_add (
    .clk(clk),
    .a(operand_a),
    .b(operand_b),
    .sum(add_result)
  );

  dre_fp32_mul u_mul (
    .clk(clk),
    .a(operand_a),
    .b(operand_b),
    .product(mul_result)
  );

  logic [FP32_ADD_LATENCY:0] add_valid;
  logic [3:0]                add_tag [FP32_ADD_LATENCY+1];
  logic [FP32_MUL_LATENCY:0] mul_valid;
  logic [3:0]                mul_tag [FP32_MUL_LATENCY+1];
  logic                      seed_valid;
  logic                      select_valid;
  logic [3:0]                set_tag;
  logic                      issue_add;
  logic                      issue_mul;

  assign issue_add = sum_ready || (issue_valid && issue_unit == UNIT_ADD);
  assign add_done = add_valid[FP32_ADD_LATENCY];
  assign issue_mul = issue_valid && issue_unit == UNIT_MUL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= '0;
      mul_valid <= '0;
      seed_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      add_valid <= {add_valid[FP32_ADD_LATENCY-1:0], issue_add};
      mul_valid <= {mul_valid[FP32_MUL_LATENCY-1:0], issue_mul};
      seed_valid <= issue_valid && issue_unit == UNIT_SEED;
      select_valid <= issue_valid && issue_unit == UNIT_SELECT;
    end
  end

  always_ff @(posedge clk) begin
    add_tag[0] <= sum_ready ? sum_tag : issue_write;
    mul_tag[0] <= issue_write;
    set_tag <= issue_write;
    for (int i = 1; i <= FP32_ADD_LATENCY; i++) begin
      add_tag[i] <= add_tag[i-1];
    end
    for (int i = 1; i <= FP32_MUL_LATENCY; i++) begin
      mul_tag[i] <= mul_tag[i-1];
    end
  end

  // Form the seed and the special cases of the inverse square root
  logic [31:0] seed_result;
  logic [31:0] select_result;

  assign seed_result = INVSQRT_MAGIC - {1'b0, operand_a[31:1]};

  always_comb begin
    if (operand_a[30:0] == 31'd0 || operand_a == POSITIVE_INF) begin
      select_result = 32'd0;
    end else if (operand_a[30:23] == 8'hFF && operand_a[22:0] != 23'd0) begin
      select_result = CANONICAL_NAN;
    end else begin
      select_result = operand_b;
    end
  end

  // Write back one result a cycle
  always_comb begin
    write_valid = 1'b1;
    write_index = add_tag[FP32_ADD_LATENCY];
    write_data = add_result;
    if (mul_valid[FP32_MUL_LATENCY]) begin
      write_index = mul_tag[FP32_MUL_LATENCY];
      write_data = mul_result;
    end else if (seed_valid) begin
      write_index = set_tag;
      write_data = seed_result;
    end else if (select_valid) begin
      write_index = set_tag;
      write_data = select_result;
    end else if (!add_valid[FP32_ADD_LATENCY]) begin
      write_valid = 1'b0;
    end
  end

  for (genvar i = 0; i < 12; i++) begin : g_sum
    logic sum_clk;
    logic [31:0] value;

    dre_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n),
      .enable(clear || (write_valid && write_index == 4'(i))),
      .scan_en(scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      value <= clear ? 32'd0 : write_data;
    end

    assign sums[i] = value;
  end

  // Count the beats still in the tree
  logic [4:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 5'(issue) - 5'(sum_ready);
    end
  end

  // Report the results and activity
  assign busy = in_flight != 5'd0 || step != STEP_IDLE || issue_valid || add_valid != '0 || mul_valid != '0 || seed_valid || select_valid;
  assign rho_k = sums[{SUM_K, 2'd3}];
  assign rho_q = sums[{SUM_Q, 2'd3}];
  assign gamma = sums[{SUM_X, 2'd1}];

  // Check the schedule
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sum_ready && issue_valid)) else $error("norm engine: beat sum during the finishing steps");
      assert (!(add_valid[FP32_ADD_LATENCY] && (mul_valid[FP32_MUL_LATENCY] || seed_valid || select_valid))) else $error("norm engine: two results in one cycle");
      assert (!(issue && step != STEP_IDLE)) else $error("norm engine: beat issued while finishing");
      assert (!(issue_valid && !issue_a_constant && write_valid && !add_done && write_index == issue_read_a)) else $error("norm engine: port A read in its write cycle");
      assert (!(issue_valid && issue_unit != UNIT_SEED && write_valid && write_index == issue_read_b)) else $error("norm engine: port B read in its write cycle");
    end
  end

endmodule

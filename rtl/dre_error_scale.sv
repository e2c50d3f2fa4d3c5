// Error-and-scale unit

module dre_error_scale
  import dre_pkg::FP32_ADD_LATENCY;
  import dre_pkg::FP32_MUL_LATENCY;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,
  input  logic         scan_en,

  // Row sums from the reductions
  input  logic         row_valid,
  input  logic [5:0]   row_in,
  input  logic         slot_in,
  input  logic         parity_in,
  input  logic [31:0]  key_sum,
  input  logic [31:0]  query_sum,

  // Token data of the row's slot
  output logic         slot,
  input  logic [31:0]  beta,
  input  logic [31:0]  rho_k,
  input  logic [31:0]  rho_q,
  input  logic [31:0]  gamma,
  input  logic [63:0]  value_word,

  // Next correction, one word per four rows
  output logic         error_write,
  output logic [3:0]   error_index,
  output logic [63:0]  error_data,

  // Output, one word per four rows
  output logic         output_push,
  output logic [3:0]   output_index,
  output logic         output_parity,
  output logic [127:0] output_data,

  output logic         token_done
);

  // Schedule of one row, in cycles after its sums arrive
  localparam int MUL_TIME = FP32_MUL_LATENCY + 1;
  localparam int ADD_TIME = FP32_ADD_LATENCY + 1;
  localparam logic [4:0] TAKE_KEY = 5'd1;
  localparam logic [4:0] TAKE_SCALE = 5'd2;
  localparam logic [4:0] TAKE_QUERY = 5'd3;
  localparam logic [4:0] TAKE_DIFFERENCE = TAKE_KEY + 5'(MUL_TIME);
  localparam logic [4:0] KEEP_SCALE = TAKE_SCALE + 5'(MUL_TIME);
  localparam logic [4:0] KEEP_QUERY = TAKE_QUERY + 5'(MUL_TIME);
  localparam logic [4:0] TAKE_ERROR = TAKE_DIFFERENCE + 5'(ADD_TIME);
  localparam logic [4:0] KEEP_ERROR = TAKE_ERROR + 5'(MUL_TIME);
  localparam logic [4:0] ROUND_ERROR = KEEP_ERROR + 5'd1;
  localparam logic [4:0] TAKE_CORRECTION = ROUND_ERROR + 5'd1;
  localparam logic [4:0] TAKE_OUTPUT = TAKE_CORRECTION + 5'(MUL_TIME);
  localparam logic [4:0] OUTPUT_READY = TAKE_OUTPUT + 5'(ADD_TIME);

  // Gate the unit between rows
  logic busy;
  logic unit_clk;

  dre_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(row_valid || busy),
    .scan_en(scan_en),
    .gated_clk(unit_clk)
  );

  // Step through the row
  logic [4:0] step;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 5'd0;
    end else if (row_valid) begin
      busy <= 1'b1;
      step <= TAKE_KEY;
    end else if (busy) begin
      busy <= step != OUTPUT_READY;
      step <= step + 5'd1;
    end
  end

  // Take the row's sums and value
  logic [5:0]  row;
  logic        parity;
  logic [31:0] key_reg;
  logic [31:0] query_reg;
  logic [63:0] values;
  logic [31:0] value;

  always_ff @(posedge unit_clk) begin
    if (row_valid) begin
      row <= row_in;
      slot <= slot_in;
      parity <= parity_in;
      key_reg <= key_sum;
      query_reg <= query_sum;
      if (row_in[1:0] == 2'd0) begin
        values <= value_word;
      end
    end
  end

  assign value = {values[16*row[1:0] +: 16], 16'd0};

  // Shared multiplier and adder with registered operands
  logic [31:0] mul_a;
  logic [31:0] mul_b;
  logic [31:0] mul_out;
  logic [31:0] add_a;
  logic [31:0] add_b;
  logic [31:0] add_out;

  dre_fp32_mul u_mul (
    .clk(unit_clk),
    .a(mul_a),
    .b(mul_b),
    .product(mul_out)
  );

  dre_fp32_add u_add (
    .clk(unit_clk),
    .a(add_a),
    .b(add_b),
    .sum(add_out)
  );

  // Round the scaled error to BF16, keeping its low half for revision B
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *)
  logic [31:0] error_whole;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        round_low;
  logic        round_up;
  logic [15:0] error;
  logic [31:0] scale;
  logic [31:0] query_scaled;

  // The increment input stays on a kept tie cell because revision B drives it
  // from a round-to-nearest-even bit built from spare cells as a metal-only change.
  dre_tie_low u_round_tie (
    .low(round_low)
  );

  // Register the tie so that timing sees the increment input switch and sizes
  // the carry chain for the round-up bit that revision B connects in its place.
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      round_up <= 1'b0;
    end else begin
      round_up <= round_low;
    end
  end

  // Sequence the operations
  always_ff @(posedge unit_clk) begin
    case (step)
      TAKE_KEY: begin
        mul_a <= rho_k;
        mul_b <= key_reg;
      end
      TAKE_SCALE: begin
        mul_a <= beta;
        mul_b <= rho_k;
      end
      TAKE_QUERY: begin
        mul_a <= rho_q;
        mul_b <= query_reg;
      end
      TAKE_DIFFERENCE: begin
        add_a <= value;
        add_b <= {~mul_out[31], mul_out[30:0]};
      end
      KEEP_SCALE: begin
        scale <= mul_out;
      end
      KEEP_QUERY: begin
        query_scaled <= mul_out;
      end
      TAKE_ERROR: begin
        mul_a <= scale;
        mul_b <= add_out;
      end
      KEEP_ERROR: begin
        error_whole <= mul_out;
      end
      ROUND_ERROR: begin
        error <= error_whole[31:16] + {15'd0, round_up};
      end
      TAKE_CORRECTION: begin
        mul_a <= gamma;
        mul_b <= {error, 16'd0};
      end
      TAKE_OUTPUT: begin
        add_a <= query_scaled;
        add_b <= mul_out;
      end
      default: begin
      end
    endcase
  end

  // Collect four corrections and four outputs
  logic [47:0] error_words;
  logic [95:0] output_words;

  // Hold the first three rows of a group, since the fourth leaves directly
  always_ff @(posedge unit_clk) begin
    if (busy && step == TAKE_CORRECTION) begin
      case (row[1:0])
        2'd0: error_words[15:0] <= error;
        2'd1: error_words[31:16] <= error;
        2'd2: error_words[47:32] <= error;
        default: begin
        end
      endcase
    end
    if (busy && step == OUTPUT_READY) begin
      case (row[1:0])
        2'd0: output_words[31:0] <= add_out;
        2'd1: output_words[63:32] <= add_out;
        2'd2: output_words[95:64] <= add_out;
        default: begin
        end
      endcase
    end
  end

  assign error_write = busy && step == TAKE_CORRECTION && row[1:0] == 2'd3;
  assign error_index = row[5:2];
  assign error_data = {error, error_words};
  assign output_push = busy && step == OUTPUT_READY && row[1:0] == 2'd3;
  assign output_index = row[5:2];
  assign output_parity = parity;
  assign output_data = {add_out, output_words};
  assign token_done = busy && step == OUTPUT_READY && row == 6'd63;

  // Check that rows never overlap
  always_ff @(posedge unit_clk) begin
    if (rst_n && rst_pin_n && row_valid) begin
      assert (!busy) else $error("error-and-scale row started while busy");
    end
  end

endmodule

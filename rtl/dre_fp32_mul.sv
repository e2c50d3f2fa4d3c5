// FP32 multiplier

module dre_fp32_mul
  import dre_pkg::CANONICAL_NAN;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // Unpack, reading subnormals as zeros
  logic       a_zero;
  logic       b_zero;
  logic       a_special;
  logic       b_special;
  logic       a_nan;
  logic       b_nan;
  logic       nan;
  logic       inf;
  logic [23:0] a_sig;
  logic [23:0] b_sig;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'hFF;
  assign b_special = b[30:23] == 8'hFF;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[22:0] != 23'd0;
  assign nan = a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
  assign inf = a_special || b_special;
  assign a_sig = {1'b1, a[22:0]};
  assign b_sig = {1'b1, b[22:0]};

  // Stage 1: two partial products and the exponent sum
  logic [35:0] s1_low;
  logic [35:0] s1_high;
  logic [9:0]  s1_exp;
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;

  always_ff @(posedge clk) begin
    s1_low <= a_sig * b_sig[11:0];
    s1_high <= a_sig * b_sig[23:12];
    s1_exp <= 10'(a[30:23]) + 10'(b[30:23]);
    s1_sign <= a[31] ^ b[31];
    s1_nan <= nan;
    s1_inf <= inf;
    s1_zero <= a_zero || b_zero;
  end

  // Stage 2: full significand product
  logic [47:0] s2_product;
  logic [9:0]  s2_exp;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;

  always_ff @(posedge clk) begin
    s2_product <= {12'd0, s1_low} + {s1_high, 12'd0};
    s2_exp <= s1_exp;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_zero <= s1_zero;
  end

  // Normalize and round to nearest even
  logic        carry;
  logic [22:0] kept;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [23:0] rounded;
  logic signed [11:0] exponent;

  assign carry = s2_product[47];
  assign kept = carry ? s2_product[46:24] : s2_product[45:23];
  assign guard = carry ? s2_product[23] : s2_product[22];
  assign rest = carry ? |s2_product[22:0] : |s2_product[21:0];
  assign round_up = guard && (rest || kept[0]);

  // Round with a parallel incrementer
  logic [23:0] carries;

  always_comb begin
    carries[0] = round_up;
    for (int i = 1; i <= 23; i++) begin
      carries[i] = round_up && &(kept | ~23'((24'd1 << i) - 24'd1));
    end
  end

  assign rounded = {carries[23], kept ^ carries[22:0]};

  assign exponent = 12'(s2_exp) - 12'sd127 + 12'(carry) + 12'(rounded[23]);

  // Select the special cases
  logic [31:0] result;

  always_comb begin
    if (s2_nan) begin
      result = CANONICAL_NAN;
    end else if (s2_inf) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero) begin
      result = {s2_sign, 31'd0};
    end else if (exponent >= 12'sd255) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else if (exponent <= 12'sd0) begin
      result = {s2_sign, 31'd0};
    end else begin
      result = {s2_sign, exponent[7:0], rounded[22:0]};
    end
  end

  // Stage 3 register
  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule

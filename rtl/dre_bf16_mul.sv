// BF16 multiplier with an FP32 product

module dre_bf16_mul
  import dre_pkg::CANONICAL_NAN;
(
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // Unpack, reading subnormals as zeros
  logic a_zero;
  logic b_zero;
  logic a_special;
  logic b_special;
  logic nan;
  logic inf;
  logic zero;
  logic sign;

  assign a_zero = a[14:7] == 8'd0;
  assign b_zero = b[14:7] == 8'd0;
  assign a_special = a[14:7] == 8'hFF;
  assign b_special = b[14:7] == 8'hFF;
  assign nan = (a_special && a[6:0] != 7'd0) || (b_special && b[6:0] != 7'd0) || (a_special && b_zero) || (b_special && a_zero);
  assign inf = a_special || b_special;
  assign zero = a_zero || b_zero;
  assign sign = a[15] ^ b[15];

  // Multiply the significands exactly
  logic [15:0] significand;
  logic        carry;
  logic [14:0] fraction;
  logic signed [9:0] exponent;

  assign significand = {1'b1, a[6:0]} * {1'b1, b[6:0]};
  assign carry = significand[15];
  assign fraction = carry ? significand[14:0] : {significand[13:0], 1'b0};
  assign exponent = 10'(a[14:7]) + 10'(b[14:7]) - 10'sd127 + 10'(carry);

  // Select the special cases. The exact product leaves the low eight fraction bits clear,
  // so only the upper 24 bits are formed and registered.
  logic [31:8] result;

  always_comb begin
    if (nan) begin
      result = CANONICAL_NAN[31:8];
    end else if (inf) begin
      result = {sign, 8'hFF, 15'd0};
    end else if (zero) begin
      result = {sign, 23'd0};
    end else if (exponent >= 10'sd255) begin
      result = {sign, 8'hFF, 15'd0};
    end else if (exponent <= 10'sd0) begin
      result = {sign, 23'd0};
    end else begin
      result = {sign, exponent[7:0], fraction};
    end
  end

  logic [31:8] product_high;

  always_ff @(posedge clk) begin
    product_high <= result;
  end

  assign product = {product_high, 8'd0};

endmodule

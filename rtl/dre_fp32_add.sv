// FP32 adder

module dre_fp32_add
  import dre_pkg::CANONICAL_NAN;
(
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Unpack, reading subnormals as zeros
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic        a_zero;
  logic        b_zero;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic [30:0] a_mag;
  logic [30:0] b_mag;

  assign a_sign = a[31];
  assign b_sign = b[31];
  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign a_zero = a_exp == 8'd0;
  assign b_zero = b_exp == 8'd0;
  assign a_special = a_exp == 8'hFF;
  assign b_special = b_exp == 8'hFF;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[22:0] != 23'd0;
  assign a_mag = a_zero ? 31'd0 : a[30:0];
  assign b_mag = b_zero ? 31'd0 : b[30:0];

  // Order the operands by magnitude
  logic        a_big;
  logic [7:0]  big_exp;
  logic [7:0]  small_exp;
  logic [23:0] big_sig;
  logic [23:0] small_sig;
  logic        big_sign;
  logic [7:0]  shift;

  assign a_big = a_mag >= b_mag;
  assign big_exp = a_big ? a_exp : b_exp;
  assign small_exp = a_big ? b_exp : a_exp;
  assign big_sig = a_big ? {~a_zero, a_mag[22:0]} : {~b_zero, b_mag[22:0]};
  assign small_sig = a_big ? {~b_zero, b_mag[22:0]} : {~a_zero, a_mag[22:0]};
  assign big_sign = a_big ? a_sign : b_sign;
  assign shift = big_exp - small_exp;

  // Align the smaller significand with guard, round and sticky bits
  logic [26:0] small_wide;
  logic [26:0] small_shifted;
  logic [26:0] lost_mask;
  logic        sticky;
  logic [26:0] small_aligned;

  assign small_wide = {small_sig, 3'b000};
  assign small_shifted = shift > 8'd26 ? 27'd0 : small_wide >> shift;
  assign lost_mask = shift > 8'd26 ? {27{1'b1}} : ~({27{1'b1}} << shift);
  assign sticky = |(small_wide & lost_mask);
  assign small_aligned = {small_shifted[26:1], small_shifted[0] | sticky};

  // Stage 1 registers
  logic [23:0] s1_big_sig;
  logic [26:0] s1_small;
  logic [7:0]  s1_exp;
  logic        s1_sign;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_big_sig <= big_sig;
    s1_small <= small_aligned;
    s1_exp <= big_exp;
    s1_sign <= big_sign;
    s1_subtract <= a_sign ^ b_sign;
    s1_nan <= a_nan || b_nan || (a_special && b_special && a_sign != b_sign);
    s1_inf <= a_special || b_special;
    s1_inf_sign <= a_special ? a_sign : b_sign;
    s1_zero_sign <= a_zero && b_zero && a_sign && b_sign;
  end

  // Add or subtract the aligned significands
  logic [27:0] big_wide;
  logic [27:0] total;
  logic [4:0]  leading;

  assign big_wide = {1'b0, s1_big_sig, 3'b000};
  assign total = s1_subtract ? big_wide - {1'b0, s1_small} : big_wide + {1'b0, s1_small};

  always_comb begin
    leading = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (total[i]) begin
        leading = 5'(27 - i);
      end
    end
  end

  // Stage 2 registers
  logic [27:0] s2_total;
  logic [4:0]  s2_leading;
  logic [7:0]  s2_exp;
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_total <= total;
    s2_leading <= leading;
    s2_exp <= s1_exp;
    s2_sign <= s1_sign;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
  end

  // Normalize and round to nearest even
  logic [27:0] normal;
  logic [23:0] kept;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [23:0] rounded;
  logic signed [10:0] exponent;
  logic [22:0] fraction;

  assign normal = s2_total << s2_leading;
  assign kept = normal[27:4];
  assign guard = normal[3];
  assign rest = |normal[2:0];
  assign round_up = guard && (rest || kept[0]);
  assign rounded = {1'b0, kept[22:0]} + 24'(round_up);
  assign exponent = 11'(s2_exp) + 11'sd1 - 11'(s2_leading) + 11'(rounded[23]);
  assign fraction = rounded[22:0];

  // Select the special cases
  logic [31:0] result;

  always_comb begin
    if (s2_nan) begin
      result = CANONICAL_NAN;
    end else if (s2_inf) begin
      result = {s2_inf_sign, 8'hFF, 23'd0};
    end else if (!kept[23]) begin
      result = {s2_zero_sign, 31'd0};
    end else if (exponent >= 11'sd255) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else if (exponent <= 11'sd0) begin
      result = {s2_sign, 31'd0};
    end else begin
      result = {s2_sign, exponent[7:0], fraction};
    end
  end

  // Stage 3 register
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule

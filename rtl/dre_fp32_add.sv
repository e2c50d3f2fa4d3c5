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
  logic [23:0] a_sig;
  logic [23:0] b_sig;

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
  assign a_sig = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_sig = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // Order the operands by exponent alone, so that the shift is known early
  logic [8:0]  a_ahead;
  logic [7:0]  b_ahead;
  logic        a_first;
  logic [7:0]  shift;
  logic [23:0] big_sig;
  logic [23:0] small_sig;
  logic        swap;

  assign a_ahead = {1'b0, a_exp} - {1'b0, b_exp};
  assign b_ahead = b_exp - a_exp;
  assign a_first = !a_ahead[8];
  assign shift = a_first ? a_ahead[7:0] : b_ahead;
  assign big_sig = a_first ? a_sig : b_sig;
  assign small_sig = a_first ? b_sig : a_sig;

  // With equal exponents and no shift, swap the operands when the second is larger
  assign swap = a_exp == b_exp && b_sig > a_sig;

  // Align the second significand with guard, round and sticky bits
  logic [26:0] small_wide;
  logic [26:0] small_shifted;
  logic [26:0] lost_mask;
  logic        sticky;

  assign small_wide = {small_sig, 3'b000};
  assign small_shifted = shift > 8'd26 ? 27'd0 : small_wide >> shift;
  assign lost_mask = shift > 8'd26 ? {27{1'b1}} : ~({27{1'b1}} << shift);
  assign sticky = |(small_wide & lost_mask);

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
    s1_big_sig <= swap ? small_sig : big_sig;
    s1_small <= swap ? {big_sig, 3'b000} : {small_shifted[26:1], small_shifted[0] | sticky};
    s1_exp <= a_first ? a_exp : b_exp;
    s1_sign <= a_first && !swap ? a_sign : b_sign;
    s1_subtract <= a_sign != b_sign;
    s1_nan <= a_nan || b_nan || (a_special && b_special && a_sign != b_sign);
    s1_inf <= a_special || b_special;
    s1_inf_sign <= a_special ? a_sign : b_sign;
    s1_zero_sign <= a_zero && b_zero && a_sign && b_sign;
  end

  // Subtract the smaller magnitude or add
  logic [27:0] first;
  logic [27:0] second;
  logic [27:0] total;
  logic [4:0]  leading;

  assign first = {1'b0, s1_big_sig, 3'b000};
  assign second = {1'b0, s1_small};
  assign total = s1_subtract ? first - second : first + second;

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

  // Normalize
  logic [27:0] normal;
  logic [22:0] kept;
  logic        round_up;

  assign normal = s2_total << s2_leading;
  assign kept = normal[26:4];
  assign round_up = normal[3] && (|normal[2:0] || normal[4]);

  // Round to nearest even with a parallel incrementer
  logic [23:0] carries;
  logic [22:0] fraction;

  always_comb begin
    carries[0] = round_up;
    for (int i = 1; i <= 23; i++) begin
      carries[i] = round_up && &(kept | ~23'((24'd1 << i) - 24'd1));
    end
  end

  assign fraction = kept ^ carries[22:0];

  // Form the exponent for both carries beside the rounding
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_up;
  logic              carry;
  logic              overflow;
  logic              underflow;

  assign exponent = 10'(s2_exp) + 10'sd1 - 10'(s2_leading);
  assign exponent_up = exponent + 10'sd1;
  assign carry = carries[23];
  assign overflow = carry ? exponent_up >= 10'sd255 : exponent >= 10'sd255;
  assign underflow = carry ? exponent_up <= 10'sd0 : exponent <= 10'sd0;

  // Select the special cases
  logic [31:0] result;

  always_comb begin
    if (s2_nan) begin
      result = CANONICAL_NAN;
    end else if (s2_inf) begin
      result = {s2_inf_sign, 8'hFF, 23'd0};
    end else if (!normal[27]) begin
      result = {s2_zero_sign, 31'd0};
    end else if (overflow) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {s2_sign, 31'd0};
    end else begin
      result = {s2_sign, carry ? exponent_up[7:0] : exponent[7:0], fraction};
    end
  end

  // Stage 3 register
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule

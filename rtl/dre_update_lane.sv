// Update lane

module dre_update_lane
  import dre_pkg::FP32_ADD_LATENCY;
(
  input  logic        clk,
  input  logic        apply,
  input  logic [31:0] state,
  input  logic [15:0] correction,
  input  logic [15:0] key,
  output logic [31:0] updated
);

  // Form the rank-one term
  logic [31:0] term;

  dre_bf16_mul u_mul (
    .clk(clk),
    .a(correction),
    .b(key),
    .product(term)
  );

  // Carry the element and the apply flag beside the arithmetic
  logic [31:0] state_delay [FP32_ADD_LATENCY + 1];
  logic        apply_delay [FP32_ADD_LATENCY + 1];

  always_ff @(posedge clk) begin
    state_delay[0] <= state;
    apply_delay[0] <= apply;
    for (int i = 1; i <= FP32_ADD_LATENCY; i++) begin
      state_delay[i] <= state_delay[i - 1];
      apply_delay[i] <= apply_delay[i - 1];
    end
  end

  // Add the term to the element
  logic [31:0] sum;

  dre_fp32_add u_add (
    .clk(clk),
    .a(state_delay[0]),
    .b(term),
    .sum(sum)
  );

  // Write back the element bit for bit when no correction is pending
  assign updated = apply_delay[FP32_ADD_LATENCY] ? sum : state_delay[FP32_ADD_LATENCY];

endmodule

// Reset synchroniser

module dre_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [STAGES-1:0] held;
  logic [STAGES-1:0] held_n;
  logic [STAGES-1:0] shifted;

  // Shift in the raw reset level, and clear every stage as soon as it falls.
  // These flops have no scan twin and stay off the chains.
  assign shifted = STAGES'({held, raw_rst_n});

  DFFASRHQNx1_ASAP7_75t_L stages [STAGES-1:0] (
    .CLK(clk),
    .D(shifted),
    .RESETN(raw_rst_n),
    .SETN(1'b1),
    .QN(held_n)
  );

  assign held = ~held_n;

  // Hold the reset inactive while shifting
  assign rst_n = held[STAGES-1] | scan_mode;

endmodule

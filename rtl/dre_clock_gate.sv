// Clock gate

module dre_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Hold the gate open during reset so that gated flops see it
  logic open;

  assign open = enable || !rst_n;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(open),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule

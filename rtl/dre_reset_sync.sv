// Reset synchroniser

module dre_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [2:0] stages;

  // Shift in the raw reset level
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], raw_rst_n};
  end

  // Hold the reset inactive while shifting
  assign rst_n = stages[2] | scan_mode;

endmodule

// Flop with asynchronous set and reset, behavioural

module DFFASRHQNx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state;

  // Load on the clock, or take the set or reset as it falls
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  // Drive the output from the set and reset levels too, because a reset that
  // is low from time zero makes no edge. Set wins, as in the Liberty model.
  assign QN = !SETN ? 1'b0 : !RESETN ? 1'b1 : !state;

endmodule

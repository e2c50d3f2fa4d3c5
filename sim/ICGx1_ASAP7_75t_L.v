// Integrated clock gate cell, behavioural

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  // Pass the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule

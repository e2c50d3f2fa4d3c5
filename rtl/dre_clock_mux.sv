// Clock mux

module dre_clock_mux (
  input  logic select,
  input  logic clock0,
  input  logic clock1,
  output logic clock
);

  // The clock passes through one AO22 cell, so the mux is a single known
  // cell for the clock tree. The select is static in each mode.
  logic select_n;

  INVx1_ASAP7_75t_L u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(select),
    .A2(clock1),
    .B1(select_n),
    .B2(clock0),
    .Y(clock)
  );

endmodule

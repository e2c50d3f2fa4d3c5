// Kept tie-low cell

module dre_tie_low (
  output logic low
);

  (* keep *)
  TIELOx1_ASAP7_75t_L u_tie (
    .L(low)
  );

endmodule

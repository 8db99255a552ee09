// Test clock mux at a clock root
`default_nettype none

module gbb_clkmux (
  input  wire a0,
  input  wire a1,
  input  wire s,
  output wire y
);

  sg13g2_mux2_2 u_cell (
    .X(y),
    .A0(a0),
    .A1(a1),
    .S(s)
  );

endmodule

`default_nettype wire

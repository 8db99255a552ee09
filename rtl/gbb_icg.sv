// Clock gate on the kit latch cell
`default_nettype none

module gbb_icg (
  input  wire clk,
  input  wire en,
  input  wire test_en,
  output wire gclk
);

  sg13g2_slgcp_1 u_cell (
    .GCLK(gclk),
    .GATE(en),
    .CLK(clk),
    .SCE(test_en)
  );

endmodule

`default_nettype wire

// RM_IHPSG13_1P_512x16_c2_bm_bist with a station register on the read data
`default_nettype none

module gbb_sram_1p512x16 (
  input  wire        clk,
  input  wire        en,
  input  wire        we,
  input  wire [8:0]  addr,
  input  wire [15:0] wdata,
  output logic [15:0] rdata
);

  logic [15:0] macro_rdata;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(we),
    .A_REN(en & ~we),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_rdata),
    .A_BM({16{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({9{1'b0}}),
    .A_BIST_DIN({16{1'b0}}),
    .A_BIST_BM({16{1'b0}})
  );

  // Station register
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule

`default_nettype wire

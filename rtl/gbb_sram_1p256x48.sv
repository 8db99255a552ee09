// RM_IHPSG13_1P_256x48_c2_bm_bist with a station register on the read data
`default_nettype none

module gbb_sram_1p256x48 (
  input  wire        clk,
  input  wire        en,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [47:0] wdata,
  output logic [47:0] rdata
);

  logic [47:0] macro_rdata;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(en),
    .A_WEN(we),
    .A_REN(en & ~we),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_rdata),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({8{1'b0}}),
    .A_BIST_DIN({48{1'b0}}),
    .A_BIST_BM({48{1'b0}})
  );

  // Station register
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule

`default_nettype wire

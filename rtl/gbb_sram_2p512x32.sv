// RM_IHPSG13_2P_512x32_c2_bm_bist with a station register on the read data
`default_nettype none

module gbb_sram_2p512x32 (
  input  wire        wclk,
  input  wire        wen,
  input  wire [8:0]  waddr,
  input  wire [31:0] wdata,
  input  wire        rclk,
  input  wire        ren,
  input  wire [8:0]  raddr,
  output logic [31:0] rdata
);

  logic [31:0] macro_rdata;
  logic [31:0] unused_port_a_data;

  // Port A writes, port B reads
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(wclk),
    .A_MEN(wen),
    .A_WEN(wen),
    .A_REN(1'b0),
    .A_ADDR(waddr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(unused_port_a_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({9{1'b0}}),
    .A_BIST_DIN({32{1'b0}}),
    .A_BIST_BM({32{1'b0}}),
    .B_CLK(rclk),
    .B_MEN(ren),
    .B_WEN(1'b0),
    .B_REN(ren),
    .B_ADDR(raddr),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(macro_rdata),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR({9{1'b0}}),
    .B_BIST_DIN({32{1'b0}}),
    .B_BIST_BM({32{1'b0}})
  );

  // Station register
  always_ff @(posedge rclk) begin
    rdata <= macro_rdata;
  end

endmodule

`default_nettype wire

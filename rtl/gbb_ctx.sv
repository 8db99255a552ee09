// CTX port arbiter, engine first, then loop, then host writes
`default_nettype none

module gbb_ctx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        eng_req,
  input  logic        eng_we,
  input  logic [7:0]  eng_addr,
  input  logic [63:0] eng_wdata,
  output logic        eng_rvalid,
  output logic [63:0] eng_rdata,

  input  logic        lp_req,
  input  logic        lp_we,
  input  logic [7:0]  lp_addr,
  input  logic [63:0] lp_wdata,
  output logic        lp_gnt,
  output logic        lp_rvalid,
  output logic [63:0] lp_rdata,

  input  logic        hw_req,
  input  logic [7:0]  hw_addr,
  input  logic [63:0] hw_wdata,
  output logic        hw_gnt,

  output logic        ctx_en,
  output logic        ctx_we,
  output logic [7:0]  ctx_addr,
  output logic [63:0] ctx_wdata,
  input  logic [63:0] ctx_rdata
);

  logic [2:0] eng_read_pipe;
  logic [2:0] lp_read_pipe;

  // Grants
  assign lp_gnt = lp_req & ~eng_req;
  assign hw_gnt = hw_req & ~eng_req & ~lp_req;

  // Memory request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_en <= 1'b0;
      ctx_we <= 1'b0;
      ctx_addr <= 8'd0;
    end else begin
      ctx_en <= eng_req | lp_req | hw_req;
      if (eng_req) begin
        ctx_we <= eng_we;
        ctx_addr <= eng_addr;
      end else if (lp_req) begin
        ctx_we <= lp_we;
        ctx_addr <= lp_addr;
      end else if (hw_req) begin
        ctx_we <= 1'b1;
        ctx_addr <= hw_addr;
      end else begin
        ctx_we <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (eng_req) begin
      ctx_wdata <= eng_wdata;
    end else if (lp_req) begin
      ctx_wdata <= lp_wdata;
    end else if (hw_req) begin
      ctx_wdata <= hw_wdata;
    end
  end

  // Read return
  // The station register in the wrapper holds the word two edges after our request
  // register, so each read is tracked for three edges counting the request itself.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eng_read_pipe <= 3'b000;
      lp_read_pipe <= 3'b000;
    end else begin
      eng_read_pipe <= {eng_read_pipe[1:0], eng_req & ~eng_we};
      lp_read_pipe <= {lp_read_pipe[1:0], lp_gnt & ~lp_we};
    end
  end

  assign eng_rvalid = eng_read_pipe[2];
  assign eng_rdata = ctx_rdata;
  assign lp_rvalid = lp_read_pipe[2];
  assign lp_rdata = ctx_rdata;

endmodule

`default_nettype wire

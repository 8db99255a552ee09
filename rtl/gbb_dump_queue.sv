// Dump queue shared by the loop and the fit
//
// Dumps of active channels are kept in dump order, and the loop and the fit each take them
// at their own pace through a read pointer of their own. An entry is free again once both
// have taken it.
`default_nettype none

module gbb_dump_queue (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [15:0] ch_active,
  input  wire        dump_valid,
  input  wire [3:0]  dump_chan,
  input  wire        dump_bank,
  output wire        pushed,

  output wire        loop_waiting,
  output wire [4:0]  loop_head,
  input  wire        loop_pop,

  output wire        fit_waiting,
  output wire [4:0]  fit_head,
  input  wire        fit_pop
);

  logic [4:0] entries [16];
  logic [4:0] write_ptr;
  logic [4:0] loop_ptr;
  logic [4:0] fit_ptr;
  logic [4:0] loop_count;
  logic [4:0] fit_count;
  logic       full;

  assign loop_count = write_ptr - loop_ptr;
  assign fit_count = write_ptr - fit_ptr;
  assign full = loop_count[4] | fit_count[4];
  assign pushed = dump_valid & ch_active[dump_chan] & ~full;

  assign loop_waiting = loop_count != 5'd0;
  assign loop_head = entries[loop_ptr[3:0]];
  assign fit_waiting = fit_count != 5'd0;
  assign fit_head = entries[fit_ptr[3:0]];

  always_ff @(posedge clk) begin
    if (pushed) begin
      entries[write_ptr[3:0]] <= {dump_chan, dump_bank};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      loop_ptr <= 5'd0;
      fit_ptr <= 5'd0;
    end else begin
      if (pushed) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (loop_pop) begin
        loop_ptr <= loop_ptr + 5'd1;
      end
      if (fit_pop) begin
        fit_ptr <= fit_ptr + 5'd1;
      end
    end
  end

  // Every channel dumps at most once an epoch and both readers finish within one, so the
  // queue never holds more than 16
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (gbb_pkg::functional_checks && dump_valid && ch_active[dump_chan] && full) begin
      $error("gbb_dump_queue: dump lost on a full queue");
    end
  end
`endif

endmodule

`default_nettype wire

// Status counters and the snapshot responder
`default_nettype none

module gbb_status (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          status_clear,

  input  wire  [45:0]  tmark_stamp,
  input  wire  [7:0]   tmark_count,
  input  wire  [3:0]   mon_lat_l1,
  input  wire  [3:0]   mon_lat_l5,
  input  wire  [12:0]  mon_fit_window,
  input  wire  [12:0]  mon_record_window,
  input  wire  [12:0]  mon_blk_cycles,
  input  wire          mon_blk_done,
  input  wire          mon_overrun,
  input  wire          fifo_drop,
  input  wire          refused,
  input  wire          if_ready,
  input  wire  [15:0]  ch_active,
  input  wire  [45:0]  block_time,

  input  wire          status_request,
  output logic         status_ack,
  output logic [195:0] status_word
);

  logic [12:0] block_cycles;
  logic [7:0]  overrun_count;
  logic [7:0]  fifo_drop_count;
  logic [7:0]  refused_count;
  logic        request_sync;

  // Worst block time and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cycles <= 13'd0;
      overrun_count <= 8'd0;
      fifo_drop_count <= 8'd0;
      refused_count <= 8'd0;
    end else if (status_clear) begin
      block_cycles <= 13'd0;
      overrun_count <= 8'd0;
      fifo_drop_count <= 8'd0;
      refused_count <= 8'd0;
    end else begin
      if (mon_blk_done && mon_blk_cycles > block_cycles) begin
        block_cycles <= mon_blk_cycles;
      end
      if (mon_overrun && overrun_count != 8'hff) begin
        overrun_count <= overrun_count + 8'd1;
      end
      if (fifo_drop && fifo_drop_count != 8'hff) begin
        fifo_drop_count <= fifo_drop_count + 8'd1;
      end
      if (refused && refused_count != 8'hff) begin
        refused_count <= refused_count + 8'd1;
      end
    end
  end

  // Snapshot responder
  // The framing count lives in the ring domain, so bits 132 to 125 of the status word are
  // left out here and the upper fields sit 8 bits lower. The sequence count is kept in the
  // snapshot itself.
  gbb_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_request),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
      status_word <= 196'd0;
    end else if (request_sync != status_ack) begin
      status_ack <= request_sync;
      status_word <= {
        status_word[195:188] + 8'd1,
        block_time,
        ch_active,
        if_ready,
        refused_count,
        fifo_drop_count,
        overrun_count,
        block_cycles,
        mon_record_window,
        mon_fit_window,
        mon_lat_l5,
        mon_lat_l1,
        tmark_count,
        tmark_stamp
      };
    end
  end

endmodule

`default_nettype wire

// Core side of the IF crossings
//
// The half and time-mark toggles from the capture unit are synchronized here, and each
// change takes the held data beside it. Every IF event is ignored while our copy of if_ready
// is 0. The IF settings go the other way as a toggle, sent at every accepted latch and again
// when if_ready rises, beside the configuration word's own fields. A time set travels as a
// change of time_id.
`default_nettype none

module gbb_if_link (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         if_ready,
  input  wire         half_toggle,
  input  wire         half_index,
  input  wire  [45:0] half_time,
  input  wire         tmark_toggle,
  input  wire  [45:0] tmark_time,

  output logic        if_ready_sync,
  output wire         blk_event,
  output logic        blk_start,
  output logic        blk_half,
  output logic [45:0] blk_time,
  output logic [45:0] tmark_stamp,
  output logic [7:0]  tmark_count,

  input  wire         config_loaded,
  input  wire         time_set_go,
  input  wire         pps_enable,
  input  wire  [25:0] pps_offset,
  input  wire  [25:0] time_set_sample,
  input  wire  [19:0] time_set_seconds,

  output logic        settings_toggle,
  output wire         settings_pps_enable,
  output wire  [25:0] settings_pps_offset,
  output logic        settings_time_id,
  output wire  [25:0] settings_time_sample,
  output wire  [19:0] settings_time_seconds
);

  logic half_sync;
  logic half_seen;
  logic tmark_sync;
  logic tmark_seen;
  logic ready_seen;

  // Synchronizers
  gbb_sync u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(if_ready),
    .q(if_ready_sync)
  );

  gbb_sync u_half_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(half_toggle),
    .q(half_sync)
  );

  gbb_sync u_tmark_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tmark_toggle),
    .q(tmark_sync)
  );

  assign blk_event = if_ready_sync & (half_sync != half_seen);

  wire tmark_event = if_ready_sync & (tmark_sync != tmark_seen);

  // Block start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_seen <= 1'b0;
      blk_start <= 1'b0;
      blk_half <= 1'b0;
      blk_time <= 46'd0;
    end else begin
      half_seen <= half_sync;
      blk_start <= blk_event;
      if (blk_event) begin
        blk_half <= half_index;
        blk_time <= half_time;
      end
    end
  end

  // Time mark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmark_seen <= 1'b0;
      tmark_stamp <= 46'd0;
      tmark_count <= 8'd0;
    end else begin
      tmark_seen <= tmark_sync;
      if (tmark_event) begin
        tmark_stamp <= tmark_time;
        tmark_count <= tmark_count + 8'd1;
      end
    end
  end

  // IF settings sender
  // The held data is the configuration word itself, which changes only at an accepted
  // latch, at least one ring transfer apart, and the toggle follows it by a cycle. The
  // resend at the if_ready rise therefore carries the same values and cannot tear a capture.
  wire ready_rise = if_ready_sync & ~ready_seen;
  wire settings_send = config_loaded | ready_rise;

  assign settings_pps_enable = pps_enable;
  assign settings_pps_offset = pps_offset;
  assign settings_time_sample = time_set_sample;
  assign settings_time_seconds = time_set_seconds;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      settings_toggle <= 1'b0;
      settings_time_id <= 1'b0;
    end else begin
      ready_seen <= if_ready_sync;
      if (settings_send) begin
        settings_toggle <= ~settings_toggle;
      end
      if (time_set_go) begin
        settings_time_id <= ~settings_time_id;
      end
    end
  end

endmodule

`default_nettype wire

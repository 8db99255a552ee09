// IF capture unit
//
// The pad register takes one sample per if_clk edge, and the receiver time base gives the
// index of the sample now in that register. Samples are packed eight to a word and written
// to both sample buffers through port A, half 0 then half 1. A completed half flips the half
// toggle towards the core with its index and start time held beside it. The same domain
// drives PPS at the set offset, stamps time marks and receives the settings from the core.
`default_nettype none

module gbb_capture (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         unit_rst_n,

  input  wire  [7:0]  if_data,
  input  wire         tmark,
  output logic        pps,
  output logic        if_ready,

  input  wire         settings_toggle,
  input  wire         settings_pps_enable,
  input  wire  [25:0] settings_pps_offset,
  input  wire         settings_time_id,
  input  wire  [25:0] settings_time_sample,
  input  wire  [19:0] settings_time_seconds,

  output logic        sb_wen,
  output logic [8:0]  sb_waddr,
  output logic [31:0] sb1_wdata,
  output logic [31:0] sb5_wdata,

  output logic        half_toggle,
  output logic        half_index,
  output logic [45:0] half_time,

  output logic        tmark_toggle,
  output logic [45:0] tmark_time
);

  localparam logic [25:0] LAST_SAMPLE = 26'd39_999_999;
  localparam logic [19:0] LAST_SECOND = 20'd604_799;
  localparam logic [21:0] PPS_LAST = 22'd3_999_999;

  logic [7:0]  pad_data;
  logic [25:0] sample;
  logic [19:0] seconds;
  logic [11:0] position;
  logic [45:0] start_time;

  // Pad register and ready flags
  // Capture starts with the sample taken at the second edge after the reset, one edge after
  // pad_valid, so that a time set still pending is already loaded for that first sample.
  logic pad_valid;

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      pad_data <= 8'd0;
      pad_valid <= 1'b0;
      if_ready <= 1'b0;
    end else begin
      pad_data <= if_data;
      pad_valid <= 1'b1;
      if_ready <= pad_valid;
    end
  end

  // Settings receiver
  // It runs on rst_n alone, so settings sent while capture_run is 0 are kept. The time set
  // is taken only with a new time_id, because the core sends the current configuration
  // word, which may hold later values that no time set asked for.
  logic        settings_sync;
  logic        settings_event;
  logic        settings_seen;
  logic        pps_enable;
  logic [25:0] pps_offset;
  logic        time_id_seen;
  logic        time_set_pending;
  logic [25:0] time_set_sample;
  logic [19:0] time_set_seconds;

  gbb_sync u_settings_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(settings_toggle),
    .q(settings_sync)
  );

  assign settings_event = settings_sync != settings_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_seen <= 1'b0;
      pps_enable <= 1'b0;
      pps_offset <= 26'd0;
      time_id_seen <= 1'b0;
    end else if (settings_event) begin
      settings_seen <= settings_sync;
      pps_enable <= settings_pps_enable;
      pps_offset <= settings_pps_offset;
      time_id_seen <= settings_time_id;
    end
  end

  // Pending time set
  // Every new time_id sets the flag, and only a load of the time base clears it, so of
  // several sets sent while the unit is in reset the last one loads. A set that arrives in
  // the cycle of a load stays pending for the next sample.
  wire time_set_load = time_set_pending & pad_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_set_pending <= 1'b0;
      time_set_sample <= 26'd0;
      time_set_seconds <= 20'd0;
    end else if (settings_event && settings_time_id != time_id_seen) begin
      time_set_pending <= 1'b1;
      time_set_sample <= settings_time_sample;
      time_set_seconds <= settings_time_seconds;
    end else if (time_set_load) begin
      time_set_pending <= 1'b0;
    end
  end

  // Receiver time base
  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      sample <= 26'd0;
      seconds <= 20'd0;
    end else if (time_set_load) begin
      sample <= time_set_sample;
      seconds <= time_set_seconds;
    end else if (if_ready) begin
      if (sample >= LAST_SAMPLE) begin
        sample <= 26'd0;
        seconds <= (seconds >= LAST_SECOND) ? 20'd0 : seconds + 20'd1;
      end else begin
        sample <= sample + 26'd1;
      end
    end
  end

  // PPS
  logic [21:0] pps_remaining;

  wire pps_begin = if_ready & (sample == pps_offset);

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      pps <= 1'b0;
      pps_remaining <= 22'd0;
    end else if (!pps_enable) begin
      pps <= 1'b0;
      pps_remaining <= 22'd0;
    end else if (pps_begin) begin
      pps <= 1'b1;
      pps_remaining <= PPS_LAST;
    end else if (pps) begin
      if (pps_remaining == 22'd0) begin
        pps <= 1'b0;
      end else begin
        pps_remaining <= pps_remaining - 22'd1;
      end
    end
  end

  // Sample packing, sample 0 ends up in bits [3:0]
  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      position <= 12'd0;
      sb_wen <= 1'b0;
      sb_waddr <= 9'd0;
    end else if (if_ready) begin
      position <= position + 12'd1;
      sb_wen <= position[2:0] == 3'd7;
      sb_waddr <= position[11:3];
    end else begin
      sb_wen <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (if_ready) begin
      sb1_wdata <= {pad_data[7:4], sb1_wdata[31:4]};
      sb5_wdata <= {pad_data[3:0], sb5_wdata[31:4]};
    end
  end

  // Half start time
  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      start_time <= 46'd0;
    end else if (if_ready && position[10:0] == 11'd0) begin
      start_time <= {seconds, sample};
    end
  end

  // Half toggle with held index and time
  // The toggle flips at the edge that writes the last word of the half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_toggle <= 1'b0;
      half_index <= 1'b0;
      half_time <= 46'd0;
    end else if (sb_wen && sb_waddr[7:0] == 8'hff) begin
      half_toggle <= ~half_toggle;
      half_index <= sb_waddr[8];
      half_time <= start_time;
    end
  end

  // Time mark stamp
  logic tmark_sync;
  logic tmark_previous;

  gbb_sync u_tmark_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tmark),
    .q(tmark_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmark_previous <= 1'b0;
      tmark_toggle <= 1'b0;
      tmark_time <= 46'd0;
    end else begin
      tmark_previous <= tmark_sync;
      if (if_ready && tmark_sync && !tmark_previous) begin
        tmark_toggle <= ~tmark_toggle;
        tmark_time <= {seconds, sample};
      end
    end
  end

endmodule

`default_nettype wire

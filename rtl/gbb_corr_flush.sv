// Flush queue of the correlator, two closing sums streamed one tap per cycle
//
// A capture is written whole into the free entry, and the entries are sent in turn as
// TAPS flush words without back-pressure. Two entries cover the worst case of an epoch in
// the last word of a slot, the end-of-slot flush right behind it, and an epoch in the
// first word of the next slot, because slots are at least 256 + TAPS + 1 cycles apart.
`default_nettype none

module gbb_corr_flush
  import gbb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  input  logic               capture_valid,
  input  logic [3:0]         capture_chan,
  input  logic               capture_bank,
  input  logic               capture_first,
  input  logic               capture_epoch,
  input  logic [TAPS*16-1:0] capture_i,
  input  logic [TAPS*16-1:0] capture_q,

  output logic               fl_valid,
  output logic [3:0]         fl_chan,
  output logic [3:0]         fl_tap,
  output logic               fl_bank,
  output logic               fl_first,
  output logic               fl_epoch,
  output logic               fl_last,
  output logic [23:0]        fl_i,
  output logic [23:0]        fl_q,

  output logic               empty
);

  localparam logic [3:0] LAST_TAP = 4'(TAPS - 1);

  logic [1:0]         entry_valid;
  logic [3:0]         entry_chan [2];
  logic [1:0]         entry_bank;
  logic [1:0]         entry_first;
  logic [1:0]         entry_epoch;
  logic [TAPS*16-1:0] entry0_i;
  logic [TAPS*16-1:0] entry0_q;
  logic [TAPS*16-1:0] entry1_i;
  logic [TAPS*16-1:0] entry1_q;
  logic               write_ptr;
  logic               read_ptr;
  logic [3:0]         tap;
  logic               entry0_clk;
  logic               entry1_clk;
  logic               head_valid;
  logic               head_done;
  logic signed [15:0] head_i;
  logic signed [15:0] head_q;

  assign head_valid = entry_valid[read_ptr];
  assign head_done = head_valid & (tap == LAST_TAP);
  assign empty = ~|entry_valid;

  // Entry data, clock gated per entry
  gbb_icg u_icg_entry0 (
    .clk(clk),
    .en(capture_valid & ~write_ptr),
    .test_en(test_en),
    .gclk(entry0_clk)
  );

  gbb_icg u_icg_entry1 (
    .clk(clk),
    .en(capture_valid & write_ptr),
    .test_en(test_en),
    .gclk(entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_i <= capture_i;
    entry0_q <= capture_q;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_i <= capture_i;
    entry1_q <= capture_q;
  end

  // Entry control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      entry_bank <= 2'b00;
      entry_first <= 2'b00;
      entry_epoch <= 2'b00;
      entry_chan[0] <= 4'd0;
      entry_chan[1] <= 4'd0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      tap <= 4'd0;
    end else begin
      if (head_valid) begin
        tap <= head_done ? 4'd0 : tap + 4'd1;
      end

      if (head_done) begin
        entry_valid[read_ptr] <= 1'b0;
        read_ptr <= ~read_ptr;
      end

      if (capture_valid) begin
        entry_valid[write_ptr] <= 1'b1;
        entry_chan[write_ptr] <= capture_chan;
        entry_bank[write_ptr] <= capture_bank;
        entry_first[write_ptr] <= capture_first;
        entry_epoch[write_ptr] <= capture_epoch;
        write_ptr <= ~write_ptr;
      end
    end
  end

  // Head word
  assign head_i = read_ptr ? entry1_i[16*tap +: 16] : entry0_i[16*tap +: 16];
  assign head_q = read_ptr ? entry1_q[16*tap +: 16] : entry0_q[16*tap +: 16];

  // Flush port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fl_valid <= 1'b0;
      fl_chan <= 4'd0;
      fl_tap <= 4'd0;
      fl_bank <= 1'b0;
      fl_first <= 1'b0;
      fl_epoch <= 1'b0;
      fl_last <= 1'b0;
    end else begin
      fl_valid <= head_valid;
      fl_chan <= entry_chan[read_ptr];
      fl_tap <= tap;
      fl_bank <= entry_bank[read_ptr];
      fl_first <= entry_first[read_ptr];
      fl_epoch <= entry_epoch[read_ptr];
      fl_last <= head_done;
    end
  end

  always_ff @(posedge clk) begin
    fl_i <= 24'(head_i);
    fl_q <= 24'(head_q);
  end

endmodule

`default_nettype wire

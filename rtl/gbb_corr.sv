// Correlator engine partition
//
// On each accepted blk_start the engine runs sixteen channel slots of SLOT_CYCLES cycles,
// reading the 256 words of the buffer half for an active channel while the next channel's
// context is fetched from CTX. The NCO state travels with the read address, and the
// samples meet it at E3 and reach the tap accumulators at E7. Closing sums leave through
// the flush queue, an epoch also sends a snapshot and flips the channel's bank, and the
// NCO state is written back to CTX at the end of the slot.
`default_nettype none

module gbb_corr
  import gbb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out,

  input  logic        blk_start,
  input  logic        blk_half,
  input  logic [45:0] blk_time,
  input  logic [15:0] ch_enable,

  output logic        sb1_ren,
  output logic        sb5_ren,
  output logic [8:0]  sb1_addr,
  output logic [8:0]  sb5_addr,
  input  logic [31:0] sb1_data,
  input  logic [31:0] sb5_data,

  output logic        ctx_req,
  output logic        ctx_we,
  output logic [7:0]  ctx_addr,
  output logic [63:0] ctx_wdata,
  input  logic        ctx_rvalid,
  input  logic [63:0] ctx_rdata,

  output logic        fl_valid,
  output logic [3:0]  fl_chan,
  output logic [3:0]  fl_tap,
  output logic        fl_bank,
  output logic        fl_first,
  output logic        fl_epoch,
  output logic        fl_last,
  output logic [23:0] fl_i,
  output logic [23:0] fl_q,

  output logic        ep_valid,
  output logic [3:0]  ep_chan,
  output logic        ep_first,
  output logic [45:0] ep_time,
  output logic [13:0] ep_chip,
  output logic [31:0] ep_code_frac,
  output logic [63:0] ep_carr_phase,
  output logic [31:0] ep_carr_freq,
  output logic [31:0] ep_code_rate,

  output logic [3:0]  mon_lat_l1,
  output logic [3:0]  mon_lat_l5,
  output logic [12:0] mon_blk_cycles,
  output logic        mon_blk_done,
  output logic        mon_overrun,
  output logic        busy
);

  // A slot is 256 words plus a 12-cycle switch. The flush queue needs at least
  // 256 + TAPS cycles between slots and the end-of-slot capture lands at cycle 262.
  localparam int SLOT_CYCLES = 268;
  localparam logic [8:0] SLOT_END = 9'(SLOT_CYCLES - 1);

  if (SLOT_CYCLES < 256 + TAPS + 1) begin : g_slot_check
    $error("gbb_corr: SLOT_CYCLES too short for TAPS");
  end

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN
  } state_t;

  // Scan chains are stitched in the flow
  assign scan_out = 3'b000;

  // The scan inputs are only connected by the stitching.
  logic unused_scan;
  assign unused_scan = ^scan_in;

  // Input registers
  // blk_half and blk_time hold from one blk_start to the next, so the block registers below
  // take them straight from the ports and serve as their input registers.
  logic        blk_start_q;
  logic [15:0] ch_enable_q;
  logic        ctx_rvalid_q;
  logic [63:0] ctx_rdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_start_q <= 1'b0;
      ch_enable_q <= 16'd0;
      ctx_rvalid_q <= 1'b0;
    end else begin
      blk_start_q <= blk_start;
      ch_enable_q <= ch_enable;
      ctx_rvalid_q <= ctx_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    ctx_rdata_q <= ctx_rdata;
  end

  // Block state
  state_t      state;
  logic        accept;
  logic        block_half;
  logic [45:0] block_time;
  logic [15:0] active;
  logic [12:0] block_count;
  logic        block_end;

  assign accept = blk_start_q & (state == IDLE);

  always_ff @(posedge clk) begin
    if (accept) begin
      block_half <= blk_half;
      block_time <= blk_time;
    end
  end

  // Slot sequencer
  logic       slot_started;
  logic [3:0] slot_chan;
  logic       slot_active;
  logic [8:0] slot_cycle;
  logic       load_slot;

  // Prefetch of the next context
  logic        fetch_launched;
  logic [3:0]  fetch_chan;
  logic        fetch_active;
  logic [2:0]  fetch_issued;
  logic [2:0]  fetch_returned;
  logic        fetch_done;
  logic        fetch_now;
  logic [3:0]  fetch_word;
  logic [63:0] next_carr_phase;
  logic [31:0] next_code_frac;
  logic [13:0] next_chip;
  logic [12:0] next_lfsr_a;
  logic [12:0] next_lfsr_b;
  logic [31:0] next_carr_freq;
  logic [31:0] next_code_rate;
  logic [12:0] next_code_setting;
  logic        write_now;
  logic [3:0]  write_word;

  assign fetch_done = fetch_launched & (~fetch_active | (fetch_returned == 3'd5));
  assign load_slot = (state == RUN) & fetch_done & (~slot_started | ((slot_cycle == SLOT_END) & (slot_chan != 4'd15)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      active <= 16'd0;
      slot_started <= 1'b0;
      slot_chan <= 4'd0;
      slot_active <= 1'b0;
      slot_cycle <= 9'd0;
      fetch_launched <= 1'b0;
      fetch_chan <= 4'd0;
      fetch_active <= 1'b0;
    end else begin
      if (accept) begin
        state <= RUN;
        busy <= 1'b1;
        active <= ch_enable_q;
        slot_started <= 1'b0;
        fetch_launched <= 1'b1;
        fetch_chan <= 4'd0;
        fetch_active <= ch_enable_q[0];
      end

      if (load_slot) begin
        slot_started <= 1'b1;
        slot_chan <= fetch_chan;
        slot_active <= fetch_active;
        slot_cycle <= 9'd0;
        fetch_launched <= fetch_chan != 4'd15;
        fetch_chan <= fetch_chan + 4'd1;
        fetch_active <= active[fetch_chan + 4'd1];
      end else if (slot_started & (slot_cycle != SLOT_END)) begin
        slot_cycle <= slot_cycle + 9'd1;
      end

      if ((state == RUN) & slot_started & (slot_cycle == SLOT_END) & (slot_chan == 4'd15)) begin
        state <= DRAIN;
      end

      if (block_end) begin
        state <= IDLE;
        busy <= 1'b0;
        slot_started <= 1'b0;
      end
    end
  end

  // Context reads, words 0 to 3 and 6
  assign fetch_now = fetch_launched & fetch_active & (fetch_issued != 3'd5);
  assign fetch_word = (fetch_issued == 3'd4) ? 4'd6 : {1'b0, fetch_issued};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_issued <= 3'd0;
      fetch_returned <= 3'd0;
    end else if (accept | load_slot) begin
      fetch_issued <= 3'd0;
      fetch_returned <= 3'd0;
    end else begin
      if (fetch_now & ~write_now) begin
        fetch_issued <= fetch_issued + 3'd1;
      end
      if (ctx_rvalid_q) begin
        fetch_returned <= fetch_returned + 3'd1;
      end
    end
  end

  // Each context word lands in its own registers behind its own clock gate
  logic [4:0] next_clk;

  for (genvar n = 0; n < 5; n++) begin : g_next
    gbb_icg u_icg_next (
      .clk(clk),
      .en(ctx_rvalid_q & (fetch_returned == 3'(n))),
      .test_en(scan_en),
      .gclk(next_clk[n])
    );
  end

  always_ff @(posedge next_clk[0]) begin
    next_carr_phase <= ctx_rdata_q;
  end

  always_ff @(posedge next_clk[1]) begin
    next_code_frac <= ctx_rdata_q[63:32];
    next_chip <= ctx_rdata_q[13:0];
  end

  always_ff @(posedge next_clk[2]) begin
    next_lfsr_b <= ctx_rdata_q[25:13];
    next_lfsr_a <= ctx_rdata_q[12:0];
  end

  always_ff @(posedge next_clk[3]) begin
    next_code_rate <= ctx_rdata_q[63:32];
    next_carr_freq <= ctx_rdata_q[31:0];
  end

  always_ff @(posedge next_clk[4]) begin
    next_code_setting <= ctx_rdata_q[12:0];
  end

  // Word at E0
  logic e0_live;
  logic e0_valid;
  logic word_next;
  logic [7:0] word_index_next;
  logic band_next;
  logic slot_active_next;

  assign e0_live = slot_started & (slot_cycle < 9'd256);
  assign e0_valid = e0_live & slot_active;
  assign word_next = load_slot | (slot_started & (slot_cycle < 9'd255));
  assign word_index_next = load_slot ? 8'd0 : slot_cycle[7:0] + 8'd1;
  assign band_next = load_slot ? fetch_chan[3] : slot_chan[3];
  assign slot_active_next = load_slot ? fetch_active : slot_active;

  // Sample buffer reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb1_ren <= 1'b0;
      sb5_ren <= 1'b0;
      sb1_addr <= 9'd0;
      sb5_addr <= 9'd0;
    end else begin
      sb1_ren <= word_next & slot_active_next & ~band_next;
      sb5_ren <= word_next & slot_active_next & band_next;
      if (word_next) begin
        sb1_addr <= {block_half, word_index_next};
        sb5_addr <= {block_half, word_index_next};
      end
    end
  end

  // NCO
  logic        nco_band;
  logic [63:0] nco_carr_phase;
  logic [31:0] nco_code_frac;
  logic [13:0] nco_chip;
  logic [12:0] nco_lfsr_a;
  logic [12:0] nco_lfsr_b;
  logic [31:0] nco_carr_freq;
  logic [31:0] nco_code_rate;
  logic [5:0]  nco_window;
  logic        nco_epoch;

  gbb_corr_nco u_nco (
    .clk(clk),
    .load(load_slot & fetch_active),
    .advance(e0_valid),
    .load_band(fetch_chan[3]),
    .load_carr_phase(next_carr_phase),
    .load_code_frac(next_code_frac),
    .load_chip(next_chip),
    .load_lfsr_a(next_lfsr_a),
    .load_lfsr_b(next_lfsr_b),
    .load_carr_freq(next_carr_freq),
    .load_code_rate(next_code_rate),
    .load_code_setting(next_code_setting),
    .band(nco_band),
    .carr_phase(nco_carr_phase),
    .code_frac(nco_code_frac),
    .chip(nco_chip),
    .lfsr_a(nco_lfsr_a),
    .lfsr_b(nco_lfsr_b),
    .carr_freq(nco_carr_freq),
    .code_rate(nco_code_rate),
    .window(nco_window),
    .epoch(nco_epoch)
  );

  // Datapath
  logic               e7_mark_l1;
  logic               e7_mark_l5;
  logic               capture_valid;
  logic               capture_epoch;
  logic [TAPS*16-1:0] capture_i;
  logic [TAPS*16-1:0] capture_q;
  logic               pipe_busy;

  gbb_corr_lane u_lane (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(scan_en),
    .constant_load(e0_valid & (slot_cycle == 9'd0)),
    .carr_freq(nco_carr_freq),
    .code_rate(nco_code_rate),
    .e0_valid(e0_valid),
    .e0_first(slot_cycle == 9'd0),
    .e0_last(slot_cycle == 9'd255),
    .e0_band(nco_band),
    .e0_epoch(e0_valid & nco_epoch),
    .e0_mark_l1(e0_live & (slot_cycle == 9'd0) & (slot_chan == 4'd0)),
    .e0_mark_l5(e0_live & (slot_cycle == 9'd0) & (slot_chan == 4'd8)),
    .e0_carr_frac(nco_carr_phase[31:0]),
    .e0_code_frac(nco_code_frac),
    .e0_window(nco_window),
    .sb1_data(sb1_data),
    .sb5_data(sb5_data),
    .e7_mark_l1(e7_mark_l1),
    .e7_mark_l5(e7_mark_l5),
    .capture_valid(capture_valid),
    .capture_epoch(capture_epoch),
    .capture_i(capture_i),
    .capture_q(capture_q),
    .pipe_busy(pipe_busy)
  );

  // Bank and first flags per channel
  // A rising enable is caught in every cycle, not only at blk_start, so that a channel
  // disabled and enabled again between two blocks still starts with first set.
  logic [15:0] enable_seen;
  logic [15:0] enable_rise;
  logic [15:0] bank;
  logic [15:0] bank_next;
  logic [15:0] first_pending;
  logic [15:0] first_next;
  logic [15:0] snapshot_first;
  logic [15:0] snapshot_first_next;
  logic        snapshot_take;
  logic [7:0]  snapshot_word;

  assign enable_rise = ch_enable_q & ~enable_seen;

  always_comb begin
    bank_next = bank;
    first_next = first_pending;
    snapshot_first_next = snapshot_first;
    if (capture_valid) begin
      bank_next[slot_chan] = bank[slot_chan] ^ capture_epoch;
      first_next[slot_chan] = capture_epoch;
    end
    if (snapshot_take) begin
      snapshot_first_next[slot_chan] = 1'b0;
    end
    first_next = first_next | enable_rise;
    snapshot_first_next = snapshot_first_next | enable_rise;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 16'd0;
      bank <= 16'd0;
      first_pending <= 16'hffff;
      snapshot_first <= 16'd0;
      snapshot_take <= 1'b0;
      snapshot_word <= 8'd0;
    end else begin
      enable_seen <= ch_enable_q;
      bank <= bank_next;
      first_pending <= first_next;
      snapshot_first <= snapshot_first_next;
      snapshot_take <= e0_valid & nco_epoch;
      snapshot_word <= slot_cycle[7:0];
    end
  end

  // Flush queue
  logic flush_empty;

  gbb_corr_flush u_flush (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(scan_en),
    .capture_valid(capture_valid),
    .capture_chan(slot_chan),
    .capture_bank(bank[slot_chan]),
    .capture_first(first_pending[slot_chan]),
    .capture_epoch(capture_epoch),
    .capture_i(capture_i),
    .capture_q(capture_q),
    .fl_valid(fl_valid),
    .fl_chan(fl_chan),
    .fl_tap(fl_tap),
    .fl_bank(fl_bank),
    .fl_first(fl_first),
    .fl_epoch(fl_epoch),
    .fl_last(fl_last),
    .fl_i(fl_i),
    .fl_q(fl_q),
    .empty(flush_empty)
  );

  // Epoch snapshot
  gbb_corr_snap u_snap (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(scan_en),
    .take(snapshot_take),
    .chan(slot_chan),
    .first(snapshot_first[slot_chan]),
    .word(snapshot_word),
    .block_time(block_time),
    .chip(nco_chip),
    .code_frac(nco_code_frac),
    .carr_phase(nco_carr_phase),
    .carr_freq(nco_carr_freq),
    .code_rate(nco_code_rate),
    .ep_valid(ep_valid),
    .ep_chan(ep_chan),
    .ep_first(ep_first),
    .ep_time(ep_time),
    .ep_chip(ep_chip),
    .ep_code_frac(ep_code_frac),
    .ep_carr_phase(ep_carr_phase),
    .ep_carr_freq(ep_carr_freq),
    .ep_code_rate(ep_code_rate)
  );

  // Context write-back at slot cycles 256 to 258
  assign write_now = slot_started & slot_active & (slot_cycle >= 9'd256) & (slot_cycle <= 9'd258);
  assign write_word = {2'b00, slot_cycle[1:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_req <= 1'b0;
      ctx_we <= 1'b0;
      ctx_addr <= 8'd0;
    end else begin
      ctx_req <= write_now | fetch_now;
      ctx_we <= write_now;
      ctx_addr <= write_now ? {slot_chan, write_word} : {fetch_chan, fetch_word};
    end
  end

  always_ff @(posedge clk) begin
    case (write_word)
      4'd0: ctx_wdata <= nco_carr_phase;
      4'd1: ctx_wdata <= {nco_code_frac, 18'd0, nco_chip};
      default: ctx_wdata <= {38'd0, nco_lfsr_b, nco_lfsr_a};
    endcase
  end

  // Block end and cycle count
  assign block_end = (state == DRAIN) & flush_empty & ~pipe_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= 13'd0;
      mon_blk_cycles <= 13'd0;
      mon_blk_done <= 1'b0;
      mon_overrun <= 1'b0;
    end else begin
      mon_blk_done <= block_end;
      mon_overrun <= blk_start_q & (state != IDLE);
      if (accept) begin
        block_count <= 13'd2;
      end else if ((state != IDLE) & (block_count != 13'h1fff)) begin
        block_count <= block_count + 13'd1;
      end
      if (block_end) begin
        mon_blk_cycles <= block_count;
      end
    end
  end

  // Read latency markers
  logic [3:0] latency_l1;
  logic [3:0] latency_l5;
  logic       timing_l1;
  logic       timing_l5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_l1 <= 4'd0;
      latency_l5 <= 4'd0;
      timing_l1 <= 1'b0;
      timing_l5 <= 1'b0;
      mon_lat_l1 <= 4'd0;
      mon_lat_l5 <= 4'd0;
    end else begin
      if (load_slot & (fetch_chan == 4'd0)) begin
        latency_l1 <= 4'd0;
        timing_l1 <= 1'b1;
      end else if (e7_mark_l1) begin
        mon_lat_l1 <= latency_l1;
        timing_l1 <= 1'b0;
      end else if (timing_l1 & (latency_l1 != 4'd15)) begin
        latency_l1 <= latency_l1 + 4'd1;
      end

      if (load_slot & (fetch_chan == 4'd8)) begin
        latency_l5 <= 4'd0;
        timing_l5 <= 1'b1;
      end else if (e7_mark_l5) begin
        mon_lat_l5 <= latency_l5;
        timing_l5 <= 1'b0;
      end else if (timing_l5 & (latency_l5 != 4'd15)) begin
        latency_l5 <= latency_l5 + 4'd1;
      end
    end
  end

endmodule

`default_nettype wire

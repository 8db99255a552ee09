// Observable unit
// Epoch snapshots are parked in SMST words 3 to 5, each with an 18-bit count of the samples in
// the blocks the engine has taken, so a time set or the week wrap never moves it. When a channel's
// fit ends, a fixed sequence reads the SMST words as it needs them, forms dPhi and dT and
// multiplies them by the band constants on one radix-4 shift-and-add multiplier, Hatch-smooths,
// writes SMST words 0 to 2 and sends the 6-word record to the output FIFO, or drops it when the
// FIFO has no room for 6 words. A host write to a channel's rows waits while its record is owed.
`default_nettype none

module gbb_obs
  import gbb_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire  [3:0]  hatch_shift,
  input  wire  [25:3] blk_sample,
  input  wire         engine_busy,
  input  wire         dump_valid,
  input  wire  [3:0]  dump_chan,
  input  wire         dump_pushed,
  input  wire         ep_valid,
  input  wire  [3:0]  ep_chan,
  input  wire         ep_first,
  input  wire  [45:0] ep_time,
  input  wire  [13:0] ep_chip,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire  [31:0] ep_code_frac,
  input  wire  [63:0] ep_carr_phase,
  input  wire  [31:0] ep_carr_freq,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         fit_done,
  input  wire  [3:0]  fit_chan,
  input  wire  [15:0] fit_d1,
  input  wire  [7:0]  fit_reflection,
  output logic        smst_en,
  output logic        smst_we,
  output logic [7:0]  smst_addr,
  output logic [63:0] smst_wdata,
  input  wire  [63:0] smst_rdata,
  input  wire         hw_req,
  input  wire  [7:0]  hw_addr,
  input  wire  [63:0] hw_wdata,
  output logic        hw_gnt,
  output logic        rec_wr,
  output logic [31:0] rec_data,
  input  wire         rec_room,
  output logic        drop_pulse,
  output logic        busy
);

  // Sequence steps. Read data arrives 3 steps after the read.
  localparam logic [5:0] STEP_READ_PHASE_OLD = 6'd1;
  localparam logic [5:0] STEP_READ_PHASE = 6'd2;
  localparam logic [5:0] STEP_PHASE_OLD = 6'd4;
  localparam logic [5:0] STEP_PHASE = 6'd5;
  localparam logic [5:0] STEP_PHASE_DELTA = 6'd6;
  localparam logic [5:0] STEP_READ_CODE = 6'd13;
  localparam logic [5:0] STEP_READ_COUNT_OLD = 6'd14;
  localparam logic [5:0] STEP_READ_TIME = 6'd15;
  localparam logic [5:0] STEP_CODE = 6'd16;
  localparam logic [5:0] STEP_COUNT_OLD = 6'd17;
  localparam logic [5:0] STEP_CARRIER_TERM = 6'd18;
  localparam logic [5:0] STEP_COUNT = 6'd18;
  localparam logic [5:0] STEP_READ_SMOOTH = 6'd34;
  localparam logic [5:0] STEP_RANGE_TERM = 6'd36;
  localparam logic [5:0] STEP_PREDICT = 6'd37;
  localparam logic [5:0] STEP_HATCH = 6'd38;
  localparam logic [5:0] STEP_SMOOTH = 6'd39;
  localparam logic [5:0] STEP_RECORD = 6'd40;
  localparam logic [5:0] STEP_LAST = 6'd45;

  logic [5:0] step;
  logic       sending;

  // Datapath clock gate
  logic gated_clk;
  logic busy_q;

  gbb_icg u_icg (
    .clk(clk),
    .en(busy || busy_q || ep_valid),
    .test_en(scan_en),
    .gclk(gated_clk)
  );

  // Fit results waiting for the sequence
  // The reflection byte is a sign extension of 7 bits, so bit 7 is not stored
  logic [26:0] result_queue [4];
  logic [2:0]  result_write;
  logic [2:0]  result_read;
  logic        result_empty;
  logic        result_pop;

  assign result_empty = (result_write == result_read);
  assign result_pop = !result_empty && (step == 6'd0);

  always_ff @(posedge clk) begin
    if (fit_done)
      result_queue[result_write[1:0]] <= {fit_chan, fit_d1, fit_reflection[6:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_write <= '0;
      result_read <= '0;
    end else begin
      if (fit_done)
        result_write <= result_write + 3'd1;
      if (result_pop)
        result_read <= result_read + 3'd1;
    end
  end

  // First-epoch flags, one per channel, as SMST has no room for them
  logic [15:0] first_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      first_flag <= '0;
    else if (ep_valid)
      first_flag[ep_chan] <= ep_first;
  end

  // Sample count
  // The block counter advances when the engine's busy rises, once for every block it takes.
  // All dumps of a block come well before the next blk_start, so blk_sample still holds that
  // block's start when word 5 is written. The count adds 8 w for the boundary after word w,
  // 8 (w + 1) samples into the block. A second that wrapped in between (a block start at
  // 2,048 or later and an epoch below 2,048) leaves the difference 40,000,000 samples short,
  // which is 64 modulo 256 in units of 8.
  logic [6:0]  block_count;
  logic        engine_busy_q;
  logic        second_wrapped;
  logic [7:0]  boundary_word;
  logic [17:0] snap_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
      engine_busy_q <= 1'b0;
    end else begin
      engine_busy_q <= engine_busy;
      if (engine_busy && !engine_busy_q)
        block_count <= block_count + 7'd1;
    end
  end

  assign second_wrapped = (|blk_sample[25:11]) && !(|ep_time[25:11]);
  assign boundary_word = ep_time[10:3] + ~blk_sample[10:3] + (second_wrapped ? 8'd64 : 8'd0);
  assign snap_count = {block_count, boundary_word, 3'b000};

  // Snapshot waiting for the SMST port
  // The engine holds its ep_ outputs for at least 12 cycles from ep_valid, and the three
  // words are written within 9, so we write them straight from the partition's registers.
  logic        snap_pending;
  logic [1:0]  snap_word;
  logic [63:0] snap_data [3];

  assign snap_data[0] = ep_carr_phase;
  assign snap_data[1] = {ep_time, ep_chip, 4'b0000};
  assign snap_data[2] = {ep_code_frac[31:16], ep_carr_freq[31:8], 6'd0, snap_count};

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (gbb_pkg::functional_checks && ep_valid && snap_pending) begin
      $error("gbb_obs: snapshot arrived before the last one was written");
    end
  end
`endif

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      sending <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= 1'b0;
      if (result_pop)
        step <= 6'd1;
      else if (step == STEP_RECORD && !rec_room) begin
        step <= '0;
        drop_pulse <= 1'b1;
      end else if (step == STEP_LAST)
        step <= '0;
      else if (step != 6'd0)
        step <= step + 6'd1;
      if (step == STEP_RECORD)
        sending <= rec_room;
      else if (step == STEP_LAST)
        sending <= 1'b0;
    end
  end

  assign busy = !result_empty || (step != 6'd0) || snap_pending;

  // SMST port. The old carrier phase waits in smst_wdata from step 4 to 5, so snapshot and
  // host writes are held off over the first steps.
  logic [3:0]  chan;
  logic        sequence_port;
  logic        sequence_write;
  logic [2:0]  sequence_word;
  logic        port_free;
  logic        snap_allowed;

  always_comb begin
    sequence_port = 1'b1;
    sequence_write = 1'b0;
    sequence_word = 3'd0;
    case (step)
      STEP_READ_PHASE_OLD: sequence_word = 3'd0;
      STEP_READ_PHASE: sequence_word = 3'd3;
      STEP_PHASE: sequence_write = 1'b1;
      STEP_READ_CODE: sequence_word = 3'd5;
      STEP_READ_COUNT_OLD: sequence_word = 3'd2;
      STEP_READ_TIME: sequence_word = 3'd4;
      STEP_COUNT: begin
        sequence_write = 1'b1;
        sequence_word = 3'd2;
      end
      STEP_READ_SMOOTH: sequence_word = 3'd1;
      STEP_RECORD: begin
        sequence_write = 1'b1;
        sequence_word = 3'd1;
      end
      default: sequence_port = 1'b0;
    endcase
  end

  // Records owed, from the snapshot to the write of SMST word 1
  // A channel made inactive may still owe the record of its last epoch, and the sequence
  // then reads and writes its rows, so a host write to them waits until that is done. A
  // snapshot whose dump the queue refused owes nothing.
  logic [15:0] record_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      record_owed <= '0;
    else begin
      if (step == STEP_RECORD)
        record_owed[chan] <= 1'b0;
      if (dump_valid && !dump_pushed)
        record_owed[dump_chan] <= 1'b0;
      if (ep_valid)
        record_owed[ep_chan] <= 1'b1;
    end
  end

  assign port_free = !sequence_port && (step == 6'd0 || step > STEP_PHASE);
  assign snap_allowed = snap_pending && !ep_valid && port_free;
  assign hw_gnt = hw_req && port_free && !snap_allowed && !record_owed[hw_addr[7:4]];

  // Working registers
  logic signed [15:0] d1;
  logic        [6:0]  reflection;
  logic               first;
  logic               restart;
  logic        [45:0] time_now;
  logic        [31:0] phase_field;
  logic        [23:0] carr_freq;
  logic        [31:0] p_raw;
  logic               raw_carry;
  logic        [31:0] d1_scaled;
  logic        [31:0] p_smooth;
  logic signed [31:0] hatch_difference;

  assign d1_scaled = 32'(32'(d1) <<< 2);

  // Band constants
  logic [31:0] range_rate;
  logic [31:0] carrier_scale;
  logic [15:0] code_length;

  assign range_rate = chan[3] ? L5_R0 : L1_R0;
  assign carrier_scale = chan[3] ? L5_K : L1_K;
  assign code_length = chan[3] ? 16'(L5_CODE_LENGTH) : 16'(L1_CODE_LENGTH);

  // Multiplier: acc += digit * multiplicand for one radix-4 Booth digit of the constant per step
  logic        [55:0] multiplicand;
  logic        [55:0] acc;
  logic        [34:0] digits;
  logic        [55:0] addend;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [29:0] booth_low;
  logic        [28:0] booth_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [55:0] booth_term;
  logic               carry_q;

  // The digit in use is decoded one step ahead, from the digits register as it is loaded or
  // shifted, to keep the decode out of the adder path. The sign of the digit is digits[2].
  logic [34:0] digits_next;
  logic        digit_single;
  logic        digit_double;

  always_comb begin
    case (step)
      STEP_PHASE_DELTA: digits_next = {2'b00, carrier_scale, 1'b0};
      STEP_COUNT: digits_next = {2'b00, range_rate, 1'b0};
      STEP_HATCH: digits_next = digits;
      default: digits_next = digits >> 2;
    endcase
  end

  // The carry out of the low half goes into the high half one step later, to halve the adder
  // length. Every product therefore gets one step with a zero digit before it is read.
  always_ff @(posedge gated_clk) begin
    carry_q <= 1'b0;
    if (step != STEP_PHASE_DELTA && step != STEP_COUNT && step != STEP_HATCH)
      carry_q <= booth_low[29];
    digit_single <= (digits_next[2:0] == 3'b001) || (digits_next[2:0] == 3'b010)
                 || (digits_next[2:0] == 3'b101) || (digits_next[2:0] == 3'b110);
    digit_double <= (digits_next[2:0] == 3'b011) || (digits_next[2:0] == 3'b100);
  end

  // Digit bits that none of the constants sets, at its load or after its shifts, always hold
  // zero, so they are tied low instead of being stored
  function automatic logic [34:0] digit_reach(logic [34:0] loaded);
    logic [34:0] reach;
    reach = loaded;
    for (int k = 32; k >= 0; k--)
      reach[k] = reach[k] | reach[k + 2];
    return reach;
  endfunction

  localparam logic [31:0] CONSTANT_BITS = L1_K | L5_K | L1_R0 | L5_R0;
  localparam logic [34:0] DIGIT_LIVE = digit_reach({2'b00, CONSTANT_BITS, 1'b0});

  for (genvar k = 0; k < 35; k++) begin : g_digits
    if (DIGIT_LIVE[k]) begin : g_stored
      always_ff @(posedge gated_clk)
        digits[k] <= digits_next[k];
    end else begin : g_tied
      assign digits[k] = 1'b0;
    end
  end

  always_comb begin
    addend = '0;
    if (digit_single)
      addend = multiplicand;
    else if (digit_double)
      addend = multiplicand << 1;
    booth_term = digits[2] ? ~addend : addend;
    booth_low = 30'({acc[27:0], 1'b1}) + 30'({booth_term[27:0], digits[2]});
    booth_high = {acc[55:28], 1'b1} + {booth_term[55:28], carry_q};
  end

  // Differences of the new and old snapshot
  // Both operands of each difference are registered in the unit first, because the read data
  // arrive from the SRAM's station, and smst_wdata sits at the SRAM's pins, too late for a
  // wide subtract in the same step. In STEP_PHASE the multiplicand takes the old phase from
  // smst_wdata and acc the new one. The new count waits in time_now[17:0] from STEP_CODE
  // until the time replaces it in STEP_COUNT. In STEP_COUNT_OLD the multiplicand takes the
  // old count, which is safe because that is the zero-digit step of dPhi times K and the
  // multiplicand is not added.
  logic        [47:0] delta_phase;
  logic signed [17:0] delta_count;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [48:0] phase_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        phase_carry;

  // The phase borrow of the low part is registered as the old word arrives and goes in as the
  // carry of the upper part's adder, a + ~b + !borrow
  always_ff @(posedge gated_clk) begin
    if (step == STEP_PHASE)
      phase_carry <= (smst_rdata[15:0] >= smst_wdata[15:0]);
  end

  assign phase_sum = {acc[47:0], 1'b1} + {~multiplicand[47:0], phase_carry};
  assign delta_phase = phase_sum[48:1];
  assign delta_count = time_now[17:0] - multiplicand[17:0];

  // Prediction steps, decoded a step ahead to keep the decode out of the adder path
  logic at_carrier_term;
  logic at_range_term;
  logic at_predict;
  logic at_smooth;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_carrier_term <= 1'b0;
      at_range_term <= 1'b0;
      at_predict <= 1'b0;
      at_smooth <= 1'b0;
    end else begin
      at_carrier_term <= (step == STEP_CARRIER_TERM - 6'd1);
      at_range_term <= (step == STEP_RANGE_TERM - 6'd1);
      at_predict <= (step == STEP_PREDICT - 6'd1);
      at_smooth <= (step == STEP_SMOOTH - 6'd1);
    end
  end

  logic        [31:0] prediction_base;
  logic        [31:0] prediction_term;
  logic        [31:0] prediction_sum;

  always_comb begin
    prediction_base = p_smooth;
    if (at_carrier_term) begin
      prediction_base = -{code_length, 16'd0};
      prediction_term = acc[55:24];
    end else if (at_range_term)
      prediction_term = acc[47:16];
    else if (at_predict)
      prediction_term = smst_rdata[63:32];
    else
      prediction_term = acc[31:0];
    prediction_sum = prediction_base + prediction_term;
  end

  always_ff @(posedge gated_clk) begin
    if (result_pop) begin
      chan <= result_queue[result_read[1:0]][26:23];
      d1 <= result_queue[result_read[1:0]][22:7];
      reflection <= result_queue[result_read[1:0]][6:0];
      first <= first_flag[result_queue[result_read[1:0]][26:23]];
    end

    // dPhi times K, then dT times R0
    case (step)
      STEP_PHASE: begin
        multiplicand <= 56'(smst_wdata[63:16]);
        acc <= 56'(smst_rdata[63:16]);
        phase_field <= smst_rdata[47:16];
      end
      STEP_PHASE_DELTA: begin
        multiplicand <= 56'($signed(delta_phase));
        acc <= '0;
      end
      STEP_COUNT_OLD: begin
        multiplicand <= 56'(smst_rdata[17:0]);
        acc <= {booth_high[28:1], booth_low[28:1]};
      end
      STEP_COUNT: begin
        multiplicand <= 56'(delta_count);
        acc <= '0;
      end
      STEP_HATCH: acc[31:0] <= 32'(hatch_difference >>> hatch_shift);
      default: begin
        multiplicand <= multiplicand << 2;
        acc <= {booth_high[28:1], booth_low[28:1]};
      end
    endcase

    // p_smooth builds up the prediction on one adder and holds it until the Hatch step
    if (at_carrier_term || at_range_term || at_predict || (at_smooth && !restart))
      p_smooth <= prediction_sum;
    else if (at_smooth)
      p_smooth <= p_raw;

    // A negative dT, epochs 2^17 samples or more apart modulo 2^18, restarts the filter
    if (step == STEP_COUNT)
      restart <= delta_count[17];
    if (step == STEP_PREDICT)
      restart <= restart || first || !smst_rdata[31];

    // Chip and code fraction occupy separate bits of p_raw, so only d1 is added. The add is
    // split, the low half with its carry in STEP_CODE and the high half in STEP_PREDICT; d1
    // holds through the whole sequence, and p_raw is first read in STEP_HATCH.
    if (step == STEP_CODE) begin
      {raw_carry, p_raw[15:0]} <= 17'(smst_rdata[63:48]) + 17'(d1_scaled[15:0]);
      carr_freq <= smst_rdata[47:24];
      time_now[17:0] <= smst_rdata[17:0];
    end
    if (step == STEP_COUNT) begin
      time_now <= smst_rdata[63:18];
      p_raw[31:16] <= {2'b00, smst_rdata[17:4]};
    end
    if (step == STEP_PREDICT)
      p_raw[31:16] <= p_raw[31:16] + d1_scaled[31:16] + 16'(raw_carry);
  end

  assign hatch_difference = p_raw - p_smooth;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      snap_pending <= 1'b0;
      snap_word <= '0;
      smst_en <= 1'b0;
      smst_we <= 1'b0;
      smst_addr <= '0;
      smst_wdata <= '0;
    end else begin
      busy_q <= busy;
      smst_en <= 1'b0;
      smst_we <= 1'b0;
      if (ep_valid) begin
        snap_pending <= 1'b1;
        snap_word <= '0;
      end
      if (step == STEP_PHASE_OLD)
        smst_wdata <= smst_rdata;
      if (sequence_port) begin
        smst_en <= 1'b1;
        smst_we <= sequence_write;
        smst_addr <= {chan, 1'b0, sequence_word};
        case (step)
          STEP_PHASE: smst_wdata <= smst_rdata;
          STEP_COUNT: smst_wdata <= {46'd0, time_now[17:0]};
          STEP_RECORD: smst_wdata <= {p_smooth, 1'b1, 31'd0};
          default: ;
        endcase
      end else if (snap_allowed) begin
        smst_en <= 1'b1;
        smst_we <= 1'b1;
        smst_addr <= {ep_chan, 4'd3 + 4'(snap_word)};
        smst_wdata <= snap_data[snap_word];
        snap_word <= snap_word + 2'd1;
        if (snap_word == 2'd2)
          snap_pending <= 1'b0;
      end else if (hw_gnt) begin
        smst_en <= 1'b1;
        smst_we <= 1'b1;
        smst_addr <= hw_addr;
        smst_wdata <= hw_wdata;
      end
    end
  end

  // Record words, byte 0 in bits 31:24
  logic [4:0] record_word;

  assign record_word = 5'(step - STEP_RECORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_wr <= 1'b0;
      rec_data <= '0;
    end else begin
      rec_wr <= 1'b0;
      if ((step == STEP_RECORD && rec_room) || (sending && step > STEP_RECORD)) begin
        rec_wr <= 1'b1;
        case (record_word)
          5'd0: rec_data <= {8'ha5, chan, restart, 3'b000, 2'b00, time_now[45:32]};
          5'd1: rec_data <= time_now[31:0];
          5'd2: rec_data <= p_raw;
          5'd3: rec_data <= p_smooth;
          5'd4: rec_data <= phase_field;
          default: rec_data <= {carr_freq, reflection[6], reflection};
        endcase
      end
    end
  end

endmodule

`default_nettype wire

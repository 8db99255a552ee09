// Observable unit
// Epoch snapshots are parked in SMST words 3 to 5. When a channel's fit ends, a fixed sequence
// reads SMST words 0 to 5, forms p_raw, predicts the code phase from dT and dPhi with one shared
// 16x16 multiplier, Hatch-smooths, writes SMST words 0 to 2 back and sends the 6-word record to
// the output FIFO, or drops it when the FIFO has no room for all 6 words.
`default_nettype none

module gbb_obs
  import gbb_pkg::*;
(
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire  [3:0]  hatch_shift,
  input  wire         ep_valid,
  input  wire  [3:0]  ep_chan,
  input  wire         ep_first,
  input  wire  [45:0] ep_time,
  input  wire  [13:0] ep_chip,
  input  wire  [31:0] ep_code_frac,
  input  wire  [63:0] ep_carr_phase,
  input  wire  [31:0] ep_carr_freq,
  input  wire         fit_done,
  input  wire  [3:0]  fit_chan,
  input  wire  [15:0] fit_d1,
  input  wire  [15:0] fit_d2,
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

  // Sequence steps
  localparam logic [5:0] STEP_READ = 6'd1;
  localparam logic [5:0] STEP_DIFF = 6'd10;
  localparam logic [5:0] STEP_DT = 6'd12;
  localparam logic [5:0] STEP_MULTIPLY = 6'd13;
  localparam logic [5:0] STEP_PREDICT = 6'd28;
  localparam logic [5:0] STEP_HATCH = 6'd29;
  localparam logic [5:0] STEP_SMOOTH = 6'd30;
  localparam logic [5:0] STEP_WRITE = 6'd31;
  localparam logic [5:0] STEP_RECORD = 6'd34;
  localparam logic [5:0] STEP_LAST = 6'd39;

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
  logic [35:0] result_queue [4];
  logic [2:0]  result_write;
  logic [2:0]  result_read;
  logic        result_empty;
  logic        result_pop;

  assign result_empty = (result_write == result_read);
  assign result_pop = !result_empty && (step == 6'd0);

  always_ff @(posedge clk) begin
    if (fit_done)
      result_queue[result_write[1:0]] <= {fit_chan, fit_d1, fit_d2};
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

  // Snapshot waiting for the SMST port
  logic        snap_pending;
  logic [1:0]  snap_word;
  logic [3:0]  snap_chan;
  logic [63:0] snap_data [3];

  always_ff @(posedge gated_clk) begin
    if (ep_valid) begin
      snap_chan <= ep_chan;
      snap_data[0] <= ep_carr_phase;
      snap_data[1] <= {ep_time, ep_chip, 4'b0000};
      snap_data[2] <= {ep_code_frac, ep_carr_freq};
    end
  end

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      sending <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= 1'b0;
      if (result_pop)
        step <= STEP_READ;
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
  assign hw_gnt = hw_req && !busy && !busy_q;

  // SMST port
  logic [3:0] chan;
  logic [2:0] read_word;

  assign read_word = 3'(step - STEP_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      snap_pending <= 1'b0;
      snap_word <= '0;
      smst_en <= 1'b0;
      smst_we <= 1'b0;
      smst_addr <= '0;
    end else begin
      busy_q <= busy;
      smst_en <= 1'b0;
      smst_we <= 1'b0;
      if (ep_valid) begin
        snap_pending <= 1'b1;
        snap_word <= '0;
      end
      if (step >= STEP_READ && step < STEP_READ + 6'd6) begin
        smst_en <= 1'b1;
        smst_addr <= {chan, 1'b0, read_word};
      end else if (step >= STEP_WRITE && step < STEP_RECORD) begin
        smst_en <= 1'b1;
        smst_we <= 1'b1;
        smst_addr <= {chan, 2'b00, 2'(step - STEP_WRITE)};
      end else if (snap_pending && !ep_valid) begin
        smst_en <= 1'b1;
        smst_we <= 1'b1;
        smst_addr <= {snap_chan, 4'd3 + 4'(snap_word)};
        snap_word <= snap_word + 2'd1;
        if (snap_word == 2'd2)
          snap_pending <= 1'b0;
      end else if (hw_gnt) begin
        smst_en <= 1'b1;
        smst_we <= 1'b1;
        smst_addr <= hw_addr;
      end
    end
  end

  // Working registers
  logic signed [15:0] d1;
  logic signed [15:0] d2;
  logic               first;
  logic        [63:0] prev_phase;
  logic signed [31:0] prev_smooth;
  logic               prev_valid;
  logic        [19:0] prev_seconds;
  logic        [25:0] prev_sample;
  logic        [63:0] phase;
  logic        [19:0] seconds;
  logic        [25:0] sample;
  logic        [13:0] chip;
  logic        [15:0] code_frac;
  logic        [23:0] carr_freq;
  logic signed [31:0] p_raw;
  logic               restart;
  logic signed [20:0] delta_seconds;
  logic signed [26:0] delta_sample;
  logic signed [47:0] delta_phase;
  logic signed [46:0] delta_seconds_samples;
  logic signed [47:0] delta_time;
  logic        [47:0] range_product;
  logic        [55:0] phase_product;
  logic signed [31:0] p_pred;
  logic signed [31:0] hatch_step;
  logic signed [31:0] p_smooth;

  logic [5:0] data_step;

  assign data_step = step - STEP_READ - 6'd3;

  always_ff @(posedge gated_clk) begin
    if (result_pop) begin
      chan <= result_queue[result_read[1:0]][35:32];
      d1 <= result_queue[result_read[1:0]][31:16];
      d2 <= result_queue[result_read[1:0]][15:0];
      first <= first_flag[result_queue[result_read[1:0]][35:32]];
    end

    // Read data, three steps after each request
    case (data_step)
      6'd0: prev_phase <= smst_rdata;
      6'd1: begin
        prev_smooth <= smst_rdata[63:32];
        prev_valid <= smst_rdata[31];
      end
      6'd2: begin
        prev_seconds <= smst_rdata[45:26];
        prev_sample <= smst_rdata[25:0];
      end
      6'd3: phase <= smst_rdata;
      6'd4: begin
        seconds <= smst_rdata[63:44];
        sample <= smst_rdata[43:18];
        chip <= smst_rdata[17:4];
      end
      6'd5: begin
        code_frac <= smst_rdata[63:48];
        carr_freq <= smst_rdata[31:8];
      end
      default: ;
    endcase

    if (step == STEP_DIFF) begin
      p_raw <= 32'({chip, 16'd0}) + 32'(code_frac) + (32'(d1) <<< 2);
      restart <= first || !prev_valid;
      delta_seconds <= 21'(seconds) - 21'(prev_seconds);
      delta_sample <= 27'(sample) - 27'(prev_sample);
      delta_phase <= 48'($signed(phase - prev_phase) >>> 16);
    end
    if (step == STEP_DIFF + 6'd1)
      delta_seconds_samples <= delta_seconds * 47'sd40000000;
    if (step == STEP_DT)
      delta_time <= 48'(delta_seconds_samples) + 48'(delta_sample);
  end

  // Range and carrier products, 16x16 at a time, keeping only the low 48 and 56 bits
  localparam int PRODUCTS = 12;
  localparam int CHUNK_A [PRODUCTS] = '{0, 1, 0, 2, 1, 0, 1, 0, 2, 1, 3, 2};
  localparam int CHUNK_C [PRODUCTS] = '{0, 0, 1, 0, 1, 0, 0, 1, 0, 1, 0, 1};
  localparam int RANGE_PRODUCTS = 5;

  logic        [3:0]  product_index;
  logic               product_active;
  logic        [63:0] multiplicand;
  logic        [31:0] constant;
  logic        [15:0] chunk_a;
  logic        [15:0] chunk_c;
  logic        [1:0]  chunk_shift;
  logic        [31:0] chunk_product;
  logic        [55:0] partial;
  logic               partial_phase;
  logic               partial_valid;

  assign product_index = 4'(step - STEP_MULTIPLY);
  assign product_active = (step >= STEP_MULTIPLY) && (step < STEP_MULTIPLY + 6'(PRODUCTS));

  always_comb begin
    multiplicand = '0;
    constant = '0;
    chunk_a = '0;
    chunk_c = '0;
    chunk_shift = '0;
    for (int p = 0; p < PRODUCTS; p++) begin
      if (product_index == 4'(p)) begin
        if (p < RANGE_PRODUCTS) begin
          multiplicand = 64'(delta_time);
          constant = chan[3] ? L5_R0 : L1_R0;
        end else begin
          multiplicand = 64'(delta_phase);
          constant = chan[3] ? L5_K : L1_K;
        end
        chunk_a = multiplicand[CHUNK_A[p]*16 +: 16];
        chunk_c = constant[CHUNK_C[p]*16 +: 16];
        chunk_shift = 2'(CHUNK_A[p] + CHUNK_C[p]);
      end
    end
  end

  logic [15:0] operand_a;
  logic [15:0] operand_c;
  logic [1:0]  operand_shift;
  logic        operand_phase;
  logic        operand_valid;
  logic [23:0] half_low;
  logic [23:0] half_high;
  logic [1:0]  half_shift;
  logic        half_phase;
  logic        half_valid;

  assign chunk_product = 32'(half_low) + {half_high, 8'd0};

  // Each 16x16 product is split into two 16x8 halves over two stages
  always_ff @(posedge gated_clk) begin
    operand_a <= chunk_a;
    operand_c <= chunk_c;
    operand_shift <= chunk_shift;
    operand_phase <= (product_index >= 4'(RANGE_PRODUCTS));
    operand_valid <= product_active;
    half_low <= operand_a * operand_c[7:0];
    half_high <= operand_a * operand_c[15:8];
    half_shift <= operand_shift;
    half_phase <= operand_phase;
    half_valid <= operand_valid;
    partial <= 56'(chunk_product) << (16 * half_shift);
    partial_phase <= half_phase;
    partial_valid <= half_valid;
    if (step == STEP_DT) begin
      range_product <= '0;
      phase_product <= '0;
    end else if (partial_valid) begin
      if (partial_phase)
        phase_product <= phase_product + partial;
      else
        range_product <= range_product + partial[47:0];
    end
  end

  // Prediction and Hatch filter
  logic [15:0] code_length;

  assign code_length = chan[3] ? 16'(L5_CODE_LENGTH) : 16'(L1_CODE_LENGTH);

  always_ff @(posedge gated_clk) begin
    if (step == STEP_PREDICT)
      p_pred <= prev_smooth + range_product[47:16] - {code_length, 16'd0} + phase_product[55:24];
    // The difference is taken at 33 bits, before the shift, and is not wrapped to 32 bits
    if (step == STEP_HATCH)
      hatch_step <= 32'((33'(p_raw) - 33'(p_pred)) >>> hatch_shift);
    if (step == STEP_SMOOTH)
      p_smooth <= restart ? p_raw : p_pred + hatch_step;
  end

  // SMST write data and record words
  logic signed [16:0] delay_difference;
  logic signed [6:0]  reflection;
  logic        [4:0]  record_word;

  // The delay difference floored to 2^-4 chip always lies in -64..63, so the 8-bit saturation
  // of the record byte never acts and a sign extension is enough
  assign delay_difference = 17'(d2) - 17'(d1);
  assign reflection = 7'(delay_difference >>> 10);
  assign record_word = 5'(step - STEP_RECORD);

  always_ff @(posedge clk) begin
    case (step - STEP_WRITE)
      6'd0: smst_wdata <= phase;
      6'd1: smst_wdata <= {p_smooth, 1'b1, 31'd0};
      6'd2: smst_wdata <= {18'd0, seconds, sample};
      default: begin
        if (snap_pending)
          smst_wdata <= snap_data[snap_word];
        else
          smst_wdata <= hw_wdata;
      end
    endcase
  end

  // Record words, byte 0 in bits 31:24
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_wr <= 1'b0;
      rec_data <= '0;
    end else begin
      rec_wr <= 1'b0;
      if ((step == STEP_RECORD && rec_room) || (sending && step > STEP_RECORD)) begin
        rec_wr <= 1'b1;
        case (record_word)
          5'd0: rec_data <= {8'ha5, chan, restart, 3'b000, 2'b00, seconds[19:6]};
          5'd1: rec_data <= {seconds[5:0], sample};
          5'd2: rec_data <= p_raw;
          5'd3: rec_data <= p_smooth;
          5'd4: rec_data <= phase[47:16];
          default: rec_data <= {carr_freq, {reflection[6], reflection}};
        endcase
      end
    end
  end

endmodule

`default_nettype wire

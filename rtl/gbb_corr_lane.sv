// Correlator datapath from E1 to the tap accumulators at E7
//
// Each cycle one word of eight samples enters with its carrier phase fraction, code phase
// fraction and the six-chip code window from the NCO. The carrier is wiped off with the
// 16-phase COS/SIN table, every sample is multiplied by the chip of every tap, and the
// tap sums are added into the accumulators. An epoch word hands its closing sums to the
// flush queue and clears the accumulators, and the end of the slot hands over the rest.
`default_nettype none

module gbb_corr_lane
  import gbb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,

  // Slot constants
  input  logic                     constant_load,
  input  logic [31:0]              carr_freq,
  input  logic [31:0]              code_rate,

  // Word at E0
  input  logic                     e0_valid,
  input  logic                     e0_first,
  input  logic                     e0_last,
  input  logic                     e0_band,
  input  logic                     e0_epoch,
  input  logic                     e0_mark_l1,
  input  logic                     e0_mark_l5,
  input  logic [31:0]              e0_carr_frac,
  input  logic [31:0]              e0_code_frac,
  input  logic [5:0]               e0_window,

  // Samples from the station flops
  input  logic [31:0]              sb1_data,
  input  logic [31:0]              sb5_data,

  // Markers at E7
  output logic                     e7_mark_l1,
  output logic                     e7_mark_l5,

  // Closing sums
  output logic                     capture_valid,
  output logic                     capture_epoch,
  output logic [TAPS*16-1:0]       capture_i,
  output logic [TAPS*16-1:0]       capture_q,

  output logic                     pipe_busy
);

  // Flags per stage, index 1 to 7
  logic [7:1] valid;
  logic [6:1] first;
  logic [7:1] last;
  logic [6:1] epoch;
  logic [2:1] band;
  logic [7:1] mark_l1;
  logic [7:1] mark_l5;

  // Datapath registers
  logic [31:0]        e1_carr_frac;
  logic [31:0]        e1_code_frac;
  logic [5:0]         e1_window;
  logic [31:0]        e2_carr_frac;
  logic [31:0]        e2_code_frac;
  logic [5:0]         e2_window;
  logic [31:0]        e3_samples;
  logic [3:0]         e3_carr_index [8];
  logic [1:0]         e3_code_whole [8];
  logic [TAPS-1:0]    e3_code_carry [8];
  logic [5:0]         e3_window;
  logic signed [4:0]  e4_wipe_i [8];
  logic signed [4:0]  e4_wipe_q [8];
  logic [TAPS-1:0]    e4_chip [8];
  logic signed [6:0]  e5_part_i [TAPS][2];
  logic signed [6:0]  e5_part_q [TAPS][2];
  logic signed [7:0]  e6_sum_i [TAPS];
  logic signed [7:0]  e6_sum_q [TAPS];
  logic signed [15:0] acc_i [TAPS];
  logic signed [15:0] acc_q [TAPS];

  // Slot constants
  logic [33:0] rate_multiple [8];
  logic [31:0] freq_multiple [8];
  logic [33:0] rate_times3;
  logic [33:0] rate_times5;
  logic [33:0] rate_times7;
  logic [31:0] freq_times3;
  logic [31:0] freq_times5;
  logic [31:0] freq_times7;

  logic pipe_clk;
  logic acc_clk;
  logic constant_clk;
  logic pipe_enable;

  // Flag pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last <= '0;
      epoch <= '0;
      band <= '0;
      mark_l1 <= '0;
      mark_l5 <= '0;
    end else begin
      valid <= {valid[6:1], e0_valid};
      first <= {first[5:1], e0_first};
      last <= {last[6:1], e0_last};
      epoch <= {epoch[5:1], e0_epoch};
      band <= {band[1], e0_band};
      mark_l1 <= {mark_l1[6:1], e0_mark_l1};
      mark_l5 <= {mark_l5[6:1], e0_mark_l5};
    end
  end

  assign e7_mark_l1 = mark_l1[7];
  assign e7_mark_l5 = mark_l5[7];
  assign pipe_enable = e0_valid | (|valid[5:1]);
  assign pipe_busy = |valid;

  // Clock gates
  gbb_icg u_icg_pipe (
    .clk(clk),
    .en(pipe_enable),
    .test_en(test_en),
    .gclk(pipe_clk)
  );

  gbb_icg u_icg_acc (
    .clk(clk),
    .en(valid[6]),
    .test_en(test_en),
    .gclk(acc_clk)
  );

  gbb_icg u_icg_constant (
    .clk(clk),
    .en(constant_load),
    .test_en(test_en),
    .gclk(constant_clk)
  );

  // Per-sample multiples of rate and frequency
  // Only the multiples that need an adder are registered, once per slot. The others are
  // shifts of the NCO registers, which hold still for the whole slot.
  always_ff @(posedge constant_clk) begin
    rate_times3 <= 34'(code_rate) * 34'd3;
    rate_times5 <= 34'(code_rate) * 34'd5;
    rate_times7 <= 34'(code_rate) * 34'd7;
    freq_times3 <= carr_freq * 32'd3;
    freq_times5 <= carr_freq * 32'd5;
    freq_times7 <= carr_freq * 32'd7;
  end

  assign rate_multiple[0] = 34'd0;
  assign rate_multiple[1] = {2'b00, code_rate};
  assign rate_multiple[2] = {1'b0, code_rate, 1'b0};
  assign rate_multiple[3] = rate_times3;
  assign rate_multiple[4] = {code_rate, 2'b00};
  assign rate_multiple[5] = rate_times5;
  assign rate_multiple[6] = {rate_times3[32:0], 1'b0};
  assign rate_multiple[7] = rate_times7;

  assign freq_multiple[0] = 32'd0;
  assign freq_multiple[1] = carr_freq;
  assign freq_multiple[2] = {carr_freq[30:0], 1'b0};
  assign freq_multiple[3] = freq_times3;
  assign freq_multiple[4] = {carr_freq[29:0], 2'b00};
  assign freq_multiple[5] = freq_times5;
  assign freq_multiple[6] = {freq_times3[30:0], 1'b0};
  assign freq_multiple[7] = freq_times7;

  // E1 and E2, alignment with the sample data
  always_ff @(posedge pipe_clk) begin
    e1_carr_frac <= e0_carr_frac;
    e1_code_frac <= e0_code_frac;
    e1_window <= e0_window;
    e2_carr_frac <= e1_carr_frac;
    e2_code_frac <= e1_code_frac;
    e2_window <= e1_window;
  end

  // E3, input register, carrier index and code positions
  logic [3:0]      carr_index [8];
  logic [1:0]      code_whole [8];
  logic [TAPS-1:0] code_carry [8];

  always_comb begin
    logic [33:0] code_position;
    for (int j = 0; j < 8; j++) begin
      carr_index[j] = 4'((e2_carr_frac + freq_multiple[j]) >> 28);
      code_position = {2'b00, e2_code_frac} + rate_multiple[j];
      code_whole[j] = code_position[33:32];
      for (int k = 0; k < TAPS; k++) begin
        code_carry[j][k] = (offset_fraction(k) != 32'd0) && (code_position[31:0] >= carry_threshold(k));
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    e3_samples <= band[2] ? sb5_data : sb1_data;
    e3_window <= e2_window;
    e3_carr_index <= carr_index;
    e3_code_whole <= code_whole;
    e3_code_carry <= code_carry;
  end

  // E4, wipeoff and chip select
  // The window holds chips chip - 1 to chip + 4, so a tap reads position whole + carry
  // plus its whole-chip offset plus one.
  logic signed [4:0] wipe_i [8];
  logic signed [4:0] wipe_q [8];
  logic [TAPS-1:0]   chip_select [8];

  always_comb begin
    logic signed [4:0] sample_i;
    logic signed [4:0] sample_q;
    logic signed [4:0] cosine;
    logic signed [4:0] sine;
    logic [2:0] position;
    logic [7:0] window_padded;
    window_padded = {2'b00, e3_window};
    for (int j = 0; j < 8; j++) begin
      sample_i = 5'(sample_value(e3_samples[4*j+2 +: 2]));
      sample_q = 5'(sample_value(e3_samples[4*j +: 2]));
      cosine = 5'(cos_table(e3_carr_index[j]));
      sine = 5'(sin_table(e3_carr_index[j]));
      wipe_i[j] = sample_i * cosine + sample_q * sine;
      wipe_q[j] = sample_q * cosine - sample_i * sine;
      for (int k = 0; k < TAPS; k++) begin
        position = 3'(e3_code_whole[j]) + offset_base(k) + 3'(e3_code_carry[j][k]);
        chip_select[j][k] = window_padded[position];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    e4_wipe_i <= wipe_i;
    e4_wipe_q <= wipe_q;
    e4_chip <= chip_select;
  end

  // E5, products and half sums
  logic signed [6:0] part_i [TAPS][2];
  logic signed [6:0] part_q [TAPS][2];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      for (int h = 0; h < 2; h++) begin
        part_i[k][h] = '0;
        part_q[k][h] = '0;
        for (int j = 4 * h; j < 4 * h + 4; j++) begin
          part_i[k][h] = e4_chip[j][k] ? part_i[k][h] - 7'(e4_wipe_i[j]) : part_i[k][h] + 7'(e4_wipe_i[j]);
          part_q[k][h] = e4_chip[j][k] ? part_q[k][h] - 7'(e4_wipe_q[j]) : part_q[k][h] + 7'(e4_wipe_q[j]);
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    e5_part_i <= part_i;
    e5_part_q <= part_q;
  end

  // E6, word sums
  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      e6_sum_i[k] <= 8'(e5_part_i[k][0]) + 8'(e5_part_i[k][1]);
      e6_sum_q[k] <= 8'(e5_part_q[k][0]) + 8'(e5_part_q[k][1]);
    end
  end

  // E7, accumulators
  // Sixteen bits are enough because a wiped sample is at most 3 x (|C| + |S|) = 15 in
  // magnitude, so a slot of 256 words sums to at most 256 x 8 x 15 = 30,720 per tap.
  logic signed [15:0] total_i [TAPS];
  logic signed [15:0] total_q [TAPS];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      total_i[k] = (first[6] ? 16'sd0 : acc_i[k]) + 16'(e6_sum_i[k]);
      total_q[k] = (first[6] ? 16'sd0 : acc_q[k]) + 16'(e6_sum_q[k]);
    end
  end

  always_ff @(posedge acc_clk) begin
    for (int k = 0; k < TAPS; k++) begin
      acc_i[k] <= epoch[6] ? 16'sd0 : total_i[k];
      acc_q[k] <= epoch[6] ? 16'sd0 : total_q[k];
    end
  end

  // Closing sums
  // An epoch word is captured from the adders as it lands, and the end of the slot one
  // cycle after the last word from the accumulators, so the two never meet.
  logic slot_end;

  assign slot_end = valid[7] & last[7];
  assign capture_valid = (valid[6] & epoch[6]) | slot_end;
  assign capture_epoch = valid[6] & epoch[6];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      capture_i[16*k +: 16] = capture_epoch ? total_i[k] : acc_i[k];
      capture_q[16*k +: 16] = capture_epoch ? total_q[k] : acc_q[k];
    end
  end

  // Sample decode, sign and magnitude
  function automatic logic signed [2:0] sample_value(input logic [1:0] code);
    case (code)
      2'b00: return 3'sd1;
      2'b01: return 3'sd3;
      2'b10: return -3'sd1;
      default: return -3'sd3;
    endcase
  endfunction

  // round(4 cos(2 pi (p + 0.5) / 16))
  function automatic logic signed [3:0] cos_table(input logic [3:0] p);
    case (p)
      4'd0: return 4'sd4;
      4'd1: return 4'sd3;
      4'd2: return 4'sd2;
      4'd3: return 4'sd1;
      4'd4: return -4'sd1;
      4'd5: return -4'sd2;
      4'd6: return -4'sd3;
      4'd7: return -4'sd4;
      4'd8: return -4'sd4;
      4'd9: return -4'sd3;
      4'd10: return -4'sd2;
      4'd11: return -4'sd1;
      4'd12: return 4'sd1;
      4'd13: return 4'sd2;
      4'd14: return 4'sd3;
      default: return 4'sd4;
    endcase
  endfunction

  // round(4 sin(2 pi (p + 0.5) / 16))
  function automatic logic signed [3:0] sin_table(input logic [3:0] p);
    case (p)
      4'd0: return 4'sd1;
      4'd1: return 4'sd2;
      4'd2: return 4'sd3;
      4'd3: return 4'sd4;
      4'd4: return 4'sd4;
      4'd5: return 4'sd3;
      4'd6: return 4'sd2;
      4'd7: return 4'sd1;
      4'd8: return -4'sd1;
      4'd9: return -4'sd2;
      4'd10: return -4'sd3;
      4'd11: return -4'sd4;
      4'd12: return -4'sd4;
      4'd13: return -4'sd3;
      4'd14: return -4'sd2;
      default: return -4'sd1;
    endcase
  endfunction

  // floor(o_k / 2^32) + 1, from 0 to 2
  function automatic logic [2:0] offset_base(input int k);
    logic signed [39:0] offset;
    offset = tap_offset(k);
    return 3'((offset >>> 32) + 40'sd1);
  endfunction

  // o_k mod 2^32
  function automatic logic [31:0] offset_fraction(input int k);
    return 32'(tap_offset(k));
  endfunction

  // A position fraction at or above 2^32 - (o_k mod 2^32) carries into the next chip
  function automatic logic [31:0] carry_threshold(input int k);
    return 32'(33'h1_0000_0000 - {1'b0, offset_fraction(k)});
  endfunction

endmodule

`default_nettype wire

// Fit shape lookup and normal-equation accumulation
// A pass reads the shape table for one iteration of one context, after one lead-in slot, four
// reads per tap followed by an idle slot, so every tap takes 5 cycles. One amplitude multiplier forms the model and slope
// terms, and three multiplier lanes fold each Jacobian row into the 14 A and b sums over the
// 5 phases of the tap. Every pipeline stage carries its context, so the next pass can follow the
// last read of the previous one without a gap.
`default_nettype none

module gbb_fit_acc
  import gbb_pkg::*;
(
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      start,
  input  wire                      start_ctx,
  input  wire        [1:0][15:0]   a1,
  input  wire        [1:0][15:0]   a2,
  input  wire        [1:0][15:0]   d1,
  input  wire        [1:0][15:0]   d2,
  input  wire signed [15:0]        measured,
  output logic                     tap_take,
  output logic                     tap_ctx,
  output logic                     shape_en,
  output logic       [8:0]         shape_addr,
  input  wire        [15:0]        shape_rdata,
  output logic                     ready,
  output logic                     final_valid,
  output logic                     final_ctx,
  output logic       [2:0][4:0][39:0] sums
);

  // The solver takes a new start 49 cycles after its last one, so passes start at least that far apart
  localparam int SPACING = (5 * TAPS + 1 > 49) ? 5 * TAPS + 1 : 49;

  // Tap positions, padded to the 16 values of the tap counter
  logic signed [15:0] tau_table [16];

  for (genvar k = 0; k < 16; k++) begin : g_tau
    assign tau_table[k] = (k < TAPS) ? tap_tau(k) : 16'sd0;
  end

  // Read sequencer
  logic       reading;
  logic [3:0] read_tap;
  logic [2:0] read_slot;
  logic       read_ctx;
  logic [6:0] since_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_tap <= '0;
      read_slot <= '0;
      read_ctx <= 1'b0;
      since_start <= '1;
    end else if (start) begin
      reading <= 1'b1;
      read_tap <= '1;
      read_slot <= 3'd4;
      read_ctx <= start_ctx;
      since_start <= '0;
    end else begin
      if (since_start != '1)
        since_start <= since_start + 7'd1;
      if (reading) begin
        if (read_slot == 3'd4) begin
          read_slot <= '0;
          read_tap <= read_tap + 4'd1;
          if (read_tap == 4'(TAPS - 1))
            reading <= 1'b0;
        end else begin
          read_slot <= read_slot + 3'd1;
        end
      end
    end
  end

  assign ready = (since_start >= 7'(SPACING - 1));

  // Table position, one slot ahead
  // The position of the next slot's tap and ray is registered, so that the subtract and the
  // index add, range compare and word add below are not one path. Slot 4, which is also the
  // lead-in slot, looks ahead to ray 0 of the next tap, slots 0 to 2 to the ray of slots 1 to 3.
  // The delay of that ray is picked a slot earlier still, d1 at the start and in slot 3 and
  // d2 in slot 0, to keep the select out of the subtract.
  logic               read_valid;
  logic               read_ray;
  logic               read_word;
  logic [3:0]         ahead_tap;
  logic signed [15:0] ray_delay;
  logic signed [16:0] position;
  logic signed [10:0] table_index;
  logic               in_range;

  assign read_valid = reading && (read_slot != 3'd4);
  assign read_ray = read_slot[1];
  assign read_word = read_slot[0];
  assign ahead_tap = (read_slot == 3'd4) ? read_tap + 4'd1 : read_tap;

  always_ff @(posedge clk) begin
    if (start)
      ray_delay <= $signed(d1[start_ctx]);
    else if (reading && read_slot == 3'd0)
      ray_delay <= $signed(d2[read_ctx]);
    else if (reading && read_slot == 3'd3)
      ray_delay <= $signed(d1[read_ctx]);
    position <= 17'(tau_table[ahead_tap]) - 17'(ray_delay);
  end

  // Table index of the current read
  assign table_index = 11'($signed(position[16:7])) + 11'sd256;
  assign in_range = (table_index >= 11'sd0) && (table_index <= 11'sd510);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shape_en <= 1'b0;
      shape_addr <= '0;
    end else begin
      shape_en <= read_valid && in_range;
      shape_addr <= table_index[8:0] + {8'd0, read_word};
    end
  end

  // Side information, aligned with the read data
  typedef struct packed {
    logic       valid;
    logic       word;
    logic       ray;
    logic       ctx;
    logic       first;
    logic       last;
    logic [6:0] frac;
    logic       in_range;
  } side_t;

  side_t side [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side[0] <= '0;
      side[1] <= '0;
      side[2] <= '0;
    end else begin
      side[0].valid <= read_valid;
      side[0].word <= read_word;
      side[0].ray <= read_ray;
      side[0].ctx <= read_ctx;
      side[0].first <= (read_tap == 4'd0);
      side[0].last <= (read_tap == 4'(TAPS - 1));
      side[0].frac <= position[6:0];
      side[0].in_range <= in_range;
      side[1] <= side[0];
      side[2] <= side[1];
    end
  end

  // Tags that follow a ray through the interpolation
  typedef struct packed {
    logic ray;
    logic ctx;
    logic first;
    logic last;
  } tag_t;

  // Interpolation, slope
  logic signed [15:0] low_hold;
  logic signed [16:0] slope_1;
  logic signed [15:0] low_1;
  logic        [6:0]  frac_1;
  logic               range_1;
  tag_t               tag_1;
  logic               valid_1;

  always_ff @(posedge clk) begin
    if (side[2].valid && !side[2].word)
      low_hold <= shape_rdata;
    if (side[2].valid && side[2].word) begin
      slope_1 <= 17'($signed(shape_rdata)) - 17'(low_hold);
      low_1 <= low_hold;
      frac_1 <= side[2].frac;
      range_1 <= side[2].in_range;
      tag_1 <= {side[2].ray, side[2].ctx, side[2].first, side[2].last};
    end
  end

  // Interpolation, slope times fraction, kept to the 16 bits that the value adds
  logic signed [24:0] slope_fraction;
  logic signed [15:0] step_2;
  logic signed [16:0] slope_2;
  logic signed [15:0] low_2;
  logic               range_2;
  tag_t               tag_2;
  logic               valid_2;

  assign slope_fraction = slope_1 * $signed({1'b0, frac_1});

  always_ff @(posedge clk) begin
    if (valid_1) begin
      step_2 <= 16'(slope_fraction >>> 7);
      slope_2 <= slope_1;
      low_2 <= low_1;
      range_2 <= range_1;
      tag_2 <= tag_1;
    end
  end

  // Interpolation, value. Out-of-range lookups give a zero value and slope.
  // The amplitude is picked here, a cycle ahead of its product, because the
  // select and the 16 x 17 multiply did not fit one cycle in the routed die.
  logic signed [15:0] value_3;
  logic signed [16:0] slope_3;
  logic signed [15:0] amplitude_3;
  tag_t               tag_3;
  logic               valid_3;

  always_ff @(posedge clk) begin
    if (valid_2) begin
      value_3 <= range_2 ? low_2 + step_2 : 16'sd0;
      slope_3 <= range_2 ? slope_2 : 17'sd0;
      amplitude_3 <= $signed(tag_2.ray ? a2[tag_2.ctx] : a1[tag_2.ctx]);
      tag_3 <= tag_2;
    end
  end

  // Amplitude products, model term first and slope term one cycle later
  logic               tilt_turn;
  logic signed [15:0] amplitude;
  logic signed [16:0] multiplicand;
  logic signed [32:0] amp_product;
  logic               amp_tilt;
  tag_t               amp_tag;
  logic               amp_valid;

  assign amplitude = amplitude_3;
  assign multiplicand = tilt_turn ? slope_3 : 17'(value_3);

  always_ff @(posedge clk) begin
    if (valid_3 || tilt_turn) begin
      amp_product <= amplitude * multiplicand;
      amp_tilt <= tilt_turn;
      amp_tag <= tag_3;
    end
  end

  // Jacobian row, assembled from the four products of a tap
  logic signed [32:0] model_hold;
  logic signed [18:0] model_sum;
  logic signed [15:0] jacobian_0;
  logic signed [18:0] jacobian_1;
  logic signed [15:0] jacobian_2;
  logic signed [18:0] jacobian_3;
  logic               row_tag_ctx;
  logic               row_tag_first;
  logic               row_tag_last;
  logic               row_ready;

  always_ff @(posedge clk) begin
    if (amp_valid) begin
      case ({amp_tag.ray, amp_tilt})
        2'b00: begin
          model_hold <= amp_product;
          jacobian_0 <= value_3;
        end
        2'b01: jacobian_1 <= -19'(amp_product >>> 14);
        2'b10: begin
          model_sum <= 19'((34'(model_hold) + 34'(amp_product)) >>> 14);
          jacobian_2 <= value_3;
        end
        default: begin
          jacobian_3 <= -19'(amp_product >>> 14);
          row_tag_ctx <= amp_tag.ctx;
          row_tag_first <= amp_tag.first;
          row_tag_last <= amp_tag.last;
        end
      endcase
    end
  end

  assign tap_take = row_ready;
  assign tap_ctx = row_tag_ctx;

  // Residual, with the measurement of this tap from the context
  logic signed [15:0] term_0;
  logic signed [18:0] term_1;
  logic signed [15:0] term_2;
  logic signed [18:0] term_3;
  logic signed [18:0] residual;
  logic               row_first;
  logic               row_last;
  logic               row_ctx;
  logic               row_valid;

  always_ff @(posedge clk) begin
    if (row_ready) begin
      term_0 <= jacobian_0;
      term_1 <= jacobian_1;
      term_2 <= jacobian_2;
      term_3 <= jacobian_3;
      residual <= 19'(measured) - model_sum;
      row_first <= row_tag_first;
      row_last <= row_tag_last;
      row_ctx <= row_tag_ctx;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      tilt_turn <= 1'b0;
      amp_valid <= 1'b0;
      row_ready <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      valid_1 <= side[2].valid && side[2].word;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      tilt_turn <= valid_3;
      amp_valid <= valid_3 || tilt_turn;
      row_ready <= amp_valid && amp_tag.ray && amp_tilt;
      row_valid <= row_ready;
    end
  end

  // Lane phases, one row per 5 cycles
  // Every phase is row_valid delayed, so one shift register holds them all. Row phase k + 1
  // equals operand phase k, and product phase k equals operand phase k + 1.
  logic [4:0] phase;
  logic [4:0] operand_phase;
  logic [4:0] product_phase;
  logic       product_phase_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_phase <= '0;
      product_phase_last <= 1'b0;
    end else begin
      operand_phase <= phase;
      product_phase_last <= operand_phase[4];
    end
  end

  assign phase = {operand_phase[3:0], row_valid};
  assign product_phase = {product_phase_last, operand_phase[4:1]};

  // Lane operands by phase. Lane 0 takes the products of J1, J3 and r, lanes 1 and 2 the
  // products with J0 or J2 on the left, which is the same operand for both:
  //   lane 0: A11 b1  A33 b3  A13
  //   lane 1: A00 b0  A22 b2  A01
  //   lane 2: A02 A03 A12 A23 -
  // The selects that join two phases are registered a cycle ahead from the phase shift
  // register, because the phase bits also select the accumulators and their fanout
  // delayed the multiplies
  logic               select_late;
  logic               select_term_3;
  logic               select_residual;
  logic signed [18:0] left_0;
  logic signed [18:0] right_0;
  logic signed [15:0] left_1;
  logic signed [18:0] right_1;
  logic signed [18:0] right_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_late <= 1'b0;
      select_term_3 <= 1'b0;
      select_residual <= 1'b0;
    end else begin
      select_late <= phase[1] || phase[2];
      select_term_3 <= phase[1] || phase[3];
      select_residual <= phase[0] || phase[2];
    end
  end

  always_comb begin
    left_0 = select_late ? term_3 : term_1;
    right_0 = phase[0] ? term_1 : select_term_3 ? term_3 : residual;
    left_1 = select_late ? term_2 : term_0;
    right_1 = select_residual ? residual : phase[4] ? term_1
            : 19'(phase[2] ? term_2 : term_0);
    right_2 = phase[0] ? 19'(term_2) : phase[2] ? term_1 : term_3;
  end

  // Lane products in two halves. The left operand times the signed upper 9 bits and the
  // unsigned lower 10 bits of the right one is registered in place of the operands, and the
  // product stage adds the two. The whole multiply in one cycle missed setup at global routing.
  logic signed [27:0] partial_high_0;
  logic signed [29:0] partial_low_0;
  logic signed [24:0] partial_high_1;
  logic signed [26:0] partial_low_1;
  logic signed [24:0] partial_high_2;
  logic signed [26:0] partial_low_2;
  logic               operand_first;
  logic               operand_last;
  logic               operand_ctx;

  always_ff @(posedge clk) begin
    partial_high_0 <= left_0 * $signed(right_0[18:10]);
    partial_low_0 <= left_0 * $signed({1'b0, right_0[9:0]});
    partial_high_1 <= left_1 * $signed(right_1[18:10]);
    partial_low_1 <= left_1 * $signed({1'b0, right_1[9:0]});
    partial_high_2 <= left_1 * $signed(right_2[18:10]);
    partial_low_2 <= left_1 * $signed({1'b0, right_2[9:0]});
    if (row_valid) begin
      operand_first <= row_first;
      operand_last <= row_last;
      operand_ctx <= row_ctx;
    end
  end

  // Lane products
  // Widths follow the largest magnitudes: |J1|, |J3| <= 131,070 and |r| <= 147,456 on lane
  // 0, |J0|, |J2| <= 32,768 against those on lanes 1 and 2, and TAPS of them in a sum.
  localparam longint LANE0_PRODUCT = longint'(131_070) * 147_456;
  localparam longint LANE12_PRODUCT = longint'(32_768) * 147_456;
  localparam int PRODUCT0_BITS = $clog2(LANE0_PRODUCT + 1) + 1;
  localparam int PRODUCT12_BITS = $clog2(LANE12_PRODUCT + 1) + 1;
  localparam int SUM0_BITS = $clog2(TAPS * LANE0_PRODUCT + 1) + 1;
  localparam int SUM12_BITS = $clog2(TAPS * LANE12_PRODUCT + 1) + 1;

  logic signed [PRODUCT0_BITS-1:0]  product_0;
  logic signed [PRODUCT12_BITS-1:0] product_1;
  logic signed [PRODUCT12_BITS-1:0] product_2;

  always_ff @(posedge clk) begin
    product_0 <= PRODUCT0_BITS'((38'(partial_high_0) <<< 10) + 38'(partial_low_0));
    product_1 <= PRODUCT12_BITS'((35'(partial_high_1) <<< 10) + 35'(partial_low_1));
    product_2 <= PRODUCT12_BITS'((35'(partial_high_2) <<< 10) + 35'(partial_low_2));
  end

  // Accumulators, one adder per lane, 38 bits on lane 0 and 36 on lanes 1 and 2 at TAPS 7
  logic [SUM0_BITS-1:0]  sum_0 [5];
  logic [SUM12_BITS-1:0] sum_1 [5];
  logic [SUM12_BITS-1:0] sum_2 [4];
  logic [SUM0_BITS-1:0]  base_0;
  logic [SUM12_BITS-1:0] base_1;
  logic [SUM12_BITS-1:0] base_2;
  logic        product_first;
  logic        product_last;
  logic        product_ctx;

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_last <= operand_last;
    product_ctx <= operand_ctx;
  end

  always_comb begin
    base_0 = '0;
    base_1 = '0;
    base_2 = '0;
    for (int p = 0; p < 5; p++) begin
      if (product_phase[p] && !product_first) begin
        base_0 = sum_0[p];
        base_1 = sum_1[p];
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (product_phase[p] && !product_first)
        base_2 = sum_2[p];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 5; p++) begin
      if (product_phase[p]) begin
        sum_0[p] <= base_0 + SUM0_BITS'(product_0);
        sum_1[p] <= base_1 + SUM12_BITS'(product_1);
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (product_phase[p])
        sum_2[p] <= base_2 + SUM12_BITS'(product_2);
    end
  end

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      sums[0][p] = 40'($signed(sum_0[p]));
      sums[1][p] = 40'($signed(sum_1[p]));
    end
    for (int p = 0; p < 4; p++)
      sums[2][p] = 40'($signed(sum_2[p]));
    sums[2][4] = '0;
  end

  // The A diagonal and b sums are complete after phase 3 of the last tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
      final_ctx <= 1'b0;
    end else begin
      final_valid <= product_phase[3] && product_last;
      if (product_phase[3])
        final_ctx <= product_ctx;
    end
  end

endmodule

`default_nettype wire

// Fit shape lookup and normal-equation accumulation
// One pass streams the 4 x TAPS shape reads of one iteration at one read per cycle. Each pair of
// reads is interpolated into a shape value and slope, two rays make one Jacobian row, and four
// multiplier lanes fold the row into the 10 A and 4 b sums over the 4 cycles of the tap. The sums
// are held with done high until the solver has taken them. The next pass can start while the
// last rows drain, as the context inputs are no longer read 7 cycles after the last read.
`default_nettype none

module gbb_fit_acc
  import gbb_pkg::*;
(
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      start,
  input  wire                      start_ctx,
  input  wire                      release_sums,
  input  wire signed [15:0]        a1,
  input  wire signed [15:0]        a2,
  input  wire signed [15:0]        d1,
  input  wire signed [15:0]        d2,
  input  wire        [TAPS*24-1:0] tap_raw,
  input  wire                      tap_neg,
  input  wire        [3:0]         tap_shift,
  output logic                     shape_en,
  output logic       [8:0]         shape_addr,
  input  wire        [15:0]        shape_rdata,
  output logic                     ready,
  output logic                     done,
  output logic                     done_ctx,
  output logic       [13:0][41:0]  sums
);

  localparam int READS = 4 * TAPS;

  // Tap positions
  logic signed [15:0] tau_table [TAPS];

  for (genvar k = 0; k < TAPS; k++) begin : g_tau
    assign tau_table[k] = tap_tau(k);
  end

  // Read sequencer
  logic       reading;
  logic [5:0] read_count;
  logic [2:0] since_read;
  logic       read_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
      since_read <= '1;
      read_ctx <= 1'b0;
      done_ctx <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      read_count <= '0;
      read_ctx <= start_ctx;
    end else if (reading) begin
      if (read_count == 6'(READS - 1)) begin
        reading <= 1'b0;
        since_read <= '0;
        done_ctx <= read_ctx;
      end
      read_count <= read_count + 6'd1;
    end else if (since_read != '1) begin
      since_read <= since_read + 3'd1;
    end
  end

  // A new pass waits 7 cycles after the last read, until stage 3 and the amplitude stage are done
  // with the old context
  assign ready = !reading && (since_read >= 3'd6);

  // Table index of the current read
  logic        [3:0]  read_tap;
  logic               read_ray;
  logic               read_word;
  logic signed [16:0] position;
  logic signed [10:0] table_index;
  logic               in_range;

  assign read_tap = read_count[5:2];
  assign read_ray = read_count[1];
  assign read_word = read_count[0];
  assign position = 17'(tau_table[read_tap]) - 17'(read_ray ? d2 : d1);
  assign table_index = 11'($signed(position[16:7])) + 11'sd256;
  assign in_range = (table_index >= 11'sd0) && (table_index <= 11'sd510);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shape_en <= 1'b0;
      shape_addr <= '0;
    end else begin
      shape_en <= reading && in_range;
      shape_addr <= table_index[8:0] + {8'd0, read_word};
    end
  end

  // Side information, aligned with the read data
  typedef struct packed {
    logic       valid;
    logic       word;
    logic       ray;
    logic [3:0] tap;
    logic [6:0] frac;
    logic       in_range;
    logic       last;
  } side_t;

  side_t side [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side[0] <= '0;
      side[1] <= '0;
      side[2] <= '0;
    end else begin
      side[0].valid <= reading;
      side[0].word <= read_word;
      side[0].ray <= read_ray;
      side[0].tap <= read_tap;
      side[0].frac <= position[6:0];
      side[0].in_range <= in_range;
      side[0].last <= (read_count == 6'(READS - 1));
      side[1] <= side[0];
      side[2] <= side[1];
    end
  end

  // Interpolation, stage 1: slope
  logic signed [15:0] low_hold;
  logic signed [16:0] slope_1;
  logic signed [15:0] low_1;
  logic        [6:0]  frac_1;
  logic               range_1;
  logic               ray_1;
  logic        [3:0]  tap_1;
  logic               last_1;
  logic               valid_1;

  always_ff @(posedge clk) begin
    if (side[2].valid && !side[2].word)
      low_hold <= shape_rdata;
    slope_1 <= 17'($signed(shape_rdata)) - 17'(low_hold);
    low_1 <= low_hold;
    frac_1 <= side[2].frac;
    range_1 <= side[2].in_range;
    ray_1 <= side[2].ray;
    tap_1 <= side[2].tap;
    last_1 <= side[2].last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= side[2].valid && side[2].word;
  end

  // Interpolation, stage 2: slope times fraction, and the signed measurement of this tap
  logic signed [24:0] step_2;
  logic signed [16:0] slope_2;
  logic signed [15:0] low_2;
  logic signed [23:0] raw_1;
  logic signed [24:0] signed_2;
  logic               range_2;
  logic               ray_2;
  logic        [3:0]  tap_2;
  logic               last_2;
  logic               valid_2;

  assign raw_1 = tap_raw[tap_1*24 +: 24];

  always_ff @(posedge clk) begin
    step_2 <= slope_1 * $signed({1'b0, frac_1});
    slope_2 <= slope_1;
    low_2 <= low_1;
    signed_2 <= tap_neg ? -25'(raw_1) : 25'(raw_1);
    range_2 <= range_1;
    ray_2 <= ray_1;
    tap_2 <= tap_1;
    last_2 <= last_1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
  end

  // Interpolation, stage 3: value, and the measurement shifted by s
  logic signed [15:0] measured_2;

  assign measured_2 = 16'(signed_2 >>> tap_shift);

  logic signed [16:0] value_3;
  logic signed [16:0] slope_3;
  logic signed [15:0] measured_3;
  logic               ray_3;
  logic        [3:0]  tap_3;
  logic               last_3;
  logic               valid_3;

  always_ff @(posedge clk) begin
    value_3 <= range_2 ? 17'(18'(low_2) + 18'(step_2 >>> 7)) : 17'sd0;
    slope_3 <= range_2 ? slope_2 : 17'sd0;
    measured_3 <= measured_2;
    ray_3 <= ray_2;
    tap_3 <= tap_2;
    last_3 <= last_2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
  end

  // Amplitude products
  logic signed [15:0] amplitude;
  logic signed [32:0] model_4;
  logic signed [32:0] tilt_4;
  logic signed [16:0] value_4;
  logic signed [15:0] measured_4;
  logic               ray_4;
  logic        [3:0]  tap_4;
  logic               last_4;
  logic               valid_4;

  assign amplitude = ray_3 ? a2 : a1;

  always_ff @(posedge clk) begin
    model_4 <= amplitude * value_3;
    tilt_4 <= amplitude * slope_3;
    value_4 <= value_3;
    measured_4 <= measured_3;
    ray_4 <= ray_3;
    tap_4 <= tap_3;
    last_4 <= last_3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
  end

  // Jacobian row, ray 1 waits for ray 2
  logic signed [16:0] value_hold;
  logic signed [32:0] model_hold;
  logic signed [32:0] tilt_hold;
  logic signed [33:0] model_5;
  logic signed [19:0] jacobian_5 [4];
  logic signed [15:0] measured_5;
  logic               first_5;
  logic               last_5;
  logic               valid_5;

  always_ff @(posedge clk) begin
    if (valid_4 && !ray_4) begin
      value_hold <= value_4;
      model_hold <= model_4;
      tilt_hold <= tilt_4;
    end
    model_5 <= 34'(model_hold) + 34'(model_4);
    jacobian_5[0] <= 20'(value_hold);
    jacobian_5[1] <= -20'(tilt_hold >>> 14);
    jacobian_5[2] <= 20'(value_4);
    jacobian_5[3] <= -20'(tilt_4 >>> 14);
    measured_5 <= measured_4;
    first_5 <= (tap_4 == 4'd0);
    last_5 <= last_4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_5 <= 1'b0;
    else
      valid_5 <= valid_4 && ray_4;
  end

  // Residual
  logic signed [19:0] term_6 [5];
  logic               first_6;
  logic               last_6;
  logic               row_valid;

  always_ff @(posedge clk) begin
    if (valid_5) begin
      term_6[0] <= jacobian_5[0];
      term_6[1] <= jacobian_5[1];
      term_6[2] <= jacobian_5[2];
      term_6[3] <= jacobian_5[3];
      term_6[4] <= 20'(measured_5) - 20'(model_5 >>> 14);
      first_6 <= first_5;
      last_6 <= last_5;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= valid_5;
  end

  // Lane phases, one row per 4 cycles
  logic [3:0] phase;
  logic [3:1] phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase_q <= '0;
    else
      phase_q <= {phase_q[2:1], row_valid};
  end

  assign phase = {phase_q, row_valid};

  // Operand table, entry [phase][lane] selects J0..J3 or the residual (4).
  // Sum index is 4 * phase + lane: A00 A01 A02 A03 A11 A12 A13 A22 A23 A33 b0 b1 b2 b3.
  localparam int LEFT [4][4] = '{'{0, 0, 0, 0}, '{1, 1, 1, 2}, '{2, 3, 0, 1}, '{2, 3, 0, 0}};
  localparam int RIGHT [4][4] = '{'{0, 1, 2, 3}, '{1, 2, 3, 2}, '{3, 3, 4, 4}, '{4, 4, 4, 4}};

  logic signed [19:0] left_operand [4];
  logic signed [19:0] right_operand [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      left_operand[lane] = '0;
      right_operand[lane] = '0;
      for (int p = 0; p < 4; p++) begin
        if (phase[p]) begin
          left_operand[lane] = term_6[LEFT[p][lane]];
          right_operand[lane] = term_6[RIGHT[p][lane]];
        end
      end
    end
  end

  // Lane operands
  logic signed [19:0] left_q [4];
  logic signed [19:0] right_q [4];
  logic        [3:0]  operand_phase;
  logic               operand_first;
  logic               operand_last;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      left_q[lane] <= left_operand[lane];
      right_q[lane] <= right_operand[lane];
    end
    operand_first <= first_6;
    operand_last <= last_6;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      operand_phase <= '0;
    else
      operand_phase <= phase;
  end

  // Lane products
  logic signed [39:0] product [4];
  logic        [3:0]  product_phase;
  logic               product_last;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      product[lane] <= left_q[lane] * right_q[lane];
    product_last <= operand_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      product_phase <= '0;
    else
      product_phase <= operand_phase;
  end

  // Accumulators, one adder per lane. The old sum is picked a cycle early, beside the product,
  // which is safe because each sum was last written 4 cycles before.
  logic [41:0] lane_base [4];
  logic [41:0] lane_sum [4];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_base[lane] <= '0;
      for (int p = 0; p < 4; p++) begin
        if (operand_phase[p] && !operand_first && 4 * p + lane < 14)
          lane_base[lane] <= sums[4 * p + lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      lane_sum[lane] = lane_base[lane] + 42'($signed(product[lane]));
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 14; index++) begin
      if (product_phase[index / 4])
        sums[index] <= lane_sum[index % 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else if (product_phase[3] && product_last)
      done <= 1'b1;
    else if (release_sums)
      done <= 1'b0;
  end

endmodule

`default_nettype wire

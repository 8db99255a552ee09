// Fit normal-equation solve
// The solver takes the sums of a pass as the accumulator finishes them and copies them over 5
// cycles into a scaled system, each row and column shifted by the half exponent of its diagonal.
// It then eliminates in the order a1, d1, a2, d2 and substitutes back, 32 products on one
// pipelined 22x18 multiplier, and hands out the steps of d2, a2, d1 and a1, 4 cycles apart, with
// the delay steps limited to 512. Each pivot's reciprocal comes from the table of its 8-bit
// mantissa, and a pivot below 2^9 counts as zero, so that parameter keeps its value. A dropped a2
// pivot turns the d2 step into the reflection offset, which the fit adds to d1 in place of d2.
`default_nettype none

module gbb_fit_solve
  import gbb_pkg::*;
(
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      start,
  input  wire       [2:0][4:0][39:0] sums,
  input  wire       [1:0]          fit_damp,
  output logic                     delta_valid,
  output logic      [1:0]          delta_row,
  output logic                     delta_relocate,
  output logic signed [15:0]       delta
);

  // d2 restarts 1.5 tap spacings behind d1
  localparam logic signed [15:0] REFLECTION_OFFSET = 16'(round_div(longint'(3) << 14, longint'(TAPS) - 1));

  // Reciprocal table, R = floor(2^15 / mt) for mt = 128..255
  typedef logic [127:0][8:0] recip_table_t;

  function automatic recip_table_t build_recip();
    recip_table_t table_value;
    for (int m = 0; m < 128; m++)
      table_value[m] = 9'(32768 / (128 + m));
    return table_value;
  endfunction

  localparam recip_table_t RECIP = build_recip();

  function automatic logic [5:0] bit_length(logic [39:0] value);
    logic [5:0] length;
    length = '0;
    for (int b = 0; b < 40; b++) begin
      if (value[b])
        length = 6'(b + 1);
    end
    return length;
  endfunction

  // (bit_length(value) + 1) >> 1, the length of the value in bit pairs
  function automatic logic [4:0] half_length(logic [39:0] value);
    logic [4:0] length;
    length = '0;
    for (int k = 0; k < 20; k++) begin
      if (value[2 * k] || value[2 * k + 1])
        length = 5'(k + 1);
    end
    return length;
  endfunction

  // Bits count to count + 16 of {raw, 24'd0}, sign-extended. The largest stage comes first, so
  // that each later stage carries only the bits that can still reach the window.
  function automatic logic signed [16:0] shift_window(logic [39:0] raw, logic [5:0] count);
    logic [79:0] extended;
    logic [47:0] by_32;
    logic [31:0] by_16;
    logic [23:0] by_8;
    logic [19:0] by_4;
    logic [17:0] by_2;
    extended = 80'($signed({raw, 24'd0}));
    by_32 = count[5] ? extended[79:32] : extended[47:0];
    by_16 = count[4] ? by_32[47:16] : by_32[31:0];
    by_8 = count[3] ? by_16[31:8] : by_16[23:0];
    by_4 = count[2] ? by_8[23:4] : by_8[19:0];
    by_2 = count[1] ? by_4[19:2] : by_4[17:0];
    return count[0] ? by_2[17:1] : by_2[16:0];
  endfunction

  // Step counter, 0 is idle. The start cycle counts as step 1.
  localparam logic [5:0] LAST_STEP = 6'd49;

  logic [5:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step <= '0;
    else if (start)
      step <= 6'd2;
    else if (step == LAST_STEP)
      step <= '0;
    else if (step != 6'd0)
      step <= step + 6'd1;
  end

  // Exponents, by pivot: 0 a1, 1 d1, 2 a2, 3 d2
  // The diagonals sit in phases 0 and 2 of lanes 0 and 1, the b sums in phases 1 and 3
  logic [39:0] diagonal_sum [4];
  logic [39:0] right_sum [4];

  always_comb begin
    diagonal_sum[0] = sums[1][0];
    diagonal_sum[1] = sums[0][0];
    diagonal_sum[2] = sums[1][2];
    diagonal_sum[3] = sums[0][2];
    right_sum[0] = sums[1][1];
    right_sum[1] = sums[0][1];
    right_sum[2] = sums[1][3];
    right_sum[3] = sums[0][3];
  end

  // Start cycle: the half exponent of each diagonal, limited to 2^10 below the strongest
  // column so that the delay of a ray that has lost its amplitude does not look determined,
  // and the length of b less the unlimited exponent, the larger of each pair of rows. A
  // negative b is measured as ~b, which keeps a negation out of the path.
  logic        [4:0] half_raw [4];
  logic        [4:0] half_top;
  logic        [4:0] half [4];
  logic signed [6:0] right_excess [4];
  logic signed [6:0] excess_pair [2];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      half_raw[p] = half_length(diagonal_sum[p]);
      right_excess[p] = 7'(bit_length(right_sum[p] ^ {40{right_sum[p][39]}})) - 7'(half_raw[p]);
    end
    half_top = half_length(diagonal_sum[0] | diagonal_sum[1] | diagonal_sum[2] | diagonal_sum[3]);
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int p = 0; p < 4; p++)
        half[p] <= (half_top > half_raw[p] + 5'd10) ? half_top - 5'd10 : half_raw[p];
      excess_pair[0] <= (right_excess[0] > right_excess[1]) ? right_excess[0] : right_excess[1];
      excess_pair[1] <= (right_excess[2] > right_excess[3]) ? right_excess[2] : right_excess[3];
    end
  end

  // Common exponent of b, held as g + 8 (0 to 48) with g at least -8
  logic signed [6:0] excess_top;
  logic        [5:0] common;

  always_comb
    excess_top = (excess_pair[0] > excess_pair[1]) ? excess_pair[0] : excess_pair[1];

  always_ff @(posedge clk) begin
    if (step == 6'd2)
      common <= (excess_top < -7'sd8) ? 6'd0 : 6'(excess_top + 7'sd8);
  end

  // Scaled copy, one phase of the three lanes per step
  // An entry is shifted right by the sum of its two exponents less 16, a left shift where that
  // is negative. The shifter works on the sum times 2^24, so its count (sum + 8) is never negative.
  // Lane 0 copies A11 b1 A33 b3 A13, lane 1 A00 b0 A22 b2 A01, lane 2 A02 A03 A12 A23. Phase 4
  // is copied in step 3, after phase 0, because the first factor needs A01 in step 5 and the sums
  // of phase 4 are complete from step 2 on.
  logic        [2:0]  copy_phase;
  logic        [4:0]  copy_first [3];
  logic        [5:0]  copy_second [3];
  logic        [6:0]  copy_count [3];
  logic        [39:0] copy_raw [3];
  logic signed [16:0] copy_value [3];

  always_comb begin
    case (step)
      6'd3: copy_phase = 3'd4;
      6'd4: copy_phase = 3'd1;
      6'd5: copy_phase = 3'd2;
      6'd6: copy_phase = 3'd3;
      default: copy_phase = 3'd0;
    endcase
  end

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      copy_first[lane] = '0;
      copy_second[lane] = '0;
    end
    case (copy_phase)
      3'd0: begin
        copy_first[0] = half[1]; copy_second[0] = 6'(half[1]) + 6'd8;
        copy_first[1] = half[0]; copy_second[1] = 6'(half[0]) + 6'd8;
        copy_first[2] = half[0]; copy_second[2] = 6'(half[2]) + 6'd8;
      end
      3'd1: begin
        copy_first[0] = half[1]; copy_second[0] = common;
        copy_first[1] = half[0]; copy_second[1] = common;
        copy_first[2] = half[0]; copy_second[2] = 6'(half[3]) + 6'd8;
      end
      3'd2: begin
        copy_first[0] = half[3]; copy_second[0] = 6'(half[3]) + 6'd8;
        copy_first[1] = half[2]; copy_second[1] = 6'(half[2]) + 6'd8;
        copy_first[2] = half[1]; copy_second[2] = 6'(half[2]) + 6'd8;
      end
      3'd3: begin
        copy_first[0] = half[3]; copy_second[0] = common;
        copy_first[1] = half[2]; copy_second[1] = common;
        copy_first[2] = half[2]; copy_second[2] = 6'(half[3]) + 6'd8;
      end
      default: begin
        copy_first[0] = half[1]; copy_second[0] = 6'(half[3]) + 6'd8;
        copy_first[1] = half[0]; copy_second[1] = 6'(half[1]) + 6'd8;
      end
    endcase

    for (int lane = 0; lane < 3; lane++) begin
      copy_raw[lane] = '0;
      for (int p = 0; p < 5; p++) begin
        if (copy_phase == 3'(p))
          copy_raw[lane] = sums[lane][p];
      end
      copy_count[lane] = 7'(copy_first[lane]) + 7'(copy_second[lane]);
      if (copy_count[lane] > 7'd63)
        copy_count[lane] = 7'd63;
      copy_value[lane] = shift_window(copy_raw[lane], copy_count[lane][5:0]);
    end
  end

  // Working system. entry holds the upper triangle in pivot order,
  // 0 W00, 1 W01, 2 W02, 3 W03, 4 W11, 5 W12, 6 W13, 7 W22, 8 W23, 9 W33. Each factor l_ik
  // replaces W_ki once row i no longer needs it. vector holds b, then y and then the solution.
  localparam int W00 = 0;
  localparam int W01 = 1;
  localparam int W02 = 2;
  localparam int W03 = 3;
  localparam int W11 = 4;
  localparam int W12 = 5;
  localparam int W13 = 6;
  localparam int W22 = 7;
  localparam int W23 = 8;
  localparam int W33 = 9;

  logic signed [17:0] entry [10];
  logic signed [21:0] vector [4];

  // Operation schedule. An operation issued in step s has its operands registered in s, its
  // halves in s + 1, its product in s + 2, and writes its result at the end of s + 3.
  typedef enum logic [1:0] {
    OP_FACTOR,
    OP_SCALE,
    OP_MATRIX,
    OP_VECTOR
  } op_kind_t;

  typedef enum logic [1:0] {
    RIGHT_ENTRY,
    RIGHT_RECIP,
    RIGHT_BYPASS
  } right_source_t;

  logic          issue;
  op_kind_t      issue_kind;
  logic          left_from_vector;
  logic [3:0]    left_index;
  right_source_t right_source;
  logic [3:0]    right_index;
  logic [3:0]    target;

  always_comb begin
    issue = 1'b1;
    issue_kind = OP_MATRIX;
    left_from_vector = 1'b0;
    left_index = '0;
    right_source = RIGHT_ENTRY;
    right_index = '0;
    target = '0;
    case (step)
      // Pivot 0
      6'd5: begin
        issue_kind = OP_FACTOR; left_index = 4'(W01); right_source = RIGHT_RECIP; target = 4'(W01);
      end
      6'd8: begin
        left_index = 4'(W01); right_source = RIGHT_BYPASS; target = 4'(W11);
      end
      6'd9: begin
        left_index = 4'(W02); right_index = 4'(W01); target = 4'(W12);
      end
      6'd10: begin
        issue_kind = OP_FACTOR; left_index = 4'(W02); right_source = RIGHT_RECIP; target = 4'(W02);
      end
      6'd11: begin
        left_index = 4'(W03); right_index = 4'(W01); target = 4'(W13);
      end
      6'd12: begin
        issue_kind = OP_VECTOR; left_from_vector = 1'b1; left_index = 4'd0; right_index = 4'(W01);
        target = 4'd1;
      end
      6'd13: begin
        left_index = 4'(W02); right_source = RIGHT_BYPASS; target = 4'(W22);
      end
      // Pivot 1 interleaved with the rest of pivot 0
      6'd14: begin
        issue_kind = OP_FACTOR; left_index = 4'(W12); right_source = RIGHT_RECIP; target = 4'(W12);
      end
      6'd15: begin
        left_index = 4'(W03); right_index = 4'(W02); target = 4'(W23);
      end
      6'd16: begin
        issue_kind = OP_FACTOR; left_index = 4'(W03); right_source = RIGHT_RECIP; target = 4'(W03);
      end
      6'd17: begin
        left_index = 4'(W12); right_source = RIGHT_BYPASS; target = 4'(W22);
      end
      6'd18: begin
        left_index = 4'(W13); right_index = 4'(W12); target = 4'(W23);
      end
      6'd19: begin
        left_index = 4'(W03); right_source = RIGHT_BYPASS; target = 4'(W33);
      end
      6'd20: begin
        issue_kind = OP_FACTOR; left_index = 4'(W13); right_source = RIGHT_RECIP; target = 4'(W13);
      end
      6'd21: begin
        issue_kind = OP_VECTOR; left_from_vector = 1'b1; left_index = 4'd0; right_index = 4'(W02);
        target = 4'd2;
      end
      6'd22: begin
        issue_kind = OP_VECTOR; left_from_vector = 1'b1; left_index = 4'd1; right_index = 4'(W12);
        target = 4'd2;
      end
      6'd23: begin
        left_index = 4'(W13); right_source = RIGHT_BYPASS; target = 4'(W33);
      end
      // Pivot 2
      6'd24: begin
        issue_kind = OP_FACTOR; left_index = 4'(W23); right_source = RIGHT_RECIP; target = 4'(W23);
      end
      6'd25: begin
        issue_kind = OP_VECTOR; left_from_vector = 1'b1; left_index = 4'd0; right_index = 4'(W03);
        target = 4'd3;
      end
      6'd26: begin
        issue_kind = OP_VECTOR; left_from_vector = 1'b1; left_index = 4'd1; right_index = 4'(W13);
        target = 4'd3;
      end
      6'd27: begin
        left_index = 4'(W23); right_source = RIGHT_BYPASS; target = 4'(W33);
      end
      6'd28: begin
        issue_kind = OP_VECTOR; left_from_vector = 1'b1; left_index = 4'd2; right_index = 4'(W23);
        target = 4'd3;
      end
      // y = c / pivot
      6'd29, 6'd30, 6'd31, 6'd33: begin
        issue_kind = OP_SCALE; left_from_vector = 1'b1; right_source = RIGHT_RECIP;
        case (step)
          6'd29: left_index = 4'd2;
          6'd30: left_index = 4'd1;
          6'd31: left_index = 4'd0;
          default: left_index = 4'd3;
        endcase
        target = left_index;
      end
      // Back substitution, z_k -= l_jk * z_j with j falling
      6'd37: begin
        issue_kind = OP_VECTOR; left_from_vector = 1'b1; left_index = 4'd3; right_index = 4'(W23);
        target = 4'd2;
      end
      6'd38: begin
        issue_kind = OP_VECTOR; left_from_vector = 1'b1; left_index = 4'd3; right_index = 4'(W13);
        target = 4'd1;
      end
      6'd39: begin
        issue_kind = OP_VECTOR; left_from_vector = 1'b1; left_index = 4'd3; right_index = 4'(W03);
        target = 4'd0;
      end
      6'd41: begin
        issue_kind = OP_VECTOR; left_from_vector = 1'b1; left_index = 4'd2; right_index = 4'(W12);
        target = 4'd1;
      end
      6'd42: begin
        issue_kind = OP_VECTOR; left_from_vector = 1'b1; left_index = 4'd2; right_index = 4'(W02);
        target = 4'd0;
      end
      6'd45: begin
        issue_kind = OP_VECTOR; left_from_vector = 1'b1; left_index = 4'd1; right_index = 4'(W01);
        target = 4'd0;
      end
      default: issue = 1'b0;
    endcase
  end

  // Reciprocal, in two stages ahead of its operation: the pivot's exponent and mantissa, then
  // the table. The pivot is taken from the diagonal two steps before the operation.
  logic        [1:0]  pivot;
  logic signed [17:0] pivot_value;
  logic        [5:0]  pivot_length;
  logic        [6:0]  mantissa;
  logic        [2:0]  mantissa_exponent;
  logic               mantissa_valid;
  logic        [8:0]  recip;
  logic        [2:0]  recip_exponent;

  always_comb begin
    case (step)
      6'd12, 6'd18, 6'd28: pivot = 2'd1;
      6'd22, 6'd27: pivot = 2'd2;
      6'd31: pivot = 2'd3;
      default: pivot = 2'd0;
    endcase
    case (pivot)
      2'd0: pivot_value = entry[W00];
      2'd1: pivot_value = entry[W11];
      2'd2: pivot_value = entry[W22];
      default: pivot_value = entry[W33];
    endcase
    pivot_length = bit_length(40'(pivot_value));
  end

  // Pivots lie below 2^16, so a valid one has its exponent e in 9..15, held as e - 9
  always_ff @(posedge clk) begin
    mantissa <= 7'((18'(pivot_value) << (6'd18 - pivot_length)) >> 10);
    mantissa_exponent <= 3'(pivot_length - 6'd10);
    mantissa_valid <= !pivot_value[17] && (pivot_length >= 6'd10);
    recip <= mantissa_valid ? RECIP[mantissa] : 9'd0;
    recip_exponent <= mantissa_exponent;
  end

  // Operands and the product shift: e - 5 for a factor, e - 6 for y, 13 for an update
  typedef struct packed {
    logic     valid;
    op_kind_t kind;
    logic [3:0] target;
    logic [3:0] shift;
  } tag_t;

  logic signed [21:0] left;
  logic signed [17:0] right;
  logic signed [17:0] bypass;
  tag_t               tag [3];

  always_ff @(posedge clk) begin
    if (issue) begin
      left <= left_from_vector ? vector[left_index[1:0]] : 22'(entry[left_index]);
      case (right_source)
        RIGHT_RECIP: right <= {9'd0, recip};
        RIGHT_BYPASS: right <= bypass;
        default: right <= entry[right_index];
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag[0] <= '0;
      tag[1] <= '0;
      tag[2] <= '0;
    end else begin
      tag[0].valid <= issue;
      tag[0].kind <= issue_kind;
      tag[0].target <= target;
      case (issue_kind)
        OP_FACTOR: tag[0].shift <= 4'(recip_exponent) + 4'd4;
        OP_SCALE: tag[0].shift <= 4'(recip_exponent) + 4'd3;
        default: tag[0].shift <= 4'd13;
      endcase
      tag[1] <= tag[0];
      tag[2] <= tag[1];
    end
  end

  // Shared multiplier, the left operand times the signed upper 9 and the unsigned lower 9 bits
  // of the right one, added and shifted a stage later. The shifted product is kept to 28 bits,
  // which holds the largest one, a y scaled by a reciprocal of 256 and shifted by 3 (2^26).
  logic signed [30:0] partial_high;
  logic signed [30:0] partial_low;
  logic signed [39:0] product;
  logic signed [27:0] shifted;

  assign product = (40'(partial_high) <<< 9) + 40'(partial_low);

  always_ff @(posedge clk) begin
    partial_high <= left * $signed(right[17:9]);
    partial_low <= left * $signed({1'b0, right[8:0]});
    shifted <= 28'(product >>> tag[1].shift);
  end

  // Result stage
  logic signed [17:0] factor;
  logic signed [21:0] scaled;
  logic signed [28:0] difference;
  logic signed [21:0] vector_result;

  function automatic logic signed [21:0] saturate22(logic signed [28:0] value);
    if (value > 29'sd2097151)
      return 22'sh1fffff;
    else if (value < -29'sd2097152)
      return 22'sh200000;
    else
      return value[21:0];
  endfunction

  always_comb begin
    if (shifted > 28'sd131071)
      factor = 18'sh1ffff;
    else if (shifted < -28'sd131072)
      factor = 18'sh20000;
    else
      factor = shifted[17:0];
    scaled = saturate22(29'(shifted));
    difference = 29'(vector[tag[2].target[1:0]]) - 29'(shifted);
    vector_result = saturate22(difference);
  end

  // The factor goes straight to the next operation's right operand, which updates the diagonal
  // with the old entry that the factor replaces in the same cycle
  assign bypass = factor;

  always_ff @(posedge clk) begin
    if (step == 6'd2) begin
      entry[W11] <= 18'(copy_value[0]);
      entry[W00] <= 18'(copy_value[1]);
      entry[W02] <= 18'(copy_value[2]);
    end
    if (step == 6'd3) begin
      entry[W13] <= 18'(copy_value[0]);
      entry[W01] <= 18'(copy_value[1]);
    end
    if (step == 6'd4) begin
      vector[1] <= 22'(copy_value[0]);
      vector[0] <= 22'(copy_value[1]);
      entry[W03] <= 18'(copy_value[2]);
    end
    if (step == 6'd5) begin
      entry[W33] <= 18'(copy_value[0]);
      entry[W22] <= 18'(copy_value[1]);
      entry[W12] <= 18'(copy_value[2]);
    end
    if (step == 6'd6) begin
      vector[3] <= 22'(copy_value[0]);
      vector[2] <= 22'(copy_value[1]);
      entry[W23] <= 18'(copy_value[2]);
    end

    if (tag[2].valid) begin
      case (tag[2].kind)
        OP_SCALE: vector[tag[2].target[1:0]] <= scaled;
        OP_VECTOR: vector[tag[2].target[1:0]] <= vector_result;
        default: ;
      endcase
    end

    // Entry writes through a decode of the ten addresses, so no unused word is built
    for (int w = 0; w < 10; w++) begin
      if (tag[2].valid && tag[2].target == 4'(w)) begin
        if (tag[2].kind == OP_FACTOR)
          entry[w] <= factor;
        else if (tag[2].kind == OP_MATRIX)
          entry[w] <= entry[w] - shifted[17:0];
      end
    end
  end

  // The a2 pivot's reciprocal is looked up in step 22
  logic reflection_lost;

  always_ff @(posedge clk) begin
    if (step == 6'd23)
      reflection_lost <= !mantissa_valid;
  end

  // Steps out, in parameter units: z * 2^(S + g - h - 14), saturated, then damped. The count
  // is registered a step ahead, from the pivot that finishes next. The pivots are the rows.
  logic               finish;
  logic        [1:0]  finish_pivot;
  logic        [1:0]  count_pivot;
  logic signed [21:0] solution;
  logic signed [7:0]  out_count;
  logic signed [7:0]  out_limited;
  logic        [5:0]  out_shift;
  logic               out_delay;
  logic        [22:0] out_spill;
  logic        [30:0] out_mask;
  logic               out_over;
  logic        [15:0] out_window;
  logic signed [15:0] saturated;
  logic               relocate;

  always_comb begin
    case (step)
      6'd36: count_pivot = 2'd3;
      6'd40: count_pivot = 2'd2;
      6'd44: count_pivot = 2'd1;
      default: count_pivot = 2'd0;
    endcase
  end

  // S is 14 for the amplitudes (pivots 0 and 2) and 7 for the delays, and common holds g + 8.
  // Counts above 16 or below -21 give the same 16-bit result as those limits, and the window
  // shifter takes the solution times 2^24 from bit 24 - count.
  always_comb begin
    out_count = 8'($signed({2'b00, common})) - 8'($signed({3'b000, half[count_pivot]}))
              - (count_pivot[0] ? 8'sd15 : 8'sd8);
    if (out_count > 8'sd16)
      out_limited = 8'sd16;
    else if (out_count < -8'sd21)
      out_limited = -8'sd21;
    else
      out_limited = out_count;
  end

  always_ff @(posedge clk) begin
    out_shift <= 6'(8'sd24 - out_limited);
    out_delay <= count_pivot[0];
  end

  always_comb begin
    finish = 1'b1;
    case (step)
      6'd37: finish_pivot = 2'd3;
      6'd41: finish_pivot = 2'd2;
      6'd45: finish_pivot = 2'd1;
      6'd49: finish_pivot = 2'd0;
      default: begin
        finish = 1'b0;
        finish_pivot = 2'd0;
      end
    endcase
    relocate = (step == 6'd37) && reflection_lost;

    solution = vector[finish_pivot];
    out_window = 16'(shift_window(40'(solution), out_shift));

    // Bit k of the spill is set where bit k - 1 of the solution differs from the sign, bit 0
    // for a negative one. The result overflows when a spill bit at or above 16 - count is set.
    out_spill = {1'b0, solution[20:0] ^ {21{solution[21]}}, solution[21]};
    out_mask = 31'h7fffffff << out_shift;
    out_over = |(out_spill & out_mask[30:8]);

    if (out_over)
      saturated = solution[21] ? 16'sh8000 : 16'sh7fff;
    else
      saturated = out_window;
    if (out_delay && saturated > 16'sd512)
      saturated = 16'sd512;
    else if (out_delay && saturated < -16'sd512)
      saturated = -16'sd512;
  end

  // The reflection offset is not damped
  always_ff @(posedge clk) begin
    if (finish) begin
      delta <= relocate ? -REFLECTION_OFFSET : saturated >>> fit_damp;
      delta_row <= finish_pivot;
      delta_relocate <= relocate;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delta_valid <= 1'b0;
    else
      delta_valid <= finish;
  end

endmodule

`default_nettype wire

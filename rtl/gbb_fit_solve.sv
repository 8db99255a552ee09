// Fit normal-equation solve
// The solver takes the sums of a pass as the accumulator finishes them: it finds the common shift
// n, copies the 14 sums scaled by n over the 5 cycles before the next pass overwrites them, and
// then runs the forward substitution on one 24x16 multiplier, one row every 8 cycles. Each
// division is a multiply by the reciprocal of the 8-bit diagonal mantissa, done in two halves.
`default_nettype none

module gbb_fit_solve (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      start,
  input  wire       [2:0][4:0][39:0] sums,
  input  wire       [1:0]          fit_damp,
  output logic                     delta_valid,
  output logic      [1:0]          delta_row,
  output logic signed [15:0]       delta
);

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

  // Step counter, 0 is idle. The start cycle counts as step 1.
  localparam logic [5:0] LAST_STEP = 6'd32;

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

  // Common shift n from the diagonal and the b magnitudes
  logic [39:0] magnitude [4];
  logic [39:0] magnitude_or;
  logic [5:0]  top_length;
  logic [4:0]  norm_shift;

  // The b sums sit in phases 1 and 3 of lanes 0 and 1, the diagonal in phases 0 and 2
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [39:0] rhs;
      rhs = sums[i % 2][(i < 2) ? 1 : 3];
      magnitude[i] = rhs[39] ? -rhs : rhs;
    end
    magnitude_or = sums[0][0] | sums[1][0] | sums[0][2] | sums[1][2]
                 | magnitude[0] | magnitude[1] | magnitude[2] | magnitude[3];
    top_length = bit_length(magnitude_or);
  end

  always_ff @(posedge clk) begin
    if (start)
      norm_shift <= (top_length > 6'd23) ? 5'(top_length - 6'd23) : 5'd0;
  end

  // Scaled copy, one phase of the three lanes per step
  logic        [2:0]  copy_phase;
  logic        [39:0] copy_raw [3];
  logic signed [23:0] copy_value [3];

  assign copy_phase = 3'(step - 6'd2);

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      copy_raw[lane] = '0;
      for (int p = 0; p < 5; p++) begin
        if (copy_phase == 3'(p))
          copy_raw[lane] = sums[lane][p];
      end
      copy_value[lane] = 24'($signed(copy_raw[lane]) >>> norm_shift);
    end
  end

  logic signed [23:0] diagonal [4];
  logic signed [23:0] off_diagonal [6];
  // |A| and |b| stay below 2^23 after the shift n and |D| <= 2^15, so the numerator of row 3,
  // b minus three products shifted by 14, 7 and 14, stays below 2^32
  logic signed [32:0] numerator [4];

  // Off-diagonal order: A01 A02 A03 A12 A13 A23
  // The diagonal moves down one place before each division of rows 1 to 3, so that the
  // divisor is always diagonal[0] and no select stands in front of its normalization
  always_ff @(posedge clk) begin
    case (step)
      6'd2: begin
        diagonal[1] <= copy_value[0];
        diagonal[0] <= copy_value[1];
        off_diagonal[1] <= copy_value[2];
      end
      6'd3: off_diagonal[2] <= copy_value[2];
      6'd4: begin
        diagonal[3] <= copy_value[0];
        diagonal[2] <= copy_value[1];
        off_diagonal[3] <= copy_value[2];
      end
      6'd5: off_diagonal[5] <= copy_value[2];
      6'd6: begin
        off_diagonal[4] <= copy_value[0];
        off_diagonal[0] <= copy_value[1];
      end
      6'd8, 6'd16, 6'd24: begin
        diagonal[0] <= diagonal[1];
        diagonal[1] <= diagonal[2];
        diagonal[2] <= diagonal[3];
      end
      default: ;
    endcase
  end

  // Diagonal exponent, positive flag and reciprocal of the row being divided
  logic signed [23:0] mantissa_source;
  logic        [5:0]  diagonal_length;
  logic        [6:0]  mantissa;
  logic        [4:0]  exponent;
  logic               positive;
  logic        [8:0]  recip;

  assign mantissa_source = diagonal[0];
  assign diagonal_length = bit_length(40'(mantissa_source));
  assign mantissa = 7'((24'(mantissa_source) << (6'd24 - diagonal_length)) >> 16);

  always_ff @(posedge clk) begin
    if (step == 6'd3 || step == 6'd9 || step == 6'd17 || step == 6'd25) begin
      exponent <= 5'(diagonal_length - 6'd1);
      positive <= (mantissa_source > 24'sd0);
      recip <= RECIP[mantissa];
    end
  end

  // Multiplier issue schedule. A product issued in step s is ready in step s + 2.
  typedef enum logic [1:0] {
    ISSUE_NONE,
    ISSUE_SUB,
    ISSUE_LOW,
    ISSUE_HIGH
  } issue_t;

  issue_t     issue;
  logic [1:0] issue_row;
  logic [2:0] issue_coefficient;

  always_comb begin
    issue = ISSUE_NONE;
    issue_row = 2'd0;
    issue_coefficient = 3'd0;
    case (step)
      6'd4: issue = ISSUE_LOW;
      6'd5: issue = ISSUE_HIGH;
      6'd9: issue = ISSUE_SUB;
      6'd10: begin
        issue = ISSUE_SUB;
        issue_coefficient = 3'd1;
      end
      6'd11: begin
        issue = ISSUE_SUB;
        issue_coefficient = 3'd2;
      end
      6'd12: begin
        issue = ISSUE_LOW;
        issue_row = 2'd1;
      end
      6'd13: begin
        issue = ISSUE_HIGH;
        issue_row = 2'd1;
      end
      6'd17: begin
        issue = ISSUE_SUB;
        issue_coefficient = 3'd3;
      end
      6'd18: begin
        issue = ISSUE_SUB;
        issue_coefficient = 3'd4;
      end
      6'd20: begin
        issue = ISSUE_LOW;
        issue_row = 2'd2;
      end
      6'd21: begin
        issue = ISSUE_HIGH;
        issue_row = 2'd2;
      end
      6'd25: begin
        issue = ISSUE_SUB;
        issue_coefficient = 3'd5;
      end
      6'd28: begin
        issue = ISSUE_LOW;
        issue_row = 2'd3;
      end
      6'd29: begin
        issue = ISSUE_HIGH;
        issue_row = 2'd3;
      end
      default: ;
    endcase
  end

  // Shared multiplier. The divide splits the numerator into a signed high part and an unsigned
  // low 16 bits, both multiplied by the reciprocal.
  logic signed [23:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [39:0] product;

  always_ff @(posedge clk) begin
    case (issue)
      ISSUE_SUB: begin
        operand_a <= off_diagonal[issue_coefficient];
        operand_b <= delta;
      end
      ISSUE_LOW: begin
        operand_a <= {8'd0, numerator[issue_row][15:0]};
        operand_b <= {7'd0, recip};
      end
      ISSUE_HIGH: begin
        operand_a <= 24'(numerator[issue_row] >>> 16);
        operand_b <= {7'd0, recip};
      end
      default: ;
    endcase
    product <= operand_a * operand_b;
  end

  // Substitution, each product is shifted by S of its column before it is subtracted
  logic        [1:0]  sub_row;
  logic               sub_coarse;
  logic signed [32:0] sub_result;

  always_comb begin
    sub_row = 2'd1;
    sub_coarse = 1'b1;
    case (step)
      6'd12, 6'd19: sub_row = 2'd2;
      6'd13, 6'd20, 6'd27: sub_row = 2'd3;
      default: ;
    endcase
    if (step == 6'd19 || step == 6'd20)
      sub_coarse = 1'b0;
  end

  assign sub_result = numerator[sub_row] - 33'(product >>> (sub_coarse ? 14 : 7));

  always_ff @(posedge clk) begin
    case (step)
      6'd3: begin
        numerator[1] <= 33'(copy_value[0]);
        numerator[0] <= 33'(copy_value[1]);
      end
      6'd5: begin
        numerator[3] <= 33'(copy_value[0]);
        numerator[2] <= 33'(copy_value[1]);
      end
      6'd11, 6'd12, 6'd13, 6'd19, 6'd20, 6'd27:
        numerator[sub_row] <= sub_result;
      default: ;
    endcase
  end

  // Division: low half, then the high half added 16 bits up, then the shift by e + 8 - S
  logic signed [41:0] quotient_wide;
  logic        [4:0]  divide_shift;
  logic signed [51:0] shifted;
  logic signed [15:0] saturated;
  logic [1:0]         finish_row;

  always_ff @(posedge clk) begin
    case (step)
      6'd6, 6'd14, 6'd22, 6'd30: quotient_wide <= 42'(product);
      6'd7, 6'd15, 6'd23, 6'd31: quotient_wide <= quotient_wide + (42'(product) <<< 16);
      default: ;
    endcase
  end

  always_comb begin
    case (step)
      6'd16: finish_row = 2'd1;
      6'd24: finish_row = 2'd2;
      6'd32: finish_row = 2'd3;
      default: finish_row = 2'd0;
    endcase
    // e + 8 - S lies in -6..23, so the product is placed 6 bits up and shifted right by
    // e + 14 - S
    divide_shift = exponent + (finish_row[0] ? 5'd7 : 5'd0);
    shifted = (52'(quotient_wide) <<< 6) >>> divide_shift;
    if (shifted > 52'sd32767)
      saturated = 16'sh7fff;
    else if (shifted < -52'sd32768)
      saturated = 16'sh8000;
    else
      saturated = shifted[15:0];
  end

  always_ff @(posedge clk) begin
    if (step == 6'd8 || step == 6'd16 || step == 6'd24 || step == 6'd32) begin
      delta <= positive ? (saturated >>> fit_damp) : 16'sd0;
      delta_row <= finish_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      delta_valid <= 1'b0;
    else
      delta_valid <= (step == 6'd8 || step == 6'd16 || step == 6'd24 || step == 6'd32);
  end

endmodule

`default_nettype wire

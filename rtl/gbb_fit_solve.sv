// Fit normal-equation solve and parameter update
// The solver scales the A and b sums by the common shift n, then runs the forward substitution
// one row at a time on a fixed 20-step schedule. Each division is a multiply by the reciprocal of
// the 8-bit diagonal mantissa followed by a saturating shift. The updated parameters come out with
// done on the last step.
`default_nettype none

module gbb_fit_solve (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     start,
  input  wire       [13:0][41:0]  sums,
  input  wire       [1:0]         fit_damp,
  input  wire signed [15:0]       a1,
  input  wire signed [15:0]       a2,
  input  wire signed [15:0]       d1,
  input  wire signed [15:0]       d2,
  output logic                    taken,
  output logic                    done,
  output logic signed [15:0]      new_a1,
  output logic signed [15:0]      new_a2,
  output logic signed [15:0]      new_d1,
  output logic signed [15:0]      new_d2
);

  // Positions in sums
  localparam int DIAGONAL [4] = '{0, 4, 7, 9};
  localparam int RHS = 10;

  // Reciprocal table, R = floor(2^15 / mt) for mt = 128..255
  typedef logic [127:0][8:0] recip_table_t;

  function automatic recip_table_t build_recip();
    recip_table_t table_value;
    for (int m = 0; m < 128; m++)
      table_value[m] = 9'(32768 / (128 + m));
    return table_value;
  endfunction

  localparam recip_table_t RECIP = build_recip();

  function automatic logic [5:0] bit_length(logic [41:0] value);
    logic [5:0] length;
    length = '0;
    for (int b = 0; b < 42; b++) begin
      if (value[b])
        length = 6'(b + 1);
    end
    return length;
  endfunction

  function automatic logic signed [15:0] saturate16(logic signed [52:0] value);
    if (value > 53'sd32767)
      return 16'sh7fff;
    else if (value < -53'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  function automatic logic signed [15:0] add_saturate(logic signed [15:0] x, logic signed [15:0] y);
    logic signed [16:0] total;
    total = 17'(x) + 17'(y);
    if (total > 17'sd32767)
      return 16'sh7fff;
    else if (total < -17'sd32768)
      return 16'sh8000;
    else
      return total[15:0];
  endfunction

  // Step counter, 0 is idle
  localparam logic [4:0] LAST_STEP = 5'd20;

  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step <= '0;
    else if (start)
      step <= 5'd1;
    else if (step == LAST_STEP)
      step <= '0;
    else if (step != 5'd0)
      step <= step + 5'd1;
  end

  assign taken = (step == 5'd3);

  // Common shift n
  logic [41:0] magnitude_or;
  logic [4:0]  norm_shift;
  logic [41:0] rhs_magnitude [4];

  always_comb begin
    for (int i = 0; i < 4; i++)
      rhs_magnitude[i] = sums[RHS + i][41] ? -sums[RHS + i] : sums[RHS + i];
  end

  always_ff @(posedge clk) begin
    if (step == 5'd1)
      magnitude_or <= sums[DIAGONAL[0]] | sums[DIAGONAL[1]] | sums[DIAGONAL[2]] | sums[DIAGONAL[3]]
                    | rhs_magnitude[0] | rhs_magnitude[1] | rhs_magnitude[2] | rhs_magnitude[3];
    if (step == 5'd2)
      norm_shift <= (bit_length(magnitude_or) > 6'd23) ? 5'(bit_length(magnitude_or) - 6'd23) : 5'd0;
  end

  // Scaled sums, every one fits 24 bits after the shift
  logic signed [23:0] scaled [14];

  always_ff @(posedge clk) begin
    if (step == 5'd3) begin
      for (int index = 0; index < 14; index++)
        scaled[index] <= 24'($signed(sums[index]) >>> norm_shift);
    end
  end

  // Divisor exponent, mantissa and reciprocal, one row per step
  logic        [4:0]  exponent [4];
  logic               positive [4];
  logic        [8:0]  recip [4];
  logic signed [35:0] numerator [4];
  logic        [1:0]  diagonal_select;
  logic        [23:0] diagonal;
  logic        [5:0]  diagonal_length;
  logic        [6:0]  mantissa_next;
  logic        [6:0]  mantissa;
  logic        [1:0]  mantissa_row;
  logic               mantissa_valid;

  assign diagonal_select = 2'(step - 5'd4);
  assign diagonal = scaled[DIAGONAL[diagonal_select]];
  assign diagonal_length = bit_length(42'(diagonal));
  assign mantissa_next = 7'((diagonal << (6'd24 - diagonal_length)) >> 16);

  // Substitution registers
  logic signed [45:0] divide_product;
  logic signed [5:0]  divide_shift;
  logic        [1:0]  divide_row;
  logic signed [15:0] delta [4];
  logic signed [39:0] sub_product;
  logic        [1:0]  sub_row;
  logic               sub_coarse;

  // Issue schedule, one divide and one substitution product at most per step
  logic       divide_issue;
  logic [1:0] divide_select;
  logic       sub_issue;
  logic [1:0] sub_column;
  logic [1:0] sub_target;

  always_comb begin
    divide_issue = 1'b1;
    divide_select = 2'd0;
    sub_issue = 1'b1;
    sub_column = 2'd0;
    sub_target = 2'd1;
    case (step)
      5'd6: divide_select = 2'd0;
      5'd10: divide_select = 2'd1;
      5'd14: divide_select = 2'd2;
      5'd18: divide_select = 2'd3;
      default: divide_issue = 1'b0;
    endcase
    case (step)
      5'd8: begin
        sub_column = 2'd0;
        sub_target = 2'd1;
      end
      5'd9: begin
        sub_column = 2'd0;
        sub_target = 2'd2;
      end
      5'd10: begin
        sub_column = 2'd0;
        sub_target = 2'd3;
      end
      5'd12: begin
        sub_column = 2'd1;
        sub_target = 2'd2;
      end
      5'd13: begin
        sub_column = 2'd1;
        sub_target = 2'd3;
      end
      5'd16: begin
        sub_column = 2'd2;
        sub_target = 2'd3;
      end
      default: sub_issue = 1'b0;
    endcase
  end

  // Shared multipliers. The divide operands are loaded a step ahead to keep the select muxes
  // out of the 36x10 multiply.
  logic signed [35:0] divide_numerator;
  logic        [8:0]  divide_recip;
  logic        [4:0]  divide_exponent;
  logic signed [23:0] sub_coefficient;
  logic signed [15:0] delta_last;
  logic        [3:0]  coefficient_index;
  logic signed [35:0] numerator_next;
  logic        [1:0]  next_row;

  assign numerator_next = numerator[sub_row] - 36'(sub_product >>> (sub_coarse ? 14 : 7));
  assign next_row = 2'((step - 5'd5) >> 2);

  // Coefficient of the product issued in the next step. Every product uses the newest delta.
  always_comb begin
    case (step)
      5'd8: coefficient_index = 4'd2;
      5'd9: coefficient_index = 4'd3;
      5'd11: coefficient_index = 4'd5;
      5'd12: coefficient_index = 4'd6;
      5'd15: coefficient_index = 4'd8;
      default: coefficient_index = 4'd1;
    endcase
  end

  logic signed [52:0] divide_wide;
  logic signed [15:0] delta_next;

  always_comb begin
    if (divide_shift >= 0)
      divide_wide = 53'(divide_product) >>> divide_shift;
    else
      divide_wide = 53'(divide_product) <<< (-divide_shift);
  end

  assign delta_next = positive[divide_row] ? (saturate16(divide_wide) >>> fit_damp) : 16'sd0;

  always_ff @(posedge clk) begin
    if (step == 5'd4) begin
      for (int i = 0; i < 4; i++) begin
        positive[i] <= (scaled[DIAGONAL[i]] > 24'sd0);
        numerator[i] <= 36'(scaled[RHS + i]);
      end
    end
    mantissa_valid <= (step >= 5'd4) && (step <= 5'd7);
    if (step >= 5'd4 && step <= 5'd7) begin
      exponent[diagonal_select] <= 5'(diagonal_length - 6'd1);
      mantissa <= mantissa_next;
      mantissa_row <= diagonal_select;
    end
    if (mantissa_valid)
      recip[mantissa_row] <= RECIP[mantissa];

    // Row i divides with S_i = 14 for even i and 7 for odd i
    if (divide_issue) begin
      divide_product <= divide_numerator * $signed({1'b0, divide_recip});
      divide_shift <= 6'(divide_exponent) + 6'sd8 - (divide_select[0] ? 6'sd7 : 6'sd14);
      divide_row <= divide_select;
    end
    sub_coefficient <= scaled[coefficient_index];
    if (sub_issue) begin
      sub_product <= sub_coefficient * delta_last;
      sub_row <= sub_target;
      sub_coarse <= (sub_column != 2'd1);
    end

    // Subtract the product issued one step earlier
    case (step)
      5'd9, 5'd10, 5'd11, 5'd13, 5'd14, 5'd17:
        numerator[sub_row] <= numerator_next;
      default: ;
    endcase

    // Rows 1 to 3 get their last subtraction one step before their division
    case (step)
      5'd4: divide_numerator <= 36'(scaled[RHS]);
      5'd9, 5'd13, 5'd17: divide_numerator <= numerator_next;
      default: ;
    endcase
    case (step)
      5'd5: begin
        divide_recip <= RECIP[mantissa];
        divide_exponent <= exponent[0];
      end
      5'd9, 5'd13, 5'd17: begin
        divide_recip <= recip[next_row];
        divide_exponent <= exponent[next_row];
      end
      default: ;
    endcase

    // Finish the division issued one step earlier
    case (step)
      5'd7, 5'd11, 5'd15, 5'd19: begin
        delta[divide_row] <= delta_next;
        delta_last <= delta_next;
      end
      default: ;
    endcase
  end

  // Parameter update
  always_ff @(posedge clk) begin
    if (step == LAST_STEP) begin
      new_a1 <= add_saturate(a1, delta[0]);
      new_d1 <= add_saturate(d1, delta[1]);
      new_a2 <= add_saturate(a2, delta[2]);
      new_d2 <= add_saturate(d2, delta[3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= (step == LAST_STEP);
  end

endmodule

`default_nettype wire

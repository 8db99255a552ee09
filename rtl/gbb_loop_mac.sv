// Sequential radix-4 Booth multiply-accumulate for the FLL products
`default_nettype none

module gbb_loop_mac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               clear,
  input  logic               subtract,
  input  logic signed [23:0] multiplicand,
  input  logic signed [23:0] multiplier,
  output logic               done,
  output logic signed [49:0] acc
);

  logic               running;
  logic [3:0]         digit_count;
  logic signed [49:0] shifted_a;
  logic signed [23:0] shifted_b;
  logic               previous_bit;
  logic               negate;
  logic               minus;
  logic               double;
  logic               nonzero;
  logic [49:0]        term;
  logic [49:0]        addend;

  // Booth digit from bits (2i+1, 2i, 2i-1)
  assign nonzero = ~((shifted_b[1] == shifted_b[0]) & (shifted_b[0] == previous_bit));
  assign double = (shifted_b[1] != shifted_b[0]) & (shifted_b[0] == previous_bit);
  assign minus = shifted_b[1] ^ negate;
  assign term = nonzero ? (double ? {shifted_a[48:0], 1'b0} : shifted_a) : 50'd0;
  assign addend = term ^ {50{minus}};

  // Control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      digit_count <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        digit_count <= 4'd0;
      end else if (running) begin
        digit_count <= digit_count + 4'd1;
        if (digit_count == 4'd11) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Datapath
  always_ff @(posedge clk) begin
    if (start) begin
      shifted_a <= 50'(multiplicand);
      shifted_b <= multiplier;
      previous_bit <= 1'b0;
      negate <= subtract;
      if (clear) begin
        acc <= 50'd0;
      end
    end else if (running) begin
      acc <= acc + addend + {49'd0, minus};
      shifted_a <= shifted_a <<< 2;
      shifted_b <= shifted_b >>> 2;
      previous_bit <= shifted_b[1];
    end
  end

endmodule

`default_nettype wire

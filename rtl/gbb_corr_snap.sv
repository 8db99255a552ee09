// Epoch snapshot of the NCO state and receiver time at the dump boundary
`default_nettype none

module gbb_corr_snap
  import gbb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // Boundary after word 'word', NCO holds the boundary state in this cycle
  input  logic        take,
  input  logic [3:0]  chan,
  input  logic        first,
  input  logic [7:0]  word,
  input  logic [45:0] block_time,
  input  logic [13:0] chip,
  input  logic [31:0] code_frac,
  input  logic [63:0] carr_phase,
  input  logic [31:0] carr_freq,
  input  logic [31:0] code_rate,

  output logic        ep_valid,
  output logic [3:0]  ep_chan,
  output logic        ep_first,
  output logic [45:0] ep_time,
  output logic [13:0] ep_chip,
  output logic [31:0] ep_code_frac,
  output logic [63:0] ep_carr_phase,
  output logic [31:0] ep_carr_freq,
  output logic [31:0] ep_code_rate
);

  localparam logic [26:0] SAMPLES = 27'(SAMPLES_PER_SECOND);
  localparam logic [19:0] LAST_SECOND = 20'(SECONDS_PER_WEEK - 1);

  logic        pending;
  logic [26:0] sample_sum;
  logic [19:0] seconds;
  logic        carry;
  logic        take_clk;
  logic        time_clk;

  // Time, sample count first, then the carry into seconds. The block time holds for the
  // whole block, so its seconds are read again in the second cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      ep_valid <= 1'b0;
    end else begin
      pending <= take;
      ep_valid <= pending;
    end
  end

  gbb_icg u_icg_take (
    .clk(clk),
    .en(take),
    .test_en(test_en),
    .gclk(take_clk)
  );

  gbb_icg u_icg_time (
    .clk(clk),
    .en(pending),
    .test_en(test_en),
    .gclk(time_clk)
  );

  always_ff @(posedge take_clk) begin
    sample_sum <= {1'b0, block_time[25:0]} + {16'd0, word, 3'b000} + 27'd8;
    ep_chan <= chan;
    ep_first <= first;
    ep_chip <= chip;
    ep_code_frac <= code_frac;
    ep_carr_phase <= carr_phase;
    ep_carr_freq <= carr_freq;
    ep_code_rate <= code_rate;
  end

  assign carry = sample_sum >= SAMPLES;
  assign seconds = block_time[45:26];

  always_ff @(posedge time_clk) begin
    ep_time[25:0] <= carry ? 26'(sample_sum - SAMPLES) : sample_sum[25:0];
    if (carry) begin
      ep_time[45:26] <= (seconds == LAST_SECOND) ? 20'd0 : seconds + 20'd1;
    end else begin
      ep_time[45:26] <= seconds;
    end
  end

endmodule

`default_nettype wire

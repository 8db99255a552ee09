// Carrier and code NCO of the correlator, one word per cycle
//
// The NCO holds the state of the word at E0 and steps it by eight samples each cycle.
// Besides the carrier phase, code phase and chip count it keeps the code generator state
// for chip (chip - 1) mod L and unrolls it five chips ahead, so that the six chips from
// chip - 1 to chip + 4 that the word's samples and taps can touch are available at once.
// A word can advance the code by at most three chips, which holds for code_rate below
// 0x6000_0000 (0.375 chip per sample).
`default_nettype none

module gbb_corr_nco
  import gbb_pkg::*;
(
  input  logic        clk,

  input  logic        load,
  input  logic        advance,
  input  logic        load_band,
  input  logic [63:0] load_carr_phase,
  input  logic [31:0] load_code_frac,
  input  logic [13:0] load_chip,
  input  logic [12:0] load_lfsr_a,
  input  logic [12:0] load_lfsr_b,
  input  logic [31:0] load_carr_freq,
  input  logic [31:0] load_code_rate,
  input  logic [12:0] load_code_setting,

  output logic        band,
  output logic [63:0] carr_phase,
  output logic [31:0] code_frac,
  output logic [13:0] chip,
  output logic [12:0] lfsr_a,
  output logic [12:0] lfsr_b,
  output logic [31:0] carr_freq,
  output logic [31:0] code_rate,
  output logic [5:0]  window,
  output logic        epoch
);

  localparam logic [13:0] L1_LENGTH = 14'(L1_CODE_LENGTH);
  localparam logic [13:0] L5_LENGTH = 14'(L5_CODE_LENGTH);
  localparam logic [13:0] XA_SHORT = 14'd8190;

  logic [12:0] code_setting;
  logic [13:0] code_length;
  logic [33:0] code_sum;
  logic [1:0]  chip_advance;
  logic [63:0] carr_step;
  logic [14:0] chip_plus [4];
  logic [13:0] chip_wrapped [4];
  logic [3:0]  chip_wraps;
  logic [4:0]  to_zero;
  logic [4:0]  to_short;
  logic [25:0] state [6];

  assign code_length = band ? L5_LENGTH : L1_LENGTH;

  // Code phase step
  assign code_sum = {2'b00, code_frac} + {code_rate[30:0], 3'b000};
  assign chip_advance = code_sum[33:32];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      chip_plus[a] = {1'b0, chip} + 15'(a);
      chip_wraps[a] = chip_plus[a] >= {1'b0, code_length};
      chip_wrapped[a] = chip_wraps[a] ? 14'(chip_plus[a] - {1'b0, code_length}) : chip_plus[a][13:0];
    end
  end

  assign epoch = chip_wraps[chip_advance];

  // Carrier step, frequency sign-extended
  assign carr_step = {{29{carr_freq[31]}}, carr_freq, 3'b000};

  // Generator reloads
  // Stepping into chip m of the window (chip + m) reloads at the epoch, and XA also
  // restarts from all ones at chip 8190 on L5.
  always_comb begin
    for (int m = 0; m < 5; m++) begin
      if (m == 0) begin
        to_zero[m] = chip == 14'd0;
      end else begin
        to_zero[m] = chip == code_length - 14'(m);
      end
      to_short[m] = band & (chip == XA_SHORT - 14'(m));
    end
  end

  // Window unroll
  // For L1 the chip is G1[10] ^ G2[s1 + 1] ^ G2[s2 + 1], and for L5 XA[13] ^ XB[13].
  logic [15:0] g2 [6];

  always_comb begin
    state[0] = {lfsr_b, lfsr_a};
    for (int m = 0; m < 5; m++) begin
      state[m + 1] = lfsr_step(state[m], band, to_zero[m], to_short[m], code_setting);
    end
    for (int m = 0; m < 6; m++) begin
      g2[m] = {3'b000, state[m][25:13]};
      if (band) begin
        window[m] = state[m][12] ^ state[m][25];
      end else begin
        window[m] = state[m][9] ^ g2[m][code_setting[7:4]] ^ g2[m][code_setting[3:0]];
      end
    end
  end

  // State registers
  always_ff @(posedge clk) begin
    if (load) begin
      band <= load_band;
      carr_phase <= load_carr_phase;
      code_frac <= load_code_frac;
      chip <= load_chip;
      lfsr_a <= load_lfsr_a;
      lfsr_b <= load_lfsr_b;
      carr_freq <= load_carr_freq;
      code_rate <= load_code_rate;
      code_setting <= load_code_setting;
    end else if (advance) begin
      carr_phase <= carr_phase + carr_step;
      code_frac <= code_sum[31:0];
      chip <= chip_wrapped[chip_advance];
      lfsr_b <= state[{1'b0, chip_advance}][25:13];
      lfsr_a <= state[{1'b0, chip_advance}][12:0];
    end
  end

  // One generator shift, {b, a} with bit i holding stage i + 1
  function automatic logic [25:0] lfsr_step(input logic [25:0] current, input logic is_l5,
                                            input logic restart, input logic short_restart,
                                            input logic [12:0] setting);
    logic [12:0] a;
    logic [12:0] b;
    logic [12:0] next_a;
    logic [12:0] next_b;
    a = current[12:0];
    b = current[25:13];
    if (is_l5) begin
      next_a = {a[11:0], a[8] ^ a[9] ^ a[11] ^ a[12]};
      next_b = {b[11:0], b[0] ^ b[2] ^ b[3] ^ b[5] ^ b[6] ^ b[7] ^ b[11] ^ b[12]};
      if (restart) begin
        next_a = 13'h1fff;
        next_b = setting;
      end else if (short_restart) begin
        next_a = 13'h1fff;
      end
    end else begin
      next_a = {3'b000, a[8:0], a[2] ^ a[9]};
      next_b = {3'b000, b[8:0], b[1] ^ b[2] ^ b[5] ^ b[7] ^ b[8] ^ b[9]};
      if (restart) begin
        next_a = 13'h03ff;
        next_b = 13'h03ff;
      end
    end
    return {next_b, next_a};
  endfunction

endmodule

`default_nettype wire

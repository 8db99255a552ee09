// Havre-GBB shared constants
`default_nettype none

package gbb_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // Correlator taps
  localparam int TAPS = 7;
  localparam int TAP_BITS = 4;
  localparam int PROMPT = (TAPS - 1) / 2;
  localparam int EL_SPACING = (TAPS - 1) >> 2;

  // Code lengths in chips
  localparam int L1_CODE_LENGTH = 1023;
  localparam int L5_CODE_LENGTH = 10230;

  // Receiver time base
  localparam int SAMPLES_PER_SECOND = 40_000_000;
  localparam int SECONDS_PER_WEEK = 604_800;

  // Observable constants, R0 in 2^-32 chip per sample and K in 2^-24 chip per carrier cycle
  localparam logic [31:0] L1_R0 = 32'd109_843_789;
  localparam logic [31:0] L5_R0 = 32'd1_098_437_886;
  localparam logic [31:0] L1_K = 32'd10_894;
  localparam logic [31:0] L5_K = 32'd145_889;

  // Quotient of num / den rounded half away from zero, den > 0
  function automatic longint round_div(longint num, longint den);
    longint magnitude;
    longint quotient;
    magnitude = (num < 0) ? -num : num;
    quotient = (2 * magnitude + den) / (2 * den);
    return (num < 0) ? -quotient : quotient;
  endfunction

  // Engine tap offset in 2^-32 chip
  function automatic logic signed [39:0] tap_offset(int k);
    return 40'(round_div((longint'(k) - longint'(PROMPT)) * (longint'(1) << 33), longint'(TAPS) - 1));
  endfunction

  // Fit tap position in 2^-14 chip
  function automatic logic signed [15:0] tap_tau(int k);
    return 16'(round_div((longint'(k) - longint'(PROMPT)) * (longint'(1) << 15), longint'(TAPS) - 1));
  endfunction

  /* verilator lint_on UNUSEDPARAM */

  // Read only by the simulation checks of the functional mode in gbb_obs, gbb_dump_queue,
  // gbb_sum and gbb_out, which hold while the partition runs its function. In test mode
  // a netlist of the partition drives its outputs from scan flops that shift, so a bench
  // clears this flag there. No logic reads it.
  bit functional_checks = 1'b1;

endpackage

`default_nettype wire

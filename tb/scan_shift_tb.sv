// Scan shift test of a gate netlist, run by tb/run_scan_shift.sh
`timescale 1ns / 1ps
`default_nettype none

module scan_shift_tb;

`ifdef HAVRE_GBB
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 3;
`endif
  localparam int MAX_CYCLES = 32768;
  localparam real PERIOD = 40.0;

  // Pins
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef HAVRE_GBB
  // Functional clocks stay low, test_mode puts scan_clk on every tree
  wire [7:0] out_data;
  wire out_clk;
  wire out_valid;
  wire ring_out;
  wire pps;

  havre_gbb dut (
    .core_clk(1'b0),
    .if_clk(1'b0),
    .if_data(scan_in),
    .ring_clk(1'b0),
    .ring_in(1'b0),
    .ring_latch(1'b0),
    .ring_out(ring_out),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .pps(pps),
    .tmark(1'b0),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(1'b1),
    .scan_en(scan_en)
  );

  assign scan_out = out_data;
`else
  // Functional inputs are left open and read as constants
  /* verilator lint_off PINMISSING */
  gbb_corr dut (
    .clk(scan_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
  /* verilator lint_on PINMISSING */
`endif

  // Patterns and responses, one bit per shift cycle
  bit stimulus [CHAINS][MAX_CYCLES];
  bit response [CHAINS][MAX_CYCLES];
  int lengths [CHAINS];
  int longest;
  int segment;
  int cycles;
  int seed;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), lengths[k])) begin
        $display("SCAN_SHIFT error: no +length%0d", k);
        $finish;
      end
      if (lengths[k] > longest) longest = lengths[k];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // Segments: alternating from cycle 0, random from cycle segment, then zeros.
    // Each segment is longer than every chain, so the alternating one fills a chain
    // completely, and the zeros leave room to find a latency up to twice a segment.
    segment = longest + 64;
    cycles = 4 * segment;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT error: %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    void'($urandom(seed));
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (t < segment) stimulus[k][t] = t[0];
        else if (t < 2 * segment) stimulus[k][t] = 1'($urandom);
        else stimulus[k][t] = 1'b0;
      end
    end

    // Shift: input set early in the low phase, output sampled late in it, so
    // response[t] holds the chain end after t rising edges
    for (int t = 0; t < cycles; t++) begin
      #(PERIOD / 8);
      for (int k = 0; k < CHAINS; k++) scan_in[k] = stimulus[k][t];
      #(PERIOD / 4);
      for (int k = 0; k < CHAINS; k++) response[k][t] = scan_out[k];
      #(PERIOD / 8);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end

    // Results per chain
    for (int k = 0; k < CHAINS; k++) begin
      int length;
      int latency;
      int alternating_errors;
      int random_errors;
      length = lengths[k];
      alternating_errors = 0;
      random_errors = 0;
      for (int t = length; t < length + segment; t++)
        if (response[k][t] != stimulus[k][t - length]) alternating_errors++;
      for (int t = segment + length; t < 2 * segment + length; t++)
        if (response[k][t] != stimulus[k][t - length]) random_errors++;

      // Latency: the first delay at which the whole random segment comes back
      latency = -1;
      for (int delay = 1; delay <= 2 * segment && latency < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int t = segment + delay; t < 2 * segment + delay && match; t++)
          if (response[k][t] != stimulus[k][t - delay]) match = 1'b0;
        if (match) latency = delay;
      end

      $display("SCAN_SHIFT chain %0d length %0d latency %0d alternating_errors %0d random_errors %0d",
               k, length, latency, alternating_errors, random_errors);
    end
    $display("SCAN_SHIFT end cycles %0d seed %0d", cycles, seed);
    $finish;
  end

endmodule

// The Liberty file gives this clock gate as a statetable, which read_liberty
// cannot turn into a model, so it is written out here: a latch open while CLK
// is low takes GATE or SCE, and GCLK is CLK anded with it.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  logic enable;

  always_latch
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

`default_nettype wire

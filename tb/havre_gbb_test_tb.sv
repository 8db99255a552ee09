// Havre-GBB in test mode: every tree on scan_clk, capture cycle (scan_en = 0)
`timescale 1ns / 1ps
`default_nettype none

module havre_gbb_test_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam int PPS_ENABLE = 18;
  localparam int PPS_OFFSET = 97;
  localparam int OFFSET = 1500;

  // Pins
  logic core_clk = 1'b0;
  logic if_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] if_data = 8'h00;
  logic tmark = 1'b0;
  logic ring_in = 1'b0;
  logic ring_latch = 1'b0;
  wire pps;
  wire out_clk;
  wire [7:0] out_data;
  wire out_valid;
  wire ring_out;

  havre_gbb dut (
    .core_clk(core_clk),
    .if_clk(if_clk),
    .if_data(if_data),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_latch(ring_latch),
    .ring_out(ring_out),
    .out_clk(out_clk),
    .out_data(out_data),
    .out_valid(out_valid),
    .pps(pps),
    .tmark(tmark),
    .rst_n(rst_n),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  // Only the scan clock runs; the functional clocks stay low
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  int failures = 0;

  task automatic check(string what, bit good);
    if (!good) begin
      failures++;
      $display("CHECK FAIL at %0t ns: %s", $time, what);
      $error("%s", what);
    end
  endtask

  // Scan clock edge counter from the reset release
  int cycle = 0;
  always @(posedge scan_clk) cycle <= cycle + 1;

  // Ring transfer on scan_clk, inputs changed on the falling edge
  task automatic ring_edge(bit data, bit latch);
    @(negedge scan_clk);
    ring_in = data;
    ring_latch = latch;
    @(posedge scan_clk);
    #1;
  endtask

  task automatic ring_write(logic [255:0] word);
    for (int bit_index = 255; bit_index >= 0; bit_index--) begin
      ring_edge(word[bit_index], 1'b0);
    end
    ring_edge(1'b0, 1'b1);
    ring_edge(1'b0, 1'b0);
  endtask

  // out_clk divides the core tree by two
  int out_clk_rises = 0;
  always @(posedge out_clk) out_clk_rises++;

  int pps_cycle = -1;
  always @(posedge pps) if (pps_cycle < 0) pps_cycle = cycle;

  logic [255:0] config_word;
  int rises_before;
  int release_cycle;

  initial begin
    $display("test test_mode");
    repeat (10) @(posedge scan_clk);
    @(negedge scan_clk);
    rst_n = 1'b1;
    release_cycle = cycle;

    // The core tree runs on scan_clk in test mode
    rises_before = out_clk_rises;
    repeat (40) @(posedge scan_clk);
    check($sformatf("out_clk toggles on scan_clk: %0d rises in 40 cycles", out_clk_rises - rises_before),
          out_clk_rises - rises_before >= 19 && out_clk_rises - rises_before <= 21);
    check("out_valid low with no record", out_valid == 1'b0);

    // Ring on scan_clk: sync edges, an empty latch, then PPS on at an offset.
    // The IF domain runs from the reset release in test mode, so its time
    // base counts scan_clk edges from there.
    ring_edge(1'b0, 1'b0);
    ring_edge(1'b0, 1'b0);
    ring_edge(1'b0, 1'b1);
    config_word = '0;
    config_word[PPS_ENABLE] = 1'b1;
    config_word[PPS_OFFSET +: 26] = 26'(OFFSET);
    ring_write(config_word);
    check($sformatf("configuration sent before the PPS offset (cycle %0d)", cycle - release_cycle),
          cycle - release_cycle < OFFSET - 50);

    repeat (OFFSET + 100 - (cycle - release_cycle)) @(posedge scan_clk);
    check("pps rose on the IF tree in test mode", pps_cycle >= 0);
    if (pps_cycle >= 0) begin
      check($sformatf("pps rose %0d cycles after the reset release, expected near %0d", pps_cycle - release_cycle, OFFSET),
            pps_cycle - release_cycle >= OFFSET - 2 && pps_cycle - release_cycle <= OFFSET + 6);
    end

    // Scan outputs: with zeros on every scan input, more shift cycles than the longest chain
    // (1,200 flops) leave every scan output at 0, stitched or not
    check($sformatf("out_data %h is the scan outputs in capture, 0 before any shift", out_data), out_data == 8'h00);
    @(negedge scan_clk);
    if_data = 8'h00;
    scan_en = 1'b1;
    repeat (1300) @(posedge scan_clk);
    for (int n = 0; n < 64; n++) begin
      @(negedge scan_clk);
      check($sformatf("out_data %h after shifting zeros, 0 expected", out_data), out_data == 8'h00);
    end
    scan_en = 1'b0;

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200_000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule

`default_nettype wire

// Four-state check: no control output is X or Z once reset has acted
`timescale 1ns / 1ps
`default_nettype none

module havre_gbb_four_state;

  reg core_clk = 1'b0;
  reg if_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_clk = 1'b0;
  reg [7:0] if_data = 8'h00;
  reg ring_in = 1'b0;
  reg ring_latch = 1'b0;
  reg tmark = 1'b0;
  reg rst_n = 1'b1;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  wire ring_out;
  wire out_clk;
  wire [7:0] out_data;
  wire out_valid;
  wire pps;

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

  always #4.1665 core_clk = ~core_clk;
  always #12.5 if_clk = ~if_clk;
  always #20.0 scan_clk = ~scan_clk;

  integer failures = 0;
  integer samples = 0;
  reg checking = 1'b0;

  task ring_edge(input latch);
    begin
      ring_latch = latch;
      #50.0 ring_clk = 1'b1;
      #50.0 ring_clk = 1'b0;
    end
  endtask

  // Sampled away from the core edges, in the middle of each core period
  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      if ((^{out_clk, out_valid, pps, ring_out}) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10) begin
          $display("FAIL at %0.0f ns: out_clk %b out_valid %b pps %b ring_out %b", $realtime, out_clk, out_valid,
                   pps, ring_out);
        end
      end
    end
  end

  // +skip_reset leaves rst_n high from the start, which must fail
  initial begin
    #3.0;
    if (!$test$plusargs("skip_reset")) begin
      rst_n = 1'b0;
    end
    #400.0;
    rst_n = 1'b1;

    // Ring handshake, then the checks run for 20 us with the core out of reset
    ring_edge(1'b0);
    ring_edge(1'b0);
    ring_edge(1'b1);
    checking = 1'b1;
    #20000.0;
    checking = 1'b0;
    if (failures == 0 && samples > 0) begin
      $display("FOUR STATE PASS: %0d samples, no X or Z on out_clk, out_valid, pps, ring_out", samples);
    end else begin
      $display("FOUR STATE FAIL: %0d of %0d samples with X or Z", failures, samples);
    end
    $finish;
  end

endmodule

`default_nettype wire

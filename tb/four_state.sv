// Four-state run of the synthesized havre_gbb: no control output may be X or Z once reset has acted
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

  // Clocks
  always #4.1665 core_clk = ~core_clk;
  always #12.5 if_clk = ~if_clk;
  always #20.0 scan_clk = ~scan_clk;

  // Samples change on the falling if_clk edge, away from the capture edge
  always @(negedge if_clk) begin
    if_data <= $random;
  end

  // Ring: data and latch move half a period before the rising edge
  task ring_edge(input bit_in, input latch);
    begin
      ring_in = bit_in;
      ring_latch = latch;
      #50.0 ring_clk = 1'b1;
      #50.0 ring_clk = 1'b0;
    end
  endtask

  task ring_transfer(input [255:0] word);
    integer i;
    begin
      for (i = 255; i >= 0; i = i - 1) begin
        ring_edge(word[i], 1'b0);
      end
      ring_edge(1'b0, 1'b1);
    end
  endtask

  // Control outputs, sampled in the middle of each core period
  integer failures = 0;
  integer samples_reset = 0;
  integer samples_capture = 0;
  integer ring_out_ones = 0;
  integer pps_rises = 0;
  reg checking = 1'b0;
  reg capture_on = 1'b0;
  reg pps_last = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      if (capture_on) begin
        samples_capture = samples_capture + 1;
      end else begin
        samples_reset = samples_reset + 1;
      end
      if ((^{out_clk, out_valid, pps, ring_out}) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10) begin
          $display("FAIL at %0.0f ns: out_clk %b out_valid %b pps %b ring_out %b", $realtime, out_clk, out_valid,
                   pps, ring_out);
        end
      end
      if (ring_out === 1'b1) begin
        ring_out_ones = ring_out_ones + 1;
      end
      if (pps === 1'b1 && pps_last !== 1'b1) begin
        pps_rises = pps_rises + 1;
      end
      pps_last = pps;
    end
  end

  // Configuration: capture and PPS on with a PPS offset of 200 samples, every channel off
  reg [255:0] config_word;

  initial begin
    config_word = 256'd0;
    config_word[16] = 1'b1;
    config_word[18] = 1'b1;
    config_word[122:97] = 26'd200;
  end

  // +skip_reset leaves rst_n high from the start, which must fail
  initial begin
    #3.0;
    if (!$test$plusargs("skip_reset")) begin
      rst_n = 1'b0;
    end

    // Checks start inside reset, where every port must already be 0
    #20.0;
    checking = 1'b1;
    #380.0;
    rst_n = 1'b1;

    // Ring handshake, then capture starts
    ring_edge(1'b0, 1'b0);
    ring_edge(1'b0, 1'b0);
    ring_edge(1'b0, 1'b1);
    ring_transfer(config_word);
    capture_on = 1'b1;

    // A time mark, then a status read to move ring_out; the run ends after the engine's first block
    #10000.0;
    tmark = 1'b1;
    #500.0;
    tmark = 1'b0;
    repeat (16) begin
      ring_edge(1'b0, 1'b1);
    end
    ring_transfer(config_word);
    #60000.0;

    checking = 1'b0;
    $display("%0d samples in reset and handshake, %0d after capture start, %0d with ring_out high, %0d PPS rises",
             samples_reset, samples_capture, ring_out_ones, pps_rises);
    if (failures == 0 && samples_reset > 0 && samples_capture > 0) begin
      $display("FOUR STATE PASS: no X or Z on out_clk, out_valid, pps, ring_out");
    end else begin
      $display("FOUR STATE FAIL: %0d samples with X or Z", failures);
    end
    $finish;
  end

endmodule

`default_nettype wire

// Havre-GBB die, pad ring around the core
`default_nettype none

module havre_gbb #(
  parameter int TAPS = gbb_pkg::TAPS
) (
  input  wire       core_clk,
  input  wire       if_clk,
  input  wire [7:0] if_data,
  input  wire       ring_clk,
  input  wire       ring_in,
  input  wire       ring_latch,
  output wire       ring_out,
  output wire       out_clk,
  output wire [7:0] out_data,
  output wire       out_valid,
  output wire       pps,
  input  wire       tmark,
  input  wire       rst_n,
  input  wire       scan_clk,
  input  wire       test_mode,
  input  wire       scan_en
);

  // Core side of the signal pads
  wire to_core_if_clk;
  wire [7:0] to_core_if_data;
  wire to_core_core_clk;
  wire to_core_rst_n;
  wire to_core_scan_clk;
  wire to_core_test_mode;
  wire to_core_scan_en;
  wire to_core_tmark;
  wire to_core_ring_clk;
  wire to_core_ring_in;
  wire to_core_ring_latch;
  wire from_core_pps;
  wire from_core_out_clk;
  wire [7:0] from_core_out_data;
  wire from_core_out_valid;
  wire from_core_ring_out;

  // Pad supply pins are joined by the flow through global connections, so they stay open here
  gbb_core #(
    .TAPS(TAPS)
  ) u_core (
    .core_clk(to_core_core_clk),
    .if_clk(to_core_if_clk),
    .if_data(to_core_if_data),
    .ring_clk(to_core_ring_clk),
    .ring_in(to_core_ring_in),
    .ring_latch(to_core_ring_latch),
    .ring_out(from_core_ring_out),
    .out_clk(from_core_out_clk),
    .out_data(from_core_out_data),
    .out_valid(from_core_out_valid),
    .pps(from_core_pps),
    .tmark(to_core_tmark),
    .rst_n(to_core_rst_n),
    .scan_clk(to_core_scan_clk),
    .test_mode(to_core_test_mode),
    .scan_en(to_core_scan_en)
  );

  // West side
  sg13g2_IOPadIn u_pad_if_clk (
    .pad(if_clk),
    .p2c(to_core_if_clk)
  );

  sg13g2_IOPadIn u_pad_if_data_0 (
    .pad(if_data[0]),
    .p2c(to_core_if_data[0])
  );

  sg13g2_IOPadIn u_pad_if_data_1 (
    .pad(if_data[1]),
    .p2c(to_core_if_data[1])
  );

  sg13g2_IOPadIn u_pad_if_data_2 (
    .pad(if_data[2]),
    .p2c(to_core_if_data[2])
  );

  sg13g2_IOPadIn u_pad_if_data_3 (
    .pad(if_data[3]),
    .p2c(to_core_if_data[3])
  );

  sg13g2_IOPadIn u_pad_if_data_4 (
    .pad(if_data[4]),
    .p2c(to_core_if_data[4])
  );

  sg13g2_IOPadIn u_pad_if_data_5 (
    .pad(if_data[5]),
    .p2c(to_core_if_data[5])
  );

  sg13g2_IOPadIn u_pad_if_data_6 (
    .pad(if_data[6]),
    .p2c(to_core_if_data[6])
  );

  sg13g2_IOPadIn u_pad_if_data_7 (
    .pad(if_data[7]),
    .p2c(to_core_if_data[7])
  );

  sg13g2_IOPadIn u_pad_core_clk (
    .pad(core_clk),
    .p2c(to_core_core_clk)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();

  // South side
  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(to_core_rst_n)
  );

  sg13g2_IOPadIn u_pad_scan_clk (
    .pad(scan_clk),
    .p2c(to_core_scan_clk)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(to_core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(to_core_scan_en)
  );

  sg13g2_IOPadIn u_pad_tmark (
    .pad(tmark),
    .p2c(to_core_tmark)
  );

  sg13g2_IOPadOut16mA u_pad_pps (
    .pad(pps),
    .c2p(from_core_pps)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s3 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();

  // East side
  sg13g2_IOPadOut16mA u_pad_out_clk (
    .pad(out_clk),
    .c2p(from_core_out_clk)
  );

  sg13g2_IOPadOut16mA u_pad_out_data_0 (
    .pad(out_data[0]),
    .c2p(from_core_out_data[0])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_1 (
    .pad(out_data[1]),
    .c2p(from_core_out_data[1])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_2 (
    .pad(out_data[2]),
    .c2p(from_core_out_data[2])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_3 (
    .pad(out_data[3]),
    .c2p(from_core_out_data[3])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_4 (
    .pad(out_data[4]),
    .c2p(from_core_out_data[4])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_5 (
    .pad(out_data[5]),
    .c2p(from_core_out_data[5])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_6 (
    .pad(out_data[6]),
    .c2p(from_core_out_data[6])
  );

  sg13g2_IOPadOut16mA u_pad_out_data_7 (
    .pad(out_data[7]),
    .c2p(from_core_out_data[7])
  );

  sg13g2_IOPadOut16mA u_pad_out_valid (
    .pad(out_valid),
    .c2p(from_core_out_valid)
  );

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad(ring_clk),
    .p2c(to_core_ring_clk)
  );

  sg13g2_IOPadIn u_pad_ring_in (
    .pad(ring_in),
    .p2c(to_core_ring_in)
  );

  sg13g2_IOPadIn u_pad_ring_latch (
    .pad(ring_latch),
    .p2c(to_core_ring_latch)
  );

  sg13g2_IOPadOut16mA u_pad_ring_out (
    .pad(ring_out),
    .c2p(from_core_ring_out)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();

  // North side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();

endmodule

`default_nettype wire

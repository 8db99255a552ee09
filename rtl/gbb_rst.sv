// Per-domain reset synchronizers, and the capture restart hold
`default_nettype none

module gbb_rst (
  input  wire  rst_n,
  input  wire  test_mode,
  input  wire  clk_core,
  input  wire  clk_if,
  input  wire  clk_ring,
  input  wire  capture_run,
  input  wire  core_reset,
  input  wire  engine_busy,
  output wire  core_rst_n,
  output wire  core_unit_rst_n,
  output wire  core_unit_run,
  output wire  if_rst_n,
  output wire  if_unit_rst_n,
  output wire  ring_rst_n
);

  logic core_sync_q;
  logic core_unit_sync_q;
  logic if_sync_q;
  logic if_unit_sync_q;
  logic ring_sync_q;

  // Capture restart
  // A restarted capture writes half 0 from word 0, which the engine may still be reading, so
  // a rising capture_run waits here until the engine has no block in progress.
  logic if_capture_run;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      if_capture_run <= 1'b0;
    end else if (!capture_run) begin
      if_capture_run <= 1'b0;
    end else if (!engine_busy) begin
      if_capture_run <= 1'b1;
    end
  end

  // The internal requests enter at the synchronizer input, so they assert and release a
  // domain reset on its own clock, and test mode gates them off so that a shift pattern
  // never resets a chain. Only rst_n acts asynchronously.
  assign core_unit_run = ~(core_reset & ~test_mode);
  wire if_unit_run = if_capture_run | test_mode;

  // Core domain
  gbb_sync u_core_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .d(1'b1),
    .q(core_sync_q)
  );

  gbb_sync u_core_unit_sync (
    .clk(clk_core),
    .rst_n(rst_n),
    .d(core_unit_run),
    .q(core_unit_sync_q)
  );

  // IF domain
  gbb_sync u_if_sync (
    .clk(clk_if),
    .rst_n(rst_n),
    .d(1'b1),
    .q(if_sync_q)
  );

  gbb_sync u_if_unit_sync (
    .clk(clk_if),
    .rst_n(rst_n),
    .d(if_unit_run),
    .q(if_unit_sync_q)
  );

  // Ring domain
  gbb_sync u_ring_sync (
    .clk(clk_ring),
    .rst_n(rst_n),
    .d(1'b1),
    .q(ring_sync_q)
  );

  // Test mode bypass
  assign core_rst_n = test_mode ? rst_n : core_sync_q;
  assign core_unit_rst_n = test_mode ? rst_n : core_unit_sync_q;
  assign if_rst_n = test_mode ? rst_n : if_sync_q;
  assign if_unit_rst_n = test_mode ? rst_n : if_unit_sync_q;
  assign ring_rst_n = test_mode ? rst_n : ring_sync_q;

endmodule

`default_nettype wire

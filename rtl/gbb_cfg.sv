// Configuration registers, toggle events, channel enables and indirect writes
//
// An accepted ring latch copies the shadow into the configuration word, and each toggle
// field that changed gives a one-cycle event. The effective channel enables follow the
// requested ones at a block start, or as soon as the units are idle while capture is
// stopped. Indirect writes are checked against the effective enables and then held on the
// target unit's host port until it grants them. Everything here runs on rst_n alone.
`default_nettype none

module gbb_cfg (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          unit_rst_n,
  input  wire          unit_run,

  input  wire  [203:0] shadow,
  input  wire          latch_toggle,

  output wire          capture_run,
  output wire          core_reset,
  output wire          pps_enable,
  output wire  [25:0]  pps_offset,
  output wire  [25:0]  time_set_sample,
  output wire  [19:0]  time_set_seconds,
  output wire  [4:0]   pll_k1,
  output wire  [4:0]   pll_k2,
  output wire  [4:0]   fll_k,
  output wire  [4:0]   dll_k1,
  output wire  [4:0]   dll_k2,
  output wire  [3:0]   fit_iters,
  output wire  [1:0]   fit_damp,
  output wire  [3:0]   hatch_shift,

  output logic         config_loaded,
  output logic         time_set_go,
  output logic         status_clear,

  input  wire          blk_event,
  input  wire          engine_busy,
  input  wire          loop_busy,
  input  wire          fit_busy,
  input  wire          obs_busy,
  input  wire          sum_busy,
  output logic [15:0]  ch_active,

  output wire          ctx_hw_req,
  output wire  [7:0]   ctx_hw_addr,
  output wire  [63:0]  ctx_hw_wdata,
  input  wire          ctx_hw_gnt,
  output wire          fit_hw_req,
  output wire          fit_hw_target,
  output wire  [8:0]   fit_hw_addr,
  output wire  [63:0]  fit_hw_wdata,
  input  wire          fit_hw_gnt,
  output wire          smst_hw_req,
  output wire  [7:0]   smst_hw_addr,
  output wire  [63:0]  smst_hw_wdata,
  input  wire          smst_hw_gnt,
  output logic         refused
);

  localparam logic [1:0] TARGET_CTX = 2'd0;
  localparam logic [1:0] TARGET_SHAPE = 2'd1;
  localparam logic [1:0] TARGET_FITST = 2'd2;
  localparam logic [1:0] TARGET_SMST = 2'd3;

  logic [203:0] config_word;
  logic         latch_sync;
  logic         latch_seen;
  logic         cmd_go;
  logic         cmd_pending;
  logic         cmd_granted;
  logic         command_held;

  // Latch receive
  gbb_sync u_latch_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(latch_toggle),
    .q(latch_sync)
  );

  wire latch_event = latch_sync != latch_seen;

  // A waiting indirect write keeps its target, address and data in the configuration word,
  // so a later latch leaves those fields as they are until the write is granted. That latch
  // still gives its cmd_go, which is then refused because the write waits.
  assign command_held = cmd_pending & ~cmd_granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latch_seen <= 1'b0;
      config_word <= 204'd0;
      config_loaded <= 1'b0;
      time_set_go <= 1'b0;
      cmd_go <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      latch_seen <= latch_sync;
      config_loaded <= latch_event;
      time_set_go <= latch_event & (shadow[19] ^ config_word[19]);
      cmd_go <= latch_event & (shadow[20] ^ config_word[20]);
      status_clear <= latch_event & (shadow[21] ^ config_word[21]);
      if (latch_event) begin
        config_word[21:0] <= shadow[21:0];
        config_word[203:97] <= shadow[203:97];
      end
      if (latch_event && !command_held) begin
        config_word[96:22] <= shadow[96:22];
      end
    end
  end

  // Fields
  wire [15:0] ch_enable = config_word[15:0];
  wire [1:0]  cmd_target = config_word[23:22];
  wire [8:0]  cmd_addr = config_word[32:24];
  wire [63:0] cmd_data = config_word[96:33];

  assign capture_run = config_word[16];
  assign core_reset = config_word[17];
  assign pps_enable = config_word[18];
  assign pps_offset = config_word[122:97];
  assign time_set_sample = config_word[148:123];
  assign time_set_seconds = config_word[168:149];
  assign pll_k1 = config_word[173:169];
  assign pll_k2 = config_word[178:174];
  assign fll_k = config_word[183:179];
  assign dll_k1 = config_word[188:184];
  assign dll_k2 = config_word[193:189];
  assign fit_iters = config_word[197:194];
  assign fit_damp = config_word[199:198];
  assign hatch_shift = config_word[203:200];

  // Effective channel enables
  // We also wait for the sum unit, because a queued epoch flush still raises a dump.
  wire units_idle = ~(engine_busy | sum_busy | loop_busy | fit_busy | obs_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_active <= 16'd0;
    end else if (blk_event || (!capture_run && units_idle)) begin
      ch_active <= ch_enable;
    end
  end

  // Indirect write check
  // A command that arrives while the previous one still waits for its grant is refused.
  wire target_busy = (cmd_target == TARGET_SHAPE) ? |ch_active : ch_active[cmd_addr[7:4]];
  wire cmd_refused = cmd_pending | target_busy;

  assign cmd_granted = (ctx_hw_req & ctx_hw_gnt) | (fit_hw_req & fit_hw_gnt) | (smst_hw_req & smst_hw_gnt);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_pending <= 1'b0;
      refused <= 1'b0;
    end else begin
      refused <= cmd_go & cmd_refused;
      if (cmd_go && !cmd_refused) begin
        cmd_pending <= 1'b1;
      end else if (cmd_granted) begin
        cmd_pending <= 1'b0;
      end
    end
  end

  // Host ports
  // A request waits while the units are in reset, because their grants do not look at
  // reset and a write granted then would be lost. unit_run is the reset request at the
  // synchronizer's input, which falls with the configuration word's core_reset two cycles
  // before unit_rst_n does, so a write accepted in the latch that sets core_reset, or
  // while it reaches the units, also waits until the reset has ended.
  wire host_request = cmd_pending & unit_run & unit_rst_n;

  assign ctx_hw_req = host_request & (cmd_target == TARGET_CTX);
  assign ctx_hw_addr = cmd_addr[7:0];
  assign ctx_hw_wdata = cmd_data;

  assign fit_hw_req = host_request & ((cmd_target == TARGET_SHAPE) | (cmd_target == TARGET_FITST));
  assign fit_hw_target = cmd_target == TARGET_FITST;
  assign fit_hw_addr = cmd_addr;
  assign fit_hw_wdata = cmd_data;

  assign smst_hw_req = host_request & (cmd_target == TARGET_SMST);
  assign smst_hw_addr = cmd_addr[7:0];
  assign smst_hw_wdata = cmd_data;

endmodule

`default_nettype wire

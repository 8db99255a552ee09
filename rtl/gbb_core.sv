// Havre-GBB core, every unit and memory behind the pad ring
`default_nettype none

module gbb_core #(
  parameter int TAPS = gbb_pkg::TAPS
) (
  input  wire        core_clk,
  input  wire        if_clk,
  input  wire [7:0]  if_data,
  input  wire        ring_clk,
  input  wire        ring_in,
  input  wire        ring_latch,
  output wire        ring_out,
  output wire        out_clk,
  output wire [7:0]  out_data,
  output wire        out_valid,
  output wire        pps,
  input  wire        tmark,
  input  wire        rst_n,
  input  wire        scan_clk,
  input  wire        test_mode,
  input  wire        scan_en
);

  // Clock roots
  wire clk_core;
  wire clk_if;
  wire clk_ring;

  gbb_clkmux u_core_clkmux (
    .a0(core_clk),
    .a1(scan_clk),
    .s(test_mode),
    .y(clk_core)
  );

  gbb_clkmux u_if_clkmux (
    .a0(if_clk),
    .a1(scan_clk),
    .s(test_mode),
    .y(clk_if)
  );

  gbb_clkmux u_ring_clkmux (
    .a0(ring_clk),
    .a1(scan_clk),
    .s(test_mode),
    .y(clk_ring)
  );

  // Resets
  wire capture_run;
  wire core_reset;
  wire engine_busy;
  wire core_rst_n;
  wire core_unit_rst_n;
  wire core_unit_run;
  wire if_rst_n;
  wire if_unit_rst_n;
  wire ring_rst_n;

  gbb_rst u_rst (
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clk_core(clk_core),
    .clk_if(clk_if),
    .clk_ring(clk_ring),
    .capture_run(capture_run),
    .core_reset(core_reset),
    .engine_busy(engine_busy),
    .core_rst_n(core_rst_n),
    .core_unit_rst_n(core_unit_rst_n),
    .core_unit_run(core_unit_run),
    .if_rst_n(if_rst_n),
    .if_unit_rst_n(if_unit_rst_n),
    .ring_rst_n(ring_rst_n)
  );

  // Scan ports
  // if_data doubles as the scan inputs and out_data as the scan outputs. The flow ends
  // chain k on the input of g_scan_out[k].u_buffer, whose output net it must keep.
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) wire [7:0] scan_in_bus;
  /* verilator lint_on UNUSEDSIGNAL */
  (* keep *) wire [7:0] scan_out_bus;
  wire [7:0] chain_end;
  wire [2:0] corr_scan_out;

  // scan_en gates the scan inputs, so in functional mode nothing from if_data reaches a
  // scan data pin of a flop on another clock
  assign scan_in_bus = if_data & {8{scan_en}};
  assign chain_end = {5'd0, corr_scan_out};

  for (genvar k = 0; k < 8; k++) begin : g_scan_out
    (* keep *) sg13g2_buf_1 u_buffer (
      .A(chain_end[k]),
      .X(scan_out_bus[k])
    );
  end

  // IF capture
  wire        if_ready;
  wire        settings_toggle;
  wire        settings_pps_enable;
  wire [25:0] settings_pps_offset;
  wire        settings_time_id;
  wire [25:0] settings_time_sample;
  wire [19:0] settings_time_seconds;
  wire        sb_wen;
  wire [8:0]  sb_waddr;
  wire [31:0] sb1_wdata;
  wire [31:0] sb5_wdata;
  wire        half_toggle;
  wire        half_index;
  wire [45:0] half_time;
  wire        tmark_toggle;
  wire [45:0] tmark_time;

  gbb_capture u_capture (
    .clk(clk_if),
    .rst_n(if_rst_n),
    .unit_rst_n(if_unit_rst_n),
    .if_data(if_data),
    .tmark(tmark),
    .pps(pps),
    .if_ready(if_ready),
    .settings_toggle(settings_toggle),
    .settings_pps_enable(settings_pps_enable),
    .settings_pps_offset(settings_pps_offset),
    .settings_time_id(settings_time_id),
    .settings_time_sample(settings_time_sample),
    .settings_time_seconds(settings_time_seconds),
    .sb_wen(sb_wen),
    .sb_waddr(sb_waddr),
    .sb1_wdata(sb1_wdata),
    .sb5_wdata(sb5_wdata),
    .half_toggle(half_toggle),
    .half_index(half_index),
    .half_time(half_time),
    .tmark_toggle(tmark_toggle),
    .tmark_time(tmark_time)
  );

  // Sample buffers
  wire        sb1_ren;
  wire        sb5_ren;
  wire [8:0]  sb1_addr;
  wire [8:0]  sb5_addr;
  wire [31:0] sb1_data;
  wire [31:0] sb5_data;

  gbb_sram_2p512x32 u_sb_l1 (
    .wclk(clk_if),
    .wen(sb_wen),
    .waddr(sb_waddr),
    .wdata(sb1_wdata),
    .rclk(clk_core),
    .ren(sb1_ren),
    .raddr(sb1_addr),
    .rdata(sb1_data)
  );

  gbb_sram_2p512x32 u_sb_l5 (
    .wclk(clk_if),
    .wen(sb_wen),
    .waddr(sb_waddr),
    .wdata(sb5_wdata),
    .rclk(clk_core),
    .ren(sb5_ren),
    .raddr(sb5_addr),
    .rdata(sb5_data)
  );

  // Configuration ring
  wire [203:0] shadow;
  wire         latch_toggle;
  wire         status_request;
  wire         status_ack;
  wire [195:0] status_word;

  gbb_ring u_ring (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_latch(ring_latch),
    .ring_out(ring_out),
    .shadow(shadow),
    .latch_toggle(latch_toggle),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_word(status_word)
  );

  // Configuration
  wire        pps_enable;
  wire [25:0] pps_offset;
  wire [25:0] time_set_sample;
  wire [19:0] time_set_seconds;
  wire [4:0]  pll_k1;
  wire [4:0]  pll_k2;
  wire [4:0]  fll_k;
  wire [4:0]  dll_k1;
  wire [4:0]  dll_k2;
  wire [3:0]  fit_iters;
  wire [1:0]  fit_damp;
  wire [3:0]  hatch_shift;
  wire        config_loaded;
  wire        time_set_go;
  wire        status_clear;
  wire        blk_event;
  wire        sum_busy;
  wire        loop_busy;
  wire        fit_busy;
  wire        obs_busy;
  wire [15:0] ch_active;
  wire        ctx_hw_req;
  wire [7:0]  ctx_hw_addr;
  wire [63:0] ctx_hw_wdata;
  wire        ctx_hw_gnt;
  wire        fit_hw_req;
  wire        fit_hw_target;
  wire [8:0]  fit_hw_addr;
  wire [63:0] fit_hw_wdata;
  wire        fit_hw_gnt;
  wire        smst_hw_req;
  wire [7:0]  smst_hw_addr;
  wire [63:0] smst_hw_wdata;
  wire        smst_hw_gnt;
  wire        refused;

  gbb_cfg u_cfg (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .unit_rst_n(core_unit_rst_n),
    .unit_run(core_unit_run),
    .shadow(shadow),
    .latch_toggle(latch_toggle),
    .capture_run(capture_run),
    .core_reset(core_reset),
    .pps_enable(pps_enable),
    .pps_offset(pps_offset),
    .time_set_sample(time_set_sample),
    .time_set_seconds(time_set_seconds),
    .pll_k1(pll_k1),
    .pll_k2(pll_k2),
    .fll_k(fll_k),
    .dll_k1(dll_k1),
    .dll_k2(dll_k2),
    .fit_iters(fit_iters),
    .fit_damp(fit_damp),
    .hatch_shift(hatch_shift),
    .config_loaded(config_loaded),
    .time_set_go(time_set_go),
    .status_clear(status_clear),
    .blk_event(blk_event),
    .engine_busy(engine_busy),
    .loop_busy(loop_busy),
    .fit_busy(fit_busy),
    .obs_busy(obs_busy),
    .sum_busy(sum_busy),
    .ch_active(ch_active),
    .ctx_hw_req(ctx_hw_req),
    .ctx_hw_addr(ctx_hw_addr),
    .ctx_hw_wdata(ctx_hw_wdata),
    .ctx_hw_gnt(ctx_hw_gnt),
    .fit_hw_req(fit_hw_req),
    .fit_hw_target(fit_hw_target),
    .fit_hw_addr(fit_hw_addr),
    .fit_hw_wdata(fit_hw_wdata),
    .fit_hw_gnt(fit_hw_gnt),
    .smst_hw_req(smst_hw_req),
    .smst_hw_addr(smst_hw_addr),
    .smst_hw_wdata(smst_hw_wdata),
    .smst_hw_gnt(smst_hw_gnt),
    .refused(refused)
  );

  // IF crossings
  wire        if_ready_sync;
  wire        blk_start;
  wire        blk_half;
  wire [45:0] blk_time;
  wire [45:0] tmark_stamp;
  wire [7:0]  tmark_count;

  gbb_if_link u_if_link (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .if_ready(if_ready),
    .half_toggle(half_toggle),
    .half_index(half_index),
    .half_time(half_time),
    .tmark_toggle(tmark_toggle),
    .tmark_time(tmark_time),
    .if_ready_sync(if_ready_sync),
    .blk_event(blk_event),
    .blk_start(blk_start),
    .blk_half(blk_half),
    .blk_time(blk_time),
    .tmark_stamp(tmark_stamp),
    .tmark_count(tmark_count),
    .config_loaded(config_loaded),
    .time_set_go(time_set_go),
    .pps_enable(pps_enable),
    .pps_offset(pps_offset),
    .time_set_sample(time_set_sample),
    .time_set_seconds(time_set_seconds),
    .settings_toggle(settings_toggle),
    .settings_pps_enable(settings_pps_enable),
    .settings_pps_offset(settings_pps_offset),
    .settings_time_id(settings_time_id),
    .settings_time_sample(settings_time_sample),
    .settings_time_seconds(settings_time_seconds)
  );

  // Correlator partition, no parameter override
  wire        ctx_req;
  wire        ctx_we;
  wire [7:0]  ctx_addr;
  wire [63:0] ctx_wdata;
  wire        ctx_rvalid;
  wire [63:0] ctx_rdata;
  wire        fl_valid;
  wire [3:0]  fl_chan;
  wire [3:0]  fl_tap;
  wire        fl_bank;
  wire        fl_first;
  wire        fl_epoch;
  wire        fl_last;
  wire [23:0] fl_i;
  wire [23:0] fl_q;
  wire        ep_valid;
  wire [3:0]  ep_chan;
  wire        ep_first;
  wire [45:0] ep_time;
  wire [13:0] ep_chip;
  wire [31:0] ep_code_frac;
  wire [63:0] ep_carr_phase;
  wire [31:0] ep_carr_freq;
  wire [31:0] unused_ep_code_rate;
  wire [3:0]  mon_lat_l1;
  wire [3:0]  mon_lat_l5;
  wire [12:0] mon_blk_cycles;
  wire        mon_blk_done;
  wire        mon_overrun;

  gbb_corr u_corr (
    .clk(clk_core),
    .rst_n(core_unit_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in_bus[2:0]),
    .scan_out(corr_scan_out),
    .blk_start(blk_start),
    .blk_half(blk_half),
    .blk_time(blk_time),
    .ch_enable(ch_active),
    .sb1_ren(sb1_ren),
    .sb5_ren(sb5_ren),
    .sb1_addr(sb1_addr),
    .sb5_addr(sb5_addr),
    .sb1_data(sb1_data),
    .sb5_data(sb5_data),
    .ctx_req(ctx_req),
    .ctx_we(ctx_we),
    .ctx_addr(ctx_addr),
    .ctx_wdata(ctx_wdata),
    .ctx_rvalid(ctx_rvalid),
    .ctx_rdata(ctx_rdata),
    .fl_valid(fl_valid),
    .fl_chan(fl_chan),
    .fl_tap(fl_tap),
    .fl_bank(fl_bank),
    .fl_first(fl_first),
    .fl_epoch(fl_epoch),
    .fl_last(fl_last),
    .fl_i(fl_i),
    .fl_q(fl_q),
    .ep_valid(ep_valid),
    .ep_chan(ep_chan),
    .ep_first(ep_first),
    .ep_time(ep_time),
    .ep_chip(ep_chip),
    .ep_code_frac(ep_code_frac),
    .ep_carr_phase(ep_carr_phase),
    .ep_carr_freq(ep_carr_freq),
    .ep_code_rate(unused_ep_code_rate),
    .mon_lat_l1(mon_lat_l1),
    .mon_lat_l5(mon_lat_l5),
    .mon_blk_cycles(mon_blk_cycles),
    .mon_blk_done(mon_blk_done),
    .mon_overrun(mon_overrun),
    .busy(engine_busy)
  );

  // Context
  wire        lp_req;
  wire        lp_we;
  wire [7:0]  lp_addr;
  wire [63:0] lp_wdata;
  wire        lp_gnt;
  wire        lp_rvalid;
  wire [63:0] lp_rdata;
  wire        ctx_en;
  wire        ctx_mem_we;
  wire [7:0]  ctx_mem_addr;
  wire [63:0] ctx_mem_wdata;
  wire [63:0] ctx_mem_rdata;

  gbb_ctx u_context (
    .clk(clk_core),
    .rst_n(core_unit_rst_n),
    .eng_req(ctx_req),
    .eng_we(ctx_we),
    .eng_addr(ctx_addr),
    .eng_wdata(ctx_wdata),
    .eng_rvalid(ctx_rvalid),
    .eng_rdata(ctx_rdata),
    .lp_req(lp_req),
    .lp_we(lp_we),
    .lp_addr(lp_addr),
    .lp_wdata(lp_wdata),
    .lp_gnt(lp_gnt),
    .lp_rvalid(lp_rvalid),
    .lp_rdata(lp_rdata),
    .hw_req(ctx_hw_req),
    .hw_addr(ctx_hw_addr),
    .hw_wdata(ctx_hw_wdata),
    .hw_gnt(ctx_hw_gnt),
    .ctx_en(ctx_en),
    .ctx_we(ctx_mem_we),
    .ctx_addr(ctx_mem_addr),
    .ctx_wdata(ctx_mem_wdata),
    .ctx_rdata(ctx_mem_rdata)
  );

  gbb_sram_1p256x64 u_ctx (
    .clk(clk_core),
    .en(ctx_en),
    .we(ctx_mem_we),
    .addr(ctx_mem_addr),
    .wdata(ctx_mem_wdata),
    .rdata(ctx_mem_rdata)
  );

  // Coherent sums
  wire        dump_valid;
  wire [3:0]  dump_chan;
  wire        dump_bank;
  wire        lr_req;
  wire        lr_bank;
  wire [7:0]  lr_addr;
  wire        lr_gnt;
  wire        lr_rvalid;
  wire [47:0] lr_rdata;
  wire        fr_req;
  wire        fr_bank;
  wire [7:0]  fr_addr;
  wire        fr_gnt;
  wire        fr_rvalid;
  wire [47:0] fr_rdata;
  wire        sum0_en;
  wire        sum0_we;
  wire [7:0]  sum0_addr;
  wire [47:0] sum0_wdata;
  wire [47:0] sum0_rdata;
  wire        sum1_en;
  wire        sum1_we;
  wire [7:0]  sum1_addr;
  wire [47:0] sum1_wdata;
  wire [47:0] sum1_rdata;

  gbb_sum u_sum (
    .clk(clk_core),
    .rst_n(core_unit_rst_n),
    .fl_valid(fl_valid),
    .fl_chan(fl_chan),
    .fl_tap(fl_tap),
    .fl_bank(fl_bank),
    .fl_first(fl_first),
    .fl_epoch(fl_epoch),
    .fl_last(fl_last),
    .fl_i(fl_i),
    .fl_q(fl_q),
    .dump_valid(dump_valid),
    .dump_chan(dump_chan),
    .dump_bank(dump_bank),
    .lr_req(lr_req),
    .lr_bank(lr_bank),
    .lr_addr(lr_addr),
    .lr_gnt(lr_gnt),
    .lr_rvalid(lr_rvalid),
    .lr_rdata(lr_rdata),
    .fr_req(fr_req),
    .fr_bank(fr_bank),
    .fr_addr(fr_addr),
    .fr_gnt(fr_gnt),
    .fr_rvalid(fr_rvalid),
    .fr_rdata(fr_rdata),
    .sum0_en(sum0_en),
    .sum0_we(sum0_we),
    .sum0_addr(sum0_addr),
    .sum0_wdata(sum0_wdata),
    .sum0_rdata(sum0_rdata),
    .sum1_en(sum1_en),
    .sum1_we(sum1_we),
    .sum1_addr(sum1_addr),
    .sum1_wdata(sum1_wdata),
    .sum1_rdata(sum1_rdata),
    .busy(sum_busy)
  );

  gbb_sram_1p256x48 u_sum0 (
    .clk(clk_core),
    .en(sum0_en),
    .we(sum0_we),
    .addr(sum0_addr),
    .wdata(sum0_wdata),
    .rdata(sum0_rdata)
  );

  gbb_sram_1p256x48 u_sum1 (
    .clk(clk_core),
    .en(sum1_en),
    .we(sum1_we),
    .addr(sum1_addr),
    .wdata(sum1_wdata),
    .rdata(sum1_rdata)
  );

  // Dump queue
  wire        dump_pushed;
  wire        loop_dump_waiting;
  wire [4:0]  loop_dump_head;
  wire        loop_dump_pop;
  wire        fit_dump_waiting;
  wire [4:0]  fit_dump_head;
  wire        fit_dump_pop;

  gbb_dump_queue u_dump_queue (
    .clk(clk_core),
    .rst_n(core_unit_rst_n),
    .ch_active(ch_active),
    .dump_valid(dump_valid),
    .dump_chan(dump_chan),
    .dump_bank(dump_bank),
    .pushed(dump_pushed),
    .loop_waiting(loop_dump_waiting),
    .loop_head(loop_dump_head),
    .loop_pop(loop_dump_pop),
    .fit_waiting(fit_dump_waiting),
    .fit_head(fit_dump_head),
    .fit_pop(fit_dump_pop)
  );

  // Tracking loops
  gbb_loop #(
    .TAPS(TAPS)
  ) u_loop (
    .clk(clk_core),
    .rst_n(core_unit_rst_n),
    .pll_k1(pll_k1),
    .pll_k2(pll_k2),
    .fll_k(fll_k),
    .dll_k1(dll_k1),
    .dll_k2(dll_k2),
    .ch_active(ch_active),
    .dump_waiting(loop_dump_waiting),
    .dump_head(loop_dump_head),
    .dump_pop(loop_dump_pop),
    .lr_req(lr_req),
    .lr_bank(lr_bank),
    .lr_addr(lr_addr),
    .lr_gnt(lr_gnt),
    .lr_rvalid(lr_rvalid),
    .lr_rdata(lr_rdata),
    .lp_req(lp_req),
    .lp_we(lp_we),
    .lp_addr(lp_addr),
    .lp_wdata(lp_wdata),
    .lp_gnt(lp_gnt),
    .lp_rvalid(lp_rvalid),
    .lp_rdata(lp_rdata),
    .busy(loop_busy)
  );

  // Shape fit
  wire        shape_en;
  wire        shape_we;
  wire [8:0]  shape_addr;
  wire [15:0] shape_wdata;
  wire [15:0] shape_rdata;
  wire        fitst_en;
  wire        fitst_we;
  wire [7:0]  fitst_addr;
  wire [63:0] fitst_wdata;
  wire [63:0] fitst_rdata;
  wire        fit_done;
  wire [3:0]  fit_chan;
  wire [15:0] fit_d1;
  wire [7:0]  fit_reflection;
  wire [12:0] mon_fit_window;

  gbb_fit u_fit (
    .clk(clk_core),
    .rst_n(core_unit_rst_n),
    .scan_en(scan_en),
    .fit_iters(fit_iters),
    .fit_damp(fit_damp),
    .status_clear(status_clear),
    .dump_pushed(dump_pushed),
    .dump_waiting(fit_dump_waiting),
    .dump_head(fit_dump_head),
    .dump_pop(fit_dump_pop),
    .fr_req(fr_req),
    .fr_bank(fr_bank),
    .fr_addr(fr_addr),
    .fr_gnt(fr_gnt),
    .fr_rvalid(fr_rvalid),
    .fr_rdata(fr_rdata),
    .shape_en(shape_en),
    .shape_we(shape_we),
    .shape_addr(shape_addr),
    .shape_wdata(shape_wdata),
    .shape_rdata(shape_rdata),
    .fitst_en(fitst_en),
    .fitst_we(fitst_we),
    .fitst_addr(fitst_addr),
    .fitst_wdata(fitst_wdata),
    .fitst_rdata(fitst_rdata),
    .hw_req(fit_hw_req),
    .hw_target(fit_hw_target),
    .hw_addr(fit_hw_addr),
    .hw_wdata(fit_hw_wdata),
    .hw_gnt(fit_hw_gnt),
    .fit_done(fit_done),
    .fit_chan(fit_chan),
    .fit_d1(fit_d1),
    .fit_reflection(fit_reflection),
    .mon_fit_window(mon_fit_window),
    .busy(fit_busy)
  );

  gbb_sram_1p512x16 u_shape (
    .clk(clk_core),
    .en(shape_en),
    .we(shape_we),
    .addr(shape_addr),
    .wdata(shape_wdata),
    .rdata(shape_rdata)
  );

  gbb_sram_1p256x64 u_fitst (
    .clk(clk_core),
    .en(fitst_en),
    .we(fitst_we),
    .addr(fitst_addr),
    .wdata(fitst_wdata),
    .rdata(fitst_rdata)
  );

  // Observables
  wire        smst_en;
  wire        smst_we;
  wire [7:0]  smst_addr;
  wire [63:0] smst_wdata;
  wire [63:0] smst_rdata;
  wire        rec_wr;
  wire [31:0] rec_data;
  wire        rec_room;
  wire        fifo_drop;

  gbb_obs u_obs (
    .clk(clk_core),
    .rst_n(core_unit_rst_n),
    .scan_en(scan_en),
    .hatch_shift(hatch_shift),
    .blk_sample(blk_time[25:3]),
    .engine_busy(engine_busy),
    .dump_valid(dump_valid),
    .dump_chan(dump_chan),
    .dump_pushed(dump_pushed),
    .ep_valid(ep_valid),
    .ep_chan(ep_chan),
    .ep_first(ep_first),
    .ep_time(ep_time),
    .ep_chip(ep_chip),
    .ep_code_frac(ep_code_frac),
    .ep_carr_phase(ep_carr_phase),
    .ep_carr_freq(ep_carr_freq),
    .fit_done(fit_done),
    .fit_chan(fit_chan),
    .fit_d1(fit_d1),
    .fit_reflection(fit_reflection),
    .smst_en(smst_en),
    .smst_we(smst_we),
    .smst_addr(smst_addr),
    .smst_wdata(smst_wdata),
    .smst_rdata(smst_rdata),
    .hw_req(smst_hw_req),
    .hw_addr(smst_hw_addr),
    .hw_wdata(smst_hw_wdata),
    .hw_gnt(smst_hw_gnt),
    .rec_wr(rec_wr),
    .rec_data(rec_data),
    .rec_room(rec_room),
    .drop_pulse(fifo_drop),
    .busy(obs_busy)
  );

  gbb_sram_1p256x64 u_smst (
    .clk(clk_core),
    .en(smst_en),
    .we(smst_we),
    .addr(smst_addr),
    .wdata(smst_wdata),
    .rdata(smst_rdata)
  );

  // Output port
  wire        ofifo_wen;
  wire [7:0]  ofifo_waddr;
  wire [31:0] ofifo_wdata;
  wire        ofifo_ren;
  wire [7:0]  ofifo_raddr;
  wire [31:0] ofifo_rdata;
  wire [7:0]  record_data;
  wire [12:0] mon_record_window;
  wire        unused_out_busy;

  gbb_out u_out (
    .clk(clk_core),
    .rst_n(core_unit_rst_n),
    .status_clear(status_clear),
    .rec_wr(rec_wr),
    .rec_data(rec_data),
    .rec_room(rec_room),
    .ofifo_wen(ofifo_wen),
    .ofifo_waddr(ofifo_waddr),
    .ofifo_wdata(ofifo_wdata),
    .ofifo_ren(ofifo_ren),
    .ofifo_raddr(ofifo_raddr),
    .ofifo_rdata(ofifo_rdata),
    .dump_valid(dump_valid),
    .out_clk(out_clk),
    .out_data(record_data),
    .out_valid(out_valid),
    .mon_record_window(mon_record_window),
    .busy(unused_out_busy)
  );

  gbb_sram_2p256x32 u_ofifo (
    .wclk(clk_core),
    .wen(ofifo_wen),
    .waddr(ofifo_waddr),
    .wdata(ofifo_wdata),
    .rclk(clk_core),
    .ren(ofifo_ren),
    .raddr(ofifo_raddr),
    .rdata(ofifo_rdata)
  );

  assign out_data = test_mode ? scan_out_bus : record_data;

  // Status
  gbb_status u_status (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .status_clear(status_clear),
    .tmark_stamp(tmark_stamp),
    .tmark_count(tmark_count),
    .mon_lat_l1(mon_lat_l1),
    .mon_lat_l5(mon_lat_l5),
    .mon_fit_window(mon_fit_window),
    .mon_record_window(mon_record_window),
    .mon_blk_cycles(mon_blk_cycles),
    .mon_blk_done(mon_blk_done),
    .mon_overrun(mon_overrun),
    .fifo_drop(fifo_drop),
    .refused(refused),
    .if_ready(if_ready_sync),
    .ch_active(ch_active),
    .block_time(blk_time),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_word(status_word)
  );

endmodule

`default_nettype wire

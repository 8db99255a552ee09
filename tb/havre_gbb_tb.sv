// Havre-GBB top-level testbench
`timescale 1ns / 1ps
`default_nettype none

module havre_gbb_tb;

  // Configuration word fields (lsb)
  localparam int CH_ENABLE = 0;
  localparam int CAPTURE_RUN = 16;
  localparam int CORE_RESET = 17;
  localparam int PPS_ENABLE = 18;
  localparam int TIME_SET_GO = 19;
  localparam int CMD_GO = 20;
  localparam int STATUS_CLEAR_GO = 21;
  localparam int CMD_TARGET = 22;
  localparam int CMD_ADDR = 24;
  localparam int CMD_DATA = 33;
  localparam int PPS_OFFSET = 97;
  localparam int TIME_SET_SAMPLE = 123;
  localparam int TIME_SET_SECONDS = 149;
  localparam int PLL_K1 = 169;
  localparam int PLL_K2 = 174;
  localparam int FLL_K = 179;
  localparam int DLL_K1 = 184;
  localparam int DLL_K2 = 189;
  localparam int FIT_ITERS = 194;
  localparam int FIT_DAMP = 198;
  localparam int HATCH_SHIFT = 200;

  // Indirect write targets
  localparam int TARGET_CTX = 0;
  localparam int TARGET_SHAPE = 1;
  localparam int TARGET_FITST = 2;
  localparam int TARGET_SMST = 3;

  // Receiver time
  localparam longint SAMPLES_PER_SECOND = 40_000_000;
  localparam longint SECONDS_PER_WEEK = 604_800;
  localparam longint PPS_WIDTH = 4_000_000;
  localparam longint BLOCK_SAMPLES = 2048;

  // Clock periods in ns
  localparam real IF_PERIOD = 25.0;
  localparam real RING_PERIOD = 100.0;
  localparam real SCAN_PERIOD = 40.0;

  // Limits checked on the status figures
  localparam int LATENCY_LIMIT = 7;
  localparam int FIT_WINDOW_LIMIT = 4800;
  localparam int RECORD_WINDOW_LIMIT = 6000;
  localparam int BLOCK_CYCLES_LIMIT = 6144;

  // Case file capacity
  localparam int MAX_SETUP = 4096;
  localparam int MAX_SAMPLES = 1 << 20;
  localparam int MAX_RECORDS = 4096;

  // Pins
  logic core_clk = 1'b0;
  logic if_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic [7:0] if_data = 8'h00;
  logic ring_in = 1'b0;
  logic ring_latch = 1'b0;
  logic tmark = 1'b0;
  // rst_n starts high so that the power-up reset is a falling edge, which a simulator needs
  // to apply an asynchronous reset to flops whose clock is stopped
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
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

  // Run options
  string test_name = "workload";
  int seed = 1;
  real core_period = 8.333;
  bit keep_going = 1'b0;

  // Check bookkeeping
  int failures = 0;
  int checks = 0;
  longint core_cycles = 0;

  // A failed check stops the run at once unless +keep_going is given, which is only for debugging
  function automatic void fail(string message);
    failures++;
    $display("CHECK FAIL at %0.0f ns: %s", $realtime, message);
    if (!keep_going) begin
      $error("%s", message);
    end
  endfunction

  function automatic void expect_equal(string what, longint seen, longint expected);
    checks++;
    if (seen != expected) begin
      fail($sformatf("%s: expected %0d, seen %0d", what, expected, seen));
    end
  endfunction

  function automatic void expect_true(string what, bit condition);
    checks++;
    if (!condition) begin
      fail(what);
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycles);
    $display("%0d checks, %0d failed, test %s, core period %0.3f ns", checks, failures, test_name, core_period);
    if (failures != 0) begin
      $error("%0d checks failed", failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks

  real core_phase = 1.1;
  real if_phase = 3.7;
  real scan_phase = 6.3;
  real nominal_period = 8.333;

  // The scan clock runs only where a run needs it: in test mode, and in the workload, whose
  // activity gives the power figure. Test mode stops the functional clocks, as on the tester.
  bit scan_clock_running = 1'b0;
  bit functional_clocks = 1'b1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    keep_going = $test$plusargs("keep_going");
    nominal_period = core_period;
    scan_clock_running = (test_name == "workload") || (test_name == "test_mode");
    functional_clocks = (test_name != "test_mode");
    test_mode = (test_name == "test_mode");
    // In test mode a netlist of the partition shifts its outputs, where the protocol
    // checks of the functional mode in the units that it feeds do not apply
    gbb_pkg::functional_checks = (test_name != "test_mode");
    void'($urandom(seed));
    if (test_name == "reset_all") begin
      core_phase = ($urandom % 1000) / 1000.0 * core_period;
      if_phase = ($urandom % 1000) / 1000.0 * IF_PERIOD;
      scan_phase = ($urandom % 1000) / 1000.0 * SCAN_PERIOD;
    end
  end

  initial begin
    #(core_phase);
    while (functional_clocks) begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
  end

  initial begin
    #(if_phase);
    while (functional_clocks) begin
      if_clk = 1'b1;
      #(IF_PERIOD / 2.0);
      if_clk = 1'b0;
      #(IF_PERIOD / 2.0);
    end
  end

  initial begin
    #(scan_phase);
    while (scan_clock_running) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Word helpers

  function automatic logic [255:0] put(logic [255:0] word, int lsb, int width, logic [63:0] value);
    for (int i = 0; i < width; i++) begin
      word[lsb + i] = value[i];
    end
    return word;
  endfunction

  function automatic logic [63:0] get(logic [255:0] word, int lsb, int width);
    logic [63:0] value = '0;
    for (int i = 0; i < width; i++) begin
      value[i] = word[lsb + i];
    end
    return value;
  endfunction

  function automatic longint linear_time(logic [45:0] stamp);
    return longint'(stamp[45:26]) * SAMPLES_PER_SECOND + longint'(stamp[25:0]);
  endfunction

  function automatic longint wrap_week(longint value);
    longint week = SECONDS_PER_WEEK * SAMPLES_PER_SECOND;
    return ((value % week) + week) % week;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset and port state seen by the checkers

  bit die_reset_seen = 1'b0;
  bit first_reset_done = 1'b0;
  realtime core_change_time = 0.0;
  realtime if_change_time = 0.0;
  bit cfg_core_reset = 1'b0;
  bit cfg_capture_run = 1'b0;
  bit cfg_pps_enable = 1'b0;
  logic [255:0] cfg_now = '0;

  localparam real SETTLE_NS = 2000.0;

  function automatic bit core_held();
    return first_reset_done && (rst_n === 1'b0 || cfg_core_reset) && ($realtime - core_change_time > SETTLE_NS)
           && ($realtime > core_change_time);
  endfunction

  function automatic bit core_steady();
    return first_reset_done && rst_n === 1'b1 && !cfg_core_reset && ($realtime - core_change_time > SETTLE_NS);
  endfunction

  function automatic bit if_held();
    return first_reset_done && (rst_n === 1'b0 || !cfg_capture_run || !cfg_pps_enable)
           && ($realtime - if_change_time > SETTLE_NS);
  endfunction

  function automatic bit core_recent_change();
    return !first_reset_done || ($realtime - core_change_time <= SETTLE_NS) || rst_n !== 1'b1;
  endfunction

  // rst_n is driven only through this task
  task automatic set_rst_n(logic value);
    rst_n = value;
    core_change_time = $realtime;
    if_change_time = $realtime;
    if (value === 1'b0) begin
      die_reset_seen = 1'b1;
      lose_index();
      cfg_now = '0;
      cfg_core_reset = 1'b0;
      cfg_capture_run = 1'b0;
      cfg_pps_enable = 1'b0;
    end else begin
      first_reset_done = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ports in reset and the output launch rule

  logic [7:0] out_data_last;
  logic out_valid_last;
  logic out_clk_last;
  bit out_sampled = 1'b0;
  bit rst_was_low = 1'b0;

  always @(negedge core_clk) begin
    bit changed;
    bit fell;
    changed = (out_data !== out_data_last) || (out_valid !== out_valid_last);
    fell = (out_clk_last === 1'b1) && (out_clk === 1'b0);

    // out_data and out_valid move only with a falling out_clk; a reset may clear them at any time
    if (out_sampled && first_reset_done && changed && !fell) begin
      if (!(die_reset_seen || rst_n !== 1'b1 || (core_recent_change() && out_valid === 1'b0))) begin
        fail($sformatf("out_data/out_valid changed without a falling out_clk (data %h->%h valid %b->%b clk %b->%b)",
                       out_data_last, out_data, out_valid_last, out_valid, out_clk_last, out_clk));
      end
    end

    if (core_steady()) begin
      if (out_clk === out_clk_last || $isunknown(out_clk)) begin
        fail($sformatf("out_clk did not toggle on a core cycle (was %b, now %b)", out_clk_last, out_clk));
      end
      if ($isunknown(out_valid)) begin
        fail("out_valid is unknown while the core runs");
      end
      if (out_valid === 1'b1 && $isunknown(out_data)) begin
        fail("out_data is unknown while out_valid is high");
      end
    end

    if (first_reset_done && rst_n === 1'b0 && rst_was_low) begin
      if ({out_clk, out_valid, out_data, pps, ring_out} !== 12'h000) begin
        fail($sformatf("port not 0 in die reset: out_clk %b out_valid %b out_data %h pps %b ring_out %b",
                       out_clk, out_valid, out_data, pps, ring_out));
      end
    end

    if (core_held() && rst_n === 1'b1) begin
      if (out_clk !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("core reset: out_clk %b out_valid %b, both must be 0", out_clk, out_valid));
      end
    end

    out_data_last = out_data;
    out_valid_last = out_valid;
    out_clk_last = out_clk;
    out_sampled = 1'b1;
    rst_was_low = (rst_n === 1'b0);
    die_reset_seen = 1'b0;
  end

  // Ports must be 0 at once when rst_n falls, with no clock edge
  // At power-up a domain whose synchronizer already starts at 0 sees no reset edge in
  // simulation, so the check starts with the second reset
  always @(negedge rst_n) begin
    #1.0;
    if (first_reset_done && rst_n === 1'b0) begin
      expect_true($sformatf("ports 0 within 1 ns of rst_n falling: out_clk %b out_valid %b out_data %h pps %b ring_out %b",
                            out_clk, out_valid, out_data, pps, ring_out),
                  {out_clk, out_valid, out_data, pps, ring_out} === 12'h000);
    end
  end

  // ---------------------------------------------------------------------------
  // IF side: sample index, PPS and block boundaries

  bit index_known = 1'b0;
  longint captured = 0;           // linear receiver time of the sample captured at the last if_clk rise
  longint if_edges = 0;
  longint pps_offset_now = 0;
  longint pps_rise_edge = -1;
  longint pps_rise_time_linear = -1;
  int pps_rises = 0;
  bit pps_fall_allowed = 1'b0;
  logic pps_last = 1'b0;
  longint pps_seconds_hint = 0;
  bit blocks_aligned = 1'b1;      // receiver time counts from capture start (no time set)
  event if_tick;

  realtime block_done_time[$];    // if_clk rise that captured the last sample of a block
  longint block_done_index[$];

  // Case and stimulus data
  bit case_active = 1'b0;
  longint case_s0 = 0;
  int case_n_samples = 0;
  logic [7:0] case_if [0:MAX_SAMPLES-1];
  bit constant_active = 1'b0;
  bit random_active = 1'b0;
  bit keyed_active = 1'b0;
  bit rays_active = 1'b0;
  logic [7:0] constant_value = 8'h00;

  always @(negedge if_clk) begin
    longint next;
    if_edges++;
    if (index_known) begin
      captured = wrap_week(captured + 1);
    end

    // PPS rise marks the edge after the capture of the offset sample
    if (pps === 1'b1 && pps_last !== 1'b1 && first_reset_done) begin
      longint at_offset;
      pps_rises++;
      at_offset = pps_seconds_hint * SAMPLES_PER_SECOND + pps_offset_now;
      if (index_known) begin
        expect_equal("PPS rise: sample captured one edge earlier", captured - 1, at_offset);
      end
      captured = wrap_week(at_offset + 1);
      index_known = 1'b1;
      pps_rise_edge = if_edges;
      pps_rise_time_linear = at_offset + 1;
      pps_fall_allowed = 1'b0;
    end

    // PPS fall after exactly the pulse width, unless a reset or a disable cut it
    if (pps !== 1'b1 && pps_last === 1'b1 && first_reset_done && !pps_fall_allowed) begin
      expect_equal("PPS width in samples", if_edges - pps_rise_edge, PPS_WIDTH);
    end

    if (if_held()) begin
      expect_true("pps must be 0 while the IF domain is in reset or PPS is disabled", pps === 1'b0);
    end
    pps_last = pps;

    // Block boundaries
    if (index_known && blocks_aligned && (captured % BLOCK_SAMPLES) == BLOCK_SAMPLES - 1) begin
      block_done_time.push_back($realtime - IF_PERIOD / 2.0);
      block_done_index.push_back(captured / BLOCK_SAMPLES);
      if (block_done_time.size() > 64) begin
        void'(block_done_time.pop_front());
        void'(block_done_index.pop_front());
      end
    end

    // Drive the sample for the next rising edge
    next = wrap_week(captured + 1);
    if (case_active && index_known && next >= case_s0 && next < case_s0 + case_n_samples) begin
      if_data = case_if[next - case_s0];
    end else if (rays_active && index_known) begin
      if_data = rays_sample(next);
    end else if (keyed_active && index_known) begin
      if_data = keyed_sample(next);
    end else if (random_active) begin
      if_data = 8'($urandom);
    end else if (constant_active) begin
      if_data = constant_value;
    end else begin
      if_data = 8'h00;
    end
    ->if_tick;
  end

  // Forget the sample index when the IF domain restarts
  task automatic lose_index();
    index_known = 1'b0;
    pps_fall_allowed = 1'b1;
    block_done_time.delete();
    block_done_index.delete();
  endtask

  // Time at which the last sample of a block is captured, that many blocks ahead of the current one
  function automatic realtime time_of_block_end(int ahead);
    longint last = (captured / BLOCK_SAMPLES + ahead) * BLOCK_SAMPLES - 1;
    return $realtime + real'(last - captured) * IF_PERIOD;
  endfunction

  task automatic wait_captured(longint target);
    while (!(index_known && captured >= target)) begin
      @(if_tick);
    end
  endtask

  task automatic wait_pps_rise(int rises_seen, realtime limit_ns);
    realtime start = $realtime;
    while (pps_rises == rises_seen) begin
      @(if_tick);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("no PPS rise within %0.0f ns", limit_ns));
        return;
      end
    end
  endtask

  // Time mark: rises just after an if_clk fall, so the next rise captures sample n into the first flop
  longint tmark_expected_low = -1;
  longint tmark_edge = 0;
  int tmarks_sent = 0;

  realtime tmark_rise_time = 0.0;

  task automatic pulse_tmark();
    @(if_tick);
    tmark = 1'b1;
    tmark_rise_time = $realtime;
    tmark_edge = if_edges;
    tmark_expected_low = index_known ? wrap_week(captured + 2) : -1;
    tmarks_sent++;
    repeat (6) @(if_tick);
    tmark = 1'b0;
    repeat (6) @(if_tick);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration ring

  bit ring_free = 1'b0;
  bit ring_busy = 1'b0;
  bit ring_idle_cycle = 1'b0;
  realtime last_latch_time = 0.0;

  // Data moves on the falling edge, half a period from the sampling edge
  task automatic ring_cycle(input logic bit_in, input logic latch, output logic bit_out);
    ring_in = bit_in;
    ring_latch = latch;
    bit_out = ring_out;
    #(RING_PERIOD / 2.0);
    ring_clk = 1'b1;
    #(RING_PERIOD / 2.0);
    ring_clk = 1'b0;
  endtask

  // A free-running ring clock idles with ring_latch high, which is a status reload with nothing shifted
  initial begin
    logic unused;
    forever begin
      if (ring_free && !ring_busy) begin
        ring_idle_cycle = 1'b1;
        ring_cycle(1'b0, 1'b1, unused);
        ring_idle_cycle = 1'b0;
      end else begin
        #(RING_PERIOD / 2.0);
      end
    end
  end

  task automatic ring_acquire();
    wait (!ring_busy);
    ring_busy = 1'b1;
    #0.001;
    wait (!ring_idle_cycle);
  endtask

  task automatic ring_release();
    ring_in = 1'b0;
    ring_latch = ring_free;
    ring_busy = 1'b0;
  endtask

  // Shift count bits (word bit count-1 first) and optionally latch; returns what came out
  task automatic ring_shift(input logic [259:0] word, input int count, input bit latch, output logic [259:0] seen);
    logic bit_out;
    seen = '0;
    for (int i = count - 1; i >= 0; i--) begin
      ring_cycle(word[i], 1'b0, bit_out);
      seen[i] = bit_out;
    end
    if (latch) begin
      ring_cycle(1'b0, 1'b1, bit_out);
      last_latch_time = $realtime - RING_PERIOD / 2.0;
    end
  endtask

  task automatic ring_transfer(input logic [255:0] word, output logic [255:0] seen);
    logic [259:0] wide;
    ring_acquire();
    ring_shift({4'b0, word}, 256, 1'b1, wide);
    seen = wide[255:0];
    ring_release();
  endtask

  // Accepted latch: track the fields that the checkers need
  task automatic note_config(logic [255:0] word);
    if (word[CORE_RESET] != cfg_core_reset) begin
      core_change_time = last_latch_time;
    end
    if (word[CAPTURE_RUN] != cfg_capture_run || word[PPS_ENABLE] != cfg_pps_enable) begin
      if_change_time = last_latch_time;
    end
    if (!word[CAPTURE_RUN] && cfg_capture_run) begin
      // A core reset in the same latch can take the block still in the engine, and only the block
      // list from before the capture stop shows that, so it is counted here
      if (word[CORE_RESET] && !cfg_core_reset) begin
        account_core_outage(last_latch_time, last_latch_time + 258.0 * RING_PERIOD, allowed_channels);
      end
      account_capture_outage(last_latch_time, allowed_channels);
      lose_index();
    end
    if (!word[PPS_ENABLE]) begin
      pps_fall_allowed = 1'b1;
    end
    cfg_core_reset = word[CORE_RESET];
    cfg_capture_run = word[CAPTURE_RUN];
    cfg_pps_enable = word[PPS_ENABLE];
    pps_offset_now = longint'(get(word, PPS_OFFSET, 26));
    cfg_now = word;
  endtask

  logic [255:0] status_raw;

  task automatic apply_config(logic [255:0] word);
    if (word[CORE_RESET] != cfg_core_reset) begin
      core_change_time = $realtime + 258.0 * RING_PERIOD;
    end
    if (word[CAPTURE_RUN] != cfg_capture_run || word[PPS_ENABLE] != cfg_pps_enable) begin
      if_change_time = $realtime + 258.0 * RING_PERIOD;
    end
    if (!word[CAPTURE_RUN] || !word[PPS_ENABLE]) begin
      pps_fall_allowed = 1'b1;
    end
    ring_transfer(word, status_raw);
    note_config(word);
  endtask

  task automatic write_indirect(int target, int address, logic [63:0] data);
    logic [255:0] word = cfg_now;
    word = put(word, CMD_TARGET, 2, 64'(target));
    word = put(word, CMD_ADDR, 9, 64'(address));
    word = put(word, CMD_DATA, 64, data);
    word[CMD_GO] = ~word[CMD_GO];
    apply_config(word);
  endtask

  // ---------------------------------------------------------------------------
  // Status word

  typedef struct {
    longint tmark_time;
    int tmark_count;
    int lat_l1;
    int lat_l5;
    int fit_window;
    int record_window;
    int block_cycles;
    int overrun_count;
    int fifo_drop_count;
    int refused_count;
    int framing_count;
    bit if_ready;
    int ch_active;
    longint block_time;
    int status_seq;
    logic [51:0] reserved;
  } status_t;

  function automatic status_t decode_status(logic [255:0] word);
    status_t s;
    s.tmark_time = linear_time(word[45:0]);
    s.tmark_count = int'(word[53:46]);
    s.lat_l1 = int'(word[57:54]);
    s.lat_l5 = int'(word[61:58]);
    s.fit_window = int'(word[74:62]);
    s.record_window = int'(word[87:75]);
    s.block_cycles = int'(word[100:88]);
    s.overrun_count = int'(word[108:101]);
    s.fifo_drop_count = int'(word[116:109]);
    s.refused_count = int'(word[124:117]);
    s.framing_count = int'(word[132:125]);
    s.if_ready = word[133];
    s.ch_active = int'(word[149:134]);
    s.block_time = linear_time(word[195:150]);
    s.status_seq = int'(word[203:196]);
    s.reserved = word[255:204];
    return s;
  endfunction

  function automatic string status_text(status_t s);
    string text;
    text = $sformatf("tmark %0d/%0d lat %0d/%0d fit %0d rec %0d blk %0d overrun %0d drop %0d refused %0d",
                     s.tmark_count, s.tmark_time, s.lat_l1, s.lat_l5, s.fit_window, s.record_window,
                     s.block_cycles, s.overrun_count, s.fifo_drop_count, s.refused_count);
    text = {text, $sformatf(" framing %0d if_ready %0d active %h block_time %0d seq %0d", s.framing_count, s.if_ready,
                            s.ch_active, s.block_time, s.status_seq)};
    return text;
  endfunction

  // The status snapshot moves to the ring side only while ring_clk runs, so a read gives the ring
  // some idle edges (ring_latch high, nothing shifted) before the latch that it reads out
  localparam real STATUS_SETTLE_NS = 4000.0;
  localparam int STATUS_IDLE_EDGES = 4;

  task automatic read_status(output status_t s);
    logic [259:0] wide;
    logic [255:0] word;
    #(STATUS_SETTLE_NS);
    ring_acquire();
    repeat (STATUS_IDLE_EDGES) begin
      ring_shift('0, 0, 1'b1, wide);
    end
    ring_shift('0, 0, 1'b1, wide);
    ring_shift({4'b0, cfg_now}, 256, 1'b1, wide);
    ring_release();
    word = wide[255:0];
    if ($isunknown(word)) begin
      fail($sformatf("status word has unknown bits: %h", word));
    end
    s = decode_status(word);
    expect_equal("status reserved bits", longint'(s.reserved), 0);
    $display("[%0.0f ns] status: %s", $realtime, status_text(s));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // The ring is held from before the release, so that no idle edge falls between release and handshake
  task automatic die_reset_release();
    logic unused;
    ring_acquire();
    set_rst_n(1'b1);
    ring_cycle(1'b0, 1'b0, unused);
    ring_cycle(1'b0, 1'b0, unused);
    ring_cycle(1'b0, 1'b1, unused);
    ring_release();
  endtask

  // A ring flop whose reset net starts low at power-up sees no falling edge in simulation and is
  // cleared only by a ring_clk edge while rst_n is low, so every die reset lasts until two
  // ring_clk edges have passed.
  task automatic ring_edges_in_reset();
    logic unused;
    ring_acquire();
    ring_cycle(1'b0, 1'b0, unused);
    ring_cycle(1'b0, 1'b0, unused);
    ring_release();
  endtask

  task automatic die_reset(realtime low_ns);
    realtime start = $realtime;
    set_rst_n(1'b0);
    ring_edges_in_reset();
    #(low_ns - ($realtime - start));
    die_reset_release();
  endtask

  // Power-up: rst_n low for its minimum, 4 ring periods, then the ring handshake
  task automatic power_up();
    die_reset(4.0 * RING_PERIOD);
  endtask

  // Core clock pace
  // While capture is stopped and every unit is idle, the core has nothing to do between
  // latches, so set-up writes run with the core clock at a quarter of its rate. Status is read
  // at the nominal rate only, since the snapshot handshake is timed for it.
  localparam real CONFIG_PACE = 4.0;

  task automatic pace_core(bit slow);
    core_period = slow ? CONFIG_PACE * nominal_period : nominal_period;
  endtask

  // ---------------------------------------------------------------------------
  // Record collection

  byte unsigned record_bytes [24];
  int record_fill = 0;
  int records_seen = 0;
  realtime last_record_time = 0.0;
  bit record_mode_case = 1'b0;

  // In test mode the port carries no record: out_data is the scan outputs, and out_valid and
  // out_clk come from flops that sit on the chains of a stitched netlist, so they move with
  // the shifted data. Records are collected in functional mode only.
  always @(posedge out_clk) begin
    if (test_mode === 1'b1) begin
      record_fill = 0;
    end else if (out_valid === 1'b1) begin
      if ($isunknown(out_data)) begin
        fail("out_data unknown inside a record");
      end
      record_bytes[record_fill] = out_data;
      record_fill++;
      if (record_fill == 24) begin
        record_fill = 0;
        last_record_time = $realtime;
        handle_record();
      end
    end else begin
      if (record_fill != 0 && !core_recent_change() && !cfg_core_reset) begin
        fail($sformatf("record cut after %0d bytes", record_fill));
      end
      record_fill = 0;
    end
  end

  // Case records
  logic [191:0] case_expected [0:MAX_RECORDS-1];
  int case_n_records = 0;
  int case_mismatches = 0;

  // Traffic records
  int chan_records [16];
  longint chan_last_time [16];
  bit chan_last_valid [16];
  real chan_period [16];
  int chan_k_low [16];
  int chan_k_high [16];
  bit chan_m_free [16];
  int chan_skip [16];
  logic [31:0] chan_last_phase [16];
  logic [31:0] chan_phase_step [16][$];
  logic [31:0] chan_phase_log [16][$];
  logic [191:0] chan_record_log [16][$];
  bit chan_restart_first [16];
  int chan_first_block_low [16];
  int chan_first_block_high [16];
  real chan_first_offset [16];
  longint time_shift = 0;
  int allowed_channels = 0;

  function automatic void handle_record();
    records_seen++;
    if (record_mode_case) begin
      check_case_record();
    end else begin
      check_traffic_record();
    end
  endfunction

  function automatic void check_case_record();
    int index = records_seen - 1;
    if (index >= case_n_records) begin
      return;
    end
    for (int b = 0; b < 24; b++) begin
      byte unsigned expected = case_expected[index][191 - 8 * b -: 8];
      checks++;
      if (record_bytes[b] != expected) begin
        case_mismatches++;
        if (case_mismatches <= 12) begin
          fail($sformatf("record %0d byte %0d: expected %02h, seen %02h (record seen %s)",
                         index, b, expected, record_bytes[b], record_text()));
        end
      end
    end
  endfunction

  function automatic logic [191:0] record_word();
    logic [191:0] word;
    for (int b = 0; b < 24; b++) begin
      word[191 - 8 * b -: 8] = record_bytes[b];
    end
    return word;
  endfunction

  // Record fields of a logged record word
  function automatic bit record_restart(logic [191:0] record);
    return record[179];
  endfunction

  function automatic longint record_time(logic [191:0] record);
    return linear_time(record[173:128]);
  endfunction

  function automatic logic [31:0] record_p_raw(logic [191:0] record);
    return record[127:96];
  endfunction

  function automatic logic [31:0] record_p_smooth(logic [191:0] record);
    return record[95:64];
  endfunction

  function automatic logic [31:0] record_phase(logic [191:0] record);
    return record[63:32];
  endfunction

  function automatic string record_text();
    string text = "";
    for (int b = 0; b < 24; b++) begin
      text = {text, $sformatf("%02h", record_bytes[b])};
    end
    return text;
  endfunction

  // Epoch spacing holds as m whole epochs plus k skipped blocks, within one word
  function automatic bit spacing_fits(longint delta, real period, bit m_free, int k_low, int k_high);
    int m_last = m_free ? 40 : 1;
    for (int m = 1; m <= m_last; m++) begin
      for (int k = k_low; k <= k_high; k++) begin
        real error = real'(delta) - m * period - k * real'(BLOCK_SAMPLES);
        if (error >= -8.5 && error <= 8.5) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void check_traffic_record();
    int channel = record_bytes[1] >> 4;
    logic [47:0] stamp;
    longint t;
    logic [31:0] phase;
    for (int b = 2; b < 8; b++) begin
      stamp = {stamp[39:0], record_bytes[b]};
    end
    phase = {record_bytes[16], record_bytes[17], record_bytes[18], record_bytes[19]};
    t = linear_time(stamp[45:0]);

    expect_equal("record byte 0", record_bytes[0], 8'hA5);
    expect_equal("record byte 1 low bits", record_bytes[1] & 8'h07, 0);
    expect_equal("record time bits 47:46", stamp[47:46], 0);
    expect_true($sformatf("record sample field %0d below 40,000,000", stamp[25:0]), stamp[25:0] < SAMPLES_PER_SECOND);
    expect_true($sformatf("record from channel %0d, which is not enabled (mask %h)", channel, allowed_channels),
                allowed_channels[channel]);
    if (blocks_aligned) begin
      expect_equal($sformatf("channel %0d record time %0d modulo 8", channel, t), t % 8, 0);
    end

    t = t + time_shift;
    if (chan_records[channel] == 0 && chan_restart_first[channel]) begin
      expect_equal($sformatf("channel %0d first record restart bit", channel), (record_bytes[1] >> 3) & 1, 1);
      check_first_epoch(channel, t);
    end
    if (chan_last_valid[channel] && chan_skip[channel] > 0) begin
      chan_skip[channel]--;
    end else if (chan_last_valid[channel]) begin
      longint delta = t - chan_last_time[channel];
      checks++;
      if (!spacing_fits(delta, chan_period[channel], chan_m_free[channel], chan_k_low[channel], chan_k_high[channel])) begin
        fail($sformatf("channel %0d epoch spacing %0d samples, expected %0.1f + k x 2048 with k in %0d..%0d%s",
                       channel, delta, chan_period[channel], chan_k_low[channel], chan_k_high[channel],
                       chan_m_free[channel] ? " (records may be lost)" : ""));
      end
    end
    if (chan_last_valid[channel]) begin
      chan_phase_step[channel].push_back(phase - chan_last_phase[channel]);
    end
    chan_phase_log[channel].push_back(phase);
    chan_record_log[channel].push_back(record_word());
    $display("[%0.0f ns] record channel %0d time %0d restart %0d phase %h", $realtime, channel, t - time_shift,
             (record_bytes[1] >> 3) & 1, phase);
    chan_last_time[channel] = t;
    chan_last_valid[channel] = 1'b1;
    chan_last_phase[channel] = phase;
    chan_k_low[channel] = 0;
    chan_k_high[channel] = 0;
    chan_m_free[channel] = 1'b0;
    chan_records[channel]++;
  endfunction

  // The first epoch after enabling lies a whole number of blocks plus the written code distance away.
  // Blocks that an outage took widen the range, and a record lost in one adds whole epochs
  function automatic void check_first_epoch(int channel, longint t);
    int low = chan_first_block_low[channel] + chan_k_low[channel];
    int high = chan_first_block_high[channel] + chan_k_high[channel];
    int m_last = chan_m_free[channel] ? 40 : 0;
    real block_real = (real'(t) - chan_first_offset[channel]) / real'(BLOCK_SAMPLES);
    checks++;
    for (int m = 0; m <= m_last; m++) begin
      real from_first = real'(t) - chan_first_offset[channel] - m * chan_period[channel];
      int block = $rtoi($floor(from_first / real'(BLOCK_SAMPLES) + 0.5));
      real error = from_first - block * real'(BLOCK_SAMPLES);
      if (error >= -0.5 && error <= 8.5 && block >= low && block <= high) begin
        return;
      end
    end
    fail($sformatf("channel %0d first epoch at %0d: expected the start of block %0d..%0d plus %0.1f samples%s, seen block %0.2f",
                   channel, t, low, high, chan_first_offset[channel], chan_m_free[channel] ? " (records may be lost)" : "",
                   block_real));
  endfunction

  // More records on several channels at once, counted from now
  task automatic wait_more(int channels [$], int more [$], realtime limit_ns);
    int target [$];
    foreach (channels[i]) begin
      target.push_back(chan_records[channels[i]] + more[i]);
    end
    foreach (channels[i]) begin
      wait_records(channels[i], target[i], limit_ns);
    end
  endtask

  task automatic wait_records(int channel, int count, realtime limit_ns);
    realtime start = $realtime;
    while (chan_records[channel] < count) begin
      #1000.0;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("channel %0d: %0d records after %0.0f ns, %0d expected", channel, chan_records[channel],
                       limit_ns, count));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Channel set-up of our own

  function automatic logic [12:0] lfsr_step(logic [12:0] state, int kind);
    logic feedback;
    case (kind)
      0: feedback = state[2] ^ state[9];
      1: feedback = state[1] ^ state[2] ^ state[5] ^ state[7] ^ state[8] ^ state[9];
      2: feedback = state[8] ^ state[9] ^ state[11] ^ state[12];
      default: feedback = state[0] ^ state[2] ^ state[3] ^ state[5] ^ state[6] ^ state[7] ^ state[11] ^ state[12];
    endcase
    state = {state[11:0], feedback};
    return (kind < 2) ? (state & 13'h03FF) : state;
  endfunction

  function automatic logic [12:0] lfsr_after(logic [12:0] start, int kind, int steps);
    logic [12:0] state = start;
    for (int i = 0; i < steps; i++) begin
      state = lfsr_step(state, kind);
    end
    return state;
  endfunction

  function automatic int code_length(int channel);
    return (channel < 8) ? 1023 : 10230;
  endfunction

  // Sum of the prompt chip values (+1 for chip 0, -1 for chip 1) over the first samples of an
  // L1 channel with code setting {s1, s2}, set up by ctx_word at the start of a chip
  function automatic longint prompt_chip_sum(logic [7:0] setting, logic [31:0] rate, int start_chip, longint samples);
    bit code [0:1022];
    logic [12:0] g1 = 13'h03FF;
    logic [12:0] g2 = 13'h03FF;
    int tap_one = int'(setting[7:4]);
    int tap_two = int'(setting[3:0]);
    longint sum = 0;
    for (int n = 0; n < 1023; n++) begin
      code[n] = g1[9] ^ g2[tap_one] ^ g2[tap_two];
      g1 = lfsr_step(g1, 0);
      g2 = lfsr_step(g2, 1);
    end
    for (longint n = 0; n < samples; n++) begin
      longint chip = (longint'(start_chip) + ((n * longint'(rate)) >> 32)) % 1023;
      sum += code[chip] ? -1 : 1;
    end
    return sum;
  endfunction

  // Sample count from the channel's start to the end of the word that holds epoch number 'number'
  function automatic longint epoch_end(logic [31:0] rate, int start_chip, int length, int number);
    longint need = longint'(number * length - start_chip) << 32;
    longint last = (need + longint'(rate) - 1) / longint'(rate) - 1;
    return 8 * (last / 8 + 1);
  endfunction

  // Nominal code rates in 2^-32 chip per sample
  localparam logic [31:0] L1_RATE = 32'd109_843_789;
  localparam logic [31:0] L5_RATE = 32'd1_098_437_886;

  // Traffic on L5 runs at 1.4 times the nominal rate (2.86 chips per word), so that its epochs
  // come every 28,571 samples
  localparam logic [31:0] L5_TRAFFIC_RATE = 32'd1_537_813_040;

  logic [255:0] traffic_config;

  function automatic logic [255:0] make_config(int mask, bit capture, longint offset);
    logic [255:0] word = '0;
    word = put(word, CH_ENABLE, 16, 64'(mask));
    word[CAPTURE_RUN] = capture;
    word[PPS_ENABLE] = 1'b1;
    word = put(word, PPS_OFFSET, 26, 64'(offset));
    word = put(word, FIT_ITERS, 4, 64'd2);
    word = put(word, HATCH_SHIFT, 4, 64'd3);
    return word;
  endfunction

  // Keep the toggles of the last accepted word so that a new word never fires one by accident
  function automatic logic [255:0] keep_toggles(logic [255:0] word);
    word[TIME_SET_GO] = cfg_now[TIME_SET_GO];
    word[CMD_GO] = cfg_now[CMD_GO];
    word[STATUS_CLEAR_GO] = cfg_now[STATUS_CLEAR_GO];
    return word;
  endfunction

  function automatic logic [63:0] ctx_word(int channel, int word_index, logic [31:0] rate, logic [31:0] freq,
                                           int start_chip, logic [31:0] start_frac, logic [63:0] phase);
    int length = code_length(channel);
    int previous_chip = (start_chip + length - 1) % length;
    logic [12:0] state_a;
    logic [12:0] state_b;
    logic [12:0] xb_init = 13'(13'h0A5B + 13'(channel * 97));
    logic [3:0] tap_one = 4'(channel % 8);
    logic [3:0] tap_two = 4'(((channel % 8) + 4) % 10);
    if (channel < 8) begin
      state_a = lfsr_after(13'h03FF, 0, previous_chip);
      state_b = lfsr_after(13'h03FF, 1, previous_chip);
    end else begin
      state_a = lfsr_after(13'h1FFF, 2, previous_chip % 8190);
      state_b = lfsr_after(xb_init, 3, previous_chip);
    end
    case (word_index)
      0: return phase;
      1: return {start_frac, 18'd0, 14'(start_chip)};
      2: return {38'd0, state_b, state_a};
      3: return {rate, freq};
      4: return {rate, freq};
      5: return 64'd0;
      default: return (channel < 8) ? {56'd0, tap_one, tap_two} : {51'd0, xb_init};
    endcase
  endfunction

  task automatic setup_channel(int channel, logic [31:0] rate, logic [31:0] freq, int start_chip, logic [63:0] phase,
                               logic [31:0] start_frac = 32'd0, bit smoothing = 1'b1, bit fit = 1'b1);
    for (int w = 0; w <= 6; w++) begin
      write_indirect(TARGET_CTX, channel * 16 + w, ctx_word(channel, w, rate, freq, start_chip, start_frac, phase));
    end
    if (fit) begin
      write_indirect(TARGET_FITST, channel * 16, {16'd16384, 16'd0, 16'd0, 16'd0});
    end
    if (smoothing) begin
      write_indirect(TARGET_SMST, channel * 16 + 1, 64'd0);
    end
    chan_period[channel] = real'(code_length(channel)) * 4294967296.0 / real'(rate);
    chan_first_offset[channel] = (real'(code_length(channel) - start_chip) * 4294967296.0 - real'(start_frac))
                                 / real'(rate);
  endtask

  // First block that a latch which has just landed can act on: the block now being captured,
  // or its neighbour when the latch is within a few samples of a boundary
  function automatic int block_after(output int high);
    longint block = (captured + time_shift) / BLOCK_SAMPLES;
    longint into = captured % BLOCK_SAMPLES;
    high = int'(block) + ((BLOCK_SAMPLES - 1 - into < 8) ? 1 : 0);
    return int'(block) - ((into < 8) ? 1 : 0);
  endfunction

  // Blocks that a core outage took from each channel, from the recorded block boundaries
  localparam real CROSSING_NS = 300.0;

  task automatic account_core_outage(realtime start_ns, realtime end_ns, int mask);
    for (int c = 0; c < 16; c++) begin
      if (mask[c]) begin
        chan_m_free[c] = 1'b1;
      end
    end
    foreach (block_done_time[i]) begin
      realtime first_start = block_done_time[i];
      realtime last_start = block_done_time[i] + CROSSING_NS;
      if (first_start > start_ns + CROSSING_NS && last_start < end_ns) begin
        add_lost(mask, 1, 1);
      end else if (last_start >= start_ns && first_start <= end_ns + CROSSING_NS) begin
        add_lost(mask, 0, 1);
      end else if (last_start < start_ns) begin
        for (int c = 0; c < 16; c++) begin
          if (mask[c]) begin
            realtime work_begin = first_start + c * 256 * core_period;
            realtime work_end = last_start + ((c + 1) * 272 + 64) * core_period;
            if (work_begin > start_ns + CROSSING_NS) begin
              add_lost(1 << c, 1, 1);
            end else if (work_end > start_ns) begin
              add_lost(1 << c, 0, 1);
            end
          end
        end
      end
    end
  endtask

  function automatic void add_lost(int mask, int low, int high);
    for (int c = 0; c < 16; c++) begin
      if (mask[c]) begin
        chan_k_low[c] += low;
        chan_k_high[c] += high;
      end
    end
  endfunction

  // A capture restart starts time again at 0; shift it so that the engine's work stays continuous
  task automatic account_capture_outage(realtime stop_ns, int mask);
    longint last_block = -1;
    bit unsure = 1'b0;
    foreach (block_done_time[i]) begin
      if (block_done_time[i] < stop_ns - CROSSING_NS) begin
        last_block = block_done_index[i];
      end else if (block_done_time[i] < stop_ns + CROSSING_NS) begin
        unsure = 1'b1;
      end
    end
    time_shift += (last_block + 1) * BLOCK_SAMPLES;
    for (int c = 0; c < 16; c++) begin
      if (mask[c]) begin
        chan_m_free[c] = 1'b1;
        if (unsure) begin
          chan_k_low[c]--;
        end
      end
    end
  endtask

  // Records of every channel in the mask stop being compared with earlier ones
  task automatic forget_channels(int mask);
    for (int c = 0; c < 16; c++) begin
      if (mask[c]) begin
        chan_last_valid[c] = 1'b0;
        chan_restart_first[c] = 1'b0;
        chan_k_low[c] = 0;
        chan_k_high[c] = 0;
        chan_m_free[c] = 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Status checks shared by the tests

  task automatic check_counts(status_t s, int framing, int refused, int tmarks, string when);
    expect_equal({when, ": overrun_count"}, s.overrun_count, 0);
    expect_equal({when, ": fifo_drop_count"}, s.fifo_drop_count, 0);
    expect_equal({when, ": refused_count"}, s.refused_count, refused);
    expect_equal({when, ": framing_count"}, s.framing_count, framing);
    expect_equal({when, ": tmark_count"}, s.tmark_count, tmarks);
  endtask

  task automatic check_block_time(status_t s, string when);
    if (index_known && blocks_aligned && captured > 3 * BLOCK_SAMPLES) begin
      expect_equal({when, ": block_time on a block boundary"}, s.block_time % BLOCK_SAMPLES, 0);
      expect_true($sformatf("%s: block_time %0d no later than the sample now captured %0d", when, s.block_time, captured),
                  s.block_time + BLOCK_SAMPLES <= captured + 1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Traffic used by the reset tests: channels 0 and 3 (L1, four times the nominal code rate) and
  // 8 and 15 (L5, nominal), loops off so that epochs come at fixed spacing

  localparam int TRAFFIC_MASK = 16'h8109;
  localparam longint TRAFFIC_PPS = 300;

  task automatic start_traffic(int mask);
    power_up();
    setup_traffic(mask, "traffic start");
  endtask

  // Channels are set up with capture stopped and enabled in the latch that starts it, so every
  // first epoch falls in the first block. The first record restarts the smoothing, so the SMST
  // word is left as it is. Traffic is checked for timing alone, so FITST is left as well, which
  // saves four ring transfers per start
  task automatic setup_traffic(int mask, string when);
    status_t s;
    pace_core(1'b1);
    traffic_config = make_config(0, 1'b0, TRAFFIC_PPS);
    apply_config(keep_toggles(traffic_config));
    for (int c = 0; c < 16; c++) begin
      if (mask[c]) begin
        if (c < 8) begin
          setup_channel(c, L1_RATE * 4, 32'h0001_2000, 100 + 97 * c, 64'h0000_0000_0800_0000, 32'd0, 1'b0, 1'b0);
        end else begin
          setup_channel(c, L5_TRAFFIC_RATE, 32'hFFFE_E000, 2000 + 517 * c, 64'h0000_0000_0800_0000, 32'd0, 1'b0, 1'b0);
        end
        chan_restart_first[c] = 1'b1;
        chan_records[c] = 0;
        chan_k_low[c] = 0;
        chan_k_high[c] = 0;
        chan_m_free[c] = 1'b0;
        chan_first_block_low[c] = int'(time_shift / BLOCK_SAMPLES);
        chan_first_block_high[c] = int'(time_shift / BLOCK_SAMPLES);
      end
    end
    pace_core(1'b0);
    allowed_channels = mask;
    traffic_config = make_config(mask, 1'b1, TRAFFIC_PPS);
    apply_config(keep_toggles(traffic_config));
    wait_pps_rise(pps_rises, 200000.0);
    wait_captured(BLOCK_SAMPLES + 64);
    read_status(s);
    expect_equal({when, ": if_ready after capture start"}, s.if_ready, 1);
    expect_equal({when, ": ch_active after the first block"}, s.ch_active, mask);
    check_counts(s, 0, 0, 0, when);
  endtask

  // Traffic again after rst_n from the memories that it kept. The engine was held in a core reset
  // when rst_n came, so no context write-back was cut
  task automatic restart_traffic(string when);
    status_t s;
    allowed_channels = TRAFFIC_MASK;
    apply_config(make_config(TRAFFIC_MASK, 1'b1, TRAFFIC_PPS));
    wait_pps_rise(pps_rises, 200000.0);
    wait_captured(BLOCK_SAMPLES + 64);
    read_status(s);
    expect_equal({when, ": if_ready after capture start"}, s.if_ready, 1);
    expect_equal({when, ": ch_active after the first block"}, s.ch_active, TRAFFIC_MASK);
    check_counts(s, 0, 0, 0, when);
  endtask

  // ---------------------------------------------------------------------------
  // Test: a case written by the reference model

  task automatic load_case(string name, output bit loaded);
    string folder = {"tests/cases/", name, "/"};
    logic [31:0] counts [0:3];
    logic [255:0] config_word [0:0];
    int fd;
    loaded = 1'b0;
    fd = $fopen({folder, "counts.hex"}, "r");
    if (fd == 0) begin
      fail({"case files missing: ", folder, "counts.hex"});
      return;
    end
    $fclose(fd);
    $readmemh({folder, "counts.hex"}, counts);
    $readmemh({folder, "config.hex"}, config_word);
    case_n_samples = int'(counts[1]);
    case_n_records = int'(counts[2]);
    case_s0 = longint'(counts[3]);
    if (counts[0] > MAX_SETUP || counts[1] > MAX_SAMPLES || counts[2] > MAX_RECORDS) begin
      fail($sformatf("case %s is larger than the bench holds: %0d setup, %0d samples, %0d records", name,
                     counts[0], counts[1], counts[2]));
      return;
    end
    $readmemh({folder, "setup.hex"}, case_setup, 0, int'(counts[0]) - 1);
    $readmemh({folder, "if.hex"}, case_if, 0, case_n_samples - 1);
    $readmemh({folder, "expected.hex"}, case_expected, 0, case_n_records - 1);
    case_n_setup = int'(counts[0]);
    case_config = config_word[0];
    $display("case %s: %0d setup writes, %0d samples from %0d, %0d records", name, case_n_setup, case_n_samples,
             case_s0, case_n_records);
    loaded = 1'b1;
  endtask

  logic [79:0] case_setup [0:MAX_SETUP-1];
  int case_n_setup = 0;
  logic [255:0] case_config;

  task automatic run_case(string name, bit figures);
    bit loaded;
    status_t s;
    logic [255:0] word;
    longint offset;
    realtime limit;

    load_case(name, loaded);
    if (!loaded) begin
      return;
    end
    offset = longint'(get(case_config, PPS_OFFSET, 26));
    expect_true("case PPS offset lies before s0", offset + 2 < case_s0);
    limit = (case_n_setup + 8) * 257.0 * RING_PERIOD + (case_s0 + case_n_samples + 2 * SAMPLES_PER_SECOND / 1000) * IF_PERIOD;
    arm_watchdog($realtime + limit + 4.0e6);
    random_active = 1'b0;
    constant_active = 1'b0;

    // Steps 1 and 2: reset, ring handshake, configuration without capture or channels. The
    // workload keeps the nominal core clock throughout, so that its activity stays as measured.
    // A case may follow another test, so the record count starts again once rst_n has cut
    // whatever that test still sent.
    power_up();
    record_mode_case = 1'b1;
    records_seen = 0;
    case_mismatches = 0;
    pace_core(!figures);
    word = put(case_config, CH_ENABLE, 16, 64'd0);
    word[CAPTURE_RUN] = 1'b0;
    apply_config(word);

    // Step 3: indirect writes
    for (int i = 0; i < case_n_setup; i++) begin
      logic [79:0] line = case_setup[i];
      word = put(case_config, CH_ENABLE, 16, 64'd0);
      word[CAPTURE_RUN] = 1'b0;
      word = keep_toggles(word);
      word = put(word, CMD_TARGET, 2, 64'(line[79:76]));
      word = put(word, CMD_ADDR, 9, 64'(line[75:64]));
      word = put(word, CMD_DATA, 64, line[63:0]);
      word[CMD_GO] = ~cfg_now[CMD_GO];
      apply_config(word);
    end

    // Step 4: capture on, channels still off
    pace_core(1'b0);
    word = keep_toggles(put(case_config, CH_ENABLE, 16, 64'd0));
    apply_config(word);

    // Steps 5 and 6: the IF process drives zeros until PPS, then the file by sample index
    case_active = 1'b1;
    wait_pps_rise(pps_rises, real'(offset + 4096) * IF_PERIOD + 100000.0);

    // Step 7: enable the channels once sample s0 + 100 is in
    wait_captured(case_s0 + 100);
    apply_config(keep_toggles(case_config));

    // Step 8: records, then the status figures
    while (records_seen < case_n_records) begin
      #10000.0;
    end
    expect_equal($sformatf("case %s mismatching record bytes", name), case_mismatches, 0);
    read_status(s);
    check_counts(s, 0, 0, 0, "after the case");
    if (figures) begin
      print_figures(s);
    end
  endtask

  task automatic print_figures(status_t s);
    $display("FIGURE l1_read_latency_cycles %0d", s.lat_l1);
    $display("FIGURE l5_read_latency_cycles %0d", s.lat_l5);
    $display("FIGURE fit_window_cycles %0d", s.fit_window);
    $display("FIGURE record_window_cycles %0d", s.record_window);
    $display("FIGURE block_cycles %0d", s.block_cycles);
    expect_true($sformatf("SB_L1 read latency %0d at most %0d", s.lat_l1, LATENCY_LIMIT), s.lat_l1 <= LATENCY_LIMIT);
    expect_true($sformatf("SB_L5 read latency %0d at most %0d", s.lat_l5, LATENCY_LIMIT), s.lat_l5 <= LATENCY_LIMIT);
    expect_equal("SB_L5 read latency equal to SB_L1", s.lat_l5, s.lat_l1);
    expect_true($sformatf("read latency %0d measured (not 0)", s.lat_l1), s.lat_l1 != 0);
    expect_true($sformatf("fit window %0d at most %0d", s.fit_window, FIT_WINDOW_LIMIT), s.fit_window <= FIT_WINDOW_LIMIT);
    expect_true($sformatf("fit window %0d measured (not 0)", s.fit_window), s.fit_window != 0);
    expect_true($sformatf("record window %0d at most %0d", s.record_window, RECORD_WINDOW_LIMIT),
                s.record_window <= RECORD_WINDOW_LIMIT);
    expect_true($sformatf("record window %0d measured (not 0)", s.record_window), s.record_window != 0);
    expect_true($sformatf("block cycles %0d at most %0d", s.block_cycles, BLOCK_CYCLES_LIMIT),
                s.block_cycles <= BLOCK_CYCLES_LIMIT);
    expect_true($sformatf("block cycles %0d measured (not 0)", s.block_cycles), s.block_cycles != 0);
  endtask

  // ---------------------------------------------------------------------------
  // Test: the fit against a direct ray and a reflection

  // Reference shape: a triangle of 16,384 at entry 256, down to 0 at entries 128 and 384
  task automatic load_triangle_shape();
    for (int i = 0; i < 512; i += 4) begin
      logic [63:0] data;
      for (int j = 0; j < 4; j++) begin
        int distance = (i + j > 256) ? i + j - 256 : 256 - (i + j);
        data[16 * j +: 16] = (distance < 128) ? 16'(16384 - 128 * distance) : 16'd0;
      end
      write_indirect(TARGET_SHAPE, i, data);
    end
  endtask

  // Channel 0 on a noiseless L1 signal: the direct ray at exactly the context's code phase and
  // rate, and a reflection of half its amplitude 0.4 chip later, carrier frequency 0 and phase
  // 0.02 cycle. Each sample is I = 2 x direct + reflected and Q = -I, which the wipeoff at
  // carrier index 0 (COS 4, SIN 1) turns into 3 x I, so the taps hold exactly two triangles of
  // amplitude ratio 1/2. The rate is four times nominal to bring ten epochs within 2.5 ms.
  // From the tenth record on, p_raw must lie within the specification's 0.08 chip (1,310 units
  // of 2^-14) of the direct ray's code phase at the record's time.
  localparam int RAYS_CHANNEL = 0;
  localparam logic [31:0] RAYS_RATE = L1_RATE * 4;
  localparam int RAYS_CHIP = 500;
  localparam logic [63:0] RAYS_PHASE = 64'd85_899_346;
  localparam longint RAYS_DELAY = 64'd1_717_986_918;
  localparam int RAYS_RECORDS = 12;
  localparam int FIT_ERROR_LIMIT = 1310;

  bit rays_code [0:1022];

  function automatic logic [7:0] rays_sample(longint index);
    longint phase = (longint'(RAYS_CHIP) <<< 32) + index * longint'(RAYS_RATE);
    int direct = rays_code[(phase >>> 32) % 1023] ? -1 : 1;
    int reflected = rays_code[((phase - RAYS_DELAY) >>> 32) % 1023] ? -1 : 1;
    int level = 2 * direct + reflected;
    bit magnitude = (level == 3) || (level == -3);
    return {level < 0, magnitude, level > 0, magnitude, 4'b0000};
  endfunction

  task automatic check_fit_rays();
    status_t s;
    logic [255:0] word;
    logic [12:0] g1 = 13'h03FF;
    logic [12:0] g2 = 13'h03FF;
    logic [3:0] tap_one = 4'(RAYS_CHANNEL % 8);
    logic [3:0] tap_two = 4'(((RAYS_CHANNEL % 8) + 4) % 10);
    arm_watchdog($realtime + 12.0e6);
    for (int n = 0; n < 1023; n++) begin
      rays_code[n] = g1[9] ^ g2[tap_one] ^ g2[tap_two];
      g1 = lfsr_step(g1, 0);
      g2 = lfsr_step(g2, 1);
    end

    power_up();
    record_mode_case = 1'b0;
    case_active = 1'b0;
    pace_core(1'b1);
    word = put(make_config(0, 1'b0, TRAFFIC_PPS), FIT_ITERS, 4, 64'd8);
    apply_config(word);
    load_triangle_shape();
    setup_channel(RAYS_CHANNEL, RAYS_RATE, 32'h0, RAYS_CHIP, RAYS_PHASE, 32'd0, 1'b1, 1'b0);
    write_indirect(TARGET_FITST, RAYS_CHANNEL * 16, {16'd16384, 16'd1024, 16'd0, 16'hF448});
    pace_core(1'b0);

    forget_channels(16'hFFFF);
    chan_restart_first[RAYS_CHANNEL] = 1'b1;
    chan_records[RAYS_CHANNEL] = 0;
    chan_first_block_low[RAYS_CHANNEL] = 0;
    chan_first_block_high[RAYS_CHANNEL] = 0;
    chan_record_log[RAYS_CHANNEL].delete();
    time_shift = 0;
    allowed_channels = 1 << RAYS_CHANNEL;
    rays_active = 1'b1;
    word = put(cfg_now, CH_ENABLE, 16, 64'(allowed_channels));
    word[CAPTURE_RUN] = 1'b1;
    apply_config(word);
    wait_pps_rise(pps_rises, 200000.0);
    wait_records(RAYS_CHANNEL, RAYS_RECORDS, 4.0e6);

    for (int i = 9; i < chan_record_log[RAYS_CHANNEL].size(); i++) begin
      logic [191:0] record = chan_record_log[RAYS_CHANNEL][i];
      longint code_phase = ((longint'(RAYS_CHIP) <<< 32) + record_time(record) * longint'(RAYS_RATE))
                           % (longint'(1023) <<< 32);
      logic [31:0] direct = 32'(code_phase >>> 16);
      longint error = longint'(signed'(record_p_raw(record) - direct));
      expect_true($sformatf("two rays: record %0d p_raw %h is %0d units of 2^-16 chip from the direct ray %h, at most %0d",
                            i + 1, record_p_raw(record), error, direct, 4 * FIT_ERROR_LIMIT),
                  error >= -4 * FIT_ERROR_LIMIT && error <= 4 * FIT_ERROR_LIMIT);
    end
    rays_active = 1'b0;
    read_status(s);
    check_counts(s, 0, 0, 0, "after the fit of two rays");
  endtask

  // ---------------------------------------------------------------------------
  // Test: core_reset alone, one ring transfer long, in mid-traffic

  // Lands the next latch at the given time by starting the transfer 257 ring periods before it
  task automatic latch_at(realtime when, logic [255:0] word);
    realtime start = when - 256.5 * RING_PERIOD;
    if (start > $realtime) begin
      #(start - $realtime);
    end
    apply_config(word);
  endtask

  task automatic core_reset_pulse(realtime at_ns, bit write_after, int write_channel, logic [63:0] write_data,
                                  output realtime set_ns, output realtime clear_ns);
    logic [255:0] word;
    status_t s;
    word = cfg_now;
    word[CORE_RESET] = 1'b1;
    latch_at(at_ns, word);
    set_ns = last_latch_time;

    // The release latch also carries an indirect write, the first access after the reset
    word[CORE_RESET] = 1'b0;
    if (write_after) begin
      word = put(word, CMD_TARGET, 2, 64'(TARGET_CTX));
      word = put(word, CMD_ADDR, 9, 64'(write_channel * 16 + 4));
      word = put(word, CMD_DATA, 64, write_data);
      word[CMD_GO] = ~word[CMD_GO];
    end
    apply_config(word);
    clear_ns = last_latch_time;
    account_core_outage(set_ns, clear_ns, allowed_channels);
  endtask

  task automatic test_reset_core();
    status_t start_status;
    status_t during;
    status_t after;
    realtime set_ns;
    realtime clear_ns;
    logic [255:0] word;
    arm_watchdog(12.0e6);
    start_traffic(TRAFFIC_MASK);

    // Channel 5 is set up and left off; the write after the reset changes its code base
    setup_channel(5, L1_RATE * 4, 32'h0, 400, 64'h0, 32'd0, 1'b0);
    wait_records(15, 1, 3.0e6);
    read_status(start_status);

    // Reset 16 us into a block and released 26 us later, before the next block: channels 0 and 3
    // have finished their slots, 8 and 15 have not started theirs
    core_reset_pulse(time_of_block_end(2) + 16000.0, 1'b1, 5, {L1_RATE * 3, 32'h0}, set_ns, clear_ns);
    expect_equal("core reset inside a block: channel 0 loses no block", chan_k_high[0], 0);
    expect_equal("core reset inside a block: channel 3 loses no block", chan_k_high[3], 0);
    expect_equal("core reset inside a block: channel 8 loses this block", chan_k_low[8], 1);
    expect_equal("core reset inside a block: channel 15 loses this block", chan_k_high[15], 1);

    // Channel 5 must run at the code base written right after the reset. The loop moves to it one
    // block after the first dump, so the first spacing is mixed and is not checked
    chan_period[5] = 1023.0 * 4294967296.0 / real'(L1_RATE * 3);
    chan_restart_first[5] = 1'b1;
    chan_skip[5] = 1;
    allowed_channels |= 1 << 5;
    apply_config(keep_toggles(put(cfg_now, CH_ENABLE, 16, 64'(TRAFFIC_MASK | (1 << 5)))));
    chan_first_block_low[5] = block_after(chan_first_block_high[5]);

    // A second reset with a status read while it holds
    wait_records(0, chan_records[0] + 1, 2.0e6);
    word = cfg_now;
    word[CORE_RESET] = 1'b1;
    apply_config(word);
    set_ns = last_latch_time;
    read_status(during);
    expect_equal("status during core reset: if_ready", during.if_ready, 1);
    expect_equal("status during core reset: framing_count", during.framing_count, 0);
    expect_true("status during core reset: tmark_count not increased", during.tmark_count <= start_status.tmark_count);
    expect_true("status during core reset: refused_count not increased", during.refused_count <= start_status.refused_count);
    expect_equal("status during core reset: overrun_count", during.overrun_count, 0);
    word[CORE_RESET] = 1'b0;
    apply_config(word);
    clear_ns = last_latch_time;
    account_core_outage(set_ns, clear_ns, allowed_channels);

    // Traffic must go on from where each channel stopped
    wait_more('{0, 8, 15}, '{3, 1, 1}, 3.0e6);
    read_status(after);
    check_counts(after, 0, 0, 0, "after core resets");
    check_block_time(after, "after core resets");
    expect_equal("ch_active after core resets", after.ch_active, TRAFFIC_MASK | (1 << 5));

    wait_records(5, 3, 2.0e6);
    check_core_reset_writes();
    check_write_in_reset_latch();
  endtask

  // Indirect writes to an inactive channel while the core units are in reset. The ring and the
  // configuration registers stay out of a core reset. The first write waits for the reset to end,
  // and the second, latched while it waits, is refused and counted. A write after the release is
  // taken again, which shows that the first one has left its wait.
  task automatic check_core_reset_writes();
    status_t s;
    logic [255:0] word;
    realtime set_ns;
    word = cfg_now;
    word[CORE_RESET] = 1'b1;
    apply_config(word);
    set_ns = last_latch_time;
    write_indirect(TARGET_CTX, 6 * 16 + 0, 64'h1111);
    write_indirect(TARGET_CTX, 6 * 16 + 1, 64'h2222);
    read_status(s);
    expect_equal("two writes to inactive channel 6 during a core reset: refused_count", s.refused_count, 1);
    word = cfg_now;
    word[CORE_RESET] = 1'b0;
    apply_config(word);
    account_core_outage(set_ns, last_latch_time, allowed_channels);
    read_status(s);
    expect_equal("after the core reset: refused_count", s.refused_count, 1);
    write_indirect(TARGET_CTX, 6 * 16 + 2, 64'h3333);
    read_status(s);
    expect_equal("write to inactive channel 6 after the core reset: refused_count", s.refused_count, 1);
  endtask

  // An indirect write in the very latch that sets core_reset. The latch copies every field at
  // once, so the write is accepted and waits for the reset to end, and a second write latched
  // one transfer later is refused and counted. Channel 2 runs with frequency 0, loops off and
  // fit_iters 0, so its first record carries CTX word 0 as its carrier phase and FITST word 0
  // as its reflection offset, which is 0 for the word that setup_channel writes. A lost first
  // write shows the old phase, and a second write taken instead shows an offset of -16.
  localparam int LATCHED_CHANNEL = 2;
  localparam int LATCHED_CHIP = 923;
  localparam logic [63:0] LATCHED_OLD_PHASE = 64'h0000_0000_0800_0000;
  localparam logic [63:0] LATCHED_NEW_PHASE = 64'h0000_0123_4567_89AB;
  localparam logic [63:0] REFUSED_FITST = {16'd16384, 16'd0, 16'd0, 16'hC000};

  task automatic check_write_in_reset_latch();
    status_t s;
    logic [255:0] word;
    logic [191:0] record;

    // Capture stopped, every channel off, counts cleared
    forget_channels(16'hFFFF);
    word = put(cfg_now, CH_ENABLE, 16, 64'd0);
    word[CAPTURE_RUN] = 1'b0;
    word = put(word, FIT_ITERS, 4, 64'd0);
    apply_config(word);
    #(80000.0);
    forget_channels(16'hFFFF);
    clear_status();

    pace_core(1'b1);
    setup_channel(LATCHED_CHANNEL, L1_RATE * 4, 32'h0, LATCHED_CHIP, LATCHED_OLD_PHASE);
    pace_core(1'b0);

    // core_reset and the CTX write in one latch
    word = cfg_now;
    word[CORE_RESET] = 1'b1;
    word = put(word, CMD_TARGET, 2, 64'(TARGET_CTX));
    word = put(word, CMD_ADDR, 9, 64'(LATCHED_CHANNEL * 16));
    word = put(word, CMD_DATA, 64, LATCHED_NEW_PHASE);
    word[CMD_GO] = ~word[CMD_GO];
    apply_config(word);

    // Second write while the first waits
    write_indirect(TARGET_FITST, LATCHED_CHANNEL * 16, REFUSED_FITST);
    read_status(s);
    expect_equal("write in the latch that sets core_reset, then a second write: refused_count", s.refused_count, 1);
    expect_equal("write in the latch that sets core_reset: ch_active", s.ch_active, 0);
    apply_config(cfg_now);
    word = cfg_now;
    word[CORE_RESET] = 1'b0;
    apply_config(word);

    // Capture and channel 2 from the first block
    time_shift = 0;
    chan_records[LATCHED_CHANNEL] = 0;
    chan_record_log[LATCHED_CHANNEL].delete();
    chan_restart_first[LATCHED_CHANNEL] = 1'b1;
    chan_first_block_low[LATCHED_CHANNEL] = 0;
    chan_first_block_high[LATCHED_CHANNEL] = 0;
    allowed_channels = 1 << LATCHED_CHANNEL;
    word = put(cfg_now, CH_ENABLE, 16, 64'(allowed_channels));
    word[CAPTURE_RUN] = 1'b1;
    apply_config(word);
    wait_records(LATCHED_CHANNEL, 1, 1.0e6);

    if (chan_record_log[LATCHED_CHANNEL].size() != 0) begin
      record = chan_record_log[LATCHED_CHANNEL][0];
      expect_equal("write in the latch that sets core_reset: carrier phase of channel 2's first record",
                   record_phase(record), LATCHED_NEW_PHASE[47:16]);
      expect_equal("refused FITST write: reflection offset of channel 2's first record", record[7:0], 0);
    end
    read_status(s);
    expect_equal("after the write in the latch that sets core_reset: refused_count", s.refused_count, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: capture_run cleared for one transfer in mid-traffic

  task automatic capture_restart(realtime at_ns, int mask, output realtime stop_ns);
    logic [255:0] word;
    word = cfg_now;
    word[CAPTURE_RUN] = 1'b0;
    latch_at(at_ns, word);
    stop_ns = last_latch_time;
    word[CAPTURE_RUN] = 1'b1;
    apply_config(word);
  endtask

  task automatic check_pps_after_restart(string when);
    status_t s;
    int rises = pps_rises;
    realtime start_ns = last_latch_time;
    wait_pps_rise(rises, real'(TRAFFIC_PPS + 400) * IF_PERIOD + 20000.0);
    expect_true($sformatf("%s: PPS rose %0.0f ns after capture_run was set, at least %0d samples",
                          when, $realtime - start_ns, TRAFFIC_PPS),
                $realtime - start_ns > real'(TRAFFIC_PPS) * IF_PERIOD);
    pulse_tmark();
    read_status(s);
    check_tmark(s, when);
  endtask

  // The stamp is the sample captured when the synchronized mark rises: one or two samples after
  // the first flop takes it, depending on where the design detects the edge
  task automatic check_tmark(status_t s, string when);
    if (tmark_expected_low >= 0) begin
      expect_true($sformatf("%s: tmark stamp %0d is sample %0d or %0d", when, s.tmark_time, tmark_expected_low,
                            tmark_expected_low + 1),
                  s.tmark_time == tmark_expected_low || s.tmark_time == wrap_week(tmark_expected_low + 1));
    end
  endtask

  task automatic test_reset_capture();
    status_t start_status;
    status_t after;
    realtime stop_ns;
    arm_watchdog(12.0e6);
    start_traffic(TRAFFIC_MASK);
    pulse_tmark();
    read_status(start_status);
    check_tmark(start_status, "first time mark");
    expect_equal("first time mark counted", start_status.tmark_count, 1);
    wait_records(15, 1, 3.0e6);

    // Stop late in a block, after the engine has finished it
    capture_restart(time_of_block_end(2) + 40000.0, TRAFFIC_MASK, stop_ns);
    check_pps_after_restart("after capture restart");

    wait_more('{0, 8, 15}, '{3, 1, 1}, 3.0e6);
    read_status(after);
    check_counts(after, 0, 0, 2, "after capture restart");
    check_block_time(after, "after capture restart");
    expect_equal("if_ready after capture restart", after.if_ready, 1);

    check_time_sets_while_stopped();
    check_restart_beside_engine();
  endtask

  // Two time sets latched while capture is stopped: the second one must land on the first
  // sample. Its second is a multiple of 4, so the blocks stay on 2,048-sample boundaries of
  // the receiver time, and its sample is 0, so PPS still rises 300 samples after the start.
  localparam longint FIRST_SET_SECONDS = 100_000;
  localparam longint FIRST_SET_SAMPLE = 12_345;
  localparam longint SECOND_SET_SECONDS = 505_916;

  task automatic check_time_sets_while_stopped();
    status_t s;
    logic [255:0] word = cfg_now;
    longint loaded = SECOND_SET_SECONDS * SAMPLES_PER_SECOND;
    longint since;
    word[CAPTURE_RUN] = 1'b0;
    apply_config(word);
    word = put(word, TIME_SET_SECONDS, 20, 64'(FIRST_SET_SECONDS));
    word = put(word, TIME_SET_SAMPLE, 26, 64'(FIRST_SET_SAMPLE));
    word[TIME_SET_GO] = ~word[TIME_SET_GO];
    apply_config(word);
    word = put(word, TIME_SET_SECONDS, 20, 64'(SECOND_SET_SECONDS));
    word = put(word, TIME_SET_SAMPLE, 26, 64'd0);
    word[TIME_SET_GO] = ~word[TIME_SET_GO];
    apply_config(word);
    forget_channels(allowed_channels);
    pps_seconds_hint = SECOND_SET_SECONDS;
    word[CAPTURE_RUN] = 1'b1;
    apply_config(word);
    wait_pps_rise(pps_rises, real'(TRAFFIC_PPS + 400) * IF_PERIOD + 20000.0);
    wait_captured(loaded + 3 * BLOCK_SAMPLES);
    read_status(s);
    since = s.block_time - loaded;
    expect_true($sformatf("two time sets with capture stopped: block_time %0d is %0d (second set) plus whole blocks, within two blocks before %0d",
                          s.block_time, loaded, captured),
                since >= 0 && since % BLOCK_SAMPLES == 0 && s.block_time + BLOCK_SAMPLES <= captured + 1
                && s.block_time + 3 * BLOCK_SAMPLES > captured);
    pps_seconds_hint = 0;
  endtask

  // Capture restart one transfer after a stop that lands 0.3 us into a block of half 0. The
  // restarted capture must leave that half alone until the engine has read it: channels 12 to
  // 15 (L5, code rates near 0x5F00_0000, fit_iters 8) have their slots 27 to 36 us into the
  // block and their first epochs in word 200 of it, so their first records hold every word of
  // the half. Each must equal the record of the same sequence with capture off for two
  // transfers, which ends after the engine is done. Samples follow the receiver time, so both
  // sequences see the same ones.
  localparam int RESTART_MASK = 16'hF000;
  localparam int RESTART_WORD = 200;

  function automatic logic [7:0] keyed_sample(longint index);
    logic [63:0] mixed = 64'(index + 1) * 64'h9E37_79B9_7F4A_7C15;
    return mixed[63:56];
  endfunction

  task automatic restart_sequence(bit quick, output logic [191:0] records [4]);
    logic [255:0] word;
    longint epoch_sample = 2 * BLOCK_SAMPLES + 8 * RESTART_WORD + 2;

    word = put(cfg_now, CH_ENABLE, 16, 64'd0);
    word[CAPTURE_RUN] = 1'b0;
    word = put(word, FIT_ITERS, 4, 64'd8);
    apply_config(word);
    keyed_active = 1'b0;
    #(80000.0);
    forget_channels(16'hFFFF);
    pace_core(1'b1);
    for (int c = 12; c < 16; c++) begin
      logic [31:0] rate = 32'h5F00_0000 + 32'(c * 'h1_2345);
      int chip = 10230 - int'((epoch_sample * longint'(rate)) >> 32);
      setup_channel(c, rate, 32'h0, chip, 64'h0000_0000_0800_0000, 32'd0, 1'b0, 1'b1);
      chan_records[c] = 0;
      chan_record_log[c].delete();
    end
    pace_core(1'b0);

    time_shift = 0;
    allowed_channels = RESTART_MASK;
    keyed_active = 1'b1;
    word = put(cfg_now, CH_ENABLE, 16, 64'(RESTART_MASK));
    word[CAPTURE_RUN] = 1'b1;
    apply_config(word);
    wait_pps_rise(pps_rises, 200000.0);

    // Block 2 is in half 0, and the engine starts on it once its last sample is in
    word[CAPTURE_RUN] = 1'b0;
    latch_at(time_of_block_end(3) + 380.0, word);
    if (!quick) begin
      apply_config(word);
    end
    word[CAPTURE_RUN] = 1'b1;
    apply_config(word);
    for (int c = 12; c < 16; c++) begin
      wait_records(c, 1, 400000.0);
      records[c - 12] = chan_record_log[c][0];
    end
  endtask

  task automatic check_restart_beside_engine();
    logic [191:0] slow [4];
    logic [191:0] quick [4];
    logic [255:0] word;
    word = put(cfg_now, CH_ENABLE, 16, 64'd0);
    word[CAPTURE_RUN] = 1'b0;
    apply_config(word);
    #(80000.0);
    forget_channels(16'hFFFF);
    pace_core(1'b1);
    load_triangle_shape();
    pace_core(1'b0);
    restart_sequence(1'b0, slow);
    restart_sequence(1'b1, quick);
    for (int n = 0; n < 4; n++) begin
      expect_true($sformatf("capture restart one transfer after a stop: channel %0d record %h, %h with capture off for two transfers",
                            12 + n, quick[n], slow[n]), quick[n] == slow[n]);
    end
    keyed_active = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Test: rst_n at its minimum in mid-traffic, and at each core cycle after a ring latch

  task automatic test_reset_die();
    status_t s;
    arm_watchdog(12.0e6);
    start_traffic(TRAFFIC_MASK);
    pulse_tmark();
    wait_records(15, 1, 3.0e6);

    // Mid-record where possible: wait for out_valid
    wait (out_valid === 1'b1);
    repeat (5) @(posedge out_clk);
    die_reset(4.0 * RING_PERIOD);
    forget_channels(16'hFFFF);
    read_status(s);
    check_after_die_reset(s, "after rst_n in traffic");

    // rst_n while a latch crosses into the core, one core cycle further each time
    for (int d = 0; d < 8; d++) begin
      logic [259:0] wide;
      logic [255:0] word = make_config(16'h0001, 1'b1, TRAFFIC_PPS);
      word[CMD_GO] = 1'b1;
      word[STATUS_CLEAR_GO] = 1'b1;
      ring_acquire();
      ring_shift({4'b0, word}, 256, 1'b0, wide);
      ring_latch = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b1;
      #(d * core_period + 0.5);
      set_rst_n(1'b0);
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      ring_release();
      #(4.0 * RING_PERIOD);
      die_reset_release();
      read_status(s);
      check_after_die_reset(s, $sformatf("rst_n %0d core cycles after a latch", d));
    end

    // Traffic again from the kept memories
    allowed_channels = TRAFFIC_MASK;
    apply_config(make_config(TRAFFIC_MASK, 1'b1, TRAFFIC_PPS));
    wait_pps_rise(pps_rises, 200000.0);
    wait_more('{0, 15}, '{3, 1}, 3.0e6);
    read_status(s);
    check_counts(s, 0, 0, 0, "traffic after rst_n");
    expect_equal("ch_active after rst_n and a new start", s.ch_active, TRAFFIC_MASK);
  endtask

  task automatic check_after_die_reset(status_t s, string when);
    check_counts(s, 0, 0, 0, when);
    expect_equal({when, ": if_ready"}, s.if_ready, 0);
    expect_equal({when, ": ch_active"}, s.ch_active, 0);
    expect_equal({when, ": tmark_time"}, s.tmark_time, 0);
    expect_equal({when, ": fit_window"}, s.fit_window, 0);
    expect_equal({when, ": record_window"}, s.record_window, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Test: resets together and at random points, from a random traffic state

  task automatic test_reset_all();
    status_t s;
    int tmark_total = 0;
    int kinds [4] = '{0, 1, 2, 3};
    arm_watchdog(14.0e6);
    start_traffic(TRAFFIC_MASK);

    // Every kind once per seed, in a random order and at random times
    for (int i = 3; i > 0; i--) begin
      int j = $urandom % (i + 1);
      int held = kinds[i];
      kinds[i] = kinds[j];
      kinds[j] = held;
    end
    for (int round = 0; round < 4; round++) begin
      int kind = kinds[round];
      realtime when = $realtime + 30000.0 + real'($urandom % 60000);
      realtime set_ns;
      realtime clear_ns;
      wait_records(0, chan_records[0] + 1, 2.0e6);
      $display("[%0.0f ns] round %0d: reset kind %0d", $realtime, round, kind);
      case (kind)
        0: begin
          core_reset_pulse(when, 1'b0, 0, 64'd0, set_ns, clear_ns);
        end
        1: begin
          capture_restart(when, TRAFFIC_MASK, set_ns);
          check_pps_after_restart($sformatf("round %0d", round));
          tmark_total++;
        end
        2: begin
          // Both domains in one latch, released together
          logic [255:0] word = cfg_now;
          word[CORE_RESET] = 1'b1;
          word[CAPTURE_RUN] = 1'b0;
          latch_at(when, word);
          set_ns = last_latch_time;
          word[CORE_RESET] = 1'b0;
          word[CAPTURE_RUN] = 1'b1;
          apply_config(word);
          account_core_outage(set_ns, last_latch_time, TRAFFIC_MASK);
          check_pps_after_restart($sformatf("round %0d", round));
          tmark_total++;
        end
        default: begin
          // rst_n during a core reset, at a random core cycle
          logic [255:0] word = cfg_now;
          word[CORE_RESET] = 1'b1;
          latch_at(when, word);
          #(real'($urandom % 64) * core_period);
          die_reset(4.0 * RING_PERIOD);
          forget_channels(16'hFFFF);
          tmark_total = 0;
          read_status(s);
          check_after_die_reset(s, $sformatf("round %0d", round));
          restart_traffic($sformatf("round %0d, traffic after rst_n", round));
        end
      endcase
      read_status(s);
      check_counts(s, 0, 0, tmark_total, $sformatf("round %0d", round));
      check_block_time(s, $sformatf("round %0d", round));
    end
    wait_more('{0, 15}, '{2, 1}, 3.0e6);
  endtask

  // ---------------------------------------------------------------------------
  // Test: ring framing

  task automatic test_ring();
    status_t s;
    logic [259:0] wide;
    logic [255:0] word;
    arm_watchdog(4.0e6);

    // Power-up: the ring clock gives the two edges that the reset needs and then runs only
    // during transfers
    ring_free = 1'b0;
    set_rst_n(1'b0);
    ring_edges_in_reset();
    #(2.0 * RING_PERIOD);
    set_rst_n(1'b1);
    #(3.0 * RING_PERIOD);
    die_reset_release();
    // Channel 0 is set up before it is enabled, since no reset clears the memories; the
    // first of these writes is the first transfer after reset
    setup_channel(0, 32'h4000_0000, 32'h0, 111, 64'h0, 32'd0, 1'b0);
    forget_channels(16'h0001);
    chan_records[0] = 0;
    allowed_channels = 16'h0001;
    word = make_config(16'h0001, 1'b1, 1000);
    apply_config(word);
    #(80000.0);
    read_status(s);
    expect_equal("first transfer after reset: framing_count", s.framing_count, 0);
    expect_equal("first transfer after reset accepted: if_ready", s.if_ready, 1);
    expect_equal("first transfer after reset accepted: ch_active", s.ch_active, 1);

    // One refused write gives a count that a stray status clear would show
    write_indirect(TARGET_CTX, 1, 64'h1234);
    read_status(s);
    expect_equal("write to an active channel refused", s.refused_count, 1);

    // 255 and 257 bits of ones, then a latch: refused, counted, shadow kept
    for (int n = 0; n < 2; n++) begin
      int count = (n == 0) ? 255 : 257;
      ring_acquire();
      ring_shift({260{1'b1}}, count, 1'b1, wide);
      ring_release();
      #(60000.0);
      read_status(s);
      expect_equal($sformatf("latch after %0d bits: framing_count", count), s.framing_count, n + 1);
      expect_equal($sformatf("latch after %0d bits: ch_active kept", count), s.ch_active, 1);
      expect_equal($sformatf("latch after %0d bits: if_ready kept", count), s.if_ready, 1);
      expect_equal($sformatf("latch after %0d bits: no status clear", count), s.refused_count, 1);
    end

    // A good transfer after the bad ones is taken. Channel 1 is set up first, since no reset
    // clears the memories.
    setup_channel(1, 32'h4000_0000, 32'h0, 333, 64'h0, 32'd0, 1'b0);
    forget_channels(16'h0002);
    chan_records[1] = 0;
    allowed_channels = 16'h0003;
    word = make_config(16'h0003, 1'b1, 1000);
    apply_config(keep_toggles(word));
    #(60000.0);
    read_status(s);
    expect_equal("good transfer after framing errors: ch_active", s.ch_active, 3);
    expect_equal("good transfer after framing errors: framing_count", s.framing_count, 2);

    // rst_n clears the count; ring edges and latches while it is low are ignored
    set_rst_n(1'b0);
    ring_acquire();
    ring_shift({260{1'b1}}, 100, 1'b1, wide);
    ring_release();
    set_rst_n(1'b1);

    // A transfer with no synchronizer edges before it loses its first two bits and is refused
    ring_acquire();
    ring_shift({4'b0, make_config(16'h0001, 1'b1, 1000)}, 256, 1'b1, wide);
    ring_release();
    read_status(s);
    expect_equal("transfer without the ring handshake after reset: framing_count", s.framing_count, 1);
    expect_equal("transfer without the ring handshake after reset: if_ready", s.if_ready, 0);
    expect_equal("transfer without the ring handshake after reset: ch_active", s.ch_active, 0);
    expect_equal("after rst_n: refused_count", s.refused_count, 0);

    // The ring then works as usual
    apply_config(make_config(16'h0000, 1'b1, 1000));
    read_status(s);
    expect_equal("ring after the refused first transfer: if_ready", s.if_ready, 1);
    expect_equal("ring after the refused first transfer: framing_count", s.framing_count, 1);

    // Status clear
    word = cfg_now;
    word[STATUS_CLEAR_GO] = ~word[STATUS_CLEAR_GO];
    apply_config(word);
    read_status(s);
    expect_equal("framing_count is not cleared by status_clear_go", s.framing_count, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: channel set-up, enables and refused writes

  // Reload with PRN 5 (G2 taps 1 and 9) just below the code rate limit, so that a word spans
  // three chips and the late tap of its last sample reaches the chip after those. Tap 1 reads the
  // stage that the G2 feedback has just loaded. From chip 257 the prompt chips up to the epoch sum
  // to 50, which the check below needs to be large. The reference model gives the records in
  // tests/cases/reload, from these same words.
  // The first epoch falls in the last word of block 0, the first flush of a fresh bank, so its
  // flush is still draining when the end-of-slot flush lands behind it and the engine moves on to
  // channel 8. Both banks hold stale sums, which any tap of either flush sent with the wrong first
  // flag or channel brings into the records. The fourth epoch falls in that word again.
  localparam int RELOAD_CHANNEL = 7;
  localparam int RELOAD_MASK = (1 << RELOAD_CHANNEL) | (1 << 9);
  localparam logic [31:0] RELOAD_RATE = 32'h5FF0_0000;
  localparam int RELOAD_CHIP = 257;
  localparam logic [7:0] RELOAD_SETTING = 8'h08;
  localparam int RELOAD_RECORDS = 6;

  task automatic test_channels();
    status_t s;
    logic [255:0] word;
    int low;
    int high;
    arm_watchdog(14.0e6);
    power_up();
    apply_config(make_config(0, 1'b0, TRAFFIC_PPS));

    // Set up the reload channel while disabled, then capture and enable
    pace_core(1'b1);
    setup_channel(RELOAD_CHANNEL, L1_RATE * 4, 32'h0, 700, 64'h0000_0000_0800_0000, 32'd0, 1'b0);
    setup_channel(9, L5_TRAFFIC_RATE, 32'h0, 9000, 64'h0000_0000_0800_0000, 32'd0, 1'b0);
    pace_core(1'b0);
    read_status(s);
    expect_equal("writes to disabled channels accepted", s.refused_count, 0);

    // Random samples leave both sum banks of the channel holding sums unrelated to its reload below
    random_active = 1'b1;
    apply_config(keep_toggles(make_config(0, 1'b1, TRAFFIC_PPS)));
    wait_pps_rise(0, 200000.0);
    wait_captured(3 * BLOCK_SAMPLES + 500);
    allowed_channels = RELOAD_MASK;
    chan_restart_first[RELOAD_CHANNEL] = 1'b1;
    chan_restart_first[9] = 1'b1;
    apply_config(keep_toggles(make_config(RELOAD_MASK, 1'b1, TRAFFIC_PPS)));
    low = block_after(high);
    chan_first_block_low[RELOAD_CHANNEL] = low;
    chan_first_block_high[RELOAD_CHANNEL] = high;
    chan_first_block_low[9] = low;
    chan_first_block_high[9] = high;
    wait_records(RELOAD_CHANNEL, 2, 2.0e6);

    // Writes to the active channel are refused and counted, and leave it running as before
    write_indirect(TARGET_CTX, RELOAD_CHANNEL * 16 + 1, 64'd5);
    write_indirect(TARGET_CTX, RELOAD_CHANNEL * 16 + 3, {L1_RATE * 2, 32'h0});
    write_indirect(TARGET_FITST, RELOAD_CHANNEL * 16, 64'd0);
    write_indirect(TARGET_SMST, RELOAD_CHANNEL * 16 + 1, 64'hFFFF_FFFF_FFFF_FFFF);
    write_indirect(TARGET_SHAPE, 256, 64'h4000);
    read_status(s);
    expect_equal("writes to active channels and SHAPE refused", s.refused_count, 5);

    // A write to an inactive channel while others run is taken
    write_indirect(TARGET_CTX, 4 * 16 + 6, 64'h15);
    read_status(s);
    expect_equal("write to an inactive channel while others run", s.refused_count, 5);
    expect_equal("ch_active while running", s.ch_active, RELOAD_MASK);
    wait_records(RELOAD_CHANNEL, chan_records[RELOAD_CHANNEL] + 2, 2.0e6);
    wait_records(9, 2, 2.0e6);

    // Capture stopped: enables follow at once, the channel is reloaded and enabled again
    apply_config(keep_toggles(make_config(RELOAD_MASK, 1'b0, TRAFFIC_PPS)));
    random_active = 1'b0;
    constant_active = 1'b1;
    constant_value = 8'h50;
    forget_channels(16'hFFFF);
    #(80000.0);
    apply_config(keep_toggles(make_config(16'h0200, 1'b0, TRAFFIC_PPS)));
    read_status(s);
    expect_equal("ch_active follows at once with capture stopped", s.ch_active, 16'h0200);
    pace_core(1'b1);
    setup_channel(RELOAD_CHANNEL, RELOAD_RATE, 32'h0, RELOAD_CHIP, 64'h0000_0000_0800_0000);
    write_indirect(TARGET_CTX, RELOAD_CHANNEL * 16 + 6, 64'(RELOAD_SETTING));
    write_indirect(TARGET_SHAPE, 256, 64'h4000);
    pace_core(1'b0);
    read_status(s);
    expect_equal("reload of a disabled channel accepted, SHAPE refused while channel 9 is on", s.refused_count, 6);
    apply_config(keep_toggles(make_config(16'h0000, 1'b0, TRAFFIC_PPS)));
    write_indirect(TARGET_SHAPE, 256, 64'h4000);
    read_status(s);
    expect_equal("ch_active off at once with capture stopped", s.ch_active, 0);
    expect_equal("SHAPE write with every channel off accepted", s.refused_count, 6);
    apply_config(keep_toggles(make_config(RELOAD_MASK, 1'b0, TRAFFIC_PPS)));
    read_status(s);
    expect_equal("ch_active on at once with capture stopped", s.ch_active, RELOAD_MASK);

    // Capture again: the channel runs from its new state, from the first block
    chan_restart_first[RELOAD_CHANNEL] = 1'b1;
    chan_restart_first[9] = 1'b0;
    chan_records[RELOAD_CHANNEL] = 0;
    time_shift = 0;
    chan_first_block_low[RELOAD_CHANNEL] = 0;
    chan_first_block_high[RELOAD_CHANNEL] = 0;
    chan_phase_log[RELOAD_CHANNEL].delete();
    chan_record_log[RELOAD_CHANNEL].delete();
    word = put(make_config(RELOAD_MASK, 1'b1, TRAFFIC_PPS), PLL_K1, 5, 64'd1);
    word = put(word, DLL_K1, 5, 64'd1);
    word = put(word, FIT_ITERS, 4, 64'd0);
    apply_config(keep_toggles(word));
    wait_pps_rise(pps_rises, 200000.0);
    wait_records(RELOAD_CHANNEL, RELOAD_RECORDS, 2.0e6);
    check_reload_dump();
    check_reload_records();

    // Status clear empties the refused count
    word = cfg_now;
    word[STATUS_CLEAR_GO] = ~word[STATUS_CLEAR_GO];
    apply_config(word);
    read_status(s);
    expect_equal("refused_count after status clear", s.refused_count, 0);
    expect_equal("overrun_count after the channel test", s.overrun_count, 0);
    check_result_burst();
    check_smst_write_behind_fit();
  endtask

  // Fit results faster than the observable unit takes them. All 16 channels have their first
  // epoch in word 240 of block 1, so the fits at 8 iterations fall behind the dumps as in the
  // workload. A latch just after the last dump sets fit_iters to 0, and the fits still queued
  // then finish one per load, about three times as fast as the 61-cycle record sequence. Every
  // channel must send exactly one record for that epoch, with no FIFO drop. The fits run on an
  // unwritten SHAPE and FITST, which leaves their results arbitrary but their timing as it is.
  localparam int BURST_WORD = 240;
  localparam real BURST_LATCH_NS = 36000.0;

  task automatic check_result_burst();
    status_t s;
    logic [255:0] word;
    realtime latch_ns;
    longint epoch_sample = BLOCK_SAMPLES + 8 * BURST_WORD + 2;

    // Capture stopped, every channel off once the units are idle. The records still in flight
    // are not compared, since the stop shifts the bench's time base
    forget_channels(16'hFFFF);
    word = put(cfg_now, CH_ENABLE, 16, 64'd0);
    word[CAPTURE_RUN] = 1'b0;
    apply_config(word);
    #(80000.0);
    forget_channels(16'hFFFF);
    read_status(s);
    expect_equal("result burst: ch_active off with capture stopped", s.ch_active, 0);

    pace_core(1'b1);
    for (int c = 0; c < 16; c++) begin
      logic [31:0] rate = (c < 8) ? L1_RATE * 4 : L5_TRAFFIC_RATE;
      longint chips = (epoch_sample * longint'(rate)) >> 32;
      setup_channel(c, rate, 32'h0, code_length(c) - int'(chips), 64'h0000_0000_0800_0000, 32'd0, 1'b0, 1'b0);
      chan_restart_first[c] = 1'b1;
      chan_records[c] = 0;
      chan_first_block_low[c] = 0;
      chan_first_block_high[c] = 0;
    end
    pace_core(1'b0);

    // Capture again with 8 iterations per fit
    time_shift = 0;
    allowed_channels = 16'hFFFF;
    word = put(make_config(16'hFFFF, 1'b1, TRAFFIC_PPS), FIT_ITERS, 4, 64'd8);
    apply_config(keep_toggles(word));
    wait_pps_rise(pps_rises, 200000.0);

    // Block 1 starts when its last sample is in, and its last dump comes about 4,300 cycles later
    latch_ns = time_of_block_end(2) + BURST_LATCH_NS;
    latch_at(latch_ns, put(cfg_now, FIT_ITERS, 4, 64'd0));
    for (int c = 0; c < 16; c++) begin
      wait_records(c, 1, 1.0e6);
    end

    // A lost result shows as a missing record, an overwritten one as a record sent twice
    #(20000.0);
    for (int c = 0; c < 16; c++) begin
      expect_equal($sformatf("result burst: records of channel %0d for its first epoch", c), chan_records[c], 1);
    end
    read_status(s);
    check_counts(s, 0, 0, 0, "after the result burst");
  endtask

  // SMST write to a channel that has just become inactive while its fit is still queued. Every
  // channel has its epoch in word 250 of block 1, so the fits at 8 iterations run into block 2.
  // Channel 15 is disabled from block 2 on, and its SMST word 3 (snapshot carrier phase) is
  // written 0.4 to 0.9 us after block 2 starts, before its fit is done. The write is accepted,
  // but the record of the block 1 epoch must still carry the snapshot's carrier phase, which
  // stays at the phase loaded by the burst above (frequency 0, loops off).
  // The contexts keep words 0 and 3 to 6 from the burst, so only the code state is written again.
  // The host's word itself, which must be kept after the unit's last write of the row, cannot
  // be read at the pins: the next epoch of the channel after it is enabled again restarts the
  // smoothing and overwrites word 3 with its own snapshot.
  localparam int STALE_WORD = 250;
  localparam logic [63:0] STALE_DATA = 64'h0123_4567_89AB_CDEF;
  localparam logic [63:0] BURST_PHASE = 64'h0000_0000_0800_0000;

  task automatic check_smst_write_behind_fit();
    status_t s;
    logic [255:0] word;
    realtime block_two_ns;
    longint epoch_sample = BLOCK_SAMPLES + 8 * STALE_WORD + 2;

    forget_channels(16'hFFFF);
    word = put(cfg_now, CH_ENABLE, 16, 64'd0);
    word[CAPTURE_RUN] = 1'b0;
    apply_config(word);
    #(80000.0);
    forget_channels(16'hFFFF);

    pace_core(1'b1);
    for (int c = 0; c < 16; c++) begin
      logic [31:0] rate = (c < 8) ? L1_RATE * 4 : L5_TRAFFIC_RATE;
      int chip = code_length(c) - int'((epoch_sample * longint'(rate)) >> 32);
      for (int w = 1; w <= 2; w++) begin
        write_indirect(TARGET_CTX, c * 16 + w, ctx_word(c, w, rate, 32'h0, chip, 32'd0, BURST_PHASE));
      end
      chan_first_offset[c] = real'(code_length(c) - chip) * 4294967296.0 / real'(rate);
      chan_restart_first[c] = 1'b1;
      chan_records[c] = 0;
      chan_first_block_low[c] = 0;
      chan_first_block_high[c] = 0;
      chan_record_log[c].delete();
    end
    pace_core(1'b0);

    time_shift = 0;
    allowed_channels = 16'hFFFF;
    word = put(make_config(16'hFFFF, 1'b1, TRAFFIC_PPS), FIT_ITERS, 4, 64'd8);
    apply_config(keep_toggles(word));
    wait_pps_rise(pps_rises, 200000.0);

    // Channel 15 off from block 2, then the write just after block 2 starts
    block_two_ns = time_of_block_end(3);
    latch_at(time_of_block_end(2) + 10000.0, put(cfg_now, CH_ENABLE, 16, 64'h7FFF));
    word = cfg_now;
    word = put(word, CMD_TARGET, 2, 64'(TARGET_SMST));
    word = put(word, CMD_ADDR, 9, 64'(15 * 16 + 3));
    word = put(word, CMD_DATA, 64, STALE_DATA);
    word[CMD_GO] = ~word[CMD_GO];
    latch_at(block_two_ns + 700.0, word);
    for (int c = 0; c < 16; c++) begin
      wait_records(c, 1, 1.0e6);
    end
    #(20000.0);

    expect_equal("SMST write behind the fit: records of channel 15", chan_records[15], 1);
    if (chan_record_log[15].size() != 0) begin
      expect_equal("SMST write behind the fit: carrier phase in channel 15's last record (its snapshot's)",
                   record_phase(chan_record_log[15][0]), BURST_PHASE[47:16]);
    end
    read_status(s);
    expect_equal("SMST write to the channel just disabled accepted: refused_count", s.refused_count, 0);
    expect_equal("ch_active after channel 15 is disabled", s.ch_active, 16'h7FFF);
  endtask

  // The first dump after the reload must hold only the samples from capture start to the epoch
  // word. Its prompt sums set the carrier frequency through the PLL (pll_k1 = 1), which shows in
  // the carrier phase of the second record. The DLL (dll_k1 = 1) moves the code rate by too little
  // to move the second epoch word. Input +3 on both components at carrier index 0 (COS 4, SIN 1)
  // wipes off to I = 15 and Q = 9 per sample.
  task automatic check_reload_dump();
    logic [31:0] rate = RELOAD_RATE;
    longint first_end = epoch_end(rate, RELOAD_CHIP, 1023, 1);
    longint second_end = epoch_end(rate, RELOAD_CHIP, 1023, 2);
    longint new_rate_from = ((first_end - 1) / BLOCK_SAMPLES + 1) * BLOCK_SAMPLES;
    longint chips = prompt_chip_sum(RELOAD_SETTING, rate, RELOAD_CHIP, first_end);
    longint prompt_i = 15 * chips;
    longint prompt_q = 9 * chips;
    longint error = (prompt_i < 0) ? -prompt_q : prompt_q;
    logic [31:0] frequency = 32'(error >>> 1);
    logic [63:0] phase = 64'h0800_0000 + {{32{frequency[31]}}, frequency} * 64'(second_end - new_rate_from);
    expect_true($sformatf("reload: two records of the reloaded channel (seen %0d)", chan_phase_log[RELOAD_CHANNEL].size()),
                chan_phase_log[RELOAD_CHANNEL].size() >= 2);
    if (chan_phase_log[RELOAD_CHANNEL].size() >= 2) begin
      $display("reload: first dump over %0d samples, prompt chip sum %0d, expected frequency %0d", first_end, chips,
               signed'(frequency));
      expect_equal("reload: first record carrier phase", chan_phase_log[RELOAD_CHANNEL][0], 32'h0000_0800);
      expect_equal("reload: second record carrier phase (frequency from the first dump's prompt sums)",
                   chan_phase_log[RELOAD_CHANNEL][1], phase[47:16]);
    end
  endtask

  // Every byte of the records after the reload against the reference model
  task automatic check_reload_records();
    string file = "tests/cases/reload/expected.hex";
    logic [191:0] expected [0:RELOAD_RECORDS-1];
    int fd = $fopen(file, "r");
    if (fd == 0) begin
      fail({"case file missing: ", file});
      return;
    end
    $fclose(fd);
    $readmemh(file, expected);
    for (int i = 0; i < RELOAD_RECORDS && i < chan_record_log[RELOAD_CHANNEL].size(); i++) begin
      expect_true($sformatf("reload: record %0d of the reloaded channel is %h, the model gives %h", i,
                            chan_record_log[RELOAD_CHANNEL][i], expected[i]), chan_record_log[RELOAD_CHANNEL][i] == expected[i]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test: coherent sums start clean at every epoch (constant input), and land in their channel

  task automatic test_sums();
    status_t s;
    logic [255:0] word;
    logic [31:0] rate = 32'd536_346_624;    // 1023 x 2^19: an epoch of exactly 8,192 samples (4 blocks)
    int channels [4] = '{1, 2, 3, 6};
    arm_watchdog(6.0e6);
    power_up();
    pace_core(1'b1);
    word = make_config(0, 1'b0, TRAFFIC_PPS);
    word = put(word, PLL_K1, 5, 64'd1);
    apply_config(word);
    constant_active = 1'b1;
    constant_value = 8'h10;
    setup_channel(1, rate, 32'h0, 200, 64'h0000_0000_0800_0000, 32'd0, 1'b0);
    setup_channel(6, rate, 32'h0, 900, 64'h0000_0000_0800_0000, 32'd0, 1'b0);

    // Flush queue worst case in every fourth block: channel 2 has its epoch in the last word of its
    // slot (sample 2045 from chip 767.5), right behind it comes its end-of-slot flush, and channel 3
    // has its epoch in the first word of the next slot (sample 4 from chip 1022.5)
    setup_channel(2, rate, 32'h0, 767, 64'h0000_0000_0800_0000, 32'h8000_0000, 1'b0);
    setup_channel(3, rate, 32'h0, 1022, 64'h0000_0000_0800_0000, 32'h8000_0000, 1'b0);
    for (int c = 2; c <= 3; c++) begin
      chan_restart_first[c] = 1'b1;
      chan_first_block_low[c] = 0;
      chan_first_block_high[c] = 0;
    end

    pace_core(1'b0);
    allowed_channels = 16'h004E;
    word = put(cfg_now, CH_ENABLE, 16, 64'h004E);
    word[CAPTURE_RUN] = 1'b1;
    apply_config(word);
    wait_pps_rise(0, 200000.0);
    foreach (channels[n]) begin
      wait_records(channels[n], 6, 2.0e6);
    end
    foreach (channels[n]) begin
      int c = channels[n];
      // Steps from the third record on cover dumps that each started clean
      for (int i = 2; i + 1 < chan_phase_step[c].size(); i++) begin
        longint a = longint'(signed'(chan_phase_step[c][i]));
        longint b = longint'(signed'(chan_phase_step[c][i + 1]));
        expect_true($sformatf("channel %0d: carrier phase steps %0d and %0d equal within 1 (equal prompt sums)",
                              c, a, b), (a - b) <= 1 && (b - a) <= 1);
      end
      if (chan_phase_step[c].size() > 3) begin
        expect_true($sformatf("channel %0d: PLL moved the carrier (phase step %0d)", c,
                              longint'(signed'(chan_phase_step[c][3]))), chan_phase_step[c][3] != 0);
      end
    end
    read_status(s);
    check_counts(s, 0, 0, 0, "after the sum test");
    check_reload_sums(rate);

    // Flush queue at the switch from channel 7 to channel 8, every record against the model
    run_case("flush", 1'b0);
  endtask

  // First dump after a reload, exactly. Channels 1 and 6 are disabled with both banks and the
  // open epoch holding sums of the traffic above, reloaded and enabled again. CTX word 5 is
  // preset with a valid previous prompt of 4096 on one component, so that the FLL alone
  // (fll_k = 1) gives carr_freq = ef >>> 1 = 2048 x (Q_c or -I_c of the first dump), signed by
  // the dot product. The Doppler field of the second record is carr_freq[31:8] and shows every
  // bit of the prompt sum.
  localparam logic [23:0] PRESET_PROMPT = 24'd4096;

  task automatic check_reload_sums(logic [31:0] rate);
    status_t s;
    logic [255:0] word;
    int channels [2] = '{1, 6};
    int chips [2] = '{880, 950};
    logic [23:0] preset_i [2] = '{PRESET_PROMPT, 24'd0};
    logic [23:0] preset_q [2] = '{24'd0, PRESET_PROMPT};
    int mask = 16'h0042;

    // Capture stopped, every channel off once the units are idle. The records still in flight
    // are not compared, since the stop shifts the bench's time base
    forget_channels(16'hFFFF);
    word = put(cfg_now, CH_ENABLE, 16, 64'd0);
    word[CAPTURE_RUN] = 1'b0;
    apply_config(word);
    #(80000.0);
    forget_channels(16'hFFFF);
    read_status(s);
    expect_equal("sum reload: ch_active off with capture stopped", s.ch_active, 0);

    pace_core(1'b1);
    foreach (channels[n]) begin
      int c = channels[n];
      setup_channel(c, rate, 32'h0, chips[n], 64'h0000_0000_0800_0000, 32'd0, 1'b0);
      write_indirect(TARGET_CTX, c * 16 + 5, {1'b1, 15'd0, preset_i[n], preset_q[n]});
      chan_restart_first[c] = 1'b1;
      chan_records[c] = 0;
      chan_first_block_low[c] = 0;
      chan_first_block_high[c] = 0;
      chan_phase_step[c].delete();
      chan_phase_log[c].delete();
      chan_record_log[c].delete();
    end
    pace_core(1'b0);

    // Capture again from sample 0 with the FLL alone
    time_shift = 0;
    allowed_channels = mask;
    word = put(make_config(mask, 1'b1, TRAFFIC_PPS), FLL_K, 5, 64'd1);
    apply_config(keep_toggles(word));
    wait_pps_rise(pps_rises, 200000.0);
    foreach (channels[n]) begin
      wait_records(channels[n], 2, 2.0e6);
    end

    // Input 0x10 is I = +1 and Q = +3 on L1, which wipes off at carrier index 0 (COS 4, SIN 1)
    // to 7 and 11 per sample
    foreach (channels[n]) begin
      int c = channels[n];
      logic [7:0] setting = {4'(c % 8), 4'(((c % 8) + 4) % 10)};
      longint first_end = epoch_end(rate, chips[n], 1023, 1);
      longint chip_sum = prompt_chip_sum(setting, rate, chips[n], first_end);
      longint prompt_i = 7 * chip_sum;
      longint prompt_q = 11 * chip_sum;
      longint ip = longint'(preset_i[n]);
      longint qp = longint'(preset_q[n]);
      longint cross_product = ip * prompt_q - qp * prompt_i;
      longint dot_product = ip * prompt_i + qp * prompt_q;
      longint error = (dot_product < 0) ? -cross_product : cross_product;
      logic [31:0] frequency = 32'(error >>> 1);
      $display("sum reload: channel %0d first dump over %0d samples, prompt I %0d Q %0d, expected carr_freq %0d", c,
               first_end, prompt_i, prompt_q, signed'(frequency));
      expect_true($sformatf("sum reload: channel %0d prompt chip sum %0d not 0", c, chip_sum), chip_sum != 0);
      if (chan_record_log[c].size() >= 2) begin
        expect_equal($sformatf("sum reload: channel %0d first record Doppler", c), chan_record_log[c][0][31:8], 0);
        expect_equal($sformatf("sum reload: channel %0d second record Doppler (first dump's prompt sums through the FLL)", c),
                     chan_record_log[c][1][31:8], frequency[31:8]);
      end
    end
    read_status(s);
    check_counts(s, 0, 0, 0, "after the sum reload");
  endtask

  // ---------------------------------------------------------------------------
  // Test: PPS, time marks and time set

  localparam real TIME_SET_NS = 1000.0;

  task automatic test_time();
    status_t s;
    logic [255:0] word;
    longint offset = 1500;
    longint mark_edge;
    arm_watchdog(3.0e6);
    power_up();
    apply_config(make_config(0, 1'b1, offset));

    // Time set before PPS first rises: seconds 604,799, sample 39,990,000, so both wraps come soon
    blocks_aligned = 1'b0;
    word = cfg_now;
    word = put(word, TIME_SET_SAMPLE, 26, 64'd39_990_000);
    word = put(word, TIME_SET_SECONDS, 20, 64'd604_799);
    word[TIME_SET_GO] = ~word[TIME_SET_GO];
    apply_config(word);
    expect_true("time set lands before PPS can rise", pps_rises == 0);
    pps_seconds_hint = 0;

    // A mark before the wrap, given just over 1 us after the time-set latch, must carry the new time.
    // The stamp is checked once PPS gives the sample index
    #(last_latch_time + TIME_SET_NS - $realtime);
    pulse_tmark();
    mark_edge = tmark_edge;
    expect_true($sformatf("time mark %0.1f ns after the time-set latch, more than %0.0f ns", tmark_rise_time - last_latch_time,
                          TIME_SET_NS), tmark_rise_time - last_latch_time > TIME_SET_NS);
    read_status(s);
    expect_equal("one time mark counted", s.tmark_count, 1);
    expect_equal("time mark before the wrap: seconds", s.tmark_time / SAMPLES_PER_SECOND, 604_799);
    wait_pps_rise(0, 20000.0 * IF_PERIOD);
    tmark_expected_low = wrap_week(captured - (if_edges - mark_edge) + 2);
    check_tmark(s, "time mark before the week wraps");

    // Marks after it, in second 0
    repeat (2) begin
      pulse_tmark();
    end
    read_status(s);
    check_tmark(s, "time mark after the week wraps");
    expect_equal("time mark after the wrap: seconds", s.tmark_time / SAMPLES_PER_SECOND, 0);
    expect_equal("three time marks counted", s.tmark_count, 3);
    expect_true("pps stays high after its rise", pps === 1'b1);

    // PPS disabled goes low and stays low
    word = cfg_now;
    word[PPS_ENABLE] = 1'b0;
    apply_config(word);
    #(5000.0);
    expect_true("pps low once disabled", pps === 1'b0);
    read_status(s);
    expect_equal("no overrun at the nominal core clock", s.overrun_count, 0);
    check_epoch_wraps();
    check_overrun();
    check_hatch_time_jumps();
    check_hatch_wide_difference();
  endtask

  // Epoch snapshots across the second wrap and the week wrap. A time set given while capture is
  // stopped lands on one of the first samples after the restart, so we check block 1, which
  // starts at about sample 39,999,048. Channel 0 (0.25 chip per sample from chip 111) has its
  // first epoch at the end of word 455, 3,648 samples after the restart, so its snapshot time
  // carries into the next second. In the second round channel 7 runs from the same code and
  // carrier state for the overrun check that follows.
  localparam int TWIN_CHANNEL = 7;

  task automatic check_epoch_wraps();
    logic [255:0] word;
    for (int round = 0; round < 2; round++) begin
      longint seconds = (round == 0) ? 7 : SECONDS_PER_WEEK - 1;
      longint expected = wrap_week(seconds * SAMPLES_PER_SECOND + 39_997_000 + 3648);
      longint seen;
      word = put(cfg_now, CH_ENABLE, 16, 64'd0);
      word[CAPTURE_RUN] = 1'b0;
      apply_config(word);

      // The enables follow once the units are idle, after the block in progress, which the twin's
      // writes outlast
      if (round != 0) begin
        setup_channel(TWIN_CHANNEL, 32'h4000_0000, 32'h0, 111, 64'h0, 32'd0, 1'b0);
      end
      setup_channel(0, 32'h4000_0000, 32'h0, 111, 64'h0, 32'd0, 1'b0);
      word = cfg_now;
      word = put(word, TIME_SET_SAMPLE, 26, 64'd39_997_000);
      word = put(word, TIME_SET_SECONDS, 20, 64'(seconds));
      word[TIME_SET_GO] = ~word[TIME_SET_GO];
      apply_config(word);
      forget_channels(16'h0001 | (1 << TWIN_CHANNEL));
      chan_records[0] = 0;
      chan_records[TWIN_CHANNEL] = 0;
      chan_record_log[0].delete();
      chan_record_log[TWIN_CHANNEL].delete();
      chan_skip[0] = 1000;
      chan_skip[TWIN_CHANNEL] = 1000;
      allowed_channels = (round != 0) ? 16'h0001 | (1 << TWIN_CHANNEL) : 16'h0001;
      word = put(cfg_now, CH_ENABLE, 16, 64'(allowed_channels));
      word[CAPTURE_RUN] = 1'b1;
      apply_config(word);
      wait_records(0, 1, 400000.0);
      seen = chan_last_time[0] - time_shift;
      expect_equal($sformatf("epoch after the wrap from second %0d: seconds", seconds), seen / SAMPLES_PER_SECOND,
                   expected / SAMPLES_PER_SECOND);
      expect_true($sformatf("epoch after the wrap from second %0d: time %0d within 8 samples of %0d", seconds, seen,
                            expected), seen >= expected - 8 && seen <= expected + 8);
    end
  endtask

  // Overrun: a block start while the engine is busy is dropped and counted. The engine needs
  // about 4,300 cycles per block, so we run the core clock at a quarter of its rate (about
  // 143 us per block against 51.2 us per buffer half), which drops two of every three block
  // starts. At the nominal rate no block is dropped again, and a status clear empties the count.
  // The block in progress keeps its own half and time. The next block start comes about 51 us
  // into it, in slot 5, so the twins in slots 0 and 7 must stamp every epoch alike. Seven
  // blocks hold at least two whole engine blocks, which always contain one of their epochs.
  task automatic check_overrun();
    status_t s;
    real nominal = core_period;
    int twin_records = chan_records[TWIN_CHANNEL];
    core_period = 4.0 * nominal;
    #(7.0 * real'(BLOCK_SAMPLES) * IF_PERIOD);
    core_period = nominal;
    read_status(s);
    expect_true($sformatf("overrun_count %0d after 7 blocks with the core at a quarter rate, 3 to 6 expected",
                          s.overrun_count), s.overrun_count >= 3 && s.overrun_count <= 6);
    expect_true($sformatf("channel %0d: %0d records from the blocks at a quarter rate, at least 1 expected", TWIN_CHANNEL,
                          chan_records[TWIN_CHANNEL] - twin_records), chan_records[TWIN_CHANNEL] > twin_records);
    foreach (chan_record_log[TWIN_CHANNEL][i]) begin
      if (i < chan_record_log[0].size()) begin
        expect_equal($sformatf("record %0d: snapshot time of channel %0d equal to channel 0", i, TWIN_CHANNEL),
                     linear_time(chan_record_log[TWIN_CHANNEL][i][173:128]), linear_time(chan_record_log[0][i][173:128]));
      end
    end
    clear_status();
    #(2.0 * real'(BLOCK_SAMPLES) * IF_PERIOD);
    read_status(s);
    expect_equal("overrun_count after a status clear at the nominal core clock", s.overrun_count, 0);
    expect_true($sformatf("block_cycles %0d at most 4,352 after the clear", s.block_cycles), s.block_cycles <= 4352);
    expect_true($sformatf("block_cycles %0d measured again after the clear", s.block_cycles), s.block_cycles != 0);
  endtask

  // Hatch smoothing across the week wrap and a time set in operation. Channels 1 and 2 (L1) and
  // 10 (L5) run open loop with fit_iters 0 on code rates that match their carrier frequencies
  // (R0 + carr_freq / 1540 or / 115), so the smoothed code must stay within 4 units of 2^-16 chip
  // of p_raw. Their first epochs come in second 604,799, the week wraps 20,000 samples later,
  // and the time set comes between their second and third epochs.
  localparam int HATCH_TOLERANCE = 4;
  localparam longint WRAP_SET_SAMPLE = 39_980_000;
  localparam longint JUMP_SECONDS = 327_869;
  localparam longint JUMP_SAMPLE = 4_000_000;

  task automatic check_hatch_time_jumps();
    logic [255:0] word;
    int channels [3] = '{1, 2, 10};
    logic [31:0] rates [3] = '{L1_RATE, L1_RATE + 32'd139, L5_RATE - 32'd934};
    logic [31:0] frequencies [3] = '{32'd0, 32'd214_748, -32'd107_374};
    int chips [3] = '{946, 900, 9463};
    int mask = 16'h0406;
    arm_watchdog($realtime + 5.0e6);

    word = put(cfg_now, CH_ENABLE, 16, 64'd0);
    word[CAPTURE_RUN] = 1'b0;
    word = put(word, FIT_ITERS, 4, 64'd0);
    word = put(word, HATCH_SHIFT, 4, 64'd3);
    apply_config(word);
    #(80000.0);
    forget_channels(16'hFFFF);
    pace_core(1'b1);
    foreach (channels[n]) begin
      setup_channel(channels[n], rates[n], frequencies[n], chips[n], 64'h0000_0000_0800_0000);
      chan_records[channels[n]] = 0;
      chan_record_log[channels[n]].delete();
      chan_skip[channels[n]] = 1000;
    end
    pace_core(1'b0);

    word = cfg_now;
    word = put(word, TIME_SET_SAMPLE, 26, 64'(WRAP_SET_SAMPLE));
    word = put(word, TIME_SET_SECONDS, 20, 64'(SECONDS_PER_WEEK - 1));
    word[TIME_SET_GO] = ~word[TIME_SET_GO];
    apply_config(word);
    allowed_channels = mask;
    word = put(cfg_now, CH_ENABLE, 16, 64'(mask));
    word[CAPTURE_RUN] = 1'b1;
    apply_config(word);
    foreach (channels[n]) begin
      wait_records(channels[n], 2, 2.0e6);
    end

    word = cfg_now;
    word = put(word, TIME_SET_SAMPLE, 26, 64'(JUMP_SAMPLE));
    word = put(word, TIME_SET_SECONDS, 20, 64'(JUMP_SECONDS));
    word[TIME_SET_GO] = ~word[TIME_SET_GO];
    apply_config(word);
    foreach (channels[n]) begin
      wait_records(channels[n], 3, 2.0e6);
    end

    foreach (channels[n]) begin
      int c = channels[n];
      longint seconds [3] = '{SECONDS_PER_WEEK - 1, 0, JUMP_SECONDS};
      for (int i = 0; i < 3 && i < chan_record_log[c].size(); i++) begin
        logic [191:0] record = chan_record_log[c][i];
        longint gap = longint'(signed'(record_p_smooth(record) - record_p_raw(record)));
        expect_equal($sformatf("Hatch across time jumps: channel %0d record %0d seconds", c, i + 1),
                     record_time(record) / SAMPLES_PER_SECOND, seconds[i]);
        expect_equal($sformatf("Hatch across time jumps: channel %0d record %0d restart", c, i + 1),
                     record_restart(record), i == 0);
        expect_true($sformatf("Hatch across time jumps: channel %0d record %0d p_smooth %h within %0d of p_raw %h",
                              c, i + 1, record_p_smooth(record), HATCH_TOLERANCE, record_p_raw(record)),
                    gap >= -HATCH_TOLERANCE && gap <= HATCH_TOLERANCE);
      end
    end
  endtask

  // Hatch difference beyond 2^31. Channel 3 runs open loop at 0.30 chip per sample, so the
  // prediction from R0 falls about 940 chips short per epoch, and with hatch_shift 15 the
  // smoothed code drifts away from p_raw (FITST d1 -32768, about -2 chips). At the 36th epoch
  // p_pred lies just below 2^31 and p_raw - p_pred just below -2^31. The bench forms each
  // record's p_smooth from the one before it, with the difference taken modulo 2^32, signed,
  // and then shifted, and dT from the samples between the two records.
  localparam int WIDE_CHANNEL = 3;
  localparam logic [31:0] WIDE_RATE = 32'h4D9A_C000;
  localparam int WIDE_CHIP = 1000;
  localparam logic [31:0] WIDE_FREQUENCY = 32'h0010_0000;
  localparam int WIDE_SHIFT = 15;
  localparam int WIDE_RECORDS = 37;
  localparam longint L1_CARRIER_RATIO = 10_894;

  task automatic check_hatch_wide_difference();
    logic [255:0] word;
    bit reached = 1'b0;
    arm_watchdog($realtime + 6.0e6);

    word = put(cfg_now, CH_ENABLE, 16, 64'd0);
    word[CAPTURE_RUN] = 1'b0;
    word = put(word, FIT_ITERS, 4, 64'd0);
    word = put(word, HATCH_SHIFT, 4, 64'(WIDE_SHIFT));
    apply_config(word);
    #(80000.0);
    forget_channels(16'hFFFF);
    pace_core(1'b1);
    setup_channel(WIDE_CHANNEL, WIDE_RATE, WIDE_FREQUENCY, WIDE_CHIP, 64'h0000_0000_0800_0000);
    write_indirect(TARGET_FITST, WIDE_CHANNEL * 16, {16'd16384, 16'd0, 16'h8000, 16'd0});
    pace_core(1'b0);
    chan_records[WIDE_CHANNEL] = 0;
    chan_record_log[WIDE_CHANNEL].delete();
    allowed_channels = 1 << WIDE_CHANNEL;
    word = put(cfg_now, CH_ENABLE, 16, 64'(allowed_channels));
    word[CAPTURE_RUN] = 1'b1;
    apply_config(word);
    wait_records(WIDE_CHANNEL, WIDE_RECORDS, 4.0e6);

    for (int i = 1; i < chan_record_log[WIDE_CHANNEL].size(); i++) begin
      logic [191:0] previous = chan_record_log[WIDE_CHANNEL][i - 1];
      logic [191:0] record = chan_record_log[WIDE_CHANNEL][i];
      longint samples = record_time(record) - record_time(previous);
      longint phase_step = longint'(signed'(record_phase(record) - record_phase(previous)));
      logic [31:0] predicted = 32'(longint'(record_p_smooth(previous)) + ((samples * longint'(L1_RATE)) >>> 16)
                                   - (longint'(1023) <<< 16) + ((phase_step * L1_CARRIER_RATIO) >>> 24));
      logic [31:0] difference = record_p_raw(record) - predicted;
      logic [31:0] expected = predicted + 32'(signed'(difference) >>> WIDE_SHIFT);
      longint full = longint'(signed'(record_p_raw(record))) - longint'(signed'(predicted));
      if (full < -(longint'(1) <<< 31) || full >= (longint'(1) <<< 31)) begin
        reached = 1'b1;
      end
      expect_equal($sformatf("Hatch difference modulo 2^32: record %0d p_smooth (p_raw %h, p_pred %h)", i + 1,
                             record_p_raw(record), predicted), record_p_smooth(record), expected);
    end
    expect_true("Hatch difference modulo 2^32: some p_raw - p_pred lies outside 32 bits", reached);
  endtask

  task automatic clear_status();
    logic [255:0] word = cfg_now;
    word[STATUS_CLEAR_GO] = ~word[STATUS_CLEAR_GO];
    apply_config(word);
  endtask

  // ---------------------------------------------------------------------------
  // Test: test mode, every tree on scan_clk, capture cycle and shift

  localparam int TEST_PPS_OFFSET = 1500;

  int out_clk_rises = 0;
  longint scan_cycles = 0;
  longint pps_scan_cycle = -1;

  always @(posedge out_clk) begin
    out_clk_rises++;
  end

  always @(posedge scan_clk) begin
    scan_cycles++;
  end

  always @(posedge pps) begin
    if (test_mode === 1'b1 && pps_scan_cycle < 0) begin
      pps_scan_cycle = scan_cycles;
    end
  end

  // Ring bits move on the falling edge of scan_clk, which clocks the ring tree in test mode
  task automatic scan_ring_edge(logic bit_in, logic latch);
    @(negedge scan_clk);
    ring_in = bit_in;
    ring_latch = latch;
    @(posedge scan_clk);
    #1.0;
  endtask

  task automatic test_test_mode();
    logic [255:0] word;
    longint release_cycle;
    int rises;
    arm_watchdog(200000.0);

    // rst_n alone resets every domain in test mode, with no synchronizer
    repeat (2) @(posedge scan_clk);
    set_rst_n(1'b0);
    repeat (8) @(posedge scan_clk);
    @(negedge scan_clk);
    set_rst_n(1'b1);
    release_cycle = scan_cycles;

    // Core tree: out_clk divides scan_clk by two
    rises = out_clk_rises;
    repeat (40) @(posedge scan_clk);
    expect_true($sformatf("test mode: out_clk rose %0d times in 40 scan_clk cycles, 19 to 21 expected", out_clk_rises - rises),
                out_clk_rises - rises >= 19 && out_clk_rises - rises <= 21);
    expect_equal("test mode: out_valid with no record", out_valid, 0);

    // Ring tree: two edges for the synchronizer, an empty latch, then PPS at an offset. The IF
    // time base counts scan_clk edges from the reset release.
    scan_ring_edge(1'b0, 1'b0);
    scan_ring_edge(1'b0, 1'b0);
    scan_ring_edge(1'b0, 1'b1);
    word = '0;
    word[PPS_ENABLE] = 1'b1;
    word = put(word, PPS_OFFSET, 26, 64'(TEST_PPS_OFFSET));
    for (int i = 255; i >= 0; i--) begin
      scan_ring_edge(word[i], 1'b0);
    end
    scan_ring_edge(1'b0, 1'b1);
    scan_ring_edge(1'b0, 1'b0);
    expect_true($sformatf("test mode: configuration in %0d cycles, before the PPS offset", scan_cycles - release_cycle),
                scan_cycles - release_cycle < TEST_PPS_OFFSET - 50);

    // IF tree: PPS at the offset
    while (scan_cycles - release_cycle < TEST_PPS_OFFSET + 100) begin
      @(posedge scan_clk);
    end
    expect_true("test mode: pps rose on the IF tree", pps_scan_cycle >= 0);
    if (pps_scan_cycle >= 0) begin
      expect_true($sformatf("test mode: pps rose %0d cycles after the reset release, %0d to %0d expected",
                            pps_scan_cycle - release_cycle, TEST_PPS_OFFSET - 2, TEST_PPS_OFFSET + 6),
                  pps_scan_cycle - release_cycle >= TEST_PPS_OFFSET - 2
                  && pps_scan_cycle - release_cycle <= TEST_PPS_OFFSET + 6);
    end

    // Scan outputs: zeros on every scan input for more cycles than the longest chain (1,200 flops)
    // leave every scan output at 0, stitched or not. Before the first shift the scan outputs
    // show the state of the chains' last flops, which the specification does not fix (the
    // RTL ties them low, a stitched netlist does not), so they are not checked there.
    // out_valid's flop sits on a chain of a stitched netlist and is 0 after the zeros as well.
    @(negedge scan_clk);
    if_data = 8'h00;
    scan_en = 1'b1;
    repeat (1300) @(posedge scan_clk);
    for (int n = 0; n < 64; n++) begin
      @(negedge scan_clk);
      expect_equal("test mode: out_data after shifting zeros", out_data, 0);
      expect_equal("test mode: out_valid after shifting zeros", out_valid, 0);
    end
    scan_en = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog

  realtime watchdog_limit = 0.0;

  task automatic arm_watchdog(realtime limit_ns);
    watchdog_limit = limit_ns;
  endtask

  initial begin
    #1.0;
    wait (watchdog_limit > 0.0);
    while ($realtime < watchdog_limit) begin
      #(watchdog_limit - $realtime);
    end
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_limit));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Test selection

  initial begin
    #0.5;
    for (int c = 0; c < 16; c++) begin
      chan_records[c] = 0;
      chan_last_valid[c] = 1'b0;
      chan_k_low[c] = 0;
      chan_k_high[c] = 0;
      chan_m_free[c] = 1'b0;
      chan_skip[c] = 0;
      chan_restart_first[c] = 1'b0;
      chan_first_block_low[c] = 0;
      chan_first_block_high[c] = 1 << 30;
      chan_period[c] = 40000.0;
    end
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload": run_case("workload", 1'b1);
      "single": begin
        run_case("single", 1'b0);
        run_case("range", 1'b0);
        check_fit_rays();
      end
      "reset_core": test_reset_core();
      "reset_capture": test_reset_capture();
      "reset_die": test_reset_die();
      "reset_all": test_reset_all();
      "ring": test_ring();
      "channels": test_channels();
      "sums": test_sums();
      "time": test_time();
      "test_mode": test_test_mode();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

`default_nettype wire

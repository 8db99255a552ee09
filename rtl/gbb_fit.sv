// Two-ray fit unit
// Dumps of active channels wait in the dump queue in order, and two channel contexts take turns
// on one shape reader (gbb_fit_acc) and one solver (gbb_fit_solve), so one channel's solve
// overlaps the other's shape reads. A context loads the tap sums and FITST word 0, runs fit_iters
// iterations, writes FITST word 0 back and reports d1 and the reflection byte to the observable
// unit. The loader reads the tap sums twice, first for the sign of the prompt and the common
// shift and then to store each tap's 16-bit measurement in a ring that turns by one tap for every
// Jacobian row.
`default_nettype none

module gbb_fit
  import gbb_pkg::*;
(
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire [3:0]         fit_iters,
  input  wire [1:0]         fit_damp,
  input  wire               status_clear,
  input  wire               dump_pushed,
  input  wire               dump_waiting,
  input  wire [4:0]         dump_head,
  output logic              dump_pop,
  output logic              fr_req,
  output logic              fr_bank,
  output logic [7:0]        fr_addr,
  input  wire               fr_gnt,
  input  wire               fr_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [47:0]        fr_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              shape_en,
  output logic              shape_we,
  output logic [8:0]        shape_addr,
  output logic [15:0]       shape_wdata,
  input  wire [15:0]        shape_rdata,
  output logic              fitst_en,
  output logic              fitst_we,
  output logic [7:0]        fitst_addr,
  output logic [63:0]       fitst_wdata,
  input  wire [63:0]        fitst_rdata,
  input  wire               hw_req,
  input  wire               hw_target,
  input  wire [8:0]         hw_addr,
  input  wire [63:0]        hw_wdata,
  output logic              hw_gnt,
  output logic              fit_done,
  output logic [3:0]        fit_chan,
  output logic [15:0]       fit_d1,
  output logic [7:0]        fit_reflection,
  output logic [12:0]       mon_fit_window,
  output logic              busy
);

  typedef enum logic [2:0] {
    CTX_FREE,
    CTX_LOAD,
    CTX_WAIT_SUMS,
    CTX_SUMS,
    CTX_SOLVE,
    CTX_STORE
  } ctx_state_t;

  // Datapath clock gate
  logic gated_clk;
  logic gate_en;
  logic busy_q;

  gbb_icg u_icg (
    .clk(clk),
    .en(gate_en),
    .test_en(scan_en),
    .gclk(gated_clk)
  );

  // Dump queue
  logic       queue_empty;
  logic       queue_push;
  logic       queue_pop;
  logic [4:0] queue_head;

  assign queue_empty = !dump_waiting;
  assign queue_push = dump_pushed;
  assign queue_head = dump_head;
  assign dump_pop = queue_pop;

  // Contexts
  ctx_state_t         ctx_state [2];
  logic [3:0]         ctx_chan [2];
  logic [3:0]         ctx_iters [2];
  logic signed [15:0] ring_head [2];
  logic signed [15:0] ctx_a1 [2];
  logic signed [15:0] ctx_a2 [2];
  logic signed [15:0] ctx_d1 [2];
  logic signed [15:0] ctx_d2 [2];

  logic any_active;
  logic idle;
  logic host_shape;

  assign any_active = (ctx_state[0] != CTX_FREE) || (ctx_state[1] != CTX_FREE);
  assign idle = queue_empty && !any_active;
  assign gate_en = busy || busy_q;

  // Loader
  logic        load_busy;
  logic        load_ctx;
  logic        load_bank;
  logic [3:0]  load_requests;
  logic [3:0]  load_returns;
  logic        fitst_issued;
  logic [2:0]  fitst_wait;
  logic        fitst_loaded;
  logic [23:0] load_max;
  logic        load_pass;
  logic        load_neg;
  logic [3:0]  load_shift;
  logic        pass_switch;
  logic        load_start;
  logic        load_ctx_next;
  logic        load_finish;
  logic        store_any;
  logic        store_ctx;
  logic [23:0] return_i;
  logic [23:0] return_magnitude;
  logic [24:0] return_signed;
  logic signed [15:0] return_measured;

  assign load_ctx_next = (ctx_state[0] == CTX_FREE) ? 1'b0 : 1'b1;
  assign load_start = !load_busy && !queue_empty && (ctx_state[load_ctx_next] == CTX_FREE);
  assign queue_pop = load_start;
  assign pass_switch = load_busy && !load_pass && (load_returns == 4'(TAPS));
  assign load_finish = load_busy && load_pass && fitst_loaded && (load_returns == 4'(TAPS));

  assign fr_req = load_busy && (load_requests != 4'(TAPS));
  assign fr_bank = load_bank;
  assign fr_addr = {ctx_chan[load_ctx], load_requests};

  assign return_i = fr_rdata[47:24];
  assign return_magnitude = return_i[23] ? -return_i : return_i;
  assign return_signed = load_neg ? -25'($signed(return_i)) : 25'($signed(return_i));
  assign return_measured = 16'($signed(return_signed) >>> load_shift);

  // The sum saturates at limit and at -limit - 1
  function automatic logic signed [15:0] add_saturate(logic signed [15:0] x, logic signed [15:0] y,
                                                      logic signed [16:0] limit);
    logic signed [16:0] total;
    total = 17'(x) + 17'(y);
    if (total > limit)
      return limit[15:0];
    else if (total < ~limit)
      return ~limit[15:0];
    else
      return total[15:0];
  endfunction

  function automatic logic [4:0] bit_length24(logic [23:0] value);
    logic [4:0] length;
    length = '0;
    for (int b = 0; b < 24; b++) begin
      if (value[b])
        length = 5'(b + 1);
    end
    return length;
  endfunction

  logic [4:0] max_length;
  logic [3:0] iterations;

  assign max_length = bit_length24(load_max);
  assign iterations = (fit_iters > 4'd8) ? 4'd8 : fit_iters;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      load_ctx <= 1'b0;
      load_bank <= 1'b0;
      load_requests <= '0;
      load_returns <= '0;
      load_pass <= 1'b0;
      fitst_issued <= 1'b0;
      fitst_wait <= '0;
      fitst_loaded <= 1'b0;
    end else begin
      fitst_wait <= {fitst_wait[1:0], 1'b0};
      if (load_start) begin
        load_busy <= 1'b1;
        load_ctx <= load_ctx_next;
        load_bank <= queue_head[0];
        load_requests <= '0;
        load_returns <= '0;
        load_pass <= 1'b0;
        fitst_issued <= 1'b0;
        fitst_loaded <= 1'b0;
      end else if (load_busy) begin
        if (fr_req && fr_gnt)
          load_requests <= load_requests + 4'd1;
        if (fr_rvalid)
          load_returns <= load_returns + 4'd1;
        if (pass_switch) begin
          load_pass <= 1'b1;
          load_requests <= '0;
          load_returns <= '0;
        end
        if (!fitst_issued && !store_any) begin
          fitst_issued <= 1'b1;
          fitst_wait[0] <= 1'b1;
        end
        if (fitst_wait[2])
          fitst_loaded <= 1'b1;
        if (load_finish)
          load_busy <= 1'b0;
      end
    end
  end

  // Shape reader and solver
  logic               acc_last;
  logic               acc_start;
  logic               acc_pick;
  logic               acc_ready;
  logic               tap_take;
  logic               tap_ctx;
  logic signed [15:0] measured;
  logic               final_valid;
  logic               final_ctx;
  logic [2:0][4:0][39:0] acc_sums;
  logic               acc_shape_en;
  logic [8:0]         acc_shape_addr;
  logic               solve_ctx;
  logic               delta_valid;
  logic [1:0]         delta_row;
  logic               delta_relocate;
  logic signed [15:0] delta;
  logic               delays_written;
  logic               solve_done;

  // Both contexts waiting: take the one that did not run last
  always_comb begin
    if (ctx_state[0] == CTX_WAIT_SUMS && ctx_state[1] == CTX_WAIT_SUMS)
      acc_pick = !acc_last;
    else
      acc_pick = (ctx_state[1] == CTX_WAIT_SUMS);
  end

  assign acc_start = acc_ready && (ctx_state[acc_pick] == CTX_WAIT_SUMS);
  // The rows land in the order d2, a2, d1, a1, 4 cycles apart. The next pass may start once d1
  // has landed, because the shape reader takes the delays at its start and a1 only 8 cycles
  // later, after its write. The last iteration waits for a1 before the store.
  logic               update_valid;
  logic [1:0]         update_row;
  logic               update_ctx;
  logic signed [15:0] update_value;

  assign delays_written = update_valid && (update_row == 2'd1);
  assign solve_done = update_valid && (update_row == 2'd0);

  assign measured = ring_head[tap_ctx];

  gbb_fit_acc u_acc (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(acc_start),
    .start_ctx(acc_pick),
    .a1({ctx_a1[1], ctx_a1[0]}),
    .a2({ctx_a2[1], ctx_a2[0]}),
    .d1({ctx_d1[1], ctx_d1[0]}),
    .d2({ctx_d2[1], ctx_d2[0]}),
    .measured(measured),
    .tap_take(tap_take),
    .tap_ctx(tap_ctx),
    .shape_en(acc_shape_en),
    .shape_addr(acc_shape_addr),
    .shape_rdata(shape_rdata),
    .ready(acc_ready),
    .final_valid(final_valid),
    .final_ctx(final_ctx),
    .sums(acc_sums)
  );

  gbb_fit_solve u_solve (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(final_valid),
    .sums(acc_sums),
    .fit_damp(fit_damp),
    .delta_valid(delta_valid),
    .delta_row(delta_row),
    .delta_relocate(delta_relocate),
    .delta(delta)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_last <= 1'b0;
      solve_ctx <= 1'b0;
    end else begin
      if (acc_start)
        acc_last <= acc_pick;
      if (final_valid)
        solve_ctx <= final_ctx;
    end
  end

  // Store, context 0 first
  assign store_any = (ctx_state[0] == CTX_STORE) || (ctx_state[1] == CTX_STORE);
  assign store_ctx = (ctx_state[0] == CTX_STORE) ? 1'b0 : 1'b1;

  // Context states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_state[0] <= CTX_FREE;
      ctx_state[1] <= CTX_FREE;
      ctx_iters[0] <= '0;
      ctx_iters[1] <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (load_start && load_ctx_next == 1'(c))
          ctx_state[c] <= CTX_LOAD;
        if (load_finish && load_ctx == 1'(c)) begin
          ctx_iters[c] <= iterations;
          ctx_state[c] <= (iterations == 4'd0) ? CTX_STORE : CTX_WAIT_SUMS;
        end
        if (acc_start && acc_pick == 1'(c))
          ctx_state[c] <= CTX_SUMS;
        if (final_valid && final_ctx == 1'(c))
          ctx_state[c] <= CTX_SOLVE;
        if (delays_written && update_ctx == 1'(c) && ctx_iters[c] != 4'd1) begin
          ctx_iters[c] <= ctx_iters[c] - 4'd1;
          ctx_state[c] <= CTX_WAIT_SUMS;
        end
        if (solve_done && update_ctx == 1'(c) && ctx_state[c] == CTX_SOLVE)
          ctx_state[c] <= CTX_STORE;
        if (store_any && store_ctx == 1'(c))
          ctx_state[c] <= CTX_FREE;
      end
    end
  end

  // Parameter update, one row of the solve at a time. The register of the row is picked
  // and registered, the saturating sum is registered a cycle later and written back in
  // the cycle after, so that the select, the add and the write to the eight context
  // registers are three paths. The solver holds delta for 4 cycles. Each row updates
  // another register, so a row never reads the one that the row before it is still
  // writing. A relocated d2 row adds its offset to d1, which is still the iteration's own value
  // because d1 lands two rows later.
  logic               sum_valid;
  logic signed [15:0] selected;
  logic signed [15:0] current;
  logic signed [16:0] row_limit;

  always_comb begin
    case (delta_row)
      2'd0: selected = ctx_a1[solve_ctx];
      2'd1: selected = ctx_d1[solve_ctx];
      2'd2: selected = ctx_a2[solve_ctx];
      default: selected = delta_relocate ? ctx_d1[solve_ctx] : ctx_d2[solve_ctx];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      sum_valid <= delta_valid;
      update_valid <= sum_valid;
    end
  end

  // d1 is held to 14 bits. Without a signal it would otherwise wander off the taps, where its
  // columns are zero and it stays once the signal returns.
  assign row_limit = (update_row == 2'd1) ? 17'sd8191 : 17'sd32767;

  always_ff @(posedge gated_clk) begin
    if (delta_valid) begin
      current <= selected;
      update_row <= delta_row;
      update_ctx <= solve_ctx;
    end
    if (sum_valid)
      update_value <= add_saturate(current, delta, row_limit);
  end

  // Context data, on the gated clock
  always_ff @(posedge gated_clk) begin
    if (load_start)
      ctx_chan[load_ctx_next] <= queue_head[4:1];
    if (load_start)
      load_max <= '0;
    else if (load_busy && !load_pass && fr_rvalid && return_magnitude > load_max)
      load_max <= return_magnitude;
    if (load_busy && !load_pass && fr_rvalid && load_returns == 4'(PROMPT))
      load_neg <= return_i[23];
    if (pass_switch)
      load_shift <= (max_length > 5'd14) ? 4'(max_length - 5'd14) : 4'd0;
    if (load_busy && fitst_wait[2]) begin
      ctx_a1[load_ctx] <= fitst_rdata[63:48];
      ctx_a2[load_ctx] <= fitst_rdata[47:32];
      ctx_d1[load_ctx] <= fitst_rdata[31:16];
      ctx_d2[load_ctx] <= fitst_rdata[15:0];
    end
    if (update_valid) begin
      case (update_row)
        2'd0: ctx_a1[update_ctx] <= update_value;
        2'd1: ctx_d1[update_ctx] <= update_value;
        2'd2: ctx_a2[update_ctx] <= update_value;
        default: ctx_d2[update_ctx] <= update_value;
      endcase
    end
  end

  // Tap rings of measurements, loaded in tap order and turned once per row
  for (genvar c = 0; c < 2; c++) begin : g_ring
    logic signed [15:0] ring [TAPS];
    logic               ring_load;
    logic               ring_turn;

    assign ring_load = load_busy && load_pass && fr_rvalid && (load_ctx == 1'(c));
    assign ring_turn = tap_take && (tap_ctx == 1'(c));
    assign ring_head[c] = ring[0];

    always_ff @(posedge gated_clk) begin
      if (ring_load || ring_turn) begin
        for (int k = 0; k < TAPS - 1; k++)
          ring[k] <= ring[k + 1];
        ring[TAPS - 1] <= ring_load ? return_measured : ring[0];
      end
    end
  end

  // Memory ports, registered. A SHAPE write fills four entries from the aligned base, one per
  // cycle, straight from the held command, and is granted with its last entry so that the
  // command stays in place until then.
  logic [8:0]  host_shape_addr;
  logic        host_free;
  logic        shape_start;
  logic        shape_burst;
  logic [1:0]  shape_entry;

  assign busy = !idle || host_shape || shape_burst;
  assign host_free = hw_req && idle && !busy_q && !shape_burst;
  assign shape_start = host_free && !hw_target;
  assign hw_gnt = (host_free && hw_target) || (shape_burst && (shape_entry == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fitst_en <= 1'b0;
      fitst_we <= 1'b0;
      fitst_addr <= '0;
      fitst_wdata <= '0;
      host_shape <= 1'b0;
      host_shape_addr <= '0;
      shape_wdata <= '0;
      shape_burst <= 1'b0;
      shape_entry <= '0;
    end else begin
      fitst_en <= 1'b0;
      fitst_we <= 1'b0;
      host_shape <= 1'b0;
      if (store_any) begin
        fitst_en <= 1'b1;
        fitst_we <= 1'b1;
        fitst_addr <= {ctx_chan[store_ctx], 4'd0};
        fitst_wdata <= {ctx_a1[store_ctx], ctx_a2[store_ctx], ctx_d1[store_ctx], ctx_d2[store_ctx]};
      end else if (load_busy && !fitst_issued) begin
        fitst_en <= 1'b1;
        fitst_addr <= {ctx_chan[load_ctx], 4'd0};
      end else if (host_free && hw_target) begin
        fitst_en <= 1'b1;
        fitst_we <= 1'b1;
        fitst_addr <= hw_addr[7:0];
        fitst_wdata <= hw_wdata;
      end
      if (shape_start) begin
        shape_burst <= 1'b1;
        shape_entry <= '0;
      end else if (shape_burst) begin
        host_shape <= 1'b1;
        host_shape_addr <= {hw_addr[8:2], shape_entry};
        shape_wdata <= hw_wdata[16 * shape_entry +: 16];
        shape_entry <= shape_entry + 2'd1;
        if (shape_entry == 2'd3)
          shape_burst <= 1'b0;
      end
    end
  end

  // Host writes only happen while the reader is idle, so the two never meet on the port
  assign shape_en = acc_shape_en || host_shape;
  assign shape_we = host_shape;
  assign shape_addr = host_shape ? host_shape_addr : acc_shape_addr;

  // Result to the observable unit, taken from the context in its store cycle
  // The delay difference floored to 2^-4 chip always lies in -64..63, so the 8-bit saturation
  // of the record byte never acts and a sign extension is enough.
  logic signed [16:0] delay_difference;

  assign delay_difference = 17'(ctx_d2[store_ctx]) - 17'(ctx_d1[store_ctx]);
  assign fit_done = store_any;
  assign fit_chan = ctx_chan[store_ctx];
  assign fit_d1 = ctx_d1[store_ctx];
  assign fit_reflection = 8'(delay_difference >>> 10);

  // Fit window monitor
  // A window opens at each dump and closes when the fits drain, so host SHAPE
  // bursts, which also raise busy, are never measured.
  logic [12:0] since_dump;
  logic        window_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      since_dump <= '1;
      window_open <= 1'b0;
      mon_fit_window <= '0;
    end else begin
      busy_q <= busy;
      if (queue_push)
        since_dump <= 13'd1;
      else if (since_dump != '1)
        since_dump <= since_dump + 13'd1;

      if (queue_push)
        window_open <= 1'b1;
      else if (idle)
        window_open <= 1'b0;

      if (status_clear)
        mon_fit_window <= '0;
      else if (!queue_push && window_open && idle && since_dump > mon_fit_window)
        mon_fit_window <= since_dump;
    end
  end

endmodule

`default_nettype wire

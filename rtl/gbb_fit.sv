// Two-ray fit unit
// Dumps of active channels queue in order, and two channel contexts take turns on one shape
// reader (gbb_fit_acc) and one solver (gbb_fit_solve), so one channel's solve overlaps the other's
// shape reads. A context loads the tap sums and FITST word 0, runs fit_iters iterations, writes
// FITST word 0 back and reports d1 and d2 to the observable unit.
`default_nettype none

module gbb_fit
  import gbb_pkg::*;
(
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire [3:0]         fit_iters,
  input  wire [1:0]         fit_damp,
  input  wire [15:0]        ch_active,
  input  wire               status_clear,
  input  wire               dump_valid,
  input  wire [3:0]         dump_chan,
  input  wire               dump_bank,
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
  output logic [15:0]       fit_d2,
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
  logic [4:0] queue_chan_bank [16];
  logic [4:0] queue_write;
  logic [4:0] queue_read;
  logic       queue_empty;
  logic       queue_full;
  logic       queue_push;
  logic       queue_pop;
  logic [4:0] queue_head;

  assign queue_empty = (queue_write == queue_read);
  assign queue_full = (queue_write[3:0] == queue_read[3:0]) && (queue_write[4] != queue_read[4]);
  assign queue_push = dump_valid && ch_active[dump_chan] && !queue_full;
  assign queue_head = queue_chan_bank[queue_read[3:0]];

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_chan_bank[queue_write[3:0]] <= {dump_chan, dump_bank};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 5'd1;
      if (queue_pop)
        queue_read <= queue_read + 5'd1;
    end
  end

  // Contexts
  ctx_state_t         ctx_state [2];
  logic [3:0]         ctx_chan [2];
  logic [3:0]         ctx_iters [2];
  logic [TAPS*24-1:0] ctx_taps [2];
  logic               ctx_neg [2];
  logic [3:0]         ctx_shift [2];
  logic signed [15:0] ctx_a1 [2];
  logic signed [15:0] ctx_a2 [2];
  logic signed [15:0] ctx_d1 [2];
  logic signed [15:0] ctx_d2 [2];

  logic any_active;
  logic idle;

  assign any_active = (ctx_state[0] != CTX_FREE) || (ctx_state[1] != CTX_FREE);
  assign idle = queue_empty && !any_active;
  assign busy = !idle;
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
  logic        load_start;
  logic        load_ctx_next;
  logic        load_finish;
  logic        store_any;
  logic        store_ctx;
  logic [23:0] return_i;
  logic [23:0] return_magnitude;

  assign load_ctx_next = (ctx_state[0] == CTX_FREE) ? 1'b0 : 1'b1;
  assign load_start = !load_busy && !queue_empty && (ctx_state[load_ctx_next] == CTX_FREE);
  assign queue_pop = load_start;
  assign load_finish = load_busy && fitst_loaded && (load_returns == 4'(TAPS));

  assign fr_req = load_busy && (load_requests != 4'(TAPS));
  assign fr_bank = load_bank;
  assign fr_addr = {ctx_chan[load_ctx], load_requests};

  assign return_i = fr_rdata[47:24];
  assign return_magnitude = return_i[23] ? -return_i : return_i;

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
        fitst_issued <= 1'b0;
        fitst_loaded <= 1'b0;
      end else if (load_busy) begin
        if (fr_req && fr_gnt)
          load_requests <= load_requests + 4'd1;
        if (fr_rvalid)
          load_returns <= load_returns + 4'd1;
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
  logic               acc_ctx;
  logic               acc_last;
  logic               acc_start;
  logic               acc_pick;
  logic               acc_ready;
  logic [1:0]         acc_pending;
  logic               acc_done;
  logic               acc_done_ctx;
  logic [13:0][41:0]  acc_sums;
  logic               acc_shape_en;
  logic [8:0]         acc_shape_addr;
  logic               solve_busy;
  logic               solve_ctx;
  logic               solve_start;
  logic               solve_taken;
  logic               solve_done;
  logic signed [15:0] solve_a1;
  logic signed [15:0] solve_a2;
  logic signed [15:0] solve_d1;
  logic signed [15:0] solve_d2;

  // Both contexts waiting: take the one that did not run last
  always_comb begin
    if (ctx_state[0] == CTX_WAIT_SUMS && ctx_state[1] == CTX_WAIT_SUMS)
      acc_pick = !acc_last;
    else
      acc_pick = (ctx_state[1] == CTX_WAIT_SUMS);
  end

  // A pass may start over the previous one's draining rows only with the solver free, because
  // the solver must take the old sums before the new pass reaches its first accumulation.
  assign acc_start = acc_ready && (acc_pending == 2'd0 || (acc_pending == 2'd1 && !solve_busy))
                   && (ctx_state[acc_pick] == CTX_WAIT_SUMS);
  assign solve_start = !solve_busy && acc_done;

  gbb_fit_acc u_acc (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(acc_start),
    .start_ctx(acc_pick),
    .release_sums(solve_taken),
    .a1(ctx_a1[acc_ctx]),
    .a2(ctx_a2[acc_ctx]),
    .d1(ctx_d1[acc_ctx]),
    .d2(ctx_d2[acc_ctx]),
    .tap_raw(ctx_taps[acc_ctx]),
    .tap_neg(ctx_neg[acc_ctx]),
    .tap_shift(ctx_shift[acc_ctx]),
    .shape_en(acc_shape_en),
    .shape_addr(acc_shape_addr),
    .shape_rdata(shape_rdata),
    .ready(acc_ready),
    .done(acc_done),
    .done_ctx(acc_done_ctx),
    .sums(acc_sums)
  );

  gbb_fit_solve u_solve (
    .clk(gated_clk),
    .rst_n(rst_n),
    .start(solve_start),
    .sums(acc_sums),
    .fit_damp(fit_damp),
    .a1(ctx_a1[solve_ctx]),
    .a2(ctx_a2[solve_ctx]),
    .d1(ctx_d1[solve_ctx]),
    .d2(ctx_d2[solve_ctx]),
    .taken(solve_taken),
    .done(solve_done),
    .new_a1(solve_a1),
    .new_a2(solve_a2),
    .new_d1(solve_d1),
    .new_d2(solve_d2)
  );

  // Passes started and not yet taken by the solver
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_ctx <= 1'b0;
      acc_last <= 1'b0;
      acc_pending <= '0;
      solve_busy <= 1'b0;
      solve_ctx <= 1'b0;
    end else begin
      if (acc_start) begin
        acc_ctx <= acc_pick;
        acc_last <= acc_pick;
      end
      if (acc_start && !solve_taken)
        acc_pending <= acc_pending + 2'd1;
      else if (solve_taken && !acc_start)
        acc_pending <= acc_pending - 2'd1;
      if (solve_start) begin
        solve_busy <= 1'b1;
        solve_ctx <= acc_done_ctx;
      end else if (solve_done) begin
        solve_busy <= 1'b0;
      end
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
        if (solve_start && acc_done_ctx == 1'(c))
          ctx_state[c] <= CTX_SOLVE;
        if (solve_done && solve_ctx == 1'(c)) begin
          ctx_iters[c] <= ctx_iters[c] - 4'd1;
          ctx_state[c] <= (ctx_iters[c] == 4'd1) ? CTX_STORE : CTX_WAIT_SUMS;
        end
        if (store_any && store_ctx == 1'(c))
          ctx_state[c] <= CTX_FREE;
      end
    end
  end

  // Context data, on the gated clock
  always_ff @(posedge gated_clk) begin
    if (load_start)
      ctx_chan[load_ctx_next] <= queue_head[4:1];
    if (load_start)
      load_max <= '0;
    else if (load_busy && fr_rvalid && return_magnitude > load_max)
      load_max <= return_magnitude;
    if (load_busy && fr_rvalid) begin
      ctx_taps[load_ctx][load_returns*24 +: 24] <= return_i;
      if (load_returns == 4'(PROMPT))
        ctx_neg[load_ctx] <= return_i[23];
    end
    if (load_busy && fitst_wait[2]) begin
      ctx_a1[load_ctx] <= fitst_rdata[63:48];
      ctx_a2[load_ctx] <= fitst_rdata[47:32];
      ctx_d1[load_ctx] <= fitst_rdata[31:16];
      ctx_d2[load_ctx] <= fitst_rdata[15:0];
    end
    if (load_finish)
      ctx_shift[load_ctx] <= (max_length > 5'd14) ? 4'(max_length - 5'd14) : 4'd0;
    if (solve_done) begin
      ctx_a1[solve_ctx] <= solve_a1;
      ctx_a2[solve_ctx] <= solve_a2;
      ctx_d1[solve_ctx] <= solve_d1;
      ctx_d2[solve_ctx] <= solve_d2;
    end
  end

  // Memory ports, registered
  logic       host_shape;
  logic [8:0] host_shape_addr;

  assign hw_gnt = hw_req && idle && !busy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fitst_en <= 1'b0;
      fitst_we <= 1'b0;
      fitst_addr <= '0;
      fitst_wdata <= '0;
      host_shape <= 1'b0;
      host_shape_addr <= '0;
      shape_wdata <= '0;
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
      end else if (hw_gnt && hw_target) begin
        fitst_en <= 1'b1;
        fitst_we <= 1'b1;
        fitst_addr <= hw_addr[7:0];
        fitst_wdata <= hw_wdata;
      end
      if (hw_gnt && !hw_target) begin
        host_shape <= 1'b1;
        host_shape_addr <= hw_addr;
        shape_wdata <= hw_wdata[15:0];
      end
    end
  end

  // Host writes only happen while the reader is idle, so the two never meet on the port
  assign shape_en = acc_shape_en || host_shape;
  assign shape_we = host_shape;
  assign shape_addr = host_shape ? host_shape_addr : acc_shape_addr;

  // Result to the observable unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_done <= 1'b0;
      fit_chan <= '0;
      fit_d1 <= '0;
      fit_d2 <= '0;
    end else begin
      fit_done <= store_any;
      if (store_any) begin
        fit_chan <= ctx_chan[store_ctx];
        fit_d1 <= ctx_d1[store_ctx];
        fit_d2 <= ctx_d2[store_ctx];
      end
    end
  end

  // Fit window monitor
  logic [12:0] since_dump;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      since_dump <= '1;
      mon_fit_window <= '0;
    end else begin
      busy_q <= busy;
      if (queue_push)
        since_dump <= 13'd1;
      else if (since_dump != '1)
        since_dump <= since_dump + 13'd1;
      if (status_clear)
        mon_fit_window <= '0;
      else if (busy_q && idle && since_dump > mon_fit_window)
        mon_fit_window <= since_dump;
    end
  end

endmodule

`default_nettype wire

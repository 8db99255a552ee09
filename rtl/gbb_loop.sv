// Tracking loops, DLL, PLL and FLL at each dump
//
// Dumps of active channels wait in the dump queue and are served one at a time.
// For each we read the prompt, early and late sums from the completed bank and CTX
// words 4 and 5, form the discriminators with one shared Booth multiplier, run the
// filters through one shifter, and write CTX words 3, 4 and 5. A dump takes about
// 80 cycles on a quiet CTX port and under 140 with heavy engine traffic, well inside
// the 256 that keep the new rates ahead of the next slot.
`default_nettype none

module gbb_loop #(
  parameter int TAPS = gbb_pkg::TAPS
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [4:0]  pll_k1,
  input  logic [4:0]  pll_k2,
  input  logic [4:0]  fll_k,
  input  logic [4:0]  dll_k1,
  input  logic [4:0]  dll_k2,
  input  logic [15:0] ch_active,

  input  logic        dump_waiting,
  input  logic [4:0]  dump_head,
  output logic        dump_pop,

  output logic        lr_req,
  output logic        lr_bank,
  output logic [7:0]  lr_addr,
  input  logic        lr_gnt,
  input  logic        lr_rvalid,
  input  logic [47:0] lr_rdata,

  output logic        lp_req,
  output logic        lp_we,
  output logic [7:0]  lp_addr,
  output logic [63:0] lp_wdata,
  input  logic        lp_gnt,
  input  logic        lp_rvalid,
  input  logic [63:0] lp_rdata,

  output logic        busy
);

  localparam int PROMPT_TAP = (TAPS - 1) / 2;
  localparam int SPACING = (TAPS - 1) >> 2;
  localparam logic [3:0] TAP_C = 4'(PROMPT_TAP);
  localparam logic [3:0] TAP_E = 4'(PROMPT_TAP - SPACING);
  localparam logic [3:0] TAP_L = 4'(PROMPT_TAP + SPACING);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    PREPARE,
    DIFFERENCE,
    PRODUCTS,
    SIGN,
    FILTER,
    WRITE
  } state_t;

  state_t state;

  // Dump queue
  logic        queue_pop;
  logic [4:0]  queue_head;

  // Current dump
  logic [3:0]  chan;
  logic [1:0]  sum_requests;
  logic [1:0]  sum_responses;
  logic        ctx_requests;
  logic [1:0]  ctx_responses;
  logic [1:0]  write_word;

  // Operands
  logic signed [23:0] i_c;
  logic signed [23:0] q_c;
  logic               valid;
  logic signed [23:0] ip;
  logic signed [23:0] qp;
  logic [31:0]        freq_int;
  logic [31:0]        code_base;

  // Discriminators and filter results
  logic signed [25:0] early_power;
  logic signed [25:0] late_power;
  logic signed [24:0] ep;
  logic signed [25:0] ed;
  logic signed [49:0] ef;
  logic [31:0]        carr_freq;
  logic [31:0]        code_rate;

  // Product sequence
  logic [1:0]         product;
  logic               mac_start;
  logic               mac_clear;
  logic               mac_subtract;
  logic signed [23:0] mac_a;
  logic signed [23:0] mac_b;
  logic               mac_done;
  logic signed [49:0] mac_acc;

  // Filter steps
  logic [2:0]         filter_step;
  logic signed [49:0] shift_in;
  logic [4:0]         shift_k;
  logic [31:0]        shift_out;
  logic [31:0]        term;
  logic [31:0]        freq_sum;
  logic [31:0]        code_difference;

  // Dump queue
  assign queue_pop = (state == IDLE) & dump_waiting;
  assign queue_head = dump_head;
  assign dump_pop = queue_pop;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      chan <= 4'd0;
      lr_req <= 1'b0;
      lr_bank <= 1'b0;
      lr_addr <= 8'd0;
      lp_req <= 1'b0;
      lp_we <= 1'b0;
      lp_addr <= 8'd0;
      sum_requests <= 2'd0;
      sum_responses <= 2'd0;
      ctx_requests <= 1'b0;
      ctx_responses <= 2'd0;
      write_word <= 2'd0;
      product <= 2'd0;
      filter_step <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (queue_pop) begin
            chan <= queue_head[4:1];
            lr_bank <= queue_head[0];
            lr_addr <= {queue_head[4:1], TAP_C};
            lp_addr <= {queue_head[4:1], 4'd4};
            sum_requests <= 2'd0;
            sum_responses <= 2'd0;
            ctx_requests <= 1'b0;
            ctx_responses <= 2'd0;

            // A channel disabled since its dump was queued is dropped here, because
            // the host may already be rewriting its context.
            if (ch_active[queue_head[4:1]]) begin
              lr_req <= 1'b1;
              lp_req <= 1'b1;
              lp_we <= 1'b0;
              state <= FETCH;
            end
          end
        end

        FETCH: begin
          if (lr_req & lr_gnt) begin
            sum_requests <= sum_requests + 2'd1;
            if (sum_requests == 2'd0) begin
              lr_addr <= {chan, TAP_E};
            end else if (sum_requests == 2'd1) begin
              lr_addr <= {chan, TAP_L};
            end else begin
              lr_req <= 1'b0;
            end
          end

          if (lp_req & lp_gnt) begin
            ctx_requests <= 1'b1;
            lp_addr <= {chan, 4'd5};
            if (ctx_requests) begin
              lp_req <= 1'b0;
            end
          end

          if (lr_rvalid) begin
            sum_responses <= sum_responses + 2'd1;
          end
          if (lp_rvalid) begin
            ctx_responses <= ctx_responses + 2'd1;
          end
          if (sum_responses == 2'd3 && ctx_responses == 2'd2) begin
            state <= PREPARE;
          end
        end

        PREPARE: begin
          state <= DIFFERENCE;
        end

        DIFFERENCE: begin
          product <= 2'd0;
          state <= valid ? PRODUCTS : SIGN;
        end

        PRODUCTS: begin
          if (mac_done) begin
            product <= product + 2'd1;
            if (product == 2'd3) begin
              state <= SIGN;
            end
          end
        end

        SIGN: begin
          filter_step <= 3'd0;
          state <= FILTER;
        end

        FILTER: begin
          filter_step <= filter_step + 3'd1;
          if (filter_step == 3'd5) begin
            lp_req <= 1'b1;
            lp_we <= 1'b1;
            lp_addr <= {chan, 4'd3};
            write_word <= 2'd0;
            state <= WRITE;
          end
        end

        WRITE: begin
          if (lp_gnt) begin
            write_word <= write_word + 2'd1;
            lp_addr <= lp_addr + 8'd1;
            if (write_word == 2'd2) begin
              lp_req <= 1'b0;
              lp_we <= 1'b0;
              state <= IDLE;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Operand capture and filter results
  // The early and late sums are needed only as |I| + |Q|, so those are formed as the
  // words arrive and the sums themselves are not kept. Each magnitude is the inverted
  // word plus its sign bit, and the two sign bits join the sum of the inverted words,
  // so that one carry chain follows the read data instead of three.
  logic [23:0] invert_i;
  logic [23:0] invert_q;
  logic [25:0] power_in;

  assign invert_i = lr_rdata[47:24] ^ {24{lr_rdata[47]}};
  assign invert_q = lr_rdata[23:0] ^ {24{lr_rdata[23]}};
  assign power_in = 26'(invert_i) + 26'(invert_q) + 26'(lr_rdata[47]) + 26'(lr_rdata[23]);

  always_ff @(posedge clk) begin
    if (state == FETCH && lr_rvalid) begin
      case (sum_responses)
        2'd0: begin
          i_c <= lr_rdata[47:24];
          q_c <= lr_rdata[23:0];
        end
        2'd1: early_power <= power_in;
        default: late_power <= power_in;
      endcase
    end

    if (state == FETCH && lp_rvalid) begin
      if (ctx_responses == 2'd0) begin
        code_base <= lp_rdata[63:32];
        freq_int <= lp_rdata[31:0];
      end else begin
        valid <= lp_rdata[63];
        ip <= lp_rdata[47:24];
        qp <= lp_rdata[23:0];
      end
    end

    // Filter results, freq_int and code_base are updated in place
    if (state == FILTER) begin
      term <= (shift_k == 5'd0) ? 32'd0 : shift_out;
      case (filter_step)
        3'd1: freq_int <= freq_sum;
        3'd2: freq_int <= freq_sum;
        3'd3: carr_freq <= freq_sum;
        3'd4: code_base <= code_difference;
        3'd5: code_rate <= code_difference;
        default: ;
      endcase
    end
  end

  // Phase and delay discriminators
  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      ep <= i_c[23] ? -25'(q_c) : 25'(q_c);
    end

    if (state == DIFFERENCE) begin
      ed <= early_power - late_power;
    end
  end

  // Products in the order ip*I_c, qp*Q_c, then the cross product ip*Q_c - qp*I_c with
  // both signs turned when the dot product is negative. The accumulator then holds ef
  // at the end, with no 50-bit negate behind it.
  logic dot_negative;

  always_ff @(posedge clk) begin
    if (state == PRODUCTS && mac_done && product == 2'd1)
      dot_negative <= mac_acc[49];
  end

  assign mac_start = ((state == DIFFERENCE) & valid) | ((state == PRODUCTS) & mac_done & (product != 2'd3));
  assign mac_clear = (state == DIFFERENCE) | (product == 2'd1);
  assign mac_subtract = (product == 2'd1) ? mac_acc[49] : (product == 2'd2) & !dot_negative;
  assign mac_a = (state == DIFFERENCE || product == 2'd1) ? ip : qp;
  assign mac_b = (state == DIFFERENCE || product == 2'd2) ? i_c : q_c;

  gbb_loop_mac u_mac (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (mac_start),
    .clear        (mac_clear),
    .subtract     (mac_subtract),
    .multiplicand (mac_a),
    .multiplier   (mac_b),
    .done         (mac_done),
    .acc          (mac_acc)
  );

  always_ff @(posedge clk) begin
    if (state == DIFFERENCE && !valid) begin
      ef <= 50'd0;
    end else if (state == SIGN && valid) begin
      ef <= mac_acc;
    end
  end

  // Loop filters
  always_comb begin
    case (filter_step)
      3'd0: begin
        shift_in = 50'(ep);
        shift_k = pll_k2;
      end
      3'd1: begin
        shift_in = ef;
        shift_k = fll_k;
      end
      3'd2: begin
        shift_in = 50'(ep);
        shift_k = pll_k1;
      end
      3'd3: begin
        shift_in = 50'(ed);
        shift_k = dll_k2;
      end
      default: begin
        shift_in = 50'(ed);
        shift_k = dll_k1;
      end
    endcase
  end

  assign shift_out = 32'(shift_in >>> shift_k);
  assign freq_sum = freq_int + term;
  assign code_difference = code_base - term;

  // Context write data
  always_comb begin
    case (write_word)
      2'd0: lp_wdata = {code_rate, carr_freq};
      2'd1: lp_wdata = {code_base, freq_int};
      default: lp_wdata = {1'b1, 15'd0, i_c, q_c};
    endcase
  end

  assign busy = (state != IDLE) | dump_waiting;

endmodule

`default_nettype wire

// Coherent sum banks SUM0 and SUM1
//
// Flush words from the engine pass through a short queue and then a spare and a head
// register, and are added into SUM[bank] at {chan, tap} by a read-modify-write, or
// written as they are when first is set. Whether the head issues is decided one cycle
// ahead from registered state, so the issue logic never sees the queue read mux. A word
// reads its bank in the cycle it issues and writes it four cycles later, and the loop
// and fit read the completed bank through the cycles that the flush leaves free.
`default_nettype none

module gbb_sum
  import gbb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fl_valid,
  input  logic [3:0]  fl_chan,
  input  logic [3:0]  fl_tap,
  input  logic        fl_bank,
  input  logic        fl_first,
  input  logic        fl_epoch,
  input  logic        fl_last,
  input  logic [23:0] fl_i,
  input  logic [23:0] fl_q,

  output logic        dump_valid,
  output logic [3:0]  dump_chan,
  output logic        dump_bank,

  input  logic        lr_req,
  input  logic        lr_bank,
  input  logic [7:0]  lr_addr,
  output logic        lr_gnt,
  output logic        lr_rvalid,
  output logic [47:0] lr_rdata,

  input  logic        fr_req,
  input  logic        fr_bank,
  input  logic [7:0]  fr_addr,
  output logic        fr_gnt,
  output logic        fr_rvalid,
  output logic [47:0] fr_rdata,

  output logic        sum0_en,
  output logic        sum0_we,
  output logic [7:0]  sum0_addr,
  output logic [47:0] sum0_wdata,
  input  logic [47:0] sum0_rdata,

  output logic        sum1_en,
  output logic        sum1_we,
  output logic [7:0]  sum1_addr,
  output logic [47:0] sum1_wdata,
  input  logic [47:0] sum1_rdata,

  output logic        busy
);

  // Queue depth, a power of two above TAPS (8 at TAPS 7, 16 at TAPS 9 and 11)
  localparam int POINTER_BITS = $clog2(TAPS + 1);
  localparam int DEPTH = 1 << POINTER_BITS;

  typedef struct packed {
    logic        dump;
    logic        first;
    logic        bank;
    logic [7:0]  addr;
    logic [47:0] data;
  } flush_word_t;

  // The last stage needs only the write address and the high halves of the data
  typedef struct packed {
    logic        dump;
    logic        bank;
    logic [7:0]  addr;
    logic [11:0] high_i;
    logic [11:0] high_q;
  } write_word_t;

  flush_word_t incoming;
  flush_word_t queue [DEPTH];
  logic [POINTER_BITS-1:0] write_ptr;
  logic [POINTER_BITS-1:0] read_ptr;
  logic [POINTER_BITS:0]   count;
  logic        pop;

  flush_word_t head;
  flush_word_t spare;
  logic        head_valid;
  logic        spare_valid;
  logic        head_load;
  logic        spare_load;

  logic        issue;
  logic [1:0]  flush_read;
  logic [1:0]  flush_write;

  flush_word_t stage1;
  flush_word_t stage2;
  flush_word_t stage3;
  write_word_t stage4;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;
  logic        stage4_valid;

  logic        next_valid;
  logic        next_reads;
  logic        next_bank;
  logic        spare_conflict;
  logic        head_conflict;
  logic        next_conflict;
  logic        next_issue;

  logic [47:0] old_sum;
  logic [12:0] low_i;
  logic [12:0] low_q;
  logic [11:0] old_high_i;
  logic [11:0] old_high_q;
  logic [11:0] high_i;
  logic [11:0] high_q;
  logic [47:0] new_sum;

  logic [1:0]  flush_uses;
  logic [1:0]  loop_read;
  logic [1:0]  fit_read;

  logic [2:0]  lr_pipe;
  logic [2:0]  lr_bank_pipe;
  logic [2:0]  fr_pipe;
  logic [2:0]  fr_bank_pipe;

  // Flush queue
  assign incoming.dump = fl_epoch & fl_last;
  assign incoming.first = fl_first;
  assign incoming.bank = fl_bank;
  assign incoming.addr = {fl_chan, fl_tap};
  assign incoming.data = {fl_i, fl_q};

  always_ff @(posedge clk) begin
    if (fl_valid) begin
      queue[write_ptr] <= incoming;
    end
  end

  assign pop = spare_load & (count != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (fl_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(fl_valid) - (POINTER_BITS + 1)'(pop);
    end
  end

  // The engine pushes without back-pressure. A 256-cycle slot carries at most two
  // flushes of TAPS words and the queue drains at least one word every two cycles,
  // so two back-to-back flushes peak near TAPS + 1 entries, head and spare included.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (gbb_pkg::functional_checks && fl_valid && count == (POINTER_BITS + 1)'(DEPTH)) begin
      $error("gbb_sum: flush queue overflow");
    end
  end
`endif

  // Head and spare registers
  // The spare refills from the queue whenever it moves into the head or is empty,
  // so the queue read mux only ever feeds the spare.
  assign head_load = issue | ~head_valid;
  assign spare_load = head_load | ~spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid;
      end
      if (spare_load) begin
        spare_valid <= (count != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= spare;
    end
    if (spare_load) begin
      spare <= queue[read_ptr];
    end
  end

  // Issue decision for the next cycle
  // A read may not share the cycle with the write of the word issued four cycles
  // earlier, and it must not overtake the write of the same address still in flight.
  // Both candidates for the next head are checked against the stages as they will
  // stand then, and the registered result is all that issue sees.
  assign spare_conflict = (issue & (head.bank == spare.bank) & (head.addr == spare.addr))
                        | (stage1_valid & (stage1.bank == spare.bank) & (stage1.addr == spare.addr))
                        | (stage2_valid & (stage2.bank == spare.bank) & (stage2.addr == spare.addr))
                        | (stage3_valid & (stage3.bank == spare.bank));
  assign head_conflict = (stage1_valid & (stage1.bank == head.bank) & (stage1.addr == head.addr))
                       | (stage2_valid & (stage2.bank == head.bank) & (stage2.addr == head.addr))
                       | (stage3_valid & (stage3.bank == head.bank));

  assign next_valid = head_load ? spare_valid : head_valid;
  assign next_reads = head_load ? ~spare.first : ~head.first;
  assign next_bank = head_load ? spare.bank : head.bank;
  assign next_conflict = head_load ? spare_conflict : head_conflict;
  assign next_issue = next_valid & ~(next_reads & next_conflict);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
      flush_read <= 2'b00;
      flush_write <= 2'b00;
    end else begin
      issue <= next_issue;
      flush_read[0] <= next_issue & next_reads & ~next_bank;
      flush_read[1] <= next_issue & next_reads & next_bank;
      flush_write[0] <= stage3_valid & ~stage3.bank;
      flush_write[1] <= stage3_valid & stage3.bank;
    end
  end

  // Read-modify-write stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1 <= head;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= {stage3.dump, stage3.bank, stage3.addr, stage3.data[47:36], stage3.data[23:12]};
  end

  // Add or overwrite
  // The old sum arrives late from the station register, so each 24-bit add is split
  // over two cycles. The low 12 bits and their carry are registered first. A first
  // word adds to zero, which writes it as it is.
  assign old_sum = stage3.first ? 48'd0 : (stage3.bank ? sum1_rdata : sum0_rdata);

  always_ff @(posedge clk) begin
    low_i <= {1'b0, stage3.data[35:24]} + {1'b0, old_sum[35:24]};
    low_q <= {1'b0, stage3.data[11:0]} + {1'b0, old_sum[11:0]};
    old_high_i <= old_sum[47:36];
    old_high_q <= old_sum[23:12];
  end

  assign high_i = stage4.high_i + old_high_i + {11'd0, low_i[12]};
  assign high_q = stage4.high_q + old_high_q + {11'd0, low_q[12]};
  assign new_sum = {high_i, low_i[11:0], high_q, low_q[11:0]};

  // Port owners per memory
  assign flush_uses = flush_write | flush_read;

  assign lr_gnt = lr_req & ~flush_uses[lr_bank];
  assign loop_read[0] = lr_gnt & ~lr_bank;
  assign loop_read[1] = lr_gnt & lr_bank;

  assign fr_gnt = fr_req & ~flush_uses[fr_bank] & ~loop_read[fr_bank];
  assign fit_read[0] = fr_gnt & ~fr_bank;
  assign fit_read[1] = fr_gnt & fr_bank;

  // SUM0 port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum0_en <= 1'b0;
      sum0_we <= 1'b0;
      sum0_addr <= 8'd0;
    end else begin
      sum0_en <= flush_uses[0] | loop_read[0] | fit_read[0];
      sum0_we <= flush_write[0];
      if (flush_write[0]) begin
        sum0_addr <= stage4.addr;
      end else if (flush_read[0]) begin
        sum0_addr <= head.addr;
      end else if (loop_read[0]) begin
        sum0_addr <= lr_addr;
      end else if (fit_read[0]) begin
        sum0_addr <= fr_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_write[0]) begin
      sum0_wdata <= new_sum;
    end
  end

  // SUM1 port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum1_en <= 1'b0;
      sum1_we <= 1'b0;
      sum1_addr <= 8'd0;
    end else begin
      sum1_en <= flush_uses[1] | loop_read[1] | fit_read[1];
      sum1_we <= flush_write[1];
      if (flush_write[1]) begin
        sum1_addr <= stage4.addr;
      end else if (flush_read[1]) begin
        sum1_addr <= head.addr;
      end else if (loop_read[1]) begin
        sum1_addr <= lr_addr;
      end else if (fit_read[1]) begin
        sum1_addr <= fr_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_write[1]) begin
      sum1_wdata <= new_sum;
    end
  end

  // Dump event
  // Raised with the write of the last epoch word, so a read granted from the next
  // cycle on reaches the macro after that write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_chan <= 4'd0;
      dump_bank <= 1'b0;
    end else begin
      dump_valid <= stage4_valid & stage4.dump;
      if (stage4_valid & stage4.dump) begin
        dump_chan <= stage4.addr[7:4];
        dump_bank <= stage4.bank;
      end
    end
  end

  // Read return to loop and fit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lr_pipe <= 3'b000;
      lr_bank_pipe <= 3'b000;
      fr_pipe <= 3'b000;
      fr_bank_pipe <= 3'b000;
    end else begin
      lr_pipe <= {lr_pipe[1:0], lr_gnt};
      lr_bank_pipe <= {lr_bank_pipe[1:0], lr_bank};
      fr_pipe <= {fr_pipe[1:0], fr_gnt};
      fr_bank_pipe <= {fr_bank_pipe[1:0], fr_bank};
    end
  end

  assign lr_rvalid = lr_pipe[2];
  assign lr_rdata = lr_bank_pipe[2] ? sum1_rdata : sum0_rdata;
  assign fr_rvalid = fr_pipe[2];
  assign fr_rdata = fr_bank_pipe[2] ? sum1_rdata : sum0_rdata;

  assign busy = (count != '0) | spare_valid | head_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid;

endmodule

`default_nettype wire

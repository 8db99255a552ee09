// Coherent sum banks SUM0 and SUM1
//
// Flush words from the engine wait in a 16-word queue and are added into SUM[bank]
// at {chan, tap} by a read-modify-write, or written as they are when first is set.
// A word reads its bank in the cycle it leaves the queue and writes it three cycles
// later, so the single port carries at most one read and one write per word. The
// loop and fit read the completed bank through the cycles that the flush leaves free.
`default_nettype none

module gbb_sum (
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

  localparam int DEPTH = 16;

  typedef struct packed {
    logic        dump;
    logic        first;
    logic        bank;
    logic [7:0]  addr;
    logic [47:0] data;
  } flush_word_t;

  flush_word_t queue [DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  count;

  flush_word_t head;
  logic        head_valid;
  logic        head_reads;
  logic        hazard;
  logic        port_taken;
  logic        issue;

  flush_word_t stage1;
  flush_word_t stage2;
  flush_word_t stage3;
  logic        stage1_valid;
  logic        stage2_valid;
  logic        stage3_valid;

  logic [47:0] old_sum;
  logic [23:0] new_i;
  logic [23:0] new_q;
  logic [47:0] new_sum;

  logic [1:0]  flush_read;
  logic [1:0]  flush_write;
  logic [1:0]  flush_uses;
  logic [1:0]  loop_read;
  logic [1:0]  fit_read;

  logic [2:0]  lr_pipe;
  logic [2:0]  lr_bank_pipe;
  logic [2:0]  fr_pipe;
  logic [2:0]  fr_bank_pipe;

  // Flush queue
  always_ff @(posedge clk) begin
    if (fl_valid) begin
      queue[write_ptr] <= '{dump: fl_epoch & fl_last,
                            first: fl_first,
                            bank: fl_bank,
                            addr: {fl_chan, fl_tap},
                            data: {fl_i, fl_q}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      count <= 5'd0;
    end else begin
      if (fl_valid) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (issue) begin
        read_ptr <= read_ptr + 4'd1;
      end
      count <= count + {4'd0, fl_valid} - {4'd0, issue};
    end
  end

  // The engine pushes without back-pressure. A 256-cycle slot carries at most two
  // flushes of TAPS words, and the queue drains at least one word every two cycles,
  // so two back-to-back flushes of 11 words peak near 12 entries.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (fl_valid && count == 5'(DEPTH)) begin
      $error("gbb_sum: flush queue overflow");
    end
  end
`endif

  // Issue from the queue head
  assign head = queue[read_ptr];
  assign head_valid = (count != 5'd0);
  assign head_reads = ~head.first;

  // A read may not share the cycle with the write of the word issued three cycles
  // earlier, and it must not overtake the write of the same address still in flight.
  assign port_taken = stage3_valid & (stage3.bank == head.bank);
  assign hazard = (stage1_valid & (stage1.bank == head.bank) & (stage1.addr == head.addr))
                | (stage2_valid & (stage2.bank == head.bank) & (stage2.addr == head.addr));
  assign issue = head_valid & ~(head_reads & (port_taken | hazard));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1 <= head;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Add or overwrite
  assign old_sum = stage3.bank ? sum1_rdata : sum0_rdata;
  assign new_i = stage3.data[47:24] + old_sum[47:24];
  assign new_q = stage3.data[23:0] + old_sum[23:0];
  assign new_sum = stage3.first ? stage3.data : {new_i, new_q};

  // Port owners per memory
  assign flush_write[0] = stage3_valid & ~stage3.bank;
  assign flush_write[1] = stage3_valid & stage3.bank;
  assign flush_read[0] = issue & head_reads & ~head.bank;
  assign flush_read[1] = issue & head_reads & head.bank;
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
        sum0_addr <= stage3.addr;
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
        sum1_addr <= stage3.addr;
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
      dump_valid <= stage3_valid & stage3.dump;
      if (stage3_valid & stage3.dump) begin
        dump_chan <= stage3.addr[7:4];
        dump_bank <= stage3.bank;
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

  assign busy = head_valid | stage1_valid | stage2_valid | stage3_valid;

endmodule

`default_nettype wire

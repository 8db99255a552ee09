// Output FIFO and byte port
// Record words from the observable unit go into OFIFO, and a one-word prefetch register feeds the
// byte serializer. out_clk is a toggle flop, and out_data and out_valid are launched only on the
// core edge at which out_clk falls. A record starts once all 6 of its words are in the FIFO, and
// records follow each other without a gap.
`default_nettype none

module gbb_out (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         status_clear,
  input  wire         rec_wr,
  input  wire  [31:0] rec_data,
  output logic        rec_room,
  output logic        ofifo_wen,
  output logic [7:0]  ofifo_waddr,
  output logic [31:0] ofifo_wdata,
  output logic        ofifo_ren,
  output logic [7:0]  ofifo_raddr,
  input  wire  [31:0] ofifo_rdata,
  input  wire         dump_valid,
  output logic        out_clk,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic [12:0] mon_record_window,
  output logic        busy
);

  // FIFO pointers, one wrap bit above the address
  logic [8:0] write_ptr;
  logic [8:0] read_ptr;
  logic [8:0] consumed_ptr;
  logic [8:0] stored;
  logic [8:0] unconsumed;

  assign stored = write_ptr - read_ptr;
  assign unconsumed = write_ptr - consumed_ptr;
  assign rec_room = (stored <= 9'd250);

  // Write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      ofifo_wen <= 1'b0;
      ofifo_waddr <= '0;
      ofifo_wdata <= '0;
    end else begin
      ofifo_wen <= rec_wr;
      if (rec_wr) begin
        ofifo_waddr <= write_ptr[7:0];
        ofifo_wdata <= rec_data;
        write_ptr <= write_ptr + 9'd1;
      end
    end
  end

  // Prefetch register
  // One word is enough, because a word lasts 8 cycles on the port and the next one is
  // read back 4 cycles after the register frees.
  logic [31:0] hold;
  logic        hold_valid;
  logic [2:1]  read_wait;
  logic        issue;
  logic        take;

  // ofifo_ren is the first stage of the read delay
  assign issue = (stored != 9'd0) && !hold_valid && !ofifo_ren && (read_wait == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
      ofifo_ren <= 1'b0;
      ofifo_raddr <= '0;
      read_wait <= '0;
      hold_valid <= 1'b0;
    end else begin
      ofifo_ren <= issue;
      read_wait <= {read_wait[1], ofifo_ren};
      if (issue) begin
        ofifo_raddr <= read_ptr[7:0];
        read_ptr <= read_ptr + 9'd1;
      end
      if (read_wait[2])
        hold_valid <= 1'b1;
      else if (take)
        hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_wait[2])
      hold <= ofifo_rdata;
  end

  // Serializer
  logic        launch;
  logic [4:0]  byte_count;
  logic [31:0] word;
  logic        record_ready;
  logic        record_end;

  assign launch = out_clk;

  // record_ready is registered a cycle early to shorten the path into the output flops. It can
  // only miss a record that arrived in the last cycle, because words are taken only at a launch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      record_ready <= 1'b0;
    else
      record_ready <= (unconsumed >= 9'd6) && hold_valid;
  end

  // out_valid is high exactly while a record is on the port
  assign record_end = !out_valid || (byte_count == 5'd23);
  assign take = launch && (record_end ? record_ready : (byte_count[1:0] == 2'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_clk <= 1'b0;
      out_data <= '0;
      out_valid <= 1'b0;
      byte_count <= '0;
      word <= '0;
      consumed_ptr <= '0;
    end else begin
      out_clk <= !out_clk;
      if (take) begin
        word <= hold;
        consumed_ptr <= consumed_ptr + 9'd1;
      end
      if (launch) begin
        if (record_end && !record_ready) begin
          out_valid <= 1'b0;
          out_data <= '0;
        end else begin
          out_valid <= 1'b1;
          byte_count <= record_end ? 5'd0 : byte_count + 5'd1;
          if (take)
            out_data <= hold[31:24];
          else
            out_data <= word[{2'd2 - byte_count[1:0], 3'b000} +: 8];
        end
      end
    end
  end

  assign busy = (write_ptr != consumed_ptr) || out_valid;

  // Record window monitor
  logic [12:0] since_dump;
  logic        dump_seen;
  logic [12:0] window;
  logic        going_idle;

  // The last byte went on the port two cycles before the idle decision
  assign window = (since_dump == '1) ? since_dump : since_dump - 13'd1;
  assign going_idle = launch && out_valid && (byte_count == 5'd23) && !record_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_dump <= '1;
      dump_seen <= 1'b0;
      mon_record_window <= '0;
    end else begin
      if (dump_valid) begin
        since_dump <= 13'd1;
        dump_seen <= 1'b1;
      end else if (since_dump != '1) begin
        since_dump <= since_dump + 13'd1;
      end
      if (status_clear)
        mon_record_window <= '0;
      else if (going_idle && dump_seen && !dump_valid && window > mon_record_window)
        mon_record_window <= window;
    end
  end

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  // The check starts one edge after reset, so that $changed never compares with a value
  // sampled before reset from a clock that was stopped during it
  logic assert_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      assert_armed <= 1'b0;
    else
      assert_armed <= 1'b1;
  end

  // The output ports carry a multicycle exception that relies on this
  property launch_on_falling_out_clk;
    @(posedge clk) disable iff (!rst_n || !assert_armed || !gbb_pkg::functional_checks)
      $changed({out_valid, out_data}) |-> $fell(out_clk);
  endproperty

  a_launch_on_falling_out_clk: assert property (launch_on_falling_out_clk)
    else $error("out_data or out_valid changed away from a falling out_clk");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule

`default_nettype wire

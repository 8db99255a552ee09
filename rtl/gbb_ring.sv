// Configuration ring, ring clock side
//
// The 256-bit shift register moves one bit per ring_clk edge with ring_latch low. A latch
// after exactly 256 shifts copies the word to the shadow and flips the latch toggle, a latch
// with no shift is a status read, and any other count is a framing error. Every latch also
// asks the core for a status snapshot, and we merge it into the shift register a few shifts
// later, while only the reserved top bits have left on ring_out.
`default_nettype none

module gbb_ring (
  input  wire          clk,
  input  wire          rst_n,

  input  wire          ring_in,
  input  wire          ring_latch,
  output wire          ring_out,

  output logic [203:0] shadow,
  output logic         latch_toggle,

  output logic         status_request,
  input  wire          status_ack,
  input  wire  [195:0] status_word
);

  // The acknowledge needs about three ring edges to come back at 10 MHz, so merging
  // at the ninth shift leaves margin and still lies inside the 52 reserved bits.
  localparam logic [8:0] MERGE_SHIFT = 9'd8;

  logic [255:0] shift;
  logic [8:0]   bit_count;
  logic [7:0]   framing_count;
  logic         ack_sync;

  assign ring_out = shift[255];

  // Snapshot handshake
  gbb_sync u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ack),
    .q(ack_sync)
  );

  wire snapshot_ready = ack_sync == status_request;

  // Every latch asks for a new snapshot, even before the last acknowledge has come back
  // through a stopped ring clock. The core answers within about 40 ns, far inside one ring
  // period, so the toggles never overtake each other.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (ring_latch) begin
      status_request <= ~status_request;
    end
  end

  // The core sends every status field except framing_count, which we insert here
  wire [203:0] status_full = {status_word[195:125], framing_count, status_word[124:0]};

  // Shift, latch and framing check
  // The bit count saturates so that a very long shift can never look like 256.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 256'd0;
      bit_count <= 9'd0;
      framing_count <= 8'd0;
      shadow <= 204'd0;
      latch_toggle <= 1'b0;
    end else if (ring_latch) begin
      if (bit_count == 9'd256) begin
        shadow <= shift[203:0];
        latch_toggle <= ~latch_toggle;
      end else if (bit_count != 9'd0 && framing_count != 8'hff) begin
        framing_count <= framing_count + 8'd1;
      end
      shift <= 256'd0;
      bit_count <= 9'd0;
    end else begin
      if (bit_count == MERGE_SHIFT && snapshot_ready) begin
        shift <= {43'd0, status_full, shift[7:0], ring_in};
      end else begin
        shift <= {shift[254:0], ring_in};
      end
      if (bit_count != 9'h1ff) begin
        bit_count <= bit_count + 9'd1;
      end
    end
  end

endmodule

`default_nettype wire

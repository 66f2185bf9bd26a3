// D2D receive: response buffer, acknowledges and receive credits
//
// DATA flits are written into an eight-entry buffer at the end of their arrival
// cycle and leave from its head when mesh_egress pops them. WB_ACK flits become a
// registered pulse, and FLUSH_ACK flits mark their die until all eight have
// answered. The eight credits are handed out once the sweep is done, and each
// flit's credit goes back when it is popped or, for any other flit, in the next
// cycle. Until flush_done every DATA and WB_ACK flit is discarded.
module d2d_rx
  import aphidel_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         sweep_done,
  output logic         flush_done,

  input  logic         d2d_rx_valid,
  input  logic [269:0] d2d_rx_flit,
  output logic         d2d_rx_credit,

  output logic         data_valid,
  output logic [5:0]   data_entry,
  output logic         data_beat,
  output logic [1:0]   data_status,
  output logic [255:0] data_payload,
  input  logic         data_pop,

  output logic         writeback_ack_valid,
  output logic [5:0]   writeback_ack_entry,
  input  logic         scan_en
);

  localparam int POINTER_WIDTH = $clog2(RECEIVE_DEPTH);

  typedef struct packed {
    logic [1:0]             status;
    logic                   beat;
    logic [ENTRY_WIDTH-1:0] entry;
    logic [BEAT_WIDTH-1:0]  data;
  } buffer_entry_t;

  rx_flit_t flit;

  assign flit = d2d_rx_flit;

  // Flit decode
  logic keep_data;
  logic keep_writeback_ack;
  logic flush_ack;
  logic consumed_now;

  assign keep_data = d2d_rx_valid && flit.kind == RSP_DATA && flush_done;
  assign keep_writeback_ack = d2d_rx_valid && flit.kind == RSP_WB_ACK && flush_done;
  assign flush_ack = d2d_rx_valid && flit.kind == RSP_FLUSH_ACK;
  assign consumed_now = d2d_rx_valid && !keep_data;

  // Receive buffer
  buffer_entry_t            buffer [RECEIVE_DEPTH];
  logic [POINTER_WIDTH-1:0] buffer_head;
  logic [POINTER_WIDTH-1:0] buffer_tail;
  logic [POINTER_WIDTH:0]   buffer_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      buffer_head <= buffer_head + POINTER_WIDTH'(data_pop);
      buffer_tail <= buffer_tail + POINTER_WIDTH'(keep_data);
      buffer_count <= buffer_count + (POINTER_WIDTH + 1)'(keep_data) - (POINTER_WIDTH + 1)'(data_pop);
    end
  end

  for (genvar i = 0; i < RECEIVE_DEPTH; i++) begin : g_buffer
    logic          entry_clock;
    buffer_entry_t stored;

    clock_gate u_entry_clock_gate (
      .clk(clk),
      .enable(keep_data && buffer_tail == POINTER_WIDTH'(i)),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {flit.status, flit.beat, flit.entry, flit.data};
    end

    assign buffer[i] = stored;
  end

  // Buffer head
  buffer_entry_t head_entry;

  assign head_entry = buffer[buffer_head];
  assign data_valid = buffer_count != 0;
  assign data_entry = head_entry.entry;
  assign data_beat = head_entry.beat;
  assign data_status = head_entry.status;
  assign data_payload = head_entry.data;

  // Write-back acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_ack_valid <= 1'b0;
      writeback_ack_entry <= '0;
    end else begin
      writeback_ack_valid <= keep_writeback_ack;
      if (keep_writeback_ack) begin
        writeback_ack_entry <= flit.entry;
      end
    end
  end

  // Flush acknowledges by die
  logic [DIE_COUNT-1:0] flush_seen;
  logic [DIE_COUNT-1:0] flush_seen_next;

  always_comb begin
    flush_seen_next = flush_seen;
    if (flush_ack) begin
      flush_seen_next[flit.die] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_seen <= '0;
      flush_done <= 1'b0;
    end else begin
      flush_seen <= flush_seen_next;
      flush_done <= &flush_seen_next;
    end
  end

  // Receive credits
  logic       credits_given;
  logic [3:0] credits_owed;
  logic [3:0] credits_due;

  assign credits_due = credits_owed + (sweep_done && !credits_given ? 4'd8 : 4'd0) + 4'(consumed_now) + 4'(data_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_given <= 1'b0;
      credits_owed <= '0;
      d2d_rx_credit <= 1'b0;
    end else begin
      credits_given <= credits_given || sweep_done;
      credits_owed <= credits_due - 4'(credits_due != 0);
      d2d_rx_credit <= credits_due != 0;
    end
  end

endmodule

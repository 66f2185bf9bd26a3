// D2D receive: response buffer, acknowledges and receive credits
//
// Every flit is registered as it arrives. DATA flits are then written into an
// eight-entry buffer and leave from its head when mesh_egress pops them. WB_ACK flits become a
// registered pulse, and FLUSH_ACK flits mark their die until all eight have
// answered. The eight credits are handed out once the sweep is done, and each
// flit's credit goes back when it is popped or, for any other flit, in the next
// cycle. Until flush_done every DATA and WB_ACK flit is discarded.
module d2d_rx
  import aphidel_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_n,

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

  // Input register
  // The link's inputs settle 500 ps into the cycle, which leaves too little time for the decode
  // in front of the buffer's clock gates, so each flit is registered first.
  logic     flit_valid;
  rx_flit_t flit;

  always_ff @(posedge clk) begin
    flit_valid <= !rst && d2d_rx_valid;
    if (d2d_rx_valid) begin
      flit <= d2d_rx_flit;
    end
  end

  // Flit decode
  logic keep_data;
  logic keep_writeback_ack;
  logic flush_ack;
  logic consumed_now;

  assign keep_data = flit_valid && flit.kind == RSP_DATA && flush_done;
  assign keep_writeback_ack = flit_valid && flit.kind == RSP_WB_ACK && flush_done;
  assign flush_ack = flit_valid && flit.kind == RSP_FLUSH_ACK;
  assign consumed_now = flit_valid && !keep_data;

  // Receive buffer
  //
  // The head pointer is one-hot, and the entry, beat and status of the head
  // are kept in their own register, so the id lookup and the payload select
  // toward mesh_rsp start at flops.
  buffer_entry_t [RECEIVE_DEPTH-1:0] buffer;
  logic [RECEIVE_DEPTH-1:0]          buffer_head;
  logic [RECEIVE_DEPTH-1:0]          buffer_behind;
  logic [POINTER_WIDTH-1:0]          buffer_tail;
  logic [POINTER_WIDTH:0]            buffer_count;

  assign buffer_behind = {buffer_head[RECEIVE_DEPTH-2:0], buffer_head[RECEIVE_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_head <= RECEIVE_DEPTH'(1);
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (data_pop) begin
        buffer_head <= buffer_behind;
      end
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
  logic [1:0]             head_status;
  logic                   head_beat;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [1:0]             behind_status;
  logic                   behind_beat;
  logic [ENTRY_WIDTH-1:0] behind_entry;
  logic                   head_from_flit;
  logic                   head_from_behind;

  always_comb begin
    behind_status = '0;
    behind_beat = 1'b0;
    behind_entry = '0;
    data_payload = '0;
    for (int i = 0; i < RECEIVE_DEPTH; i++) begin
      if (buffer_behind[i]) begin
        behind_status = behind_status | buffer[i].status;
        behind_beat = behind_beat | buffer[i].beat;
        behind_entry = behind_entry | buffer[i].entry;
      end
      if (buffer_head[i]) begin
        data_payload = data_payload | buffer[i].data;
      end
    end
  end

  assign head_from_flit = keep_data && (buffer_count == 0 || (buffer_count == 1 && data_pop));
  assign head_from_behind = data_pop && buffer_count > 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_status <= '0;
      head_beat <= 1'b0;
      head_entry <= '0;
    end else if (head_from_behind) begin
      head_status <= behind_status;
      head_beat <= behind_beat;
      head_entry <= behind_entry;
    end else if (head_from_flit) begin
      head_status <= flit.status;
      head_beat <= flit.beat;
      head_entry <= flit.entry;
    end
  end

  assign data_valid = buffer_count != 0;
  assign data_entry = head_entry;
  assign data_beat = head_beat;
  assign data_status = head_status;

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
  // The credit pulse is held low by the synchronizer's output from the assertion of rst_n, as
  // the controller is reset with it and would otherwise keep a credit from before the reset.
  logic       credits_given;
  logic [3:0] credits_owed;
  logic [3:0] credits_due;
  logic       credit_return;

  assign d2d_rx_credit = credit_return && core_rst_n;

  assign credits_due = credits_owed + (sweep_done && !credits_given ? 4'd8 : 4'd0) + 4'(consumed_now) + 4'(data_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_given <= 1'b0;
      credits_owed <= '0;
      credit_return <= 1'b0;
    end else begin
      credits_given <= credits_given || sweep_done;
      credits_owed <= credits_due - 4'(credits_due != 0);
      credit_return <= credits_due != 0;
    end
  end

  // The synchronizer lets go while rst still clears the credit flop, so its release never
  // changes the port. The SDC's false path from it to the port rests on this check.
  assert property (@(posedge clk) !$rose(core_rst_n) || !credit_return);

endmodule

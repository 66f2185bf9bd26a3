// Mesh responses and the acknowledge channel
//
// The head of the receive buffer moves into the mesh_rsp register whenever that
// register is empty or being accepted, with its mesh id read from the forwarding
// table in the same cycle, so a beat that arrives on d2d_rx in cycle 0 is valid on
// mesh_rsp in cycle 2. Acknowledges from the three push ports are registered,
// then written in one cycle into a queue in the order tx, result, issue, and the
// queue head feeds the mesh_ack register.
module mesh_egress
  import aphidel_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_n,

  input  logic         data_valid,
  input  logic [5:0]   data_entry,
  input  logic         data_beat,
  input  logic [1:0]   data_status,
  input  logic [255:0] data_payload,
  output logic         data_pop,

  output logic [5:0]   lookup_entry,
  input  logic [11:0]  lookup_id,

  output logic         beat_done_valid,
  output logic [5:0]   beat_done_entry,

  input  logic         ack_issue_valid,
  input  logic [11:0]  ack_issue_id,
  input  logic         ack_result_valid,
  input  logic [11:0]  ack_result_id,
  input  logic         ack_tx_valid,
  input  logic [11:0]  ack_tx_id,
  output logic         ack_sent,

  output logic         mesh_rsp_valid,
  input  logic         mesh_rsp_ready,
  output logic [11:0]  mesh_rsp_id,
  output logic [1:0]   mesh_rsp_status,
  output logic         mesh_rsp_beat,
  output logic [255:0] mesh_rsp_data,

  output logic         mesh_ack_valid,
  input  logic         mesh_ack_ready,
  output logic [11:0]  mesh_ack_id,
  output logic [1:0]   mesh_ack_status,
  input  logic         scan_en
);

  localparam int POINTER_WIDTH = $clog2(ACK_QUEUE_DEPTH);

  typedef struct packed {
    logic [11:0] id;
    logic [1:0]  status;
  } ack_t;

  // Response register
  // Both valids are also held low by the core reset synchronizer's output, which falls as soon
  // as rst_n does, so that no beat or acknowledge is shown for a request that the reset drops.
  logic       response_valid;
  logic       response_load;
  logic [5:0] response_entry;

  assign mesh_rsp_valid = response_valid && core_rst_n;

  assign response_load = data_valid && (!mesh_rsp_valid || mesh_rsp_ready);
  assign data_pop = response_load;
  assign lookup_entry = data_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
      mesh_rsp_id <= '0;
      mesh_rsp_status <= '0;
      mesh_rsp_beat <= 1'b0;
      response_entry <= '0;
    end else if (response_load) begin
      response_valid <= 1'b1;
      mesh_rsp_id <= lookup_id;
      mesh_rsp_status <= data_status;
      mesh_rsp_beat <= data_beat;
      response_entry <= data_entry;
    end else if (mesh_rsp_ready) begin
      response_valid <= 1'b0;
    end
  end

  // Payload register
  // mesh_rsp_ready settles 400 ps into the cycle and reaches the payload's clock gate enable. A
  // gate ahead of all 256 flops would sit a deep subtree earlier than them, so each 32-bit slice
  // has a gate of its own.
  for (genvar slice = 0; slice < 8; slice++) begin : g_payload
    logic        payload_clock;
    logic [31:0] payload;

    clock_gate u_payload_clock_gate (
      .clk(clk),
      .enable(response_load || rst),
      .test_enable(scan_en),
      .gated_clk(payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      payload <= rst ? '0 : data_payload[slice*32 +: 32];
    end

    assign mesh_rsp_data[slice*32 +: 32] = payload;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_done_valid <= 1'b0;
      beat_done_entry <= '0;
    end else begin
      beat_done_valid <= mesh_rsp_valid && mesh_rsp_ready && mesh_rsp_beat;
      beat_done_entry <= response_entry;
    end
  end

  // Acknowledge push registers
  logic push_tx_valid;
  logic push_result_valid;
  logic push_issue_valid;
  ack_t push_tx;
  ack_t push_result;
  ack_t push_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_tx_valid <= 1'b0;
      push_result_valid <= 1'b0;
      push_issue_valid <= 1'b0;
    end else begin
      push_tx_valid <= ack_tx_valid;
      push_result_valid <= ack_result_valid;
      push_issue_valid <= ack_issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_tx <= {ack_tx_id, STATUS_OKAY};
    push_result <= {ack_result_id, STATUS_TAGERR};
    push_issue <= {ack_issue_id, STATUS_DECERR};
  end

  // Acknowledge queue
  ack_t                     queue [ACK_QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0] queue_head;
  logic [POINTER_WIDTH-1:0] queue_tail;
  logic [POINTER_WIDTH:0]   queue_count;
  logic [POINTER_WIDTH-1:0] result_position;
  logic [POINTER_WIDTH-1:0] issue_position;
  logic [1:0]               push_count;
  logic                     ack_load;

  assign result_position = queue_tail + POINTER_WIDTH'(push_tx_valid);
  assign issue_position = result_position + POINTER_WIDTH'(push_result_valid);
  assign push_count = 2'(push_tx_valid) + 2'(push_result_valid) + 2'(push_issue_valid);
  assign ack_load = queue_count != 0 && (!mesh_ack_valid || mesh_ack_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + POINTER_WIDTH'(ack_load);
      queue_tail <= queue_tail + POINTER_WIDTH'(push_count);
      queue_count <= queue_count + (POINTER_WIDTH + 1)'(push_count) - (POINTER_WIDTH + 1)'(ack_load);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ACK_QUEUE_DEPTH; i++) begin
      if (push_tx_valid && queue_tail == POINTER_WIDTH'(i)) begin
        queue[i] <= push_tx;
      end else if (push_result_valid && result_position == POINTER_WIDTH'(i)) begin
        queue[i] <= push_result;
      end else if (push_issue_valid && issue_position == POINTER_WIDTH'(i)) begin
        queue[i] <= push_issue;
      end
    end
  end

  // Acknowledge register
  logic acknowledge_valid;

  assign mesh_ack_valid = acknowledge_valid && core_rst_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_valid <= 1'b0;
      mesh_ack_id <= '0;
      mesh_ack_status <= '0;
      ack_sent <= 1'b0;
    end else begin
      ack_sent <= mesh_ack_valid && mesh_ack_ready;
      if (ack_load) begin
        acknowledge_valid <= 1'b1;
        {mesh_ack_id, mesh_ack_status} <= queue[queue_head];
      end else if (mesh_ack_ready) begin
        acknowledge_valid <= 1'b0;
      end
    end
  end

  // The synchronizer lets go while rst still clears both valid flops, so its release never
  // changes the port. The SDC's false path from it to the port rests on this check.
  assert property (@(posedge clk) !$rose(core_rst_n) || !(response_valid || acknowledge_valid));

endmodule

// Mesh request ingress and write buffer
//
// Requests are hashed at the port and registered in the ingress register, with
// one skid entry behind it so that the registered mesh_req_ready keeps the full
// request rate. A write takes the lowest free write-buffer slot at its handshake
// and joins a queue of writes waiting for data a cycle later. Data beats are
// registered at the port and stored in the next cycle if they match the head of
// that queue, or dropped. A slot is freed once it has been released and holds
// both beats.
module mesh_ingress
  import aphidel_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_n,
  input  logic         ready,
  input  logic [2:0]   slice_id,

  input  logic         mesh_req_valid,
  output logic         mesh_req_ready,
  input  logic [1:0]   mesh_req_op,
  input  logic [45:0]  mesh_req_addr,
  input  logic [11:0]  mesh_req_id,

  input  logic         mesh_wdat_valid,
  output logic         mesh_wdat_ready,
  input  logic [11:0]  mesh_wdat_id,
  input  logic         mesh_wdat_last,
  input  logic [255:0] mesh_wdat_data,

  output logic         request_valid,
  output logic [1:0]   request_op,
  output logic [45:6]  request_addr,
  output logic         request_slice_ok,
  output logic [2:0]   request_bank,
  output logic [7:0]   request_set,
  output logic [11:0]  request_id,
  output logic [2:0]   request_slot,
  input  logic         request_take,

  input  logic         release_issue_valid,
  input  logic [2:0]   release_issue_slot,
  input  logic         release_result_valid,
  input  logic [2:0]   release_result_slot,
  input  logic         release_tx_valid,
  input  logic [2:0]   release_tx_slot,

  output logic [7:0]   slot_complete,
  input  logic [2:0]   read_slot,
  input  logic         read_beat,
  output logic [255:0] read_data,

  output logic         dropped_beat,
  input  logic         scan_en
);

  typedef struct packed {
    logic [1:0]  op;
    logic [45:6] addr;
    logic        slice_ok;
    logic [2:0]  bank;
    logic [7:0]  set;
    logic [11:0] id;
    logic [2:0]  slot;
  } request_t;

  logic [SLOT_COUNT-1:0] slot_allocated;
  logic [SLOT_COUNT-1:0] slot_released;
  logic [SLOT_COUNT-1:0] slot_full;
  logic [2:0]            free_slot;

  // Request handshake
  logic accept;
  logic accept_write;

  assign accept = mesh_req_valid && mesh_req_ready;
  assign accept_write = accept && mesh_req_op == MESH_WRITE;

  // Port hash
  logic       port_slice_ok;
  logic [2:0] port_bank;
  logic [7:0] port_set;

  hasher u_hasher (
    .addr(mesh_req_addr),
    .slice_id(slice_id),
    .slice_ok(port_slice_ok),
    .bank(port_bank),
    .set(port_set)
  );

  request_t port_request;

  assign port_request.op = mesh_req_op;
  assign port_request.addr = mesh_req_addr[45:6];
  assign port_request.slice_ok = port_slice_ok;
  assign port_request.bank = port_bank;
  assign port_request.set = port_set;
  assign port_request.id = mesh_req_id;
  assign port_request.slot = free_slot;

  // Ingress register and skid entry
  request_t head;
  request_t skid;
  logic     head_valid;
  logic     skid_valid;
  logic     head_free;
  logic     skid_valid_next;

  assign head_free = !head_valid || request_take;

  always_comb begin
    if (head_free) begin
      skid_valid_next = skid_valid && accept;
    end else begin
      skid_valid_next = skid_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head <= '0;
    end else if (head_free) begin
      head_valid <= skid_valid || accept;
      if (skid_valid) begin
        head <= skid;
      end else if (accept) begin
        head <= port_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && (skid_valid || !head_free)) begin
      skid <= port_request;
    end
  end

  assign request_valid = head_valid;
  assign request_op = head.op;
  assign request_addr = head.addr;
  assign request_slice_ok = head.slice_ok;
  assign request_bank = head.bank;
  assign request_set = head.set;
  assign request_id = head.id;
  assign request_slot = head.slot;

  // Lowest free slot
  always_comb begin
    free_slot = '0;
    for (int s = SLOT_COUNT - 1; s >= 0; s--) begin
      if (!slot_allocated[s]) begin
        free_slot = 3'(s);
      end
    end
  end

  // Data beat register
  logic         beat_valid;
  logic [11:0]  beat_id;
  logic         beat_last;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= mesh_wdat_valid && mesh_wdat_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_id <= mesh_wdat_id;
    beat_last <= mesh_wdat_last;
    beat_data <= mesh_wdat_data;
  end

  // Writes waiting for data, oldest in entry 0
  //
  // A write joins the list one cycle after its handshake, so no port input
  // reaches the list. Its first beat can be presented in the next cycle and
  // meets the list a cycle later again, so it always finds the entry. The
  // list is a packed array: as an unpacked one, synthesis mapped it as a
  // memory into registers named after two wide words, which the sign-off
  // command's register matching could not pair with the RTL's words.
  logic        push_valid;
  logic [2:0]  push_slot;
  logic [11:0] push_id;
  logic [SLOT_COUNT-1:0][2:0]  wait_slot;
  logic [SLOT_COUNT-1:0][11:0] wait_id;
  logic [3:0]  wait_count;
  logic        wait_beat;
  logic        beat_match;
  logic        wait_pop;
  logic [3:0]  push_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= accept_write;
    end
  end

  always_ff @(posedge clk) begin
    push_slot <= free_slot;
    push_id <= mesh_req_id;
  end

  assign beat_match = beat_valid && wait_count != 0 && beat_id == wait_id[0] && beat_last == wait_beat;
  assign wait_pop = beat_match && beat_last;
  assign push_position = wait_count - 4'(wait_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      wait_beat <= 1'b0;
    end else begin
      wait_count <= push_position + 4'(push_valid);
      if (wait_pop) begin
        wait_beat <= 1'b0;
      end else if (beat_match) begin
        wait_beat <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOT_COUNT; i++) begin
      if (push_valid && push_position == 4'(i)) begin
        wait_slot[i] <= push_slot;
        wait_id[i] <= push_id;
      end else if (wait_pop && i < SLOT_COUNT - 1) begin
        wait_slot[i] <= wait_slot[i + 1];
        wait_id[i] <= wait_id[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_beat <= 1'b0;
    end else begin
      dropped_beat <= beat_valid && !beat_match;
    end
  end

  // Write buffer
  logic [255:0] slot_data [SLOT_COUNT][2];

  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot
    for (genvar b = 0; b < 2; b++) begin : g_beat
      logic         beat_clock;
      logic [255:0] stored;

      clock_gate u_beat_clock_gate (
        .clk(clk),
        .enable(beat_match && wait_slot[0] == 3'(s) && beat_last == 1'(b)),
        .test_enable(scan_en),
        .gated_clk(beat_clock)
      );

      always_ff @(posedge beat_clock) begin
        stored <= beat_data;
      end

      assign slot_data[s][b] = stored;
    end
  end

  assign read_data = slot_data[read_slot][read_beat];

  // Slot state
  logic [SLOT_COUNT-1:0] allocate;
  logic [SLOT_COUNT-1:0] release_now;
  logic [SLOT_COUNT-1:0] full_now;
  logic [SLOT_COUNT-1:0] released_next;
  logic [SLOT_COUNT-1:0] full_next;
  logic [SLOT_COUNT-1:0] freeing;
  logic [SLOT_COUNT-1:0] allocated_next;

  always_comb begin
    allocate = '0;
    release_now = '0;
    full_now = '0;
    allocate[free_slot] = accept_write;
    release_now[release_issue_slot] = release_issue_valid;
    release_now[release_result_slot] = release_now[release_result_slot] || release_result_valid;
    release_now[release_tx_slot] = release_now[release_tx_slot] || release_tx_valid;
    full_now[wait_slot[0]] = wait_pop;
  end

  assign released_next = slot_released | release_now;
  assign full_next = slot_full | full_now;
  assign freeing = released_next & full_next;
  assign allocated_next = (slot_allocated | allocate) & ~freeing;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_allocated <= '0;
      slot_released <= '0;
      slot_full <= '0;
    end else begin
      slot_allocated <= allocated_next;
      slot_released <= released_next & ~freeing;
      slot_full <= full_next & ~freeing;
    end
  end

  assign slot_complete = slot_full;

  // Registered ready
  // The synchronizer's output falls as soon as rst_n does, while rst follows a cycle or two
  // later, so it also holds both readies low from the assertion. A request or beat taken in
  // between would be lost to the reset.
  logic request_ready;
  logic beat_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_ready <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      request_ready <= ready && !skid_valid_next && !(&allocated_next);
      beat_ready <= ready;
    end
  end

  assign mesh_req_ready = request_ready && core_rst_n;
  assign mesh_wdat_ready = beat_ready && core_rst_n;

  // The synchronizer lets go while rst still clears both ready flops, so its release never
  // changes the port. The SDC's false path from it to the port rests on this check.
  assert property (@(posedge clk) !$rose(core_rst_n) || !(request_ready || beat_ready));

endmodule

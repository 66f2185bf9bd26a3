// Issue stage (cycle 1). The retry-queue head goes first whenever none of its conflicts holds,
// otherwise the ingress request is issued to its bank, queued for retry or answered with
// DECERR. The head's conflicts and every resource check are registered in the cycle before,
// so the cycle is spent on the ingress request's table, retry and same-set compares. The issue
// register drives the bank request bus and is the first stage of the lookup record.
module issue_stage
  import aphidel_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // ingress register
  input  logic                          request_valid,
  input  logic [1:0]                    request_op,
  input  logic                          request_slice_ok,
  input  logic [TAG_WIDTH-1:0]          request_tag,
  input  logic [2:0]                    request_bank,
  input  logic [SET_WIDTH-1:0]          request_set,
  input  logic [LINE_WIDTH-1:0]         request_line,
  input  logic [ID_WIDTH-1:0]           request_id,
  input  logic [2:0]                    request_slot,
  output logic                          request_take,

  // compares
  input  logic                          ingress_table_conflict,
  input  logic [7:0]                    ingress_busy,
  input  logic                          ingress_retry_match,
  input  logic                          head_conflict_next,
  input  logic [7:0]                    head_busy_next,

  // retry queue
  input  logic                          head_valid,
  input  logic                          head_write,
  input  logic [TAG_WIDTH-1:0]          head_tag,
  input  logic [2:0]                    head_bank,
  input  logic [SET_WIDTH-1:0]          head_set,
  input  logic [LINE_WIDTH-1:0]         head_line,
  input  logic [ID_WIDTH-1:0]           head_id,
  input  logic [2:0]                    head_slot,
  input  logic                          retry_room,
  output logic                          retry_push,
  output logic                          retry_pop,

  // table allocation
  input  logic                          read_entries_free,
  input  logic                          write_entry_free,
  input  logic [ENTRY_WIDTH-1:0]        first_entry,
  input  logic [ENTRY_WIDTH-1:0]        second_entry,
  output logic                          advance_read,
  output logic                          advance_write,
  output logic [TAG_WIDTH-1:0]          allocate_tag,
  output logic [2:0]                    allocate_bank,
  output logic [SET_WIDTH-1:0]          allocate_set,
  output logic [LINE_WIDTH-1:0]         allocate_line,
  output logic [ID_WIDTH-1:0]           allocate_id,

  // pending-write mirror
  input  logic [7:0]                    bank_ready,
  output logic [7:0]                    issue_now,

  // lookups in cycles 3 to 7
  input  logic [4:0]                    stage_valid,
  input  logic [4:0][2:0]               stage_bank,
  input  logic [4:0][SET_WIDTH-1:0]     stage_set,

  // credits back
  input  logic                          command_sent,
  input  logic                          command_return,
  input  logic                          ack_sent,
  input  logic                          ack_return,

  // DECERR
  output logic                          decode_error,
  output logic [ID_WIDTH-1:0]           decode_error_id,
  output logic                          release_valid,
  output logic [2:0]                    release_slot,

  // tag error injection
  input  logic [1:0]                    inject_mode,
  output logic                          inject_taken,

  // issue register
  output logic                          issue_valid,
  output logic [7:0]                    issue_bank_valid,
  output logic [2:0]                    issue_bank,
  output logic                          issue_write,
  output logic [TAG_WIDTH-1:0]          issue_tag,
  output logic [SET_WIDTH-1:0]          issue_set,
  output logic [LINE_WIDTH-1:0]         issue_line,
  output logic [7:0]                    issue_busy,
  output logic [1:0]                    issue_inject,
  output logic [ID_WIDTH-1:0]           issue_id,
  output logic [2:0]                    issue_slot,
  output logic [ENTRY_WIDTH-1:0]        issue_line_entry,
  output logic [ENTRY_WIDTH-1:0]        issue_reservation
);

  localparam int COMMAND_CREDIT_WIDTH = $clog2(COMMAND_QUEUE_DEPTH + 1);
  localparam int ACK_CREDIT_WIDTH = $clog2(ACK_QUEUE_DEPTH + 1);

  // Lookups not yet visible in the table: the issue register and record stages 3 to 7
  logic [5:0]                    window_valid;
  logic [5:0][2:0]               window_bank;
  logic [5:0][SET_WIDTH-1:0]     window_set;
  logic [4:0]                    head_same_set;
  logic [5:0]                    ingress_same_set;

  logic                          head_window_next;
  logic                          head_go;
  logic [7:0]                    head_busy;
  logic                          head_resources;
  logic                          issue_head;
  logic                          ingress_same_set_head;

  logic                          request_error;
  logic                          request_write;
  logic                          ingress_window;
  logic                          ingress_wait;
  logic                          ingress_resources;
  logic                          ingress_turn;
  logic                          ingress_could_issue;
  logic                          issue_ingress;
  logic                          issue;
  logic                          could_issue;

  logic                          candidate_write;

  logic                          command_ok;
  logic                          ack_ok;
  logic [COMMAND_CREDIT_WIDTH-1:0] command_credits;
  logic [COMMAND_CREDIT_WIDTH-1:0] command_returned;
  logic [ACK_CREDIT_WIDTH-1:0]   ack_credits;
  logic [ACK_CREDIT_WIDTH-1:0]   ack_returned;
  logic                          ack_take;

  // Same bank and set as a lookup in flight
  assign window_valid = {stage_valid, issue_valid};
  assign window_bank = {stage_bank, issue_bank};
  assign window_set = {stage_set, issue_set};

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      ingress_same_set[k] = window_valid[k] && (window_bank[k] == request_bank) && (window_set[k] == request_set);
    end
    for (int k = 0; k < 5; k++) begin
      head_same_set[k] = window_valid[k] && (window_bank[k] == head_bank) && (window_set[k] == head_set);
    end
  end

  assign ingress_window = |ingress_same_set;

  // Retry head, judged a cycle ahead. In the next cycle the oldest stage here has reached the
  // table, and the lookup issued now has joined the window.
  assign ingress_same_set_head = request_bank == head_bank && request_set == head_set;
  assign head_window_next = |head_same_set || (issue_ingress && ingress_same_set_head);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_go <= 1'b0;
    end else begin
      head_go <= head_valid && !retry_pop && !head_conflict_next && !head_window_next && !(&head_busy_next);
    end
    head_busy <= head_busy_next;
  end

  assign head_resources = (head_write ? write_entry_free : read_entries_free) && command_ok && ack_ok && bank_ready[head_bank];
  assign issue_head = head_go && head_resources;

  // Ingress request
  assign request_error = !request_slice_ok || request_op[1];
  assign request_write = request_op[0];
  assign ingress_wait = ingress_table_conflict || ingress_retry_match || ingress_window || (&ingress_busy);
  assign ingress_resources = (request_write ? write_entry_free : read_entries_free) && command_ok && ack_ok && bank_ready[request_bank];

  // Decision. The ingress request waits in any cycle in which the head may replay.
  assign ingress_turn = request_valid && !head_go;
  assign ingress_could_issue = ingress_turn && !request_error && ingress_resources;
  assign issue_ingress = ingress_could_issue && !ingress_wait;
  assign retry_push = ingress_turn && !request_error && ingress_wait && retry_room;
  assign decode_error = ingress_turn && request_error && ack_ok;
  assign request_take = issue_ingress || retry_push || decode_error;
  assign retry_pop = issue_head;
  assign issue = issue_head || issue_ingress;
  assign could_issue = issue_head || ingress_could_issue;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      issue_now[b] = (issue_head && head_bank == 3'(b)) || (issue_ingress && request_bank == 3'(b));
    end
  end

  // DECERR answer
  assign decode_error_id = request_id;
  assign release_valid = decode_error && request_op == MESH_WRITE;
  assign release_slot = request_slot;

  // Table allocation
  assign candidate_write = head_go ? head_write : request_write;
  assign advance_read = could_issue && !candidate_write;
  assign advance_write = could_issue && candidate_write;
  assign allocate_tag = head_go ? head_tag : request_tag;
  assign allocate_bank = head_go ? head_bank : request_bank;
  assign allocate_set = head_go ? head_set : request_set;
  assign allocate_line = head_go ? head_line : request_line;
  assign allocate_id = head_go ? head_id : request_id;

  // Armed injection goes with the next lookup
  assign inject_taken = issue && inject_mode != 2'd0;

  // Issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_bank_valid <= '0;
    end else begin
      issue_valid <= issue;
      issue_bank_valid <= issue_now;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank <= allocate_bank;
    issue_write <= candidate_write;
    issue_tag <= allocate_tag;
    issue_set <= allocate_set;
    issue_line <= allocate_line;
    issue_busy <= head_go ? head_busy : ingress_busy;
    issue_inject <= inject_mode;
    issue_id <= allocate_id;
    issue_slot <= head_go ? head_slot : request_slot;
    issue_line_entry <= first_entry;
    issue_reservation <= candidate_write ? first_entry : second_entry;
  end

  // Command-queue credits, one per lookup until its header is sent
  assign command_returned = command_credits + COMMAND_CREDIT_WIDTH'(command_sent) + COMMAND_CREDIT_WIDTH'(command_return);

  always_ff @(posedge clk) begin
    if (rst) begin
      command_credits <= COMMAND_CREDIT_WIDTH'(COMMAND_QUEUE_DEPTH);
      command_ok <= 1'b1;
    end else if (issue) begin
      command_credits <= command_returned - 1'b1;
      command_ok <= command_returned > COMMAND_CREDIT_WIDTH'(1);
    end else begin
      command_credits <= command_returned;
      command_ok <= command_returned != '0;
    end
  end

  // Acknowledge-queue credits, one per issued or DECERR request until its answer is known
  assign ack_take = issue || decode_error;
  assign ack_returned = ack_credits + ACK_CREDIT_WIDTH'(ack_sent) + ACK_CREDIT_WIDTH'(ack_return);

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_credits <= ACK_CREDIT_WIDTH'(ACK_QUEUE_DEPTH);
      ack_ok <= 1'b1;
    end else if (ack_take) begin
      ack_credits <= ack_returned - 1'b1;
      ack_ok <= ack_returned > ACK_CREDIT_WIDTH'(1);
    end else begin
      ack_credits <= ack_returned;
      ack_ok <= ack_returned != '0;
    end
  end

endmodule

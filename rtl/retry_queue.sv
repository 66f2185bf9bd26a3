// Retry queue. A request that met an older line, write-back or lookup of its set waits here
// in arrival order and only the head replays. Entry 0 is always the head, so its fields come
// straight from flops into the table compare. A pop shifts every entry down, and the ingress
// request is written into the first empty entry every cycle, which a push then validates.
module retry_queue
  import aphidel_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // ingress request
  input  logic                  ingress_write,
  input  logic [TAG_WIDTH-1:0]  ingress_tag,
  input  logic [2:0]            ingress_bank,
  input  logic [SET_WIDTH-1:0]  ingress_set,
  input  logic [LINE_WIDTH-1:0] ingress_line,
  input  logic [ID_WIDTH-1:0]   ingress_id,
  input  logic [2:0]            ingress_slot,
  output logic                  ingress_match,
  input  logic                  push,
  output logic                  room,

  // head
  output logic                  head_valid,
  output logic                  head_write,
  output logic [TAG_WIDTH-1:0]  head_tag,
  output logic [2:0]            head_bank,
  output logic [SET_WIDTH-1:0]  head_set,
  output logic [LINE_WIDTH-1:0] head_line,
  output logic [ID_WIDTH-1:0]   head_id,
  output logic [2:0]            head_slot,
  input  logic                  pop
);

  typedef struct packed {
    logic                  write;
    logic [TAG_WIDTH-1:0]  tag;
    logic [2:0]            bank;
    logic [SET_WIDTH-1:0]  set;
    logic [LINE_WIDTH-1:0] line;
    logic [ID_WIDTH-1:0]   id;
    logic [2:0]            slot;
  } retry_entry_t;

  logic [RETRY_DEPTH-1:0]         entry_valid;
  retry_entry_t [RETRY_DEPTH-1:0] entry;
  retry_entry_t                   incoming;
  logic [RETRY_DEPTH-1:0]         tail;
  logic [RETRY_DEPTH-1:0]         same_line;

  assign incoming = {ingress_write, ingress_tag, ingress_bank, ingress_set, ingress_line, ingress_id, ingress_slot};

  // First empty entry
  assign tail = entry_valid ^ {entry_valid[RETRY_DEPTH-2:0], 1'b1};

  assign room = !entry_valid[RETRY_DEPTH-1];

  // Same line as the ingress request
  always_comb begin
    for (int k = 0; k < RETRY_DEPTH; k++) begin
      same_line[k] = entry_valid[k] && (entry[k].tag == ingress_tag) && (entry[k].bank == ingress_bank) &&
                     (entry[k].set == ingress_set) && (entry[k].line == ingress_line);
    end
  end

  assign ingress_match = |same_line;

  // Push and pop never meet, because the ingress request waits while the head replays
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else if (pop) begin
      entry_valid <= entry_valid >> 1;
    end else if (push) begin
      entry_valid <= entry_valid | tail;
    end
  end

  // Entries on gated clocks, loaded on a pop or as the first empty entry
  for (genvar k = 0; k < RETRY_DEPTH; k++) begin : g_entry
    logic         entry_clock;
    retry_entry_t following;
    retry_entry_t stored;

    if (k < RETRY_DEPTH - 1) begin : g_following
      assign following = entry[k + 1];
    end else begin : g_last
      assign following = incoming;
    end

    clock_gate u_entry_clock_gate (
      .clk(clk),
      .enable(pop || tail[k]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= pop ? following : incoming;
    end

    assign entry[k] = stored;
  end

  // Head
  assign head_valid = entry_valid[0];
  assign head_write = entry[0].write;
  assign head_tag = entry[0].tag;
  assign head_bank = entry[0].bank;
  assign head_set = entry[0].set;
  assign head_line = entry[0].line;
  assign head_id = entry[0].id;
  assign head_slot = entry[0].slot;

endmodule

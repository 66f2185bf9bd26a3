// Lookup record from the issue register to cycle 7. The last stage meets the bank result in
// the result register, and every stage's bank and set feed the same-set check at issue.
module lookup_record
  import aphidel_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // issue register
  input  logic                                issue_valid,
  input  logic                                issue_write,
  input  logic [2:0]                          issue_bank,
  input  logic [SET_WIDTH-1:0]                issue_set,
  input  logic [TAG_WIDTH-1:0]                issue_tag,
  input  logic [LINE_WIDTH-1:0]               issue_line,
  input  logic [ID_WIDTH-1:0]                 issue_id,
  input  logic [2:0]                          issue_slot,
  input  logic [ENTRY_WIDTH-1:0]              issue_line_entry,
  input  logic [ENTRY_WIDTH-1:0]              issue_reservation,

  // cycles 3 to 7
  output logic [4:0]                          stage_valid,
  output logic [4:0][2:0]                     stage_bank,
  output logic [4:0][SET_WIDTH-1:0]           stage_set,

  // cycle 7
  output logic                                record_write,
  output logic [TAG_WIDTH-1:0]                record_tag,
  output logic [LINE_WIDTH-1:0]               record_line,
  output logic [ID_WIDTH-1:0]                 record_id,
  output logic [2:0]                          record_slot,
  output logic [ENTRY_WIDTH-1:0]              record_line_entry,
  output logic [ENTRY_WIDTH-1:0]              record_reservation
);

  typedef struct packed {
    logic                   write;
    logic [TAG_WIDTH-1:0]   tag;
    logic [LINE_WIDTH-1:0]  line;
    logic [ID_WIDTH-1:0]    id;
    logic [2:0]             slot;
    logic [ENTRY_WIDTH-1:0] line_entry;
    logic [ENTRY_WIDTH-1:0] reservation;
  } record_t;

  record_t [4:0] stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_bank <= {stage_bank[3:0], issue_bank};
    stage_set <= {stage_set[3:0], issue_set};
    stage[0] <= {issue_write, issue_tag, issue_line, issue_id, issue_slot, issue_line_entry, issue_reservation};
    for (int k = 1; k < 5; k++) begin
      stage[k] <= stage[k - 1];
    end
  end

  assign record_write = stage[4].write;
  assign record_tag = stage[4].tag;
  assign record_line = stage[4].line;
  assign record_id = stage[4].id;
  assign record_slot = stage[4].slot;
  assign record_line_entry = stage[4].line_entry;
  assign record_reservation = stage[4].reservation;

endmodule

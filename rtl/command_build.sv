// Cycle 7: the lookup record meets the bank result. We push the command to d2d_tx, turn the
// table entries into their final kind or free them, and answer an uncorrectable entry with
// TAGERR. Credits that no port will return for this lookup are returned here.
module command_build
  import aphidel_pkg::*;
(
  // lookup record
  input  logic                   record_valid,
  input  logic                   record_write,
  input  logic [2:0]             record_bank,
  input  logic [SET_WIDTH-1:0]   record_set,
  input  logic [TAG_WIDTH-1:0]   record_tag,
  input  logic [LINE_WIDTH-1:0]  record_line,
  input  logic [ID_WIDTH-1:0]    record_id,
  input  logic [2:0]             record_slot,
  input  logic [ENTRY_WIDTH-1:0] record_line_entry,
  input  logic [ENTRY_WIDTH-1:0] record_reservation,

  // result register
  input  logic                   result_hit,
  input  logic [2:0]             result_way,
  input  logic                   result_line_valid,
  input  logic [2:0]             result_owner,
  input  logic [TAG_WIDTH-1:0]   result_victim_tag,
  input  logic [15:0]            result_victim_dirty,
  input  logic                   result_ecc_corrected,
  input  logic                   result_ecc_fatal,

  // command to d2d_tx
  output logic                   command_valid,
  output d2d_command_t           command,

  // table update
  output logic                   update_valid,
  output logic                   update_read,
  output logic [ENTRY_WIDTH-1:0] update_line_entry,
  output logic [ENTRY_WIDTH-1:0] update_reservation,
  output logic                   update_fatal,
  output logic                   update_fill,
  output logic                   update_writeback,
  output logic [2:0]             update_way,
  output logic [TAG_WIDTH-1:0]   update_victim_tag,

  // TAGERR
  output logic                   ack_valid,
  output logic [ID_WIDTH-1:0]    ack_id,
  output logic                   release_valid,
  output logic [2:0]             release_slot,

  // credits back
  output logic                   command_return,
  output logic                   ack_return,

  // ECC events
  output logic                   ecc_corrected,
  output logic                   ecc_fatal,
  output logic [2:0]             ecc_bank,
  output logic [SET_WIDTH-1:0]   ecc_set,
  output logic [2:0]             ecc_way
);

  logic tag_error;
  logic fill;
  logic writeback;

  assign tag_error = record_valid && result_ecc_fatal;
  assign fill = !(result_hit && result_line_valid);
  assign writeback = !result_hit && (result_victim_dirty != '0);

  // Command
  assign command_valid = record_valid && !result_ecc_fatal;

  always_comb begin
    command = '0;
    command.die = result_owner;
    command.bank = record_bank;
    command.set = record_set;
    command.line = record_line;
    command.tag = record_tag;
    command.slot = record_slot;
    command.id = record_id;
    command.writeback = writeback;
    if (record_write) begin
      command.op = CMD_WRITE;
    end else begin
      command.op = fill ? CMD_FILL : CMD_READ;
      command.entry = record_line_entry;
    end
    if (writeback) begin
      command.wb_entry = record_reservation;
      command.victim_tag = result_victim_tag;
      command.dirty = result_victim_dirty;
    end
  end

  // Table update
  assign update_valid = record_valid;
  assign update_read = !record_write;
  assign update_line_entry = record_line_entry;
  assign update_reservation = record_reservation;
  assign update_fatal = result_ecc_fatal;
  assign update_fill = fill;
  assign update_writeback = writeback && !result_ecc_fatal;
  assign update_way = result_way;
  assign update_victim_tag = result_victim_tag;

  // TAGERR answer and slot release
  assign ack_valid = tag_error;
  assign ack_id = record_id;
  assign release_valid = tag_error && record_write;
  assign release_slot = record_slot;

  // A TAGERR lookup sends no command, and a good read sends no acknowledge
  assign command_return = tag_error;
  assign ack_return = record_valid && !record_write && !result_ecc_fatal;

  // ECC events
  assign ecc_corrected = record_valid && result_ecc_corrected;
  assign ecc_fatal = tag_error;
  assign ecc_bank = record_bank;
  assign ecc_set = record_set;
  assign ecc_way = result_way;

endmodule

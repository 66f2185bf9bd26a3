// Shared widths, codes and records of the slice
package aphidel_pkg;

  // Address fields
  localparam int ADDR_WIDTH = 46;
  localparam int TAG_WIDTH = 22;
  localparam int SET_WIDTH = 8;
  localparam int LINE_WIDTH = 4;
  localparam int ID_WIDTH = 12;
  localparam int BEAT_WIDTH = 256;

  // Table and queue sizes
  localparam int ENTRY_WIDTH = 6;
  localparam int SLOT_COUNT = 8;
  localparam int RETRY_DEPTH = 8;
  localparam int COMMAND_QUEUE_DEPTH = 16;
  localparam int ACK_QUEUE_DEPTH = 16;
  localparam int RECEIVE_DEPTH = 8;
  localparam int DIE_COUNT = 8;

  // Mesh opcodes and acknowledge status
  localparam logic [1:0] MESH_WRITE = 2'd1;
  localparam logic [1:0] STATUS_OKAY = 2'd0;
  localparam logic [1:0] STATUS_DECERR = 2'd1;
  localparam logic [1:0] STATUS_TAGERR = 2'd2;

  // D2D command opcodes
  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_FILL = 2'd1;
  localparam logic [1:0] CMD_WRITE = 2'd2;
  localparam logic [1:0] CMD_FLUSH = 2'd3;

  // D2D response types
  localparam logic [1:0] RSP_DATA = 2'd0;
  localparam logic [1:0] RSP_WB_ACK = 2'd1;
  localparam logic [1:0] RSP_FLUSH_ACK = 2'd2;

  // Flit widths
  localparam int TX_FLIT_WIDTH = 354;
  localparam int RX_FLIT_WIDTH = 270;

  // Command as queued for d2d_tx; slot and id stay inside the slice
  typedef struct packed {
    logic [1:0] op;
    logic [2:0] die;
    logic [ENTRY_WIDTH-1:0] entry;
    logic writeback;
    logic [ENTRY_WIDTH-1:0] wb_entry;
    logic [2:0] bank;
    logic [SET_WIDTH-1:0] set;
    logic [LINE_WIDTH-1:0] line;
    logic [TAG_WIDTH-1:0] tag;
    logic [TAG_WIDTH-1:0] victim_tag;
    logic [15:0] dirty;
    logic [2:0] slot;
    logic [ID_WIDTH-1:0] id;
  } d2d_command_t;

  // Header as it stands in flit bits 353:258
  typedef struct packed {
    logic [15:0] dirty;
    logic [TAG_WIDTH-1:0] victim_tag;
    logic [TAG_WIDTH-1:0] tag;
    logic [LINE_WIDTH-1:0] line;
    logic [SET_WIDTH-1:0] set;
    logic [2:0] bank;
    logic [2:0] slice;
    logic [ENTRY_WIDTH-1:0] wb_entry;
    logic writeback;
    logic [ENTRY_WIDTH-1:0] entry;
    logic [2:0] die;
    logic [1:0] op;
  } tx_header_t;

  // Receive flit
  typedef struct packed {
    logic [1:0] status;
    logic [2:0] die;
    logic beat;
    logic [ENTRY_WIDTH-1:0] entry;
    logic [1:0] kind;
    logic [BEAT_WIDTH-1:0] data;
  } rx_flit_t;

endpackage

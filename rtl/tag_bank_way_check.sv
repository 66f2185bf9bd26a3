// Bypass, correction and tag compare of one way
module tag_bank_way_check (
  input  logic [63:0] read_data,
  input  logic        bypass,
  input  logic [63:0] pending_word,
  input  logic [21:0] tag,
  output logic [63:0] entry,
  output logic        match,
  output logic        occupied,
  output logic        corrected,
  output logic        fatal
);

  logic [63:0] stored;
  logic [63:0] error;
  logic [21:0] tag_difference;

  assign stored = bypass ? pending_word : read_data;

  secded_decode u_decode (
    .word(stored),
    .corrected_word(entry),
    .error(error),
    .corrected(corrected),
    .fatal(fatal)
  );

  // Compare the raw tag while the syndrome settles, then against the error bits
  assign tag_difference = stored[21:0] ^ tag;
  assign match = tag_difference == error[21:0];
  assign occupied = entry[37:22] != 16'd0;

endmodule

// Address fold into slice check, bank and set
module hasher (
  input  logic [45:0] addr,
  input  logic [2:0]  slice_id,
  output logic        slice_ok,
  output logic [2:0]  bank,
  output logic [7:0]  set
);

  logic [13:0] fold;
  logic [13:0] hash;

  assign fold = addr[37:24] ^ {6'b0, addr[45:38]};
  assign hash = addr[23:10] ^ fold;

  assign slice_ok = hash[13:11] == slice_id;
  assign bank = hash[10:8];
  assign set = hash[7:0];

endmodule

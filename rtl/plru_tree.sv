// Pseudo-LRU victim walk around busy ways
module plru_tree (
  input  logic [6:0] plru,
  input  logic [7:0] available,
  output logic [2:0] victim
);

  logic [3:0] pair_free;
  logic [1:0] half_free;
  logic       upper_half;
  logic       node;
  logic [1:0] pair;
  logic       leaf;

  for (genvar k = 0; k < 4; k++) begin : g_pair
    assign pair_free[k] = available[2 * k] | available[2 * k + 1];
  end

  assign half_free[0] = pair_free[0] | pair_free[1];
  assign half_free[1] = pair_free[2] | pair_free[3];

  // Each level follows its bit unless that side has no free way
  assign upper_half = plru[0] ? half_free[1] : ~half_free[0];

  assign node = plru[1 + upper_half];
  assign pair[1] = upper_half;
  assign pair[0] = node ? pair_free[{upper_half, 1'b1}] : ~pair_free[{upper_half, 1'b0}];

  assign leaf = plru[3 + pair];
  assign victim[2:1] = pair;
  assign victim[0] = leaf ? available[{pair, 1'b1}] : ~available[{pair, 1'b0}];

endmodule

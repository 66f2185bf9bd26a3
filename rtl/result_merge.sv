// OR of the eight bank result buses into the result register. Only the bank that looked up
// drives non-zero values, so nothing but the OR stands in front of the register.
module result_merge (
  input  logic             clk,

  // bank outputs
  input  logic [7:0]       bank_valid,
  input  logic [7:0]       bank_hit,
  input  logic [7:0][2:0]  bank_way,
  input  logic [7:0]       bank_line_valid,
  input  logic [7:0][2:0]  bank_owner,
  input  logic [7:0][21:0] bank_victim_tag,
  input  logic [7:0][15:0] bank_victim_dirty,
  input  logic [7:0]       bank_ecc_corrected,
  input  logic [7:0]       bank_ecc_fatal,

  // result register
  output logic             result_valid,
  output logic             result_hit,
  output logic [2:0]       result_way,
  output logic             result_line_valid,
  output logic [2:0]       result_owner,
  output logic [21:0]      result_victim_tag,
  output logic [15:0]      result_victim_dirty,
  output logic             result_ecc_corrected,
  output logic             result_ecc_fatal
);

  logic [2:0]  merged_way;
  logic [2:0]  merged_owner;
  logic [21:0] merged_victim_tag;
  logic [15:0] merged_victim_dirty;

  always_comb begin
    merged_way = '0;
    merged_owner = '0;
    merged_victim_tag = '0;
    merged_victim_dirty = '0;
    for (int b = 0; b < 8; b++) begin
      merged_way = merged_way | bank_way[b];
      merged_owner = merged_owner | bank_owner[b];
      merged_victim_tag = merged_victim_tag | bank_victim_tag[b];
      merged_victim_dirty = merged_victim_dirty | bank_victim_dirty[b];
    end
  end

  always_ff @(posedge clk) begin
    result_valid <= |bank_valid;
    result_hit <= |bank_hit;
    result_way <= merged_way;
    result_line_valid <= |bank_line_valid;
    result_owner <= merged_owner;
    result_victim_tag <= merged_victim_tag;
    result_victim_dirty <= merged_victim_dirty;
    result_ecc_corrected <= |bank_ecc_corrected;
    result_ecc_fatal <= |bank_ecc_fatal;
  end

endmodule

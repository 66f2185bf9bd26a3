// Pseudo-LRU bits of the 256 sets, clock-gated in groups of 16 sets
module tag_bank_plru (
  input  logic       clk,
  input  logic       scan_en,
  input  logic [7:0] read_set,
  output logic [6:0] read_bits,
  input  logic       write_enable,
  input  logic [7:0] write_set,
  input  logic [6:0] write_bits
);

  logic [6:0] group_bits [16];

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic       group_clk;
    logic [6:0] rows [16];

    clock_gate u_gate (
      .clk(clk),
      .enable(write_enable & (write_set[7:4] == 4'(g))),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int r = 0; r < 16; r++) begin
        if (write_set[3:0] == 4'(r)) begin
          rows[r] <= write_bits;
        end
      end
    end

    assign group_bits[g] = rows[read_set[3:0]];
  end

  assign read_bits = group_bits[read_set[7:4]];

endmodule

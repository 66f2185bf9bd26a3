// Simulation model of the 256 x 64 tag array macro, with word faults placed by the testbench

// Faults waiting for their write
// A fault is keyed by the address and the exact word written there. The first array that writes
// that word stores it with the mask XORed in, and the fault is then used up.
package tag_array_faults;
  logic [63:0] masks [logic [71:0]];
  int arrays = 0;
  int placed = 0;

  function automatic void arm(logic [7:0] address, logic [63:0] word, logic [63:0] mask);
    masks[{address, word}] = mask;
  endfunction

  function automatic logic [63:0] take(logic [7:0] address, logic [63:0] word);
    logic [63:0] mask;
    if (!masks.exists({address, word})) begin
      return '0;
    end
    mask = masks[{address, word}];
    masks.delete({address, word});
    placed++;
    return mask;
  endfunction
endpackage

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  initial begin
    tag_array_faults::arrays++;
  end

  // A write replaces the word, and the read returns the word from before the edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in ^ tag_array_faults::take(addr_in, wd_in);
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

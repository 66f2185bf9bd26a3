// Mirror of each bank's pending-write register. A lookup issued in cycle t reads the SRAM in
// t+2 and loads its new entry at the end of t+4, and the register drains only in a cycle
// without a read. We count every lookup as a writer and hold a lookup to bank b when its read
// would keep the older entry from draining just before another lookup loads (an overflow).
module write_mirror (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] issue_now,
  input  logic [7:0] issued_before,
  output logic [7:0] bank_ready
);

  // Lookups issued two, three and four cycles ago
  logic [7:0] issued_two;
  logic [7:0] issued_three;
  logic [7:0] issued_four;

  logic [7:0] occupied;
  logic [7:0] occupied_next;
  logic [7:0] occupied_after;
  logic [7:0] blocked;

  // Occupancy one and two cycles ahead; neither depends on the lookup issued now
  assign occupied_next = issued_four | (occupied & issued_two);
  assign occupied_after = issued_three | (occupied_next & issued_before);

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_two <= '0;
      issued_three <= '0;
      issued_four <= '0;
      occupied <= '0;
      blocked <= '0;
    end else begin
      issued_two <= issued_before;
      issued_three <= issued_two;
      issued_four <= issued_three;
      occupied <= occupied_next;
      blocked <= issued_before & (issued_two | (issue_now & occupied_after));
    end
  end

  assign bank_ready = ~blocked;

endmodule

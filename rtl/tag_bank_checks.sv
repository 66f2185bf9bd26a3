// Simulation checks on a partition, bound to tag_bank
//
// The top's design file lists this file for simulation; synthesis leaves it out (the levels'
// rtl.mk), since only assertions read it. A check starts with the first reset: before the reset
// reaches rst_q, the partition's state is whatever power-up left.
module tag_bank_checks (
  input logic clk,
  input logic rst_q,
  input logic pending_load,
  input logic pending_valid,
  input logic pending_drain,
  input logic read_valid,
  input logic read_bypass
);
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      reset_seen <= 1'b1;
    end
  end

  // The top holds back lookups that would load an occupied, non-draining register
  assert property (@(posedge clk) disable iff (rst_q || !reset_seen)
                   !(pending_load && pending_valid && !pending_drain));

  // The pending-write bypass never serves a lookup. The same-set window keeps two lookups of a set
  // seven cycles apart, by which time the register has drained. The select may still rise in idle
  // cycles, when the read stage holds an old set number.
  assert property (@(posedge clk) disable iff (rst_q || !reset_seen)
                   !(read_valid && read_bypass));
endmodule

bind tag_bank tag_bank_checks u_checks (
  .clk(clk),
  .rst_q(rst_q),
  .pending_load(pending_load),
  .pending_valid(pending_valid),
  .pending_drain(pending_drain),
  .read_valid(read_valid),
  .read_bypass(read_bypass)
);

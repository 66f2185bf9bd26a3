// Two-flop reset synchronizer, asynchronous assert and synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first_asserted;
  logic second_released;

  // The cell has only an inverted output. The first flop is cleared (QN high
  // while reset is seen) and the second is set (QN low is the asserted output),
  // so no inverter is needed between or after them.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .QN(first_asserted)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_asserted),
    .RESETN(1'b1),
    .SETN(rst_n),
    .QN(second_released)
  );

  // Scan bypass
  assign rst_n_sync = test_mode ? rst_n : second_released;

endmodule

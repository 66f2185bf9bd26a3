// Reset copy for one partition, a library flop so that synthesis keeps it apart from its equals
module reset_copy (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK(clk),
    .D(rst_n),
    .QN(rst)
  );

endmodule

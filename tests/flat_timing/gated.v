// One scan flop behind a clock gate and one on the free clock
module gated (clk, scan_en, enable, d, scan_in, q, scan_out);
  input clk, scan_en, enable, d, scan_in;
  output q, scan_out;
  wire gated_clk, shift;

  BUFx2_ASAP7_75t_R u_shift (.A(scan_en), .Y(shift));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(shift), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_free (.CLK(clk), .D(d), .SE(shift), .SI(scan_in), .QN(q));
  SDFHx1_ASAP7_75t_R u_gated (.CLK(gated_clk), .D(d), .SE(shift), .SI(q), .QN(scan_out));
endmodule

// Both on the free clock, and a third flop on a clock that the constraints never define
module stray (clk, stray_clk, scan_en, d, scan_in, q, scan_out, stray_q);
  input clk, stray_clk, scan_en, d, scan_in;
  output q, scan_out, stray_q;

  SDFHx1_ASAP7_75t_R u_free (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(q));
  SDFHx1_ASAP7_75t_R u_gated (.CLK(clk), .D(d), .SE(scan_en), .SI(q), .QN(scan_out));
  SDFHx1_ASAP7_75t_R u_stray (.CLK(stray_clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(stray_q));
endmodule

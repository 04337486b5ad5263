// One clock gate with its test enable on scan_en, feeding a two-flop chain (QN to SI)
module shift_gate (clk, enable, scan_en, scan_in, d, q, q2);
  input clk, enable, scan_en, scan_in, d;
  output q, q2;
  wire gated_clk;

  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_L f1 (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(q));
  SDFHx1_ASAP7_75t_L f2 (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(q), .QN(q2));
endmodule

// Scan flop behind a region gate, for the shift-mode reading of
// flow/shift_sdc.tcl.
module shift_gates (clk, scan_en, enable, d, si, q);
  input clk, scan_en, enable, d, si;
  output q;
  wire gated_clock;
  wire qn;
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clock));
  SDFHx1_ASAP7_75t_R flop (.CLK(gated_clock), .D(d), .SI(si), .SE(scan_en), .QN(qn));
  INVx1_ASAP7_75t_R out (.A(qn), .Y(q));
endmodule

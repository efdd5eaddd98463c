module scan_shift_stuck_enable (clk_core, din, dout, scan_en, scan_in, scan_out);
  input clk_core;
  input din;
  output dout;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire q0, q1, q2, q3, q4, si1, si3, d1, low;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  SDFHx1_ASAP7_75t_R flop0 (.CLK(clk_core), .D(din), .QN(q0), .SE(scan_en), .SI(scan_in[0]));
  BUFx2_ASAP7_75t_R hold0 (.A(q0), .Y(si1));
  NAND2xp5_ASAP7_75t_R logic0 (.A(q0), .B(din), .Y(d1));
  SDFHx1_ASAP7_75t_R flop1 (.CLK(clk_core), .D(d1), .QN(q1), .SE(scan_en), .SI(si1));
  SDFHx1_ASAP7_75t_L flop2 (.CLK(clk_core), .D(q1), .QN(q2), .SE(scan_en), .SI(q1));
  INVx1_ASAP7_75t_SL chain1_in (.A(scan_in[1]), .Y(si3));
  SDFHx1_ASAP7_75t_R flop3 (.CLK(clk_core), .D(q2), .QN(q3), .SE(low), .SI(si3));
  SDFHx1_ASAP7_75t_R flop4 (.CLK(clk_core), .D(q3), .QN(q4), .SE(scan_en), .SI(q3));
  BUFx2_ASAP7_75t_R out0 (.A(q2), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R out1 (.A(q4), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R out2 (.A(q4), .Y(dout));
endmodule

module flat_timing_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clk_buffered, link, back, q;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  flat_timing_part u_slice0 (.clk(clk_buffered), .din(din), .dout(link));
  flat_timing_part u_slice1 (.clk(clk_buffered), .din(link), .dout(back));
  DFFHQNx1_ASAP7_75t_R top_flop (.CLK(clk_buffered), .D(back), .QN(q));
  BUFx2_ASAP7_75t_R out_buffer (.A(q), .Y(dout));
endmodule

module fae_slice (a, y);
  input a;
  output y;
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u2 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u3 (.A(n3), .Y(y));
  fakeram_256x64 u_ram (.clk(a));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
  DECAPx10_ASAP7_75t_R u_decap ();
endmodule

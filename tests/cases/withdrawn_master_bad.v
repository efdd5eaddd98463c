module fae_slice (clk_core);
  input clk_core;
  fakeram_256x128 \gen_bin[0].u_ram  (.clk(clk_core));
  INVx1_ASAP7_75t_R u_logic (.A(clk_core));
endmodule

// Reset synchronizer that never asserts its output, so no register is ever reset.
module fae_reset_sync (
  input  clk,
  input  rst_in_n,
  input  scan_mode,
  output rst_first_n,
  output rst_out_n
);

  assign rst_first_n = 1'b1;
  assign rst_out_n = 1'b1;

endmodule

// Reset synchronizer, asserted with the pin and released after two clock edges.
module fae_reset_sync (
  input  clk,
  input  rst_in_n,
  input  scan_mode,
  output rst_out_n
);

  reg first_n;
  reg second_n;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      second_n <= first_n;
    end
  end

  // TEST BYPASS
  assign rst_out_n = scan_mode ? rst_in_n : second_n;

endmodule

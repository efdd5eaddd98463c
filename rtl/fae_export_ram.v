// Wrapper of one 64x64 register file of the export queue.
module fae_export_ram (
  input         clk,
  input         write,
  input  [5:0]  write_address,
  input  [63:0] write_data,
  input         read,
  input  [5:0]  read_address,
  output [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write),
    .ren_in    (read),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule

// Simulation model of the 64x64 register file, one write and one read port.
module fakeregfile_64x64 (
  input         wclk,
  input         rclk,
  input         wen_in,
  input         ren_in,
  input  [5:0]  waddr_in,
  input  [5:0]  raddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  output [63:0] rdata_out
);

  reg [63:0] mem [0:63];
  reg [63:0] read_word;

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= mem[raddr_in];
    end
  end

  assign rdata_out = read_word;

endmodule

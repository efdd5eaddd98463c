// Two-stage pipeline for the parser bus.
module fae_pass_through #(
  parameter WIDTH = 544
) (
  input              clk,
  input  [WIDTH-1:0] pass_in,
  output [WIDTH-1:0] pass_out
);

  // Neither bank is reset or gated, so the bus keeps moving through a reset.
  reg [WIDTH-1:0] west_stage;
  reg [WIDTH-1:0] east_stage;

  always @(posedge clk) begin
    west_stage <= pass_in;
    east_stage <= west_stage;
  end

  assign pass_out = east_stage;

endmodule

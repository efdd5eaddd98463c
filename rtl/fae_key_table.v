// Flow keys, one macro for each slice's flows, shared by the merge and by commands.
module fae_key_table (
  input         clk,
  input         rst_n,
  input         merge_read,
  input  [1:0]  merge_slice,
  input  [7:0]  merge_record,
  output [63:0] merge_key,        // cycle after merge_read
  input         command_request,
  input         command_write,
  input  [1:0]  command_slice,
  input  [7:0]  command_record,
  input  [63:0] command_data,
  output        command_grant,
  output reg    command_read_done,
  output [63:0] command_key
);

  // Commands take the cycles in which the merge leaves their macro free.
  wire merge_hit_command = merge_read & (merge_slice == command_slice);

  assign command_grant = command_request & ~merge_hit_command;

  reg [1:0] merge_slice_seen;
  reg [1:0] command_slice_seen;

  wire [255:0] read_data;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_ram
      wire merge_hit = merge_read & (merge_slice == s);
      wire command_hit = command_grant & (command_slice == s);

      fae_key_ram u_ram (
        .clk        (clk),
        .enable     (merge_hit | command_hit),
        .write      (command_hit & command_write),
        .address    (merge_hit ? merge_record : command_record),
        .write_data (command_data),
        .read_data  (read_data[64*s+63:64*s])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      command_read_done <= 1'b0;
    end else begin
      command_read_done <= command_grant & ~command_write;
    end
  end

  always @(posedge clk) begin
    merge_slice_seen <= merge_slice;
  end

  always @(posedge clk) begin
    if (command_grant) begin
      command_slice_seen <= command_slice;
    end
  end

  assign merge_key = read_data[64*merge_slice_seen +: 64];
  assign command_key = read_data[64*command_slice_seen +: 64];

endmodule

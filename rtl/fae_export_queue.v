// Export queue of 64 records with a registered output stage on the export port.
module fae_export_queue (
  input          clk,
  input          rst_n,
  input          rst_sync_n,      // synchronizer output, asserts with the pin
  input          scan_en,
  input          write,
  input  [255:0] write_data,
  output reg     room,            // two more records fit
  output         exp_valid,
  input          exp_ready,
  output reg [255:0] exp_data,
  output         eoe_exported,
  output [26:0]  eoe_epoch
);

  // QUEUE STATE
  reg [5:0] write_ptr;
  reg [5:0] read_ptr;
  reg [6:0] used;           // written and not yet read
  reg       read_held;      // the macros' read register holds a record
  reg       out_valid;

  wire [255:0] read_data;

  // OUTPUT HANDSHAKE
  // The macros keep their read data until the next read, so they act as a skid
  // register in front of the output stage and the queue runs at one record a cycle.
  wire accept = out_valid & rst_sync_n & exp_ready;
  wire out_free = ~out_valid | accept;
  wire move = read_held & out_free;
  wire read = (used != 7'd0) & (~read_held | move);

  wire [6:0] used_next = used + {6'd0, write} - {6'd0, read};

  assign exp_valid = out_valid & rst_sync_n;

  // MACROS
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_ram
      fae_export_ram u_ram (
        .clk           (clk),
        .write         (write),
        .write_address (write_ptr),
        .write_data    (write_data[64*b+63:64*b]),
        .read          (read),
        .read_address  (read_ptr),
        .read_data     (read_data[64*b+63:64*b])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
      used <= 7'd0;
      read_held <= 1'b0;
      out_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {5'd0, write};
      read_ptr <= read_ptr + {5'd0, read};
      used <= used_next;
      read_held <= read | (read_held & ~move);
      out_valid <= move | (out_valid & ~accept);
      room <= (used_next <= 7'd62);
    end
  end

  // OUTPUT STAGE
  wire out_clk;

  fae_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (move | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always @(posedge out_clk) begin
    if (!rst_n) begin
      exp_data <= 256'd0;
    end else begin
      exp_data <= read_data;
    end
  end

  // EXPORTED EPOCH
  assign eoe_exported = accept & (exp_data[26:25] == 2'b01);
  assign eoe_epoch = exp_data[63:37];

endmodule

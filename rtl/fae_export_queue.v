// Export queue of 64 records with a three-place registered stage on the export port.
module fae_export_queue (
  input          clk,
  input          rst_n,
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
  reg       read_held;      // the macros' read output holds a record not yet moved on
  reg       skid_valid;
  reg       out_valid;

  wire [255:0] read_data;

  // READ ISSUE
  // The output register, the skid register and the macros' read output are the
  // three places of the port stage. A read is issued from registers alone, only
  // while at most two places are full, so the record it brings always finds a
  // place whatever exp_ready does. exp_ready then reaches no macro pin.
  wire read = (used != 7'd0) & ~(skid_valid & read_held);

  wire [6:0] used_next = used + {6'd0, write} - {6'd0, read};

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
      room <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {5'd0, write};
      read_ptr <= read_ptr + {5'd0, read};
      used <= used_next;
      room <= (used_next <= 7'd62);
    end
  end

  // PORT STAGE
  // Records keep their order from the output register through the skid register
  // to the read output. A record on the read output moves on as soon as a place
  // ahead of it is free, and it stays there only while both places are full.
  wire accept = out_valid & exp_ready;
  wire out_free = ~out_valid | exp_ready;
  wire out_load = out_free & (skid_valid | read_held);
  wire skid_load = read_held & (out_free ? skid_valid : ~skid_valid);

  always @(posedge clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_held <= read | (read_held & skid_valid & ~out_free);
      skid_valid <= out_free ? (skid_valid & read_held) : (skid_valid | read_held);
      out_valid <= ~out_free | skid_valid | read_held;
    end
  end

  // The port closes with the staged reset, on the edge that asserts it.
  assign exp_valid = out_valid & rst_n;

  // DATA REGISTERS
  // The skid register loads through its data inputs, not a clock gate. A gate's enable is
  // needed about 200 ps before the register's clock edge, and exp_ready, with its 550 ps
  // input delay, missed that by 0.5 ps after routing.
  wire       out_clk;
  reg  [255:0] skid_data;

  always @(posedge clk) begin
    if (skid_load) begin
      skid_data <= read_data;
    end
  end

  fae_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always @(posedge out_clk) begin
    if (!rst_n) begin
      exp_data <= 256'd0;
    end else begin
      exp_data <= skid_valid ? skid_data : read_data;
    end
  end

  // EXPORTED EPOCH
  assign eoe_exported = accept & (exp_data[26:25] == 2'b01);
  assign eoe_epoch = exp_data[63:37];

endmodule

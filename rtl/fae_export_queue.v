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
  reg [5:0] read_step;      // read_ptr plus one, so the late read only selects
  reg [6:0] used;           // written and not yet read
  reg       read_held;      // the macros' read register holds a record
  reg       out_valid;

  wire [255:0] read_data;

  // OUTPUT HANDSHAKE
  // The macros keep their read data until the next read, so they act as a skid
  // register in front of the output stage and the queue runs at one record a cycle.
  // The synchronizer's output closes only the port. Inside, the queue may move on
  // in the two cycles before the staged reset clears it, and the reset then reaches
  // no macro pin or clock gate.
  wire accept = out_valid & exp_ready;
  wire out_free = ~out_valid | accept;
  wire move = read_held & out_free;
  wire read = (used != 7'd0) & (~read_held | move);

  assign exp_valid = out_valid & rst_sync_n;

  // exp_ready arrives late, so every register's next value is formed for both
  // of its values and exp_ready selects last.
  wire       stalled = read_held & out_valid;
  wire       read_ready = (used != 7'd0);
  wire       read_stalled = (used != 7'd0) & ~stalled;
  wire [6:0] used_kept = used + {6'd0, write};
  wire [6:0] used_less = used_kept - 7'd1;
  wire       room_kept = (used_kept <= 7'd62);
  wire       room_less = (used_kept <= 7'd63);
  wire       held_ready = read_ready;
  wire       held_stalled = read_stalled | stalled;
  wire       valid_ready = read_held;
  wire       valid_stalled = read_held | out_valid;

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
      read_step <= 6'd1;
      used <= 7'd0;
      read_held <= 1'b0;
      out_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {5'd0, write};
      if (exp_ready) begin
        if (read_ready) begin
          read_ptr <= read_step;
          read_step <= read_step + 6'd1;
        end
        used <= read_ready ? used_less : used_kept;
        room <= read_ready ? room_less : room_kept;
        read_held <= held_ready;
        out_valid <= valid_ready;
      end else begin
        if (read_stalled) begin
          read_ptr <= read_step;
          read_step <= read_step + 6'd1;
        end
        used <= read_stalled ? used_less : used_kept;
        room <= read_stalled ? room_less : room_kept;
        read_held <= held_stalled;
        out_valid <= valid_stalled;
      end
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

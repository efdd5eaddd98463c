// AHB-Lite register slave and the fabric side of the command crossing.
module fae_ahb_slave (
  input             clk,
  input             rst_n,          // second register stage after the synchronizer
  input             scan_en,
  input             hsel,
  input             htrans_active,  // htrans[1], a nonsequential or sequential transfer
  input             hwrite,
  input             hready,
  input      [9:0]  haddr_word,
  input      [31:0] hwdata,
  output reg [31:0] hrdata,
  output            hreadyout,
  output reg        req,
  input             ack,
  output reg [2:0]  held_opcode,
  output reg [12:0] held_arg,
  output reg [63:0] held_data,
  input      [159:0] response
);

  // DATA PHASE
  // A transfer taken while the slave is in reset waits with ready low and is served
  // once the reset ends. The flag has no reset of its own. It clears at the first
  // edge with hready high, which the bus gives while it is idle in reset.
  reg       phase_valid;
  reg       phase_write;
  reg [9:0] phase_addr;

  always @(posedge clk) begin
    if (hready) begin
      phase_valid <= hsel & htrans_active;
      phase_write <= hwrite;
      phase_addr <= haddr_word;
    end
  end

  assign hreadyout = rst_n | ~phase_valid;

  wire write_now = phase_valid & phase_write & rst_n;

  // COMMAND HANDSHAKE
  wire ack_seen;

  fae_sync u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_seen)
  );

  wire busy = req | ack_seen;

  localparam ADDR_ID = 10'd0;
  localparam ADDR_STATUS = 10'd1;
  localparam ADDR_CMD = 10'd2;
  localparam ADDR_ARG = 10'd3;
  localparam ADDR_DATA0 = 10'd4;
  localparam ADDR_DATA1 = 10'd5;
  localparam ADDR_RESP0 = 10'd8;
  localparam ADDR_RESP1 = 10'd9;
  localparam ADDR_RESP2 = 10'd10;
  localparam ADDR_RESP3 = 10'd11;
  localparam ADDR_RESP4 = 10'd12;

  wire write_cmd = write_now & (phase_addr == ADDR_CMD);
  wire write_held = write_now & ((phase_addr == ADDR_ARG) | (phase_addr == ADDR_DATA0) |
                                 (phase_addr == ADDR_DATA1));
  wire opcode_good = (hwdata[3:0] >= 4'd1) & (hwdata[3:0] <= 4'd5);
  wire start = write_cmd & ~busy & opcode_good;

  // SOFTWARE REGISTERS
  reg [12:0] arg;
  reg [31:0] data0;
  reg [31:0] data1;
  reg        refused;
  reg        bad_opcode;

  always @(posedge clk) begin
    if (!rst_n) begin
      arg <= 13'd0;
      data0 <= 32'd0;
      data1 <= 32'd0;
      refused <= 1'b0;
      bad_opcode <= 1'b0;
      req <= 1'b0;
    end else begin
      if (write_now & ~busy & (phase_addr == ADDR_ARG)) begin
        arg <= hwdata[12:0];
      end
      if (write_now & ~busy & (phase_addr == ADDR_DATA0)) begin
        data0 <= hwdata;
      end
      if (write_now & ~busy & (phase_addr == ADDR_DATA1)) begin
        data1 <= hwdata;
      end

      if ((write_cmd | write_held) & busy) begin
        refused <= 1'b1;
      end else if (write_cmd) begin
        refused <= 1'b0;
      end

      if (write_cmd & ~busy) begin
        bad_opcode <= ~opcode_good;
      end

      if (start) begin
        req <= 1'b1;
      end else if (ack_seen) begin
        req <= 1'b0;
      end
    end
  end

  // HELD COMMAND
  // No reset, so a reset of this domain cannot change a command the core may be reading.
  wire held_clk;

  fae_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always @(posedge held_clk) begin
    held_opcode <= hwdata[2:0];
    held_arg <= arg;
    held_data <= {data1, data0};
  end

  // RESPONSE COPY
  // The core holds its response stable while its acknowledge is high, so the copy
  // is taken when the synchronized acknowledge is first seen. Like the core's
  // bank it has no reset.
  wire        copy_clk;
  reg [159:0] response_copy;

  fae_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (req & ack_seen),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always @(posedge copy_clk) begin
    response_copy <= response;
  end

  // READ DATA
  always @(*) begin
    case (phase_addr)
      ADDR_ID: hrdata = 32'h46414501;
      ADDR_STATUS: hrdata = {29'd0, bad_opcode, refused, busy};
      ADDR_ARG: hrdata = {19'd0, arg};
      ADDR_DATA0: hrdata = data0;
      ADDR_DATA1: hrdata = data1;
      ADDR_RESP0: hrdata = response_copy[31:0];
      ADDR_RESP1: hrdata = response_copy[63:32];
      ADDR_RESP2: hrdata = response_copy[95:64];
      ADDR_RESP3: hrdata = response_copy[127:96];
      ADDR_RESP4: hrdata = response_copy[159:128];
      default: hrdata = 32'd0;
    endcase
  end

endmodule

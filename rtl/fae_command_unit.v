// Core side of the command crossing, with the core registers.
module fae_command_unit #(
  parameter BINS = 4
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             req,
  output reg        ack,
  input      [2:0]  held_opcode,
  input      [12:0] held_arg,
  input      [63:0] held_data,
  output reg [159:0] response,
  output reg        tick_enable,
  output reg [23:0] epoch_len,
  output            epoch_load,
  output     [26:0] epoch_value,
  input      [26:0] epoch_now,
  input      [1:0]  accepted,
  input             eoe_exported,
  input      [26:0] eoe_epoch,
  input             ovr_valid,
  input      [3:0]  ovr_flags,
  output            key_request,
  output            key_write,
  output     [1:0]  key_slice,
  output     [7:0]  key_record,
  output     [63:0] key_data,
  input             key_grant,
  input             key_read_done,
  input      [63:0] key_read_data,
  output reg [3:0]  mgmt_valid,
  output reg [7:0]  mgmt_record,
  output reg [2:0]  mgmt_offset,
  input             record_done,
  input      [127:0] record_bin,
  input      [26:0] record_epoch
);

  localparam OP_REG_WRITE = 3'd1;
  localparam OP_REG_READ = 3'd2;
  localparam OP_KEY_WRITE = 3'd3;
  localparam OP_KEY_READ = 3'd4;
  localparam OP_RECORD_READ = 3'd5;

  // REQUEST
  wire req_seen;

  fae_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  reg idle;
  reg wait_key;
  reg wait_key_data;
  reg wait_record;
  reg cancelled;       // the request fell while the command ran

  wire start = idle & req_seen & ~ack;

  wire [3:0] reg_index = held_arg[3:0];
  wire       record_beyond = (held_arg[12:10] >= BINS);

  wire start_reg_write = start & (held_opcode == OP_REG_WRITE);
  wire start_reg_read = start & (held_opcode == OP_REG_READ);
  wire start_key = start & ((held_opcode == OP_KEY_WRITE) | (held_opcode == OP_KEY_READ));
  wire start_record = start & (held_opcode == OP_RECORD_READ) & ~record_beyond;
  wire start_zero = start & (held_opcode == OP_RECORD_READ) & record_beyond;
  wire start_other = start & ~start_reg_write & ~start_reg_read & ~start_key &
                     ~start_record & ~start_zero;

  // KEY ACCESS
  // A key access not yet granted when the request falls is dropped, so a
  // command executes whole or not at all.
  assign key_request = wait_key & req_seen;
  assign key_write = (held_opcode == OP_KEY_WRITE);
  assign key_slice = held_arg[1:0];
  assign key_record = held_arg[9:2];
  assign key_data = held_data;

  wire key_write_done = key_grant & key_write;
  wire key_read_granted = key_grant & ~key_write;

  wire finish_now = start_reg_write | start_reg_read | start_zero | start_other | key_write_done;
  wire finish_late = (wait_key_data & key_read_done) | (wait_record & record_done);
  wire finish_ack = finish_now | (finish_late & ~cancelled & req_seen);

  // SEQUENCE
  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      wait_key <= 1'b0;
      wait_key_data <= 1'b0;
      wait_record <= 1'b0;
      cancelled <= 1'b0;
      ack <= 1'b0;
    end else begin
      if (start_key) begin
        idle <= 1'b0;
        wait_key <= 1'b1;
      end else if (wait_key & ~req_seen) begin
        idle <= 1'b1;
        wait_key <= 1'b0;
      end else if (key_read_granted) begin
        wait_key <= 1'b0;
        wait_key_data <= 1'b1;
      end else if (key_write_done) begin
        idle <= 1'b1;
        wait_key <= 1'b0;
      end

      if (start_record) begin
        idle <= 1'b0;
        wait_record <= 1'b1;
      end

      if (finish_late) begin
        idle <= 1'b1;
        wait_key_data <= 1'b0;
        wait_record <= 1'b0;
      end

      if (idle) begin
        cancelled <= 1'b0;
      end else if (~req_seen) begin
        cancelled <= 1'b1;
      end

      if (finish_ack) begin
        ack <= 1'b1;
      end else if (~req_seen) begin
        ack <= 1'b0;
      end
    end
  end

  // MANAGEMENT READ REQUEST
  always @(posedge clk) begin
    if (!rst_n) begin
      mgmt_valid <= 4'd0;
    end else begin
      mgmt_valid <= {4{start_record}} & (4'd1 << held_arg[1:0]);
    end
  end

  always @(posedge clk) begin
    if (start_record) begin
      mgmt_record <= held_arg[9:2];
      mgmt_offset <= held_arg[12:10];
    end
  end

  // CORE REGISTERS
  reg [27:0] exported;
  reg [3:0]  ovr_status;
  reg [15:0] ovr_count;
  reg [31:0] upd_count;

  wire write_ctrl = start_reg_write & (reg_index == 4'd0);
  wire write_len = start_reg_write & (reg_index == 4'd1);
  wire write_ovr = start_reg_write & (reg_index == 4'd4);

  assign epoch_load = start_reg_write & (reg_index == 4'd2);
  assign epoch_value = held_data[26:0];

  wire [2:0]  ovr_events = {2'd0, ovr_flags[0]} + {2'd0, ovr_flags[1]} +
                           {2'd0, ovr_flags[2]} + {2'd0, ovr_flags[3]};
  wire [3:0]  ovr_cleared = write_ovr ? (ovr_status & ~held_data[3:0]) : ovr_status;

  // Both counters are kept in parts that carry by a compare on the register,
  // so no carry ripples through the whole width. The update count keeps its
  // middle parts' all-ones flags in registers, because synthesis otherwise
  // merges the parts back into one long chain.
  wire [3:1] upd_carry;
  reg  [2:1] upd_full;
  wire [3:0] ovr_carry;
  wire [2:0] ovr_full = {&ovr_count[15:12], &ovr_count[11:8], &ovr_count[7:4]};
  wire [4:0] ovr_low = {1'b0, ovr_count[3:0]} + {2'd0, ovr_events};

  assign upd_carry[1] = ((upd_count[7:0] == 8'hff) & (accepted != 2'd0)) |
                        ((upd_count[7:0] == 8'hfe) & accepted[1]);
  assign upd_carry[2] = upd_carry[1] & upd_full[1];
  assign upd_carry[3] = upd_carry[2] & upd_full[2];

  assign ovr_carry[0] = ovr_low[4];
  assign ovr_carry[1] = ovr_carry[0] & ovr_full[0];
  assign ovr_carry[2] = ovr_carry[0] & ovr_full[0] & ovr_full[1];
  assign ovr_carry[3] = ovr_carry[0] & ovr_full[0] & ovr_full[1] & ovr_full[2];

  always @(posedge clk) begin
    if (!rst_n) begin
      tick_enable <= 1'b1;
      epoch_len <= 24'd2048;
      exported <= 28'd0;
      ovr_status <= 4'd0;
      ovr_count <= 16'd0;
      upd_count <= 32'd0;
      upd_full <= 2'd0;
    end else begin
      if (write_ctrl) begin
        tick_enable <= held_data[0];
      end
      if (write_len) begin
        epoch_len <= (held_data[23:0] == 24'd0) ? 24'd1 : held_data[23:0];
      end
      if (eoe_exported) begin
        exported <= {1'b1, eoe_epoch};
      end
      ovr_status <= ovr_cleared | (ovr_valid ? ovr_flags : 4'd0);
      if (ovr_valid) begin
        if (ovr_carry[3]) begin
          ovr_count <= 16'hffff;
        end else begin
          ovr_count[3:0] <= ovr_low[3:0];
          if (ovr_carry[0]) begin
            ovr_count[7:4] <= ovr_count[7:4] + 4'd1;
          end
          if (ovr_carry[1]) begin
            ovr_count[11:8] <= ovr_count[11:8] + 4'd1;
          end
          if (ovr_carry[2]) begin
            ovr_count[15:12] <= ovr_count[15:12] + 4'd1;
          end
        end
      end
      upd_count[7:0] <= upd_count[7:0] + {6'd0, accepted};
      upd_full[1] <= upd_carry[1] ? (upd_count[15:8] == 8'hfe) : (upd_count[15:8] == 8'hff);
      upd_full[2] <= upd_carry[2] ? (upd_count[23:16] == 8'hfe) : (upd_count[23:16] == 8'hff);
      if (upd_carry[1]) begin
        upd_count[15:8] <= upd_count[15:8] + 8'd1;
      end
      if (upd_carry[2]) begin
        upd_count[23:16] <= upd_count[23:16] + 8'd1;
      end
      if (upd_carry[3]) begin
        upd_count[31:24] <= upd_count[31:24] + 8'd1;
      end
    end
  end

  // RESPONSE
  // The response bank has no reset and loads only outside reset, so it keeps
  // the last response through a reset of either domain.
  reg [31:0] reg_value;

  always @(*) begin
    case (reg_index)
      4'd0: reg_value = {31'd0, tick_enable};
      4'd1: reg_value = {8'd0, epoch_len};
      4'd2: reg_value = {5'd0, epoch_now};
      4'd3: reg_value = {exported[27], 4'd0, exported[26:0]};
      4'd4: reg_value = {28'd0, ovr_status};
      4'd5: reg_value = {16'd0, ovr_count};
      4'd6: reg_value = upd_count;
      default: reg_value = 32'd0;
    endcase
  end

  wire load_reg = start_reg_read;
  wire load_key = wait_key_data & key_read_done;
  wire load_record = wait_record & record_done;
  wire load_response = rst_n & (load_reg | load_key | load_record | start_zero |
                              start_reg_write | key_write_done);

  // The bank loads in one cycle of a known state, so the state selects its data
  // and the done pulses only open the clock gate.
  reg [159:0] response_next;

  always @(*) begin
    if (wait_record) begin
      response_next = {5'd0, record_epoch, record_bin};
    end else if (wait_key_data) begin
      response_next = {96'd0, key_read_data};
    end else if (held_opcode == OP_REG_READ) begin
      response_next = {128'd0, reg_value};
    end else begin
      response_next = 160'd0;
    end
  end

  wire response_clk;

  fae_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (load_response),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always @(posedge response_clk) begin
    response <= response_next;
  end

endmodule

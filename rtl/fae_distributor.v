// Steers the two update lanes to the four slice queues and carries the epoch ends.
module fae_distributor (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          upd0_valid,
  input          upd1_valid,
  input  [71:0]  upd0_data,
  input  [71:0]  upd1_data,
  output         upd_ready,
  input  [3:0]   epoch_end,        // aligned with the lane registers, one for each queue
  input  [3:0]   slice_ready,
  input  [3:0]   slice_credit,
  output [3:0]   slice_valid,
  output [19:0]  slice_close,
  output [279:0] slice_data,
  output [1:0]   accepted
);

  // LANE REGISTERS
  reg        lane_ready;
  reg        lane0_valid;
  reg        lane1_valid;
  reg [3:0]  lane0_write;    // lane 0 entry, by slice
  reg [3:0]  lane1_write;
  reg [3:0]  lane0_steer;    // copy of lane0_write for the queues' data selects
  reg [71:0] lane0_data;
  reg [71:0] lane1_data;

  // The lanes close with the staged reset, on the edge that asserts it.
  wire lane_open = lane_ready & rst_n;
  wire take0 = upd0_valid & lane_open;
  wire take1 = upd1_valid & lane_open;

  // The slice is decoded ahead of the lane registers.
  always @(posedge clk) begin
    if (!rst_n) begin
      lane0_valid <= 1'b0;
      lane1_valid <= 1'b0;
      lane0_write <= 4'd0;
      lane1_write <= 4'd0;
      lane0_steer <= 4'd0;
    end else begin
      lane0_valid <= take0;
      lane1_valid <= take1;
      lane0_write <= {4{take0}} & (4'd1 << upd0_data[1:0]);
      lane1_write <= {4{take1}} & (4'd1 << upd1_data[1:0]);
      lane0_steer <= {4{take0}} & (4'd1 << upd0_data[1:0]);
    end
  end

  always @(posedge clk) begin
    lane0_data <= upd0_data;
    lane1_data <= upd1_data;
  end

  assign upd_ready = lane_open;
  assign accepted = {1'b0, lane0_valid} + {1'b0, lane1_valid};

  // SLICE QUEUES
  // Transfers of the current cycle are not yet decoded, so while the lanes are
  // open each queue keeps room for them as well as for the next cycle's two.
  wire [3:0] room_limit = lane_ready ? 4'd4 : 4'd6;
  wire [3:0] room;
  wire [3:0] ready_seen;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_queue
      fae_update_queue u_queue (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .write0           (lane0_write[s]),
        .write1           (lane1_write[s]),
        .steer0           (lane0_steer[s]),
        .data0            (lane0_data[71:2]),
        .data1            (lane1_data[71:2]),
        .close            (epoch_end[s]),
        .slice_ready      (slice_ready[s]),
        .slice_credit     (slice_credit[s]),
        .room_limit       (room_limit),
        .room             (room[s]),
        .slice_ready_seen (ready_seen[s]),
        .out_valid        (slice_valid[s]),
        .out_close        (slice_close[5*s+4:5*s]),
        .out_data         (slice_data[70*s+69:70*s])
      );
    end
  endgenerate

  // LANE READY
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= (&room) & (&ready_seen);
    end
  end

endmodule

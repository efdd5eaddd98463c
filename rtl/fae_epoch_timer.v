// Counts timebase ticks into epochs and holds the engine's epoch number.
module fae_epoch_timer (
  input             clk,
  input             rst_n,
  input             epoch_tick,
  input             tick_enable,
  input      [23:0] epoch_len,      // at least 1
  input             load,
  input      [26:0] load_value,
  output            epoch_end,
  output reg [26:0] epoch_now,
  output reg        slice_load,
  output reg [26:0] slice_value
);

  reg        tick_seen;      // aligned with the distributor's lane registers
  reg [23:0] tick_count;
  reg [23:0] last_count;     // length of the running epoch minus one
  reg        last_tick;      // the next counted tick ends the epoch

  wire counted = tick_seen & tick_enable;

  assign epoch_end = counted & last_tick;

  // TICK COUNT
  // A new length is taken at each epoch end, so the running epoch keeps its own.
  wire [23:0] count_next = epoch_end ? 24'd0 : (counted ? tick_count + 24'd1 : tick_count);
  wire [23:0] last_next = epoch_end ? epoch_len - 24'd1 : last_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
      tick_count <= 24'd0;
      last_count <= 24'd2047;
      last_tick <= 1'b0;
    end else begin
      tick_seen <= epoch_tick;
      tick_count <= count_next;
      last_count <= last_next;
      last_tick <= (count_next == last_next);
    end
  end

  // EPOCH NUMBER
  always @(posedge clk) begin
    if (!rst_n) begin
      epoch_now <= 27'd0;
    end else if (load) begin
      epoch_now <= load_value;
    end else if (epoch_end) begin
      epoch_now <= epoch_now + 27'd1;
    end
  end

  // SLICE LOAD
  always @(posedge clk) begin
    if (!rst_n) begin
      slice_load <= 1'b0;
      slice_value <= 27'd0;
    end else begin
      slice_load <= load;
      if (load) begin
        slice_value <= load_value;
      end
    end
  end

endmodule

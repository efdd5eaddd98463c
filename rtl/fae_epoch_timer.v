// Counts timebase ticks into epochs and holds the engine's epoch number.
module fae_epoch_timer (
  input             clk,
  input             rst_n,
  input             epoch_tick,
  input             tick_enable,
  input      [23:0] epoch_len,      // at least 1
  input             load,
  input      [26:0] load_value,
  output     [3:0]  epoch_end,      // one copy for each slice queue
  output     [26:0] epoch_now,
  output reg        slice_load,
  output reg [26:0] slice_value
);

  reg        tick_seen;      // aligned with the distributor's lane registers
  reg [11:0] left_low;       // counted ticks still to come in the running epoch
  reg [11:0] left_high;
  reg        low_empty;      // left_low is zero
  reg        last_tick;      // the next counted tick ends the epoch
  reg [4:0]  end_ahead;      // tick_seen and last_tick together, in five copies

  // The end drives every queue's close logic, so it is formed from register
  // copies a cycle ahead and left with only the enable to apply.
  wire counted = tick_seen & tick_enable;
  wire ending = end_ahead[4] & tick_enable;

  assign epoch_end = end_ahead[3:0] & {4{tick_enable}};

  // TICK COUNT
  // The count runs down from the length taken at each epoch end, so the running
  // epoch keeps its own length and the end is known a cycle ahead. The borrow
  // between the halves is registered.
  reg last_next;

  always @(*) begin
    if (ending) begin
      last_next = (epoch_len == 24'd1);
    end else if (counted) begin
      last_next = (left_high == 12'd0) & (left_low == 12'd2);
    end else begin
      last_next = last_tick;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tick_seen <= 1'b0;
      left_low <= 12'd2048;
      left_high <= 12'd0;
      low_empty <= 1'b0;
      last_tick <= 1'b0;
      end_ahead <= 5'd0;
    end else begin
      tick_seen <= epoch_tick;
      last_tick <= last_next;
      end_ahead <= {5{epoch_tick & last_next}};
      if (ending) begin
        left_low <= epoch_len[11:0];
        left_high <= epoch_len[23:12];
        low_empty <= (epoch_len[11:0] == 12'd0);
      end else if (counted) begin
        left_low <= left_low - 12'd1;
        if (low_empty) begin
          left_high <= left_high - 12'd1;
        end
        low_empty <= (left_low == 12'd1);
      end
    end
  end

  // EPOCH NUMBER
  // The number is kept in two halves, with the carry between them registered.
  reg [12:0] epoch_low;
  reg [13:0] epoch_high;
  reg        low_full;       // epoch_low is all ones

  always @(posedge clk) begin
    if (!rst_n) begin
      epoch_low <= 13'd0;
      epoch_high <= 14'd0;
      low_full <= 1'b0;
    end else if (load) begin
      // An end in the load's cycle counts from the loaded value, as in the slices,
      // which see it in the cycle of slice_load.
      epoch_low <= load_value[12:0] + {12'd0, ending};
      epoch_high <= load_value[26:13] + {13'd0, ending & (&load_value[12:0])};
      low_full <= ending ? (load_value[12:0] == 13'h1ffe) : (&load_value[12:0]);
    end else if (ending) begin
      epoch_low <= epoch_low + 13'd1;
      if (low_full) begin
        epoch_high <= epoch_high + 14'd1;
      end
      low_full <= (epoch_low == 13'h1ffe);
    end
  end

  assign epoch_now = {epoch_high, epoch_low};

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

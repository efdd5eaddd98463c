// Update queue of one slice, with its close counts, credits and slice port registers.
module fae_update_queue (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         write0,          // lane 0 entry for this slice
  input         write1,          // lane 1 entry for this slice
  input  [69:0] data0,
  input  [69:0] data1,
  input         close,           // epoch end in this cycle
  input         slice_ready,
  input         slice_credit,
  output [3:0]  count_next,
  output        slice_ready_seen,
  output reg        out_valid,
  output reg [4:0]  out_close,
  output reg [69:0] out_data
);

  // STATE
  wire [559:0] entry_data;
  reg [5:0]  entry_close [0:7];   // ends that follow the entry
  reg [2:0]  head;
  reg [2:0]  tail;
  reg [3:0]  count;
  reg [8:0]  pending;             // lone ends owed ahead of the head entry
  reg [2:0]  credits;
  reg        credit_seen;
  reg        ready_seen;

  // POP AND CLOSE TARGET
  wire       any_write = write0 | write1;
  wire [1:0] written = {1'b0, write0} + {1'b0, write1};
  wire       pop = (count != 4'd0) & (credits != 3'd0) & (pending == 9'd0) & ready_seen;
  wire [2:0] newest = tail - 3'd1;
  wire [2:0] tail_lane1 = tail + {2'b00, write0};

  wire close_on_pop = close & ~any_write & pop & (count == 4'd1);
  wire close_on_tail = close & ~any_write & (count != 4'd0) & ~close_on_pop;
  wire close_on_pending = close & ~any_write & (count == 4'd0);

  // OUTPUT CLOSE COUNTS
  // An entry stays newest for at most about 40 cycles, because the slice frees
  // an input entry every two cycles and the queue holds eight, so its six-bit
  // count cannot wrap. Counts above 31 leave as lone ends before the next entry.
  wire [6:0] pop_total = {1'b0, entry_close[head]} + {6'd0, close_on_pop};
  wire [4:0] pop_close = (pop_total > 7'd31) ? 5'd31 : pop_total[4:0];
  wire [8:0] pop_rest = pop ? ({2'b00, pop_total} - {4'd0, pop_close}) : 9'd0;

  wire [8:0] pending_sum = pending + {8'd0, close_on_pending};
  wire       lone = (pending_sum != 9'd0) & ready_seen;
  wire [4:0] lone_close = (pending_sum > 9'd31) ? 5'd31 : pending_sum[4:0];
  wire [8:0] lone_sent = lone ? {4'd0, lone_close} : 9'd0;

  assign count_next = count + {2'b00, written} - {3'd0, pop};
  assign slice_ready_seen = ready_seen;

  // ENTRIES
  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_entry
      wire load0 = write0 & (tail == k);
      wire load1 = write1 & (tail_lane1 == k);
      wire entry_clk;

      fae_clock_gate u_gate (
        .clk       (clk),
        .enable    (load0 | load1),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      reg [69:0] data;

      always @(posedge entry_clk) begin
        data <= load1 ? data1 : data0;
      end

      assign entry_data[70*k+69:70*k] = data;

      always @(posedge clk) begin
        if (!rst_n) begin
          entry_close[k] <= 6'd0;
        end else if (load1) begin
          entry_close[k] <= {5'd0, close};
        end else if (load0) begin
          entry_close[k] <= {5'd0, close & ~write1};
        end else if (close_on_tail & (newest == k)) begin
          entry_close[k] <= entry_close[k] + 6'd1;
        end
      end
    end
  endgenerate

  // POINTERS, CREDITS AND LONE ENDS
  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 4'd0;
      pending <= 9'd0;
      credits <= 3'd4;
      credit_seen <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      head <= head + {2'b00, pop};
      tail <= tail + {1'b0, written};
      count <= count_next;
      pending <= pending_sum - lone_sent + pop_rest;
      credits <= credits - {2'b00, pop} + {2'b00, credit_seen};
      credit_seen <= slice_credit;
      ready_seen <= slice_ready;
    end
  end

  // SLICE PORT REGISTERS
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_close <= 5'd0;
    end else begin
      out_valid <= pop;
      out_close <= pop ? pop_close : (lone ? lone_close : 5'd0);
    end
  end

  wire out_clk;

  fae_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always @(posedge out_clk) begin
    out_data <= entry_data[70*head +: 70];
  end

endmodule

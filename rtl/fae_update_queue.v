// Update queue of one slice, with its close counts, credits and slice port registers.
module fae_update_queue (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         write0,          // lane 0 entry for this slice
  input         write1,          // lane 1 entry for this slice
  input         steer0,          // copy of write0 for the data selects
  input  [69:0] data0,
  input  [69:0] data1,
  input         close,           // epoch end in this cycle
  input         slice_ready,
  input         slice_credit,
  input  [3:0]  room_limit,
  output        room,            // entries after this cycle at most room_limit
  output        slice_ready_seen,
  output reg        out_valid,
  output reg [4:0]  out_close,
  output reg [69:0] out_data
);

  // STATE
  reg [5:0]  entry_close [0:7];   // ends that follow the entry
  reg [7:0]  head;                // one-hot
  reg [7:0]  tail;                // one-hot
  reg [7:0]  head_copy;           // copies of head and tail for the data selects
  reg [7:0]  tail_copy;
  reg [5:0]  head_close;          // copy of the head entry's close count
  reg [3:0]  count;
  reg [8:0]  pending;             // lone ends owed ahead of the head entry
  reg [2:0]  credits;
  reg        credit_seen;
  reg        ready_seen;
  reg        pop_ready;           // an entry, a credit and no lone ends owed

  // POP AND CLOSE TARGET
  wire       any_write = write0 | write1;
  wire       both = write0 & write1;
  wire [1:0] written = {1'b0, write0} + {1'b0, write1};
  wire       pop = pop_ready & ready_seen;
  wire [7:0] newest = {tail[0], tail[7:1]};
  wire [7:0] tail_step = {tail[6:0], tail[7]};
  wire [7:0] tail_next = both ? {tail[5:0], tail[7:6]} : (any_write ? tail_step : tail);
  wire [7:0] head_next = pop ? {head[6:0], head[7]} : head;
  wire [3:0] fill = count + {2'b00, written};
  wire [3:0] count_next = fill - {3'd0, pop};

  wire close_on_pop = close & ~any_write & pop & (count == 4'd1);
  wire close_on_pending = close & ~any_write & (count == 4'd0);

  // OUTPUT CLOSE COUNTS
  // An entry stays newest for at most about 40 cycles, because the slice frees
  // an input entry every two cycles and the queue holds eight, so its six-bit
  // count cannot wrap. Counts above 31 leave as lone ends before the next entry.
  // Both sums are formed for either value of the late close, which then selects.
  wire [6:0] head_plus = {1'b0, head_close} + 7'd1;
  wire       head_plus_over = (head_plus > 7'd31);
  wire [4:0] pop_close_kept = head_close[5] ? 5'd31 : head_close[4:0];
  wire [4:0] pop_close_added = head_plus_over ? 5'd31 : head_plus[4:0];
  wire [8:0] pop_rest_kept = head_close[5] ? {3'd0, head_close} - 9'd31 : 9'd0;
  wire [8:0] pop_rest_added = head_plus_over ? {3'd0, head_close} - 9'd30 : 9'd0;
  wire [4:0] pop_close = close_on_pop ? pop_close_added : pop_close_kept;
  wire [8:0] pop_rest = close_on_pop ? pop_rest_added : pop_rest_kept;

  wire [8:0] pending_plus = pending + 9'd1;
  wire       pending_any = (pending != 9'd0);
  wire [4:0] lone_close_kept = (pending > 9'd31) ? 5'd31 : pending[4:0];
  wire [4:0] lone_close_added = (pending_plus > 9'd31) ? 5'd31 : pending_plus[4:0];
  wire [8:0] pending_left_kept = (pending > 9'd31) ? pending - 9'd31 : 9'd0;
  wire [8:0] pending_left_added = (pending_plus > 9'd31) ? pending - 9'd30 : 9'd0;
  wire       lone = (pending_any | close_on_pending) & ready_seen;
  wire [4:0] lone_close = close_on_pending ? lone_close_added : lone_close_kept;
  wire [8:0] pending_left = ~ready_seen ? (close_on_pending ? pending_plus : pending) :
                            close_on_pending ? pending_left_added : pending_left_kept;

  // HEAD CLOSE COUNT
  // The head entry's count is formed for both outcomes of the late pop, from
  // the case of a queue that is empty or about to be.
  wire [7:0] second = {head[6:0], head[7]};
  reg  [5:0] second_close;
  integer    n;

  always @(*) begin
    second_close = 6'd0;
    for (n = 0; n < 8; n = n + 1) begin
      second_close = second_close | ({6{second[n]}} & entry_close[n]);
    end
  end

  wire [5:0] stay_close = (count == 4'd0) ? {5'd0, close & ~both} :
                          head_close + {5'd0, close & ~any_write & (count == 4'd1)};
  wire [5:0] move_close = (count == 4'd1) ? {5'd0, close & ~both} :
                          second_close + {5'd0, close & ~any_write & (count == 4'd2)};

  wire [2:0] credits_kept = credits + {2'b00, credit_seen};
  wire [2:0] credits_less = credits_kept - 3'd1;
  wire [2:0] credits_next = pop ? credits_less : credits_kept;
  wire [8:0] pending_next = pop ? pop_rest : pending_left;

  // Pop conditions of the next cycle, each decoded from the registers and
  // selected by the late pop and close.
  wire entry_next = (fill != 4'd0) & ~(pop & (fill == 4'd1));
  wire credit_next = pop ? (credits_less != 3'd0) : (credits_kept != 3'd0);
  wire clear_popped = close_on_pop ? ~head_plus_over : ~head_close[5];
  wire clear_held = ready_seen ? (close_on_pending ? (pending_plus <= 9'd31) : (pending <= 9'd31)) :
                                 (close_on_pending ? (pending_plus == 9'd0) : ~pending_any);
  wire clear_next = pop ? clear_popped : clear_held;

  // ROOM
  // The pop comes late, so it only widens the limit by one entry.
  assign room = (fill <= room_limit) | (pop & (fill == room_limit + 4'd1));
  assign slice_ready_seen = ready_seen;

  // ENTRIES
  // The data selects each drive a whole entry, so they come from register
  // copies of their own and keep that load off the control logic.
  wire [69:0] first_data = steer0 ? data0 : data1;
  wire [69:0] entry_data [0:7];
  reg  [69:0] out_data_next;
  integer     m;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : g_entry
      wire first = any_write & tail[k];
      wire after = both & tail_step[k];
      wire load = first | after;
      wire last = after | (first & ~both);
      wire entry_clk;

      fae_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      reg [69:0] data;

      always @(posedge entry_clk) begin
        data <= tail_copy[k] ? first_data : data1;
      end

      assign entry_data[k] = data;

      // The newest slot counts an end even when it is empty or being popped,
      // because such a count is never read and the check would sit on the pop.
      always @(posedge clk) begin
        if (!rst_n) begin
          entry_close[k] <= 6'd0;
        end else if (load) begin
          entry_close[k] <= {5'd0, close & last};
        end else if (close & ~any_write & newest[k]) begin
          entry_close[k] <= entry_close[k] + 6'd1;
        end
      end
    end
  endgenerate

  // HEAD ENTRY SELECT
  always @(*) begin
    out_data_next = 70'd0;
    for (m = 0; m < 8; m = m + 1) begin
      out_data_next = out_data_next | ({70{head_copy[m]}} & entry_data[m]);
    end
  end

  // POINTERS, CREDITS AND LONE ENDS
  // A pop needs pending at zero, so no lone ends leave in the cycle of a pop.
  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 8'd1;
      tail <= 8'd1;
      head_copy <= 8'd1;
      tail_copy <= 8'd1;
      head_close <= 6'd0;
      count <= 4'd0;
      pending <= 9'd0;
      credits <= 3'd4;
      credit_seen <= 1'b0;
      ready_seen <= 1'b0;
      pop_ready <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      head_copy <= head_next;
      tail_copy <= tail_next;
      head_close <= pop ? move_close : stay_close;
      count <= count_next;
      pending <= pending_next;
      credits <= credits_next;
      pop_ready <= entry_next & credit_next & clear_next;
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
    out_data <= out_data_next;
  end

endmodule

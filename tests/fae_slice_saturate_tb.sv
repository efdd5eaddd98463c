`timescale 1ns / 1ps

module fae_slice_saturate_tb;

  import fae_model_pkg::BINS;
  import fae_model_pkg::bin_t;

  // SIZES
  localparam int RECORD = 165;
  localparam int UPDATES = 65_538;                   // the 65,537th saturates the latency sum
  localparam logic [23:0] LATENCY_MAX = 24'hff_ffff;
  localparam logic [39:0] LATENCY_FULL = '1;
  localparam logic [39:0] LATENCY_HIGH = 40'h40_0000_0000;   // 2^38
  localparam int ERROR_LIMIT = 20;
  localparam int unsigned CYCLES_PER_SATURATION = 160_000;

  // CLOCK
  real period_ns = 1.0;
  logic clk_core = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // DUT
  logic         rst_core_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [4:0]   in_close = '0;
  logic [7:0]   in_record = '0;
  logic [15:0]  in_bytes = '0;
  logic [5:0]   in_packets = '0;
  logic [23:0]  in_latency = '0;
  logic [15:0]  in_depth = '0;
  logic         mgmt_valid = 1'b0;
  logic [7:0]   mgmt_record = '0;
  logic [2:0]   mgmt_offset = '0;
  logic         epoch_load = 1'b0;
  logic [26:0]  epoch_value = '0;
  logic         rec_credit = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire          in_credit;
  wire          rec_valid;
  wire  [1:0]   rec_kind;
  wire  [7:0]   rec_record;
  wire  [26:0]  rec_epoch;
  wire          rec_overrun;
  wire  [127:0] rec_bin;
  wire          ready;
  wire          wr_done;
  wire  [7:0]   wr_record;
  wire  [7:0]   scan_out;

  fae_slice dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .in_valid    (in_valid),
    .in_close    (in_close),
    .in_record   (in_record),
    .in_bytes    (in_bytes),
    .in_packets  (in_packets),
    .in_latency  (in_latency),
    .in_depth    (in_depth),
    .in_credit   (in_credit),
    .mgmt_valid  (mgmt_valid),
    .mgmt_record (mgmt_record),
    .mgmt_offset (mgmt_offset),
    .epoch_load  (epoch_load),
    .epoch_value (epoch_value),
    .rec_valid   (rec_valid),
    .rec_kind    (rec_kind),
    .rec_record  (rec_record),
    .rec_epoch   (rec_epoch),
    .rec_overrun (rec_overrun),
    .rec_bin     (rec_bin),
    .rec_credit  (rec_credit),
    .ready       (ready),
    .wr_done     (wr_done),
    .wr_record   (wr_record),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // EXPECTED STATE
  typedef struct {
    bit          end_of_scan;
    logic [26:0] epoch;
    bin_t        bin;
  } export_t;

  bin_t         sums [BINS + 1];                     // by epoch, counted from the reset
  bit           live [BINS + 1];
  int unsigned  now;
  export_t      exports[$];

  bit           read_open = 1'b0;
  int           read_offset;
  logic [26:0]  read_epoch;
  bin_t         read_bin;
  int           high_reads;                          // reads between 2^38 and saturation
  int           full_reads;

  int unsigned  cycle_count = 0;
  int unsigned  cycle_limit = 20_000;
  int           errors = 0;
  bit           ready_seen;
  int           in_credits;
  int           credits_owed;
  int unsigned  sent;
  int unsigned  written;

  function automatic bin_t add(bin_t bin, logic [15:0] bytes, logic [5:0] packets, logic [23:0] latency,
                               logic [15:0] depth);
    logic [48:0] bytes_sum = {1'b0, bin.bytes} + 49'(bytes);
    logic [24:0] packets_sum = {1'b0, bin.packets} + 25'(packets);
    logic [40:0] latency_sum = {1'b0, bin.latency} + 41'(latency);
    bin.bytes = bytes_sum[48] ? '1 : bytes_sum[47:0];
    bin.packets = packets_sum[24] ? '1 : packets_sum[23:0];
    bin.latency = latency_sum[40] ? '1 : latency_sum[39:0];
    if (depth > bin.depth) bin.depth = depth;
    return bin;
  endfunction

  function automatic string text(bin_t bin);
    return $sformatf("bytes %0d packets %0d latency %0d depth %0d", bin.bytes, bin.packets, bin.latency, bin.depth);
  endfunction

  // MESSAGES
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cycle_count, message);
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("fae_slice_saturate_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  // MONITOR
  function automatic void take_response();
    if (!read_open) begin
      fail($sformatf("record read response for record %0d with no read open", rec_record));
      return;
    end
    read_open = 1'b0;
    if (read_offset == 0 && read_bin.latency == LATENCY_FULL) full_reads++;
    else if (read_offset == 0 && read_bin.latency > LATENCY_HIGH) high_reads++;
    if (rec_record !== 8'(RECORD) || rec_epoch !== read_epoch || rec_bin !== read_bin)
      fail($sformatf("read of offset %0d: got record %0d epoch %0d %s, expected record %0d epoch %0d %s",
                     read_offset, rec_record, rec_epoch, text(rec_bin), RECORD, read_epoch, text(read_bin)));
  endfunction

  function automatic void take_export();
    export_t due;
    if (exports.size() == 0) begin
      fail($sformatf("record of kind %0d for record %0d epoch %0d not expected", rec_kind, rec_record, rec_epoch));
      return;
    end
    due = exports.pop_front();
    if (rec_kind !== (due.end_of_scan ? 2'd1 : 2'd0) || rec_epoch !== due.epoch || rec_overrun !== 1'b0 ||
        rec_record !== (due.end_of_scan ? 8'd0 : 8'(RECORD)) || rec_bin !== due.bin)
      fail($sformatf("got kind %0d record %0d epoch %0d overrun %b %s, expected %s of epoch %0d %s",
                     rec_kind, rec_record, rec_epoch, rec_overrun, text(rec_bin),
                     due.end_of_scan ? "the end of scan" : "the flow record", due.epoch, text(due.bin)));
  endfunction

  function automatic void monitor();
    cycle_count++;
    if (cycle_count > cycle_limit) begin
      fail($sformatf("watchdog: still running after %0d cycles", cycle_limit));
      finish_bench();
    end
    if (rst_core_n !== 1'b1) return;

    if ($isunknown({ready, in_credit, wr_done, rec_valid})) fail("unknown value on ready, in_credit, wr_done or rec_valid");
    if (ready !== 1'b1) begin
      if (ready_seen) fail("ready fell without a reset");
      if (in_credit === 1'b1 || wr_done === 1'b1 || rec_valid === 1'b1) fail("credit, write or record while ready is low");
      return;
    end
    ready_seen = 1'b1;

    if (in_credit === 1'b1) begin
      in_credits++;
      if (in_credits > 4) fail("more than four input credits returned");
    end
    if (wr_done === 1'b1) begin
      written++;
      if (written > sent) fail($sformatf("wr_done for record %0d with no update outstanding", wr_record));
      else if (wr_record !== 8'(RECORD)) fail($sformatf("wr_done for record %0d, expected %0d", wr_record, RECORD));
    end
    // A record read response takes no output credit
    if (rec_valid === 1'b1) begin
      if (rec_kind === 2'd2) begin
        take_response();
      end else begin
        credits_owed++;
        take_export();
      end
    end
    if (in_valid === 1'b1) begin
      sent++;
      if (in_credits == 0) fail("bench sent an update without a credit");
      else in_credits--;
    end
  endfunction

  // The stimulus resumes after the monitor at every rising edge and drives the
  // next cycle, so the monitor sees exactly what the slice samples.
  event tick;

  always @(posedge clk_core) begin
    monitor();
    if (errors > ERROR_LIMIT) finish_bench();
    -> tick;
  end

  // STIMULUS
  task automatic step();
    @(tick);
    in_valid <= 1'b0;
    in_close <= '0;
    mgmt_valid <= 1'b0;
    rec_credit <= 1'b0;
    if (credits_owed > 0) begin
      rec_credit <= 1'b1;
      credits_owed--;
    end
  endtask

  function automatic void give_up(int unsigned start, int unsigned limit, string what);
    if (cycle_count - start <= limit) return;
    fail($sformatf("%s not seen after %0d cycles", what, limit));
    finish_bench();
  endfunction

  task automatic reset_slice();
    int unsigned start;
    rst_core_n <= 1'b0;
    repeat (10) step();
    rst_core_n <= 1'b1;
    ready_seen = 1'b0;
    in_credits = 4;
    credits_owed = 0;
    sent = 0;
    written = 0;
    now = 0;
    foreach (live[e]) live[e] = 1'b0;
    start = cycle_count;
    while (!ready_seen) begin
      step();
      give_up(start, 400, "ready");
    end
  endtask

  task automatic send_update(logic [15:0] bytes, logic [5:0] packets, logic [23:0] latency, logic [15:0] depth);
    int unsigned start = cycle_count;
    while (in_credits == 0) begin
      step();
      give_up(start, 300, "an input credit");
    end
    if (!live[now]) sums[now] = '0;
    live[now] = 1'b1;
    sums[now] = add(sums[now], bytes, packets, latency, depth);
    in_valid <= 1'b1;
    in_record <= 8'(RECORD);
    in_bytes <= bytes;
    in_packets <= packets;
    in_latency <= latency;
    in_depth <= depth;
    step();
  endtask

  task automatic wait_written();
    int unsigned start = cycle_count;
    while (written != sent) begin
      step();
      give_up(start, 100, $sformatf("the write of update %0d", written + 1));
    end
  endtask

  // Every update is written before the read is sent, so exactly one answer is right.
  task automatic read_record(int offset);
    int unsigned epoch = now - offset;
    int unsigned start;
    wait_written();
    read_offset = offset;
    read_epoch = 27'(epoch);
    read_bin = (offset <= now && live[epoch]) ? sums[epoch] : '0;
    read_open = 1'b1;
    mgmt_valid <= 1'b1;
    mgmt_record <= 8'(RECORD);
    mgmt_offset <= 3'(offset);
    step();
    start = cycle_count;
    while (read_open) begin
      step();
      give_up(start, 200, "the record read response");
    end
  endtask

  task automatic read_ring();
    for (int offset = 0; offset < BINS; offset++) read_record(offset);
  endtask

  // A lone epoch end, then the scan of the epoch that ended. Nothing is sent
  // until the scan has ended, so it is never abandoned.
  task automatic close_epoch();
    int unsigned start;
    wait_written();
    if (live[now]) exports.push_back('{1'b0, 27'(now), sums[now]});
    exports.push_back('{1'b1, 27'(now), '0});
    in_close <= 5'd1;
    step();
    now++;
    start = cycle_count;
    while (exports.size() > 0) begin
      step();
      give_up(start, 5000, $sformatf("the end of scan of epoch %0d", now - 1));
    end
  endtask

  task automatic touch(int position);
    for (int i = 0; i < 3; i++) send_update(16'(100 * position + i), 6'd1, 24'(1000 + position), 16'(position + i));
    read_record(0);
  endtask

  // Maximum latency until the sum saturates, with exact reads on the way: the
  // first sum above 2^38, one above 2^39 + 2^38, every 8,192 updates, the last
  // sum below the limit, the first at it and one more.
  task automatic saturate(int position);
    int unsigned start = cycle_count;
    high_reads = 0;
    full_reads = 0;
    for (int n = 1; n <= UPDATES; n++) begin
      send_update(16'hffff - 16'(n), 6'(n), LATENCY_MAX, 16'(n * 97));
      if (n % 8192 == 0 || n == 16_385 || n == 49_153 || n >= UPDATES - 2) read_record(0);
    end
    $display("INFO position %0d saturated in %0d cycles: %s", position, cycle_count - start, text(sums[now]));
    if (sums[now].latency != LATENCY_FULL) fail($sformatf("position %0d: expected latency sum not saturated", position));
    if (high_reads == 0 || full_reads < 2)
      fail($sformatf("position %0d: %0d reads above 2^38 and %0d saturated, expected at least 1 and 2",
                     position, high_reads, full_reads));
  endtask

  // MAIN
  // Epochs 0 to BINS-1 after the reset take every ring position once. +bin=N
  // saturates the bin of epoch N alone, and the other epochs take a few small
  // updates. Without it every epoch's bin is saturated in turn.
  initial begin
    int selected;
    int saturations;
    selected = -1;
    if ($value$plusargs("bin=%d", selected) && (selected < 0 || selected >= BINS)) begin
      fail($sformatf("+bin=%0d is not a ring position, BINS is %0d", selected, BINS));
      finish_bench();
    end
    saturations = (selected < 0) ? BINS : 1;
    cycle_limit = 20_000 + saturations * CYCLES_PER_SATURATION;
    $display("INFO BINS %0d, record %0d, %s saturated, period %0.3f ns", BINS, RECORD,
             (selected < 0) ? "every position" : $sformatf("position %0d", selected), period_ns);

    reset_slice();
    for (int position = 0; position < BINS; position++) begin
      if (selected < 0 || selected == position) saturate(position);
      else touch(position);
      read_ring();
      close_epoch();
    end

    // first position again, from zero
    read_ring();
    touch(0);
    read_ring();
    close_epoch();

    repeat (20) step();
    if (in_credits != 4 || credits_owed != 0 || read_open)
      fail($sformatf("at the end: %0d input credits, %0d output credits owed", in_credits, credits_owed));
    $display("INFO ended at cycle %0d, %0d updates written", cycle_count, written);
    finish_bench();
  end

endmodule

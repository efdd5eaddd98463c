`timescale 1ns / 1ps

module fae_slice_long_tb;

  // SIZES
  localparam int BINS = 4;
  localparam int RECORDS = 256;
  localparam int BUSY_RECORDS = 250;         // round-robin records of the starvation pattern
  localparam int OLD_FIRST = 250;            // records written at epoch L and never again until the wrap
  localparam int OLD_RECORD = 255;           // the record with several updates at epoch L
  localparam longint unsigned WRAP = 64'd1 << 27;
  localparam int SCAN_CYCLES = 256;          // no scan reads 256 records in fewer cycles
  localparam int ERROR_LIMIT = 40;
  localparam int STALL_WINDOW = 20000;       // cycles reported after the credits return
  localparam int DRAIN_QUIET = 200000;       // cycles without an end of scan while ends are due
  localparam int PROGRESS_CYCLES = 1 << 24;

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

  // SETTINGS
  int              pattern;
  bit              stall;
  longint unsigned ends_total;
  longint unsigned stall_ends;
  int              close_count;
  int              tail_epochs;
  logic [26:0]     epoch_first;
  longint unsigned cycle_limit;

  // BIN ARITHMETIC
  typedef struct packed {
    logic [15:0] bytes;
    logic [5:0]  packets;
    logic [23:0] latency;
    logic [15:0] depth;
  } fields_t;

  function automatic logic [127:0] bin_add(logic [127:0] old, fields_t update);
    logic [48:0] sum_bytes;
    logic [24:0] sum_packets;
    logic [40:0] sum_latency;
    logic [15:0] max_depth;
    sum_bytes = {1'b0, old[127:80]} + 49'(update.bytes);
    sum_packets = {1'b0, old[79:56]} + 25'(update.packets);
    sum_latency = {1'b0, old[55:16]} + 41'(update.latency);
    if (sum_bytes[48]) sum_bytes = {1'b0, {48{1'b1}}};
    if (sum_packets[24]) sum_packets = {1'b0, {24{1'b1}}};
    if (sum_latency[40]) sum_latency = {1'b0, {40{1'b1}}};
    max_depth = (update.depth > old[15:0]) ? update.depth : old[15:0];
    return {sum_bytes[47:0], sum_packets[23:0], sum_latency[39:0], max_depth};
  endfunction

  function automatic string bin_text(logic [127:0] bin);
    return $sformatf("bytes %0d packets %0d latency %0d depth %0d",
                     bin[127:80], bin[79:56], bin[55:16], bin[15:0]);
  endfunction

  // UPDATE FIELDS
  // Every update's fields follow from its record and epoch, so a bin seen
  // at a port can be checked without a history of the run.
  function automatic int old_updates(int record);
    return (record == OLD_RECORD) ? 3 : 1;
  endfunction

  function automatic fields_t old_fields(int record, int number);
    fields_t update;
    update.bytes = 16'(1500 * (number + 1) + record);
    update.packets = 6'(number + 2);
    update.latency = 24'(70_000 + 1000 * number + record);
    update.depth = 16'(40 + 7 * number + (record % 5));
    return update;
  endfunction

  function automatic fields_t new_fields(int record, int epoch);
    fields_t update;
    update.bytes = 16'(64 + 100 * epoch + record);
    update.packets = 6'(epoch + 1);
    update.latency = 24'(300 + 11 * epoch + record);
    update.depth = 16'(3 + epoch);
    return update;
  endfunction

  function automatic fields_t busy_fields(int record, logic [26:0] number);
    fields_t update;
    update.bytes = number[15:0];
    update.packets = 6'(record % 61 + 1);
    update.latency = {number[26:16], 5'd0, record[7:0]};
    update.depth = 16'(record);
    return update;
  endfunction

  function automatic logic [127:0] old_sum(int record);
    logic [127:0] bin = '0;
    for (int n = 0; n < old_updates(record); n++) bin = bin_add(bin, old_fields(record, n));
    return bin;
  endfunction

  // EXPECTED BINS
  // Only the records from OLD_FIRST up are followed, at epoch L and in the
  // epochs after the wrap. A stale bin is what a record holds when the bin
  // of epoch L was not cleared.
  typedef struct {
    int              record;
    longint unsigned index;
    logic [127:0]    bin;
    logic [127:0]    stale;
    bit              exported;
  } bin_t;

  bin_t followed[$];

  function automatic int find_bin(int record, longint unsigned index);
    foreach (followed[i]) if (followed[i].record == record && followed[i].index == index) return i;
    return -1;
  endfunction

  function automatic void add_bin(int record, longint unsigned index, fields_t update);
    int found = find_bin(record, index);
    if (found < 0) begin
      bin_t entry;
      entry.record = record;
      entry.index = index;
      entry.bin = '0;
      entry.stale = old_sum(record);
      entry.exported = 1'b0;
      followed.push_back(entry);
      found = followed.size() - 1;
    end
    followed[found].bin = bin_add(followed[found].bin, update);
    followed[found].stale = bin_add(followed[found].stale, update);
  endfunction

  function automatic logic [127:0] expected_bin(int record, longint unsigned index);
    int found = find_bin(record, index);
    return (found < 0) ? 128'd0 : followed[found].bin;
  endfunction

  function automatic bit stale_bin(int record, longint unsigned index, logic [127:0] bin);
    int found = find_bin(record, index);
    if (index == 0) return 1'b0;
    return bin == old_sum(record) || (found >= 0 && bin == followed[found].stale);
  endfunction

  // BENCH STATE
  int              errors;
  bit              finished;
  longint unsigned cyc;
  bit              ready_seen;
  string           old_seen[$];

  int              in_credits;
  int              out_credits;
  int              credits_owed;
  bit              credit_hold;
  longint unsigned credit_return_cycle;

  longint unsigned ends_sent;                // epoch ends sampled at the port
  longint unsigned ends_driven;              // epoch ends put on the port by the stimulus
  longint unsigned ends_taken;               // ends of scan received
  longint unsigned final_index;
  longint unsigned end_cycle [BINS];
  longint unsigned last_end_cycle;

  typedef struct {
    longint unsigned first;
    longint unsigned last;
    bit              fast;
  } span_t;

  span_t           spans[$];                 // epochs whose scans cannot have finished in time

  int              pending[$];               // records of updates not yet written
  longint unsigned pending_cycle[$];
  longint unsigned updates_sent;
  longint unsigned last_write_cycle;
  longint unsigned slot_gaps;
  longint unsigned last_gap_ends;
  longint unsigned gap_spacing_min;

  bit              read_open;
  int              read_record;
  int              read_offset;
  longint unsigned read_index;
  longint unsigned read_cycle;
  int              reads_done;

  longint unsigned overrun_ends;
  longint unsigned plain_ends;
  longint unsigned missing_overrun;
  longint unsigned flow_records;
  longint unsigned busy_flows;
  longint unsigned stall_ends_seen;
  longint unsigned stall_overruns_seen;
  int              last_flow_record;

  // MESSAGES
  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT && !finished) $display("ERROR cycle %0d: %s", cyc, text);
  endfunction

  function automatic logic [26:0] number(longint unsigned index);
    return epoch_first + index[26:0];
  endfunction

  function automatic string epoch_text(longint unsigned index);
    if (index >= WRAP) return $sformatf("L+2^27+%0d (number %0d)", index - WRAP, number(index));
    return $sformatf("L+%0d (number %0d)", index, number(index));
  endfunction

  function automatic void note_old(string text);
    old_seen.push_back(text);
    fail({"old bin: ", text});
  endfunction

  function automatic void summary();
    string withheld = stall ? " with credits withheld" : "";
    $display("INFO pattern %0d%s, L = %0d, %0d ends sent, %0d cycles", pattern, withheld, epoch_first, ends_sent, cyc);
    $display("INFO ends of scan: %0d received, %0d with overrun, %0d without, %0d without overrun where it was due",
             ends_taken, overrun_ends, plain_ends, missing_overrun);
    $display("INFO flow records: %0d, of them %0d of round-robin records", flow_records, busy_flows);
    $display("INFO updates: %0d sent, %0d write slots without a write while updates waited, smallest spacing %0d ends",
             updates_sent, slot_gaps, (slot_gaps > 1) ? gap_spacing_min : 0);
    $display("INFO record reads: %0d", reads_done);
    if (ends_taken < ends_sent)
      $display("INFO ends of scan missing: %0d, from the end of epoch %s on", ends_sent - ends_taken, epoch_text(ends_taken));
    foreach (old_seen[i]) $display("OLD BIN %s", old_seen[i]);
  endfunction

  // The verdict is the last line printed, so no $error follows it, and a
  // process that goes on until the time step ends prints nothing more.
  task automatic finish_bench();
    if (finished) return;
    summary();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endtask

  // EPOCH END TIMES
  // An epoch whose end and the end BINS-1 epochs later reach the port less
  // than SCAN_CYCLES apart cannot be read in time, so its end of scan must
  // carry the overrun flag. Runs of such epochs are kept as spans.
  function automatic void mark_span(longint unsigned index, bit fast);
    if (spans.size() > 0 && spans[spans.size() - 1].fast == fast && spans[spans.size() - 1].last + 1 == index) begin
      spans[spans.size() - 1].last = index;
    end else begin
      span_t span;
      span.first = index;
      span.last = index;
      span.fast = fast;
      spans.push_back(span);
    end
  endfunction

  function automatic void note_ends(int count);
    for (int i = 0; i < count; i++) begin
      longint unsigned index = ends_sent + longint'(i);
      if (index >= BINS - 1) mark_span(index - (BINS - 1), cyc - end_cycle[(index + 1) % BINS] < SCAN_CYCLES);
      end_cycle[index % BINS] = cyc;
    end
    ends_sent += longint'(count);
  endfunction

  function automatic bit overrun_due(longint unsigned index);
    while (spans.size() > 0 && spans[0].last < index) void'(spans.pop_front());
    return spans.size() > 0 && spans[0].first <= index && spans[0].fast;
  endfunction

  // OUTPUT RECORDS
  function automatic void take_end();
    longint unsigned index = ends_taken;
    if (index >= ends_sent) begin
      fail($sformatf("end of scan of epoch number %0d with no epoch closed", rec_epoch));
      return;
    end
    if (rec_epoch != number(index))
      fail($sformatf("end of scan carries epoch number %0d, expected the end of %s", rec_epoch, epoch_text(index)));
    if (rec_record !== 8'd0 || rec_bin !== 128'd0)
      fail($sformatf("end of scan of %s carries record %0d, %s", epoch_text(index), rec_record, bin_text(rec_bin)));
    if (rec_overrun === 1'b1) begin
      overrun_ends++;
      if (index + BINS - 1 >= ends_sent)
        fail($sformatf("end of scan of %s carries overrun before epoch %s closed", epoch_text(index),
                       epoch_text(index + BINS - 1)));
    end else begin
      plain_ends++;
      if (overrun_due(index)) begin
        missing_overrun++;
        fail($sformatf("end of scan of %s without overrun, though it and the end %0d epochs later arrived within %0d cycles",
                       epoch_text(index), BINS - 1, SCAN_CYCLES));
      end
      foreach (followed[i])
        if (followed[i].index == index && !followed[i].exported)
          fail($sformatf("end of scan of %s without overrun, but record %0d with a bin in it was not sent",
                         epoch_text(index), followed[i].record));
    end
    if (credit_return_cycle != 0 && cyc < credit_return_cycle + STALL_WINDOW) begin
      stall_ends_seen++;
      if (rec_overrun === 1'b1) stall_overruns_seen++;
    end
    ends_taken++;
    last_end_cycle = cyc;
    last_flow_record = -1;
  endfunction

  function automatic void take_flow();
    longint unsigned index = ends_taken;
    int              record = int'(rec_record);
    flow_records++;
    if (index >= ends_sent) begin
      fail($sformatf("flow record %0d of epoch number %0d with no epoch closed", record, rec_epoch));
      return;
    end
    if (rec_epoch != number(index))
      fail($sformatf("flow record %0d carries epoch number %0d, the open scan is of %s", record, rec_epoch,
                     epoch_text(index)));
    if (record <= last_flow_record)
      fail($sformatf("flow record %0d of %s after record %0d", record, epoch_text(index), last_flow_record));
    last_flow_record = record;
    if (record >= OLD_FIRST) begin
      int           found = find_bin(record, index);
      logic [127:0] expected = expected_bin(record, index);
      if (rec_bin !== expected) begin
        if (stale_bin(record, index, rec_bin))
          note_old($sformatf("flow record %0d of epoch %s: %s", record, epoch_text(index), bin_text(rec_bin)));
        else
          fail($sformatf("flow record %0d of %s: got %s, expected %s", record, epoch_text(index), bin_text(rec_bin),
                         bin_text(expected)));
      end
      if (found >= 0) followed[found].exported = 1'b1;
    end else begin
      logic [127:0] expected = bin_add('0, busy_fields(record, rec_epoch));
      busy_flows++;
      if (pattern != 2)
        fail($sformatf("flow record %0d of %s, a record that had no update", record, epoch_text(index)));
      else if (rec_bin !== expected)
        fail($sformatf("flow record %0d of %s: got %s, expected %s", record, epoch_text(index), bin_text(rec_bin),
                       bin_text(expected)));
    end
  endfunction

  function automatic void take_response();
    longint unsigned index;
    logic [127:0]    expected;
    if (!read_open) begin
      fail($sformatf("record read response for record %0d with no read open", rec_record));
      return;
    end
    index = read_index - longint'(read_offset);
    expected = expected_bin(read_record, index);
    if (int'(rec_record) != read_record)
      fail($sformatf("record read response for record %0d, the read was of record %0d", rec_record, read_record));
    if (rec_epoch != number(index))
      fail($sformatf("record read of record %0d offset %0d carries epoch number %0d, expected %s", read_record,
                     read_offset, rec_epoch, epoch_text(index)));
    if (rec_bin !== expected) begin
      if (stale_bin(read_record, index, rec_bin))
        note_old($sformatf("record read of record %0d at k = %0d in epoch %s: %s, expected %s", read_record,
                           read_offset, epoch_text(read_index), bin_text(rec_bin), bin_text(expected)));
      else
        fail($sformatf("record read of record %0d at k = %0d in epoch %s: got %s, expected %s", read_record,
                       read_offset, epoch_text(read_index), bin_text(rec_bin), bin_text(expected)));
    end
    reads_done++;
    read_open = 1'b0;
  endfunction

  function automatic void take_record();
    // A record read response needs no place in the top's record buffer, so it takes no credit
    if (rec_kind != 2'd2) begin
      if (out_credits == 0) fail("record sent without an output credit");
      else out_credits--;
      credits_owed++;
    end
    if (rec_kind != 2'd1 && rec_overrun !== 1'b0)
      fail($sformatf("record of kind %0d carries overrun", rec_kind));
    case (rec_kind)
      2'd0: take_flow();
      2'd1: take_end();
      2'd2: take_response();
      default: fail($sformatf("record of unknown kind %0d", rec_kind));
    endcase
  endfunction

  // WRITES
  // At full rate the writes fall in every other cycle. A write slot left
  // empty while updates wait shows a slot taken by something else.
  function automatic void take_write();
    if (pending.size() == 0) begin
      fail($sformatf("wr_done for record %0d with no update outstanding", wr_record));
      return;
    end
    if (int'(wr_record) != pending[0])
      fail($sformatf("wr_done for record %0d, the oldest update is to record %0d", wr_record, pending[0]));
    void'(pending.pop_front());
    void'(pending_cycle.pop_front());
    last_write_cycle = cyc;
  endfunction

  function automatic void check_slot();
    if (last_write_cycle + 2 != cyc || pending.size() < 4) return;
    if (slot_gaps > 0 && ends_sent - last_gap_ends < gap_spacing_min) gap_spacing_min = ends_sent - last_gap_ends;
    slot_gaps++;
    last_gap_ends = ends_sent;
  endfunction

  // MONITOR
  // Runs at the rising edge, before the stimulus changes the inputs.
  function automatic void monitor();
    cyc++;
    if (rst_core_n !== 1'b1) return;
    if (!ready_seen) begin
      if (rec_valid === 1'b1 || wr_done === 1'b1 || in_credit === 1'b1) fail("output active while ready is low");
      if (ready === 1'b1) ready_seen = 1'b1;
      return;
    end
    if ($isunknown({ready, rec_valid, in_credit, wr_done}))
      fail("unknown value on ready, rec_valid, in_credit or wr_done");

    // slice outputs
    if (in_credit === 1'b1) in_credits++;
    if (wr_done === 1'b1) take_write();
    else check_slot();
    if (rec_valid === 1'b1) take_record();
    if (rec_credit === 1'b1) out_credits++;

    // entries and requests
    if (in_valid === 1'b1) begin
      if (in_credits == 0) fail("bench drove an update without a credit");
      in_credits--;
      pending.push_back(int'(in_record));
      pending_cycle.push_back(cyc);
      updates_sent++;
    end
    if (in_close != 5'd0) note_ends(int'(in_close));
    if (mgmt_valid === 1'b1) begin
      if (read_open) fail("bench issued a record read while one was open");
      read_open = 1'b1;
      read_record = int'(mgmt_record);
      read_offset = int'(mgmt_offset);
      read_index = ends_sent;
      read_cycle = cyc;
    end
    if (epoch_load === 1'b1) begin
      if (ends_sent != 0 || updates_sent != 0) fail("bench loaded the epoch after traffic");
      epoch_first = epoch_value;
    end

    // liveness
    if (pending.size() > 0 && cyc - pending_cycle[0] > 200) begin
      fail($sformatf("update to record %0d presented in cycle %0d not written after 200 cycles", pending[0],
                     pending_cycle[0]));
      void'(pending.pop_front());
      void'(pending_cycle.pop_front());
    end
    if (read_open && cyc - read_cycle > 20000) begin
      fail($sformatf("no response to the record read of record %0d in cycle %0d", read_record, read_cycle));
      read_open = 1'b0;
    end
    if (cyc % PROGRESS_CYCLES == 0) begin
      $display("INFO cycle %0d: %0d ends sent, %0d ends of scan (%0d with overrun), %0d flow records, %0d updates",
               cyc, ends_sent, ends_taken, overrun_ends, flow_records, updates_sent);
      $fflush;
    end
  endfunction

  // CYCLE
  // The stimulus resumes on `tick`, after the monitor, and drives the next
  // cycle. During a run of epoch ends the clocked block drives the inputs
  // itself and the stimulus waits, because resuming a process every cycle
  // costs most of the simulation time.
  event tick;

  typedef enum {STEP_NONE, STEP_SINGLE, STEP_FAST, STEP_STARVE} step_t;
  step_t           step_mode;
  longint unsigned step_last;
  int              step_record;

  function automatic bit credit_next();
    if (rst_core_n !== 1'b1 || credit_hold || credits_owed == 0) return 1'b0;
    credits_owed--;
    return 1'b1;
  endfunction

  function automatic void step();
    longint unsigned left = step_last - ends_driven;
    int              closes;
    in_valid <= 1'b0;
    in_close <= '0;
    rec_credit <= credit_next();
    case (step_mode)
      STEP_SINGLE: closes = 1;
      STEP_FAST: closes = (left > 31) ? 31 : int'(left);
      default: closes = (left > longint'(close_count)) ? close_count : int'(left);
    endcase
    if (step_mode != STEP_STARVE) begin
      in_close <= closes[4:0];
      ends_driven += longint'(closes);
    end else if (in_credits > 0) begin
      in_valid <= 1'b1;
      in_record <= step_record[7:0];
      {in_bytes, in_packets, in_latency, in_depth} <= busy_fields(step_record, number(ends_driven));
      in_close <= closes[4:0];
      ends_driven += longint'(closes);
      step_record = (step_record + 1) % BUSY_RECORDS;
    end
    if (ends_driven >= step_last) step_mode = STEP_NONE;
  endfunction

  always @(posedge clk_core) begin
    if (!finished) monitor();
    if (errors > ERROR_LIMIT && !finished) begin
      $display("INFO stopping after %0d errors", errors);
      finish_bench();
    end
    if (cyc > cycle_limit && !finished) begin
      fail($sformatf("watchdog: still running after %0d cycles", cycle_limit));
      finish_bench();
    end
    if (!finished) begin
      if (step_mode != STEP_NONE) step();
      else -> tick;
    end
  end

  // STIMULUS PRIMITIVES
  task automatic cycle();
    @(tick);
    in_valid <= 1'b0;
    in_close <= '0;
    mgmt_valid <= 1'b0;
    epoch_load <= 1'b0;
    rec_credit <= credit_next();
  endtask

  task automatic idle(int count);
    repeat (count) cycle();
  endtask

  task automatic drive_update(int record, fields_t update, int closes);
    in_valid <= 1'b1;
    in_record <= record[7:0];
    in_bytes <= update.bytes;
    in_packets <= update.packets;
    in_latency <= update.latency;
    in_depth <= update.depth;
    in_close <= closes[4:0];
    ends_driven += longint'(closes);
  endtask

  task automatic send(int record, fields_t update, int closes = 0);
    longint unsigned start = cyc;
    while (in_credits == 0) begin
      cycle();
      if (cyc - start > 1000) begin
        fail("no input credit returned for 1000 cycles");
        finish_bench();
      end
    end
    drive_update(record, update, closes);
    cycle();
  endtask

  task automatic send_close(int count);
    in_close <= count[4:0];
    ends_driven += longint'(count);
    cycle();
  endtask

  task automatic wait_read();
    while (read_open) cycle();
  endtask

  task automatic read(int record, int offset);
    wait_read();
    mgmt_valid <= 1'b1;
    mgmt_record <= record[7:0];
    mgmt_offset <= offset[2:0];
    cycle();
    wait_read();
  endtask

  task automatic wait_written();
    while (pending.size() > 0) cycle();
  endtask

  // An epoch of the final phase ends once the scans have caught up, or
  // after 600 cycles where they are far behind.
  task automatic pace();
    longint unsigned start = cyc;
    while (cyc - start < 600 && !(ends_taken == ends_sent && cyc - start >= 8)) cycle();
  endtask

  task automatic do_reset();
    rst_core_n <= 1'b0;
    idle(10);
    rst_core_n <= 1'b1;
    in_credits = 4;
    out_credits = 4;
    credits_owed = 0;
    ready_seen = 1'b0;
    while (!ready_seen) begin
      cycle();
      if (cyc > 400) begin
        fail("ready not raised 400 cycles after reset");
        finish_bench();
      end
    end
  endtask

  // PHASES
  task automatic write_old();
    for (int record = OLD_FIRST; record < RECORDS; record++) begin
      for (int n = 0; n < old_updates(record); n++) begin
        send(record, old_fields(record, n));
        add_bin(record, 0, old_fields(record, n));
      end
    end
    wait_written();
    for (int record = OLD_FIRST; record < RECORDS; record++) read(record, 0);
    $display("INFO record %0d at epoch L: %s", OLD_RECORD, bin_text(old_sum(OLD_RECORD)));
  endtask

  task automatic return_credits();
    credit_hold = 1'b0;
    credit_return_cycle = cyc;
    $display("INFO credits returned at cycle %0d after %0d ends, %0d ends of scan received", cyc, ends_driven,
             ends_taken);
  endtask

  // The clocked block drives every cycle up to the epoch end `last`, and
  // the stimulus resumes in the cycle after.
  task automatic run_ends(step_t mode, longint unsigned last);
    if (ends_driven >= last) return;
    step_last = last;
    step_record = 0;
    step_mode = mode;
    cycle();
  endtask

  task automatic final_epochs();
    final_index = ends_driven;
    for (int epoch = 0; epoch < BINS; epoch++) begin
      wait_written();
      for (int record = OLD_FIRST; record < RECORDS; record++)
        for (int k = 0; k < BINS; k++) read(record, k);
      for (int record = OLD_FIRST; record < RECORDS; record++) begin
        send(record, new_fields(record, epoch));
        add_bin(record, final_index + longint'(epoch), new_fields(record, epoch));
      end
      wait_written();
      for (int record = OLD_FIRST; record < RECORDS; record++) read(record, 0);
      pace();
      send_close(1);
    end
    for (int epoch = 0; epoch < tail_epochs; epoch++) begin
      pace();
      send_close(1);
    end
  endtask

  task automatic drain();
    last_end_cycle = cyc;
    credit_hold = 1'b0;
    while (ends_taken < ends_sent || credits_owed > 0 || out_credits != 4 || in_credits != 4) begin
      cycle();
      if (cyc - last_end_cycle > DRAIN_QUIET) begin
        fail($sformatf("ends of scan stopped: none for %0d cycles, %0d closed epochs have none, from %s on",
                       DRAIN_QUIET, ends_sent - ends_taken, epoch_text(ends_taken)));
        break;
      end
    end
    idle(20);
  endtask

  // WATCHDOG
  initial begin
    cycle_limit = 64'd1 << 32;
    void'($value$plusargs("max_cycles=%d", cycle_limit));
  end

  // MAIN
  initial begin
    longint unsigned value;
    pattern = 1;
    stall = 1'b0;
    ends_total = WRAP;
    stall_ends = (64'd1 << 26) + (64'd1 << 20);
    close_count = 31;
    tail_epochs = 16;
    epoch_first = 27'd1000;
    void'($value$plusargs("pattern=%d", pattern));
    if ($value$plusargs("stall=%d", value)) stall = value != 0;
    void'($value$plusargs("ends=%d", ends_total));
    void'($value$plusargs("stall_ends=%d", stall_ends));
    void'($value$plusargs("close=%d", close_count));
    void'($value$plusargs("tail=%d", tail_epochs));
    if ($value$plusargs("epoch=%d", value)) epoch_first = value[26:0];

    errors = 0;
    finished = 1'b0;
    cyc = 0;
    ready_seen = 1'b0;
    credit_hold = 1'b0;
    credit_return_cycle = 0;
    step_mode = STEP_NONE;
    ends_sent = 0;
    ends_driven = 0;
    ends_taken = 0;
    foreach (end_cycle[i]) end_cycle[i] = 0;
    updates_sent = 0;
    last_write_cycle = 0;
    slot_gaps = 0;
    last_gap_ends = 0;
    gap_spacing_min = '1;
    read_open = 1'b0;
    reads_done = 0;
    overrun_ends = 0;
    plain_ends = 0;
    missing_overrun = 0;
    flow_records = 0;
    busy_flows = 0;
    stall_ends_seen = 0;
    stall_overruns_seen = 0;
    last_flow_record = -1;
    $display("INFO pattern %0d stall %0d ends %0d close %0d stall_ends %0d tail %0d L %0d", pattern, stall,
             ends_total, close_count, stall_ends, tail_epochs, epoch_first);
    if (pattern < 1 || pattern > 3 || close_count < 1 || close_count > 31 ||
        (pattern == 3 && stall_ends >= ends_total)) begin
      fail("settings out of range");
      finish_bench();
    end

    do_reset();
    epoch_load <= 1'b1;
    epoch_value <= epoch_first;
    cycle();
    idle(2);
    write_old();

    case (pattern)
      1: begin
        credit_hold = stall;
        run_ends(STEP_SINGLE, ends_total);
        if (stall) return_credits();
      end
      2: run_ends(STEP_STARVE, ends_total);
      default: begin
        credit_hold = 1'b1;
        run_ends(STEP_FAST, stall_ends);
        return_credits();
        run_ends(STEP_SINGLE, ends_total);
      end
    endcase
    $display("INFO %0d ends sent by cycle %0d, %0d ends of scan received", ends_driven, cyc, ends_taken);
    if (credit_return_cycle != 0) begin
      wait_written();
      while (cyc < credit_return_cycle + STALL_WINDOW) cycle();
      $display("INFO in the %0d cycles after the credits returned: %0d ends of scan, %0d with overrun",
               STALL_WINDOW, stall_ends_seen, stall_overruns_seen);
    end

    final_epochs();
    drain();
    finish_bench();
  end

endmodule

`timescale 1ns / 1ps

module fae_slice_tb;

  // SIZES
  localparam int BINS = 4;
  localparam int RECORDS = 256;
  localparam int SLOTS = 8;                  // model ring, larger than BINS
  localparam logic [26:0] EPOCH_LAST = 27'h7ff_ffff;
  localparam int CLOSE_SETTLE = 8;           // cycles before a read must see a close
  localparam int ERROR_LIMIT = 40;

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

  // BIN ARITHMETIC
  function automatic logic [127:0] bin_add(logic [127:0] old, logic [15:0] bytes, logic [5:0] packets,
                                           logic [23:0] latency, logic [15:0] depth);
    logic [48:0] sum_bytes;
    logic [24:0] sum_packets;
    logic [40:0] sum_latency;
    logic [15:0] max_depth;
    sum_bytes = {1'b0, old[127:80]} + 49'(bytes);
    sum_packets = {1'b0, old[79:56]} + 25'(packets);
    sum_latency = {1'b0, old[55:16]} + 41'(latency);
    if (sum_bytes[48]) sum_bytes = {1'b0, {48{1'b1}}};
    if (sum_packets[24]) sum_packets = {1'b0, {24{1'b1}}};
    if (sum_latency[40]) sum_latency = {1'b0, {40{1'b1}}};
    max_depth = (depth > old[15:0]) ? depth : old[15:0];
    return {sum_bytes[47:0], sum_packets[23:0], sum_latency[39:0], max_depth};
  endfunction

  function automatic string bin_text(logic [127:0] bin);
    return $sformatf("bytes %0d packets %0d latency %0d depth %0d",
                     bin[127:80], bin[79:56], bin[55:16], bin[15:0]);
  endfunction

  // REFERENCE MODEL
  // Epochs are counted from the last reset and never wrap. The number at
  // the ports is the loaded base plus this count, modulo 2^27.
  class slice_model;
    logic [26:0]  base;
    int unsigned  now;
    int unsigned  tag [RECORDS][SLOTS];
    bit           live [RECORDS][SLOTS];
    logic [127:0] sums [RECORDS][SLOTS];

    function new();
      clear(27'd0);
    endfunction

    function void clear(logic [26:0] start);
      base = start;
      now = 0;
      foreach (live[r, s]) begin
        live[r][s] = 1'b0;
        tag[r][s] = 0;
        sums[r][s] = '0;
      end
    endfunction

    function logic [26:0] number(int unsigned epoch);
      return base + epoch[26:0];
    endfunction

    function bit has(int record, int unsigned epoch);
      int slot = int'(epoch % SLOTS);
      return epoch <= now && now - epoch < BINS && live[record][slot] && tag[record][slot] == epoch;
    endfunction

    function logic [127:0] bin(int record, int unsigned epoch);
      return has(record, epoch) ? sums[record][epoch % SLOTS] : '0;
    endfunction

    function void add(int record, logic [15:0] bytes, logic [5:0] packets, logic [23:0] latency,
                      logic [15:0] depth);
      int slot = int'(now % SLOTS);
      if (!(live[record][slot] && tag[record][slot] == now)) begin
        live[record][slot] = 1'b1;
        tag[record][slot] = now;
        sums[record][slot] = '0;
      end
      sums[record][slot] = bin_add(sums[record][slot], bytes, packets, latency, depth);
    endfunction
  endclass

  class scan_expect;
    int unsigned  epoch;
    int           records[$];
    logic [127:0] sums[$];
    int           next;
  endclass

  typedef struct {
    bit           update;
    int           record;
    int           closes;
    int unsigned  cycle;
    bit           isolated;
    bit           clean;
    bit           written;
    int unsigned  write_cycle;
    int unsigned  number;
    int           slot;
    bit           old_live;
    int unsigned  old_tag;
    logic [127:0] old_sums;
  } op_t;

  // BENCH STATE
  slice_model   model;
  op_t          ops[$];                      // entries not yet known to be applied
  scan_expect   scans[$];                    // closed epochs whose end of scan is due
  bit           overrun_allowed[int unsigned];
  int unsigned  scans_ended;
  bit           lossless;
  int unsigned  cyc;
  int           errors;
  string        test_name;
  int unsigned  cycle_limit;

  int           in_credits;
  int           out_credits;
  int           credit_mode;                 // 0 prompt, 1 random delay, 2 held
  int           credit_delay_max;
  int           credits_owed;
  int unsigned  credit_due;

  bit           rst_seen_low;
  bit           ready_seen;
  int unsigned  release_cycle;
  int           ready_cycles;
  int unsigned  updates_since_reset;
  int unsigned  last_read_cycle;
  int unsigned  last_flow_cycle [RECORDS];

  bit           read_open;
  int unsigned  read_last;
  int unsigned  op_count;
  int           read_record;
  int           read_offset;
  int unsigned  read_cycle;
  logic [127:0] read_bins[$];
  logic [26:0]  read_epochs[$];
  bit           read_any_epoch;
  int           reads_done;
  int           reads_exact;

  int           latency_last;
  int           latency_worst;
  int           latency_hist [2][16];
  int           overruns;
  int           flow_records;
  int           updates_total;
  int           scans_total;

  longint unsigned rng_state;

  // RANDOM NUMBERS
  // A local generator keeps a seed's stimulus the same in every simulator.
  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int unsigned rnd_range(int unsigned low, int unsigned high);
    return low + rnd() % (high - low + 1);
  endfunction

  // MESSAGES
  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cyc, text);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("fae_slice_tb: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // STATE RESET
  function automatic void clear_bench();
    model.clear(27'd0);
    ops.delete();
    scans.delete();
    overrun_allowed.delete();
    scans_ended = 0;
    in_credits = 4;
    out_credits = 4;
    credits_owed = 0;
    credit_due = 0;
    read_open = 1'b0;
    read_bins.delete();
    read_epochs.delete();
    op_count = 0;
    updates_since_reset = 0;
    last_read_cycle = 0;
    foreach (last_flow_cycle[r]) last_flow_cycle[r] = 0;
  endfunction

  // OUTPUT CREDITS
  function automatic bit credit_pulse();
    if (credit_mode == 2 || credits_owed == 0 || cyc + 1 < credit_due) return 1'b0;
    credits_owed--;
    credit_due = cyc + 2 + ((credit_mode == 1) ? rnd_range(0, credit_delay_max) : 0);
    return 1'b1;
  endfunction

  // MODEL UPDATES
  function automatic void apply_closes(int count);
    for (int i = 0; i < count; i++) begin
      scan_expect scan = new;
      int unsigned ending = model.now;
      if (ending >= BINS - 1 && ending - (BINS - 1) >= scans_ended)
        overrun_allowed[ending - (BINS - 1)] = 1'b1;
      scan.epoch = ending;
      scan.next = 0;
      for (int r = 0; r < RECORDS; r++) begin
        if (model.has(r, ending)) begin
          scan.records.push_back(r);
          scan.sums.push_back(model.bin(r, ending));
        end
      end
      scans.push_back(scan);
      model.now++;
    end
  endfunction

  function automatic void take_entry();
    op_t op;
    if (in_valid === 1'b1) begin
      int slot = int'(model.now % SLOTS);
      bit busy = 1'b0;
      foreach (ops[i]) if (ops[i].update && !ops[i].written) busy = 1'b1;
      if (!ready_seen) fail("bench drove an update while ready was low");
      if (in_credits == 0) fail("bench drove an update without a credit");
      in_credits--;
      op.update = 1'b1;
      op.record = int'(in_record);
      op.closes = 0;
      op.cycle = cyc;
      op.isolated = !busy && !read_open && cyc - last_read_cycle > 8;
      op.clean = op.isolated;
      op.written = 1'b0;
      op.number = op_count++;
      op.slot = slot;
      op.old_live = model.live[op.record][slot];
      op.old_tag = model.tag[op.record][slot];
      op.old_sums = model.sums[op.record][slot];
      model.add(op.record, in_bytes, in_packets, in_latency, in_depth);
      ops.push_back(op);
      updates_since_reset++;
      updates_total++;
    end
    if (in_close != 5'd0) begin
      op = '{default: 0};
      op.update = 1'b0;
      op.closes = int'(in_close);
      op.cycle = cyc;
      op.number = op_count++;
      apply_closes(int'(in_close));
      ops.push_back(op);
    end
  endfunction

  // RECORD READ EXPECTATION
  // A read must see an update written no later than two cycles after the
  // read was presented, since that update was issued ahead of it, and an
  // isolated update presented two cycles before it. It may see anything
  // else presented up to its own cycle, in entry order, so every answer in
  // that range is allowed. The range is known once the response arrives.
  // Its epoch counts every end that reached the port by its cycle, also the
  // ends that ride on updates still queued.
  function automatic void open_read();
    if (read_open) fail("bench issued a record read while one was open");
    foreach (ops[i]) ops[i].clean = 1'b0;
    read_open = 1'b1;
    read_record = int'(mgmt_record);
    read_offset = int'(mgmt_offset);
    read_cycle = cyc;
    read_last = op_count;
    last_read_cycle = cyc;
  endfunction

  function automatic void expect_read();
    int           record = read_record;
    int           offset = read_offset;
    int unsigned  now = model.now;
    bit           live [SLOTS];
    int unsigned  tag [SLOTS];
    logic [127:0] sums [SLOTS];
    int           last = -1;
    int           must = 0;
    bit           queued = 1'b0;

    read_bins.delete();
    read_epochs.delete();
    read_any_epoch = offset >= BINS;
    for (int s = 0; s < SLOTS; s++) begin
      live[s] = model.live[record][s];
      tag[s] = model.tag[record][s];
      sums[s] = model.sums[record][s];
    end

    foreach (ops[i]) begin
      if (ops[i].number >= read_last) break;
      last = i;
      if (ops[i].update ? (ops[i].written && ops[i].write_cycle <= read_cycle + 2 ||
                           ops[i].isolated && ops[i].cycle + 2 <= read_cycle)
                        : (!queued && ops[i].cycle + CLOSE_SETTLE <= read_cycle))
        must = i + 1;
      else if (ops[i].update)
        queued = 1'b1;
    end

    for (int j = ops.size(); j >= must; j--) begin
      if (j <= last + 1) begin
        logic [127:0] bin = '0;
        if (offset < BINS && now >= offset) begin
          int unsigned epoch = now - offset;
          int slot = int'(epoch % SLOTS);
          if (live[slot] && tag[slot] == epoch) bin = sums[slot];
        end
        read_bins.push_back(bin);
        read_epochs.push_back(model.base + now[26:0] - offset[26:0]);
      end
      if (j > must) begin
        op_t op = ops[j - 1];
        if (op.update && op.record == record) begin
          live[op.slot] = op.old_live;
          tag[op.slot] = op.old_tag;
          sums[op.slot] = op.old_sums;
        end else if (!op.update && op.number >= read_last) begin
          now -= op.closes;
        end
      end
    end
  endfunction

  // OUTPUT RECORDS
  function automatic void take_flow();
    scan_expect scan;
    int         found = -1;
    flow_records++;
    if (scans.size() == 0) begin
      fail($sformatf("flow record %0d epoch %0d arrived with no epoch closed", rec_record, rec_epoch));
      return;
    end
    scan = scans[0];
    if (rec_epoch != model.number(scan.epoch))
      fail($sformatf("flow record %0d has epoch %0d, the open scan is of epoch %0d",
                     rec_record, rec_epoch, model.number(scan.epoch)));
    for (int i = scan.next; i < scan.records.size(); i++) begin
      if (scan.records[i] == int'(rec_record)) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("flow record %0d epoch %0d not expected (no bin in the model, or out of order): %s",
                     rec_record, rec_epoch, bin_text(rec_bin)));
      return;
    end
    if (found != scan.next)
      fail($sformatf("epoch %0d: flow record %0d arrived before expected record %0d",
                     rec_epoch, rec_record, scan.records[scan.next]));
    if (rec_bin !== scan.sums[found])
      fail($sformatf("flow record %0d epoch %0d: got %s, expected %s",
                     rec_record, rec_epoch, bin_text(rec_bin), bin_text(scan.sums[found])));
    scan.next = found + 1;
    last_flow_cycle[rec_record] = cyc;
  endfunction

  function automatic void take_end();
    scan_expect scan;
    if (scans.size() == 0) begin
      fail($sformatf("end of scan for epoch %0d arrived with no epoch closed", rec_epoch));
      return;
    end
    scan = scans[0];
    if (rec_epoch != model.number(scan.epoch))
      fail($sformatf("end of scan has epoch %0d, expected %0d", rec_epoch, model.number(scan.epoch)));
    if (rec_record !== 8'd0 || rec_bin !== 128'd0)
      fail($sformatf("end of scan of epoch %0d carries record %0d, %s", rec_epoch, rec_record, bin_text(rec_bin)));
    if (rec_overrun === 1'b1) begin
      overruns++;
      if (lossless)
        fail($sformatf("end of scan of epoch %0d carries overrun in a lossless run (%0d of %0d records sent)",
                       rec_epoch, scan.next, scan.records.size()));
      else if (!overrun_allowed.exists(scan.epoch))
        fail($sformatf("end of scan of epoch %0d carries overrun, but epoch %0d had not been closed",
                       rec_epoch, model.number(scan.epoch + BINS - 1)));
    end else if (scan.next != scan.records.size()) begin
      fail($sformatf("end of scan of epoch %0d after %0d of %0d records, record %0d missing",
                     rec_epoch, scan.next, scan.records.size(), scan.records[scan.next]));
    end
    void'(scans.pop_front());
    scans_ended++;
    scans_total++;
  endfunction

  function automatic void take_response();
    bit    match = 1'b0;
    int    distinct = 0;
    string text = "";
    if (!read_open) begin
      fail($sformatf("record read response for record %0d with no read open", rec_record));
      return;
    end
    if (int'(rec_record) != read_record)
      fail($sformatf("record read response for record %0d, read was of record %0d", rec_record, read_record));
    expect_read();
    foreach (read_bins[i]) begin
      bit seen = 1'b0;
      for (int j = 0; j < i; j++) if (read_bins[j] === read_bins[i] && read_epochs[j] == read_epochs[i]) seen = 1'b1;
      if (!seen) begin
        distinct++;
        text = {text, $sformatf("\n    epoch %0d: %s", read_epochs[i], bin_text(read_bins[i]))};
      end
      if (rec_bin === read_bins[i] && (read_any_epoch || rec_epoch == read_epochs[i])) match = 1'b1;
    end
    if (!match)
      fail($sformatf("record read of record %0d offset %0d (issued cycle %0d): got epoch %0d %s, expected one of:%s",
                     read_record, read_offset, read_cycle, rec_epoch, bin_text(rec_bin), text));
    reads_done++;
    if (distinct == 1) reads_exact++;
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
      fail($sformatf("record of kind %0d carries overrun, which only an end of scan may", rec_kind));
    case (rec_kind)
      2'd0: take_flow();
      2'd1: take_end();
      2'd2: take_response();
      default: fail($sformatf("record of unknown kind %0d", rec_kind));
    endcase
  endfunction

  function automatic void take_write();
    int found = -1;
    foreach (ops[i]) begin
      if (ops[i].update && !ops[i].written) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("wr_done for record %0d with no update outstanding", wr_record));
      return;
    end
    if (int'(wr_record) != ops[found].record)
      fail($sformatf("wr_done for record %0d, the oldest update (cycle %0d) is to record %0d",
                     wr_record, ops[found].cycle, ops[found].record));
    ops[found].written = 1'b1;
    ops[found].write_cycle = cyc;
    latency_last = int'(cyc - ops[found].cycle) + 1;
    if (ops[found].clean) begin
      latency_hist[ops[found].cycle % 2][latency_last > 15 ? 15 : latency_last]++;
      if (latency_last > latency_worst) latency_worst = latency_last;
      if (latency_last > 6)
        fail($sformatf("update to record %0d presented in cycle %0d written in cycle %0d, %0d cycles",
                       ops[found].record, ops[found].cycle, cyc, latency_last));
    end
  endfunction

  // MONITOR
  // Runs once a cycle at the rising edge, before the stimulus changes the
  // inputs, so it sees what the slice samples and what it drove.
  function automatic void monitor();
    cyc++;

    if (rst_core_n !== 1'b1) begin
      if (rst_seen_low && (ready === 1'b1 || rec_valid === 1'b1 || in_credit === 1'b1 || wr_done === 1'b1))
        fail("slice output active during reset");
      rst_seen_low = 1'b1;
      return;
    end
    rst_seen_low = 1'b0;

    if ($isunknown({ready, rec_valid, in_credit, wr_done}))
      fail("unknown value on ready, rec_valid, in_credit or wr_done after reset");

    // ready and the post-reset sweep
    if (ready !== 1'b1) begin
      if (ready_seen) fail("ready fell without a reset");
      if (rec_valid === 1'b1 || in_credit === 1'b1 || wr_done === 1'b1)
        fail("record, credit or write while ready is low");
    end else if (!ready_seen) begin
      ready_seen = 1'b1;
      ready_cycles = int'(cyc - release_cycle);
      $display("INFO ready %0d cycles after reset release", ready_cycles);
      if (ready_cycles < RECORDS) fail($sformatf("ready after %0d cycles, the sweep takes %0d", ready_cycles, RECORDS));
      if (ready_cycles > 300) fail($sformatf("ready after %0d cycles, later than 300", ready_cycles));
    end
    if (!ready_seen) return;

    // slice outputs
    if (in_credit === 1'b1) begin
      in_credits++;
      if (in_credits > 4) fail("more than four input credits returned");
    end
    if (wr_done === 1'b1) take_write();
    if (rec_valid === 1'b1) take_record();
    if (rec_credit === 1'b1) out_credits++;

    // entries and requests sampled at this edge
    take_entry();
    if (mgmt_valid === 1'b1) open_read();
    if (epoch_load === 1'b1) begin
      if (updates_since_reset != 0 || model.now != 0) fail("bench loaded the epoch after traffic");
      model.base = epoch_value;
    end

    // retire what every later read must see
    while (ops.size() > 0 && !read_open && (ops[0].update ? ops[0].written : cyc >= ops[0].cycle + CLOSE_SETTLE))
      void'(ops.pop_front());

    // liveness
    foreach (ops[i]) begin
      if (ops[i].update && !ops[i].written && cyc - ops[i].cycle > 100) begin
        fail($sformatf("update to record %0d presented in cycle %0d not written after 100 cycles",
                       ops[i].record, ops[i].cycle));
        ops[i].written = 1'b1;
      end
    end
    if (read_open && cyc - read_cycle > 5000) begin
      fail($sformatf("no response to the record read of cycle %0d", read_cycle));
      read_open = 1'b0;
    end
  endfunction

  // CYCLE
  // The stimulus resumes on `tick`, after the monitor, and drives the next
  // cycle. Only the stimulus process assigns the inputs, so its last
  // assignment in a cycle wins in every simulator.
  event tick;

  always @(posedge clk_core) begin
    monitor();
    if (errors > ERROR_LIMIT) begin
      $display("INFO stopping after %0d errors", errors);
      finish_bench();
    end
    if (cyc > cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      finish_bench();
    end
    -> tick;
  end

  // STIMULUS PRIMITIVES
  task automatic cycle();
    @(tick);
    in_valid <= 1'b0;
    in_close <= '0;
    mgmt_valid <= 1'b0;
    epoch_load <= 1'b0;
    rec_credit <= (rst_core_n === 1'b1) ? credit_pulse() : 1'b0;
  endtask

  task automatic idle(int count);
    repeat (count) cycle();
  endtask

  task automatic wait_credit();
    int unsigned start = cyc;
    while (in_credits == 0) begin
      cycle();
      if (cyc - start > 300) begin
        fail("no input credit returned for 300 cycles");
        finish_bench();
      end
    end
  endtask

  task automatic drive_update(int record, logic [15:0] bytes, logic [5:0] packets, logic [23:0] latency,
                              logic [15:0] depth, int closes);
    in_valid <= 1'b1;
    in_record <= record[7:0];
    in_bytes <= bytes;
    in_packets <= packets;
    in_latency <= latency;
    in_depth <= depth;
    in_close <= closes[4:0];
  endtask

  task automatic random_fields(output logic [15:0] bytes, output logic [5:0] packets,
                               output logic [23:0] latency, output logic [15:0] depth);
    int pick = int'(rnd_range(0, 9));
    bytes = 16'(rnd());
    packets = 6'(rnd());
    latency = 24'(rnd());
    depth = 16'(rnd());
    if (pick == 0) begin
      bytes = '1;
      packets = '1;
      latency = '1;
      depth = '1;
    end else if (pick == 1) begin
      bytes = '0;
      packets = '0;
      latency = '0;
      depth = '0;
    end else if (pick < 5) begin
      packets = 6'(rnd_range(1, 4));
      bytes = 16'(packets * rnd_range(64, 1500));
      latency = 24'(rnd_range(0, 5000));
      depth = 16'(rnd_range(0, 300));
    end
  endtask

  task automatic send(int record, logic [15:0] bytes, logic [5:0] packets, logic [23:0] latency,
                      logic [15:0] depth, int closes = 0);
    wait_credit();
    drive_update(record, bytes, packets, latency, depth, closes);
    cycle();
  endtask

  task automatic send_random(int record, int closes = 0);
    logic [15:0] bytes;
    logic [5:0]  packets;
    logic [23:0] latency;
    logic [15:0] depth;
    random_fields(bytes, packets, latency, depth);
    send(record, bytes, packets, latency, depth, closes);
  endtask

  task automatic send_close(int count);
    in_close <= count[4:0];
    cycle();
  endtask

  task automatic wait_read();
    int unsigned start = cyc;
    while (read_open) begin
      cycle();
      if (cyc - start > 6000) begin
        fail("record read still open after 6000 cycles");
        finish_bench();
      end
    end
  endtask

  task automatic drive_read(int record, int offset);
    mgmt_valid <= 1'b1;
    mgmt_record <= record[7:0];
    mgmt_offset <= offset[2:0];
  endtask

  task automatic read(int record, int offset);
    wait_read();
    drive_read(record, offset);
    cycle();
  endtask

  task automatic load_epoch(logic [26:0] value);
    epoch_load <= 1'b1;
    epoch_value <= value;
    cycle();
    idle(2);
  endtask

  // Waits until the end of scan of every epoch before `count` has arrived.
  task automatic wait_scans(int unsigned count);
    int unsigned start = cyc;
    while (scans_ended < count) begin
      cycle();
      if (cyc - start > 40000) begin
        fail($sformatf("end of scan of epoch %0d not seen after 40000 cycles", model.number(scans_ended)));
        finish_bench();
      end
    end
  endtask

  // Closing `count` epochs at once processes the end of epoch now+count-1,
  // so the scan of epoch now+count-BINS must have ended before, where closed.
  function automatic int unsigned pace_target(int count);
    longint target = longint'(model.now) + longint'(count) - longint'(BINS) + 1;
    if (target < 0) target = 0;
    if (target > longint'(model.now)) target = longint'(model.now);
    return 32'(target);
  endfunction

  task automatic close_paced(int count);
    wait_scans(pace_target(count));
    send_close(count);
  endtask

  task automatic send_paced(int record, int closes);
    wait_scans(pace_target(closes));
    send_random(record, closes);
  endtask

  task automatic wait_written();
    int unsigned start = cyc;
    bit busy = 1'b1;
    while (busy) begin
      busy = read_open;
      foreach (ops[i]) if (ops[i].update && !ops[i].written) busy = 1'b1;
      if (busy) cycle();
      if (cyc - start > 6000) begin
        fail("updates or a read still outstanding after 6000 cycles");
        finish_bench();
      end
    end
  endtask

  task automatic wait_quiet();
    wait_written();
    while (ops.size() > 0) cycle();
  endtask

  task automatic drain();
    int unsigned start;
    // Held credits are released first, since the scans cannot end without them
    if (credit_mode == 2) credit_mode = 0;
    wait_quiet();
    wait_scans(model.now);
    start = cyc;
    while (credits_owed > 0 || out_credits != 4 || in_credits != 4) begin
      cycle();
      if (cyc - start > 200) begin
        fail($sformatf("credits not back after drain: input %0d, output %0d", in_credits, out_credits));
        break;
      end
    end
    idle(20);
  endtask

  task automatic do_reset(int length);
    rst_core_n <= 1'b0;
    idle(length);
    rst_core_n <= 1'b1;
    clear_bench();
    ready_seen = 1'b0;
    release_cycle = cyc + 1;
    begin
      int unsigned start = cyc;
      while (!ready_seen) begin
        cycle();
        if (cyc - start > 400) begin
          fail("ready not raised 400 cycles after reset release");
          finish_bench();
        end
      end
    end
  endtask

  // TEST: LATENCY
  // Isolated updates at random spacing reach both slot phases.
  task automatic test_latency();
    for (int i = 0; i < 120; i++) begin
      idle(int'(rnd_range(6, 17)));
      send_random(int'(rnd_range(0, RECORDS - 1)));
      wait_written();
    end
    close_paced(1);
    drain();
    for (int phase = 0; phase < 2; phase++) begin
      string text = "";
      for (int n = 0; n < 16; n++)
        if (latency_hist[phase][n] != 0) text = {text, $sformatf(" %0d:%0d", n, latency_hist[phase][n])};
      $display("INFO updates presented in cycles of parity %0d, cycles:count%s", phase, text);
    end
    $display("FIGURE port_to_write_cycles %0d", latency_worst);
    if (latency_worst > 6) fail($sformatf("port to write takes %0d cycles, limit 6", latency_worst));
    if (latency_worst == 0) fail("no isolated update measured");
  endtask

  // TEST: BACK-TO-BACK UPDATES
  task automatic test_back_to_back();
    int pattern [6][8] = '{
      '{0, 0, 0, 0, 0, 0, 0, 0},
      '{0, 1, 0, 1, 0, 1, 0, 1},
      '{0, 0, 1, 1, 0, 0, 1, 1},
      '{0, 1, 1, 0, 0, 1, 1, 0},
      '{0, 1, 2, 0, 1, 2, 0, 1},
      '{0, 1, 2, 3, 0, 1, 2, 3}
    };
    int record [4];

    // one record at the slice's full rate
    record[0] = int'(rnd_range(0, RECORDS - 1));
    for (int i = 0; i < 300; i++) send_random(record[0]);
    send_paced(record[0], 1);

    // repeats at distances one to four
    for (int round = 0; round < 12; round++) begin
      foreach (record[i]) record[i] = int'(rnd_range(0, RECORDS - 1));
      for (int p = 0; p < 6; p++)
        for (int repeat_count = 0; repeat_count < 4; repeat_count++)
          foreach (pattern[p][i]) send_random(record[pattern[p][i]]);
      if (round % 3 == 2) send_paced(record[0], 1);
    end
    close_paced(1);

    // random mixes with gaps
    foreach (record[i]) record[i] = int'(rnd_range(0, RECORDS - 1));
    for (int i = 0; i < 4000; i++) begin
      int target = (rnd_range(0, 9) < 7) ? record[rnd_range(0, 3)] : int'(rnd_range(0, RECORDS - 1));
      if (rnd_range(0, 9) < 3) idle(int'(rnd_range(1, 4)));
      if (i % 700 == 699) send_paced(target, 1);
      else send_random(target);
    end
    close_paced(1);
    drain();
  endtask

  // TEST: STALE BINS
  // Records updated every first to sixth epoch leave gaps of zero to five
  // idle epochs. Every epoch starts with reads of them at all offsets.
  task automatic stale_epochs(int epochs, bit tail);
    int          record [7];
    int unsigned last [7];
    bit          gap_seen [8];
    foreach (record[p]) record[p] = 29 * p + 3;
    foreach (last[p]) last[p] = '1;
    foreach (gap_seen[g]) gap_seen[g] = 1'b0;

    for (int e = 0; e < epochs; e++) begin
      int ending = int'(rnd_range(0, 7));
      bit empty = (e % 5 == 3);
      wait_quiet();
      for (int p = 1; p < 7; p++)
        for (int k = 0; k < 8; k++)
          if (p == e % 6 + 1 || k == int'(rnd_range(0, 7))) read(record[p], k);
      wait_read();

      if (!empty) begin
        for (int p = 1; p < 7; p++) begin
          if (model.now % p == 0) begin
            if (last[p] != '1 && model.now - last[p] < 8) gap_seen[model.now - last[p]] = 1'b1;
            last[p] = model.now;
            repeat (rnd_range(1, 2)) send_random(record[p]);
          end
        end
        repeat (rnd_range(0, 3)) send_random(int'(rnd_range(0, RECORDS - 1)));
      end

      case (ending)
        0, 1, 2: close_paced(1);
        3, 4:    send_paced(int'(rnd_range(0, RECORDS - 1)), 1);
        5:       close_paced(2);
        6:       send_paced(record[1], 2);
        default: send_paced(record[2], 3);
      endcase
    end

    for (int g = 1; g <= BINS + 2; g++)
      if (!gap_seen[g]) $display("INFO no record came back after exactly %0d epochs", g);

    if (tail) begin
      // several epochs ended by one entry, beyond the bins
      wait_quiet();
      for (int p = 1; p < 7; p++) send_random(record[p]);
      close_paced(BINS);
      for (int p = 1; p < 7; p++) read(record[p], int'(rnd_range(0, BINS)));
      for (int p = 1; p < 7; p++) send_random(record[p]);
      send_paced(record[3], BINS + 2);
      for (int p = 1; p < 7; p++) read(record[p], int'(rnd_range(0, 7)));
      close_paced(31);
      for (int e = 0; e < BINS + 1; e++) begin
        wait_quiet();
        for (int p = 1; p < 7; p++) read(record[p], int'(rnd_range(0, 7)));
        for (int p = 1; p < 7; p++) if (rnd_range(0, 1) == 1) send_random(record[p]);
        close_paced(1);
      end
    end
    drain();
  endtask

  // TEST: SCANNER AGAINST FULL-RATE UPDATES
  // Every record takes its first update early in each epoch, which writes
  // its epoch word, then updates go to random records until the close.
  task automatic full_rate_epochs(int epochs, int length);
    int          order [RECORDS];
    int unsigned start = cyc;
    for (int e = 0; e < epochs; e++) begin
      int next = 0;
      foreach (order[i]) order[i] = i;
      for (int i = RECORDS - 1; i > 0; i--) begin
        int j = int'(rnd_range(0, i));
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      while (1) begin
        if (cyc + 1 >= start + length) begin
          if (e % 2 == 0 || in_credits == 0) send_close(1);
          else send_random(int'(rnd_range(0, RECORDS - 1)), 1);
          start = cyc;
          break;
        end
        if (in_credits > 0) begin
          send_random(next < RECORDS ? order[next] : int'(rnd_range(0, RECORDS - 1)));
          next++;
        end else begin
          cycle();
        end
      end
    end
  endtask

  task automatic test_scan_full();
    lossless = 1'b1;
    full_rate_epochs(BINS + 3, 2048);
    drain();
    $display("INFO %0d flow records exported over %0d epochs", flow_records, scans_ended);
  endtask

  task automatic test_scan_short();
    full_rate_epochs(3 * BINS, 512);
    drain();
    $display("INFO %0d of %0d scans overran at 512-cycle epochs", overruns, scans_ended);
    if (overruns == 0) fail("no end of scan carried overrun with 512-cycle epochs at full rate");
    lossless = 1'b1;
    full_rate_epochs(BINS, 2048);
    drain();
  endtask

  // TEST: SATURATION
  // 266,305 updates of 63 packets reach 2^24-1 exactly, and the latency sum
  // saturates after 65,537 updates of 2^24-1. The byte sum would need about
  // 2^32 updates and is only checked beyond 32 bits.
  task automatic test_saturate();
    int record = int'(rnd_range(0, RECORDS - 1));
    int total = 266_310;
    logic [127:0] bin;
    for (int i = 0; i < total; i++)
      send(record, 16'hffff, 6'd63, 24'hff_ffff, (i == total / 2) ? 16'hffff : 16'(rnd_range(0, 16'h7fff)));
    bin = model.bin(record, model.now);
    $display("INFO saturation run: %s", bin_text(bin));
    if (bin[79:56] != 24'hff_ffff || bin[55:16] != 40'hff_ffff_ffff || bin[15:0] != 16'hffff)
      fail("saturation run did not reach the packet, latency and depth limits in the model");
    read(record, 0);
    send_paced(record, 1);
    send(record, 16'd100, 6'd1, 24'd7, 16'd3);
    read(record, 1);
    read(record, 0);
    close_paced(1);
    drain();
  endtask

  // TEST: RECORD READS AGAINST UPDATES IN FLIGHT
  task automatic test_mgmt();
    int record = int'(rnd_range(8, RECORDS - 9));
    logic [15:0] bytes;
    logic [5:0]  packets;
    logic [23:0] latency;
    logic [15:0] depth;

    // bins behind the current one
    for (int e = 0; e < BINS; e++) begin
      send_random(record);
      send_random(record - 1);
      send_paced(record + 1, 1);
    end

    // one update and one read, the read from 8 cycles before to 8 after
    for (int round = 0; round < 4; round++) begin
      for (int distance = -8; distance <= 8; distance++) begin
        int offset = (round < 2) ? 0 : int'(rnd_range(0, 7));
        wait_quiet();
        idle(int'(rnd_range(10, 13)));
        random_fields(bytes, packets, latency, depth);
        if (distance < 0) begin
          read(record, offset);
          idle(-distance - 1);
          send(record, bytes, packets, latency, depth);
        end else if (distance == 0) begin
          wait_credit();
          drive_update(record, bytes, packets, latency, depth, 0);
          drive_read(record, offset);
          cycle();
        end else begin
          send(record, bytes, packets, latency, depth);
          idle(distance - 1);
          read(record, offset);
        end
      end
      send_paced(record, 1);
    end

    // a read right behind a full-rate burst to the same record, the last
    // update of the burst ending the epoch in every other round
    for (int round = 0; round < 4; round++) begin
      for (int gap = 0; gap < 8; gap++) begin
        wait_quiet();
        wait_scans(pace_target(1));
        repeat (4) send_random(record);
        send_random(record, round % 2);
        idle(gap);
        read(record, (round % 2 == 1 && gap % 2 == 0) ? 1 : 0);
      end
    end

    // reads into a full-rate stream to the same record and its neighbours
    for (int i = 0; i < 1500; i++) begin
      int target = record + int'(rnd_range(0, 2)) - 1;
      if (!read_open && rnd_range(0, 5) == 0) begin
        wait_credit();
        random_fields(bytes, packets, latency, depth);
        drive_update(target, bytes, packets, latency, depth, 0);
        drive_read(record, rnd_range(0, 3) == 0 ? int'(rnd_range(0, 7)) : 0);
        cycle();
      end else if (!read_open && rnd_range(0, 7) == 0) begin
        read(record, int'(rnd_range(0, 7)));
      end else begin
        send_random(target);
      end
      if (i % 500 == 499) send_paced(record, 1);
    end

    // reads around epoch ends
    for (int i = 0; i < 16; i++) begin
      wait_quiet();
      wait_scans(pace_target(1));
      send_random(record);
      if (i % 2 == 0) send_close(1);
      else send_random(record, 1);
      idle(i % 8);
      read(record, int'(rnd_range(0, 2)));
      send_random(record);
    end
    close_paced(1);
    drain();
    $display("INFO %0d record reads, %0d with one allowed answer", reads_done, reads_exact);
  endtask

  // TEST: EPOCH WRAP
  task automatic test_wrap();
    load_epoch(EPOCH_LAST - 27'd2);
    stale_epochs(16, 1'b0);
    do_reset(8);
    load_epoch(EPOCH_LAST);
    stale_epochs(8, 1'b1);
  endtask

  // TEST: RESET IN MID-TRAFFIC
  task automatic reset_traffic(int epochs, int first, int count);
    for (int e = 0; e < epochs; e++) begin
      for (int i = 0; i < 40; i++) begin
        if (rnd_range(0, 3) == 0) idle(int'(rnd_range(1, 3)));
        send_random(first + int'(rnd_range(0, count - 1)));
      end
      if (rnd_range(0, 1) == 0) read(first + int'(rnd_range(0, count - 1)), int'(rnd_range(0, 3)));
      send_paced(first + int'(rnd_range(0, count - 1)), 1);
    end
  endtask

  task automatic test_reset();
    for (int round = 0; round < 3; round++) begin
      int unsigned reached;
      reset_traffic(5, 0, 48);
      case (round)
        0: begin
          // input buffer full and updates in every stage
          repeat (23) send_random(int'(rnd_range(0, 47)));
        end
        1: begin
          // scan under way with output credits held
          send_paced(int'(rnd_range(0, 47)), 1);
          credit_mode = 2;
          idle(60);
        end
        default: begin
          // close and record read in flight
          send_random(int'(rnd_range(0, 47)), 1);
          read(int'(rnd_range(0, 47)), 0);
          send_random(int'(rnd_range(0, 47)));
        end
      endcase
      $display("INFO reset at cycle %0d, epoch %0d", cyc, model.number(model.now));
      reached = model.now;
      do_reset(8);
      credit_mode = 0;
      // the same records again, half of them, up to the same epoch
      reset_traffic(int'(reached) + 1, 0, 24);
      drain();
    end
  endtask

  // TEST: SCANNER AND UPDATE RACE
  // Record `record` was last updated BINS epochs ago, so the scanner clears
  // its bins while the update of the new epoch lands on the same bin. The
  // neighbours' flow records show when the scanner passes. The test runs
  // on two records that differ in bits 2 and 3, so that a clear must match
  // its whole record index to be dropped.
  task automatic test_race(int record);
    int first = 0;
    int last = 0;
    int rounds = 0;
    int delay;
    logic [15:0] bytes;
    logic [5:0]  packets;
    logic [23:0] latency;
    logic [15:0] depth;

    send_random(record);
    delay = 700;
    for (int round = -1; round < 40; round++) begin
      int unsigned closed;
      for (int e = 0; e < BINS - 1; e++) close_paced(1);
      send_random(record - 1);
      send_random(record + 1);
      wait_quiet();
      wait_scans(model.now);
      idle(int'(rnd_range(0, 1)));
      send_close(1);
      closed = cyc;
      random_fields(bytes, packets, latency, depth);
      if (delay > 1) idle(delay - 1);
      send(record, bytes, packets, latency, depth);
      wait_written();
      read(record, 0);
      read(record, BINS);
      wait_scans(model.now);
      if (round < 0) begin
        first = int'(last_flow_cycle[record - 1] - closed) - 14;
        last = int'(last_flow_cycle[record + 1] - closed) + 4;
        if (first < 1) first = 1;
        $display("INFO scanner sends record %0d at +%0d and %0d at +%0d cycles; updates swept from +%0d to +%0d",
                 record - 1, last_flow_cycle[record - 1] - closed, record + 1,
                 last_flow_cycle[record + 1] - closed, first, last);
        delay = first;
      end else begin
        rounds++;
        delay++;
        if (delay > last) break;
      end
    end
    close_paced(1);
    drain();
    $display("INFO %0d race rounds", rounds);
  endtask

  // TEST: RANDOM TRAFFIC
  task automatic test_random(int cycles);
    int hot [4];
    int unsigned next_close = cyc + rnd_range(600, 3000);
    int unsigned next_mode = cyc + 2000;
    foreach (hot[i]) hot[i] = int'(rnd_range(0, RECORDS - 1));
    credit_mode = 1;
    credit_delay_max = 4;
    while (cyc < cycles) begin
      int choice = int'(rnd_range(0, 99));
      if (cyc >= next_mode) begin
        credit_mode = int'(rnd_range(0, 2));
        credit_delay_max = int'(rnd_range(0, 8));
        next_mode = cyc + ((credit_mode == 2) ? rnd_range(20, 150) : rnd_range(500, 3000));
      end
      if (cyc >= next_close && scans_ended >= pace_target(3)) begin
        int count = (rnd_range(0, 5) == 0) ? int'(rnd_range(2, 3)) : 1;
        if (rnd_range(0, 1) == 0) close_paced(count);
        else send_paced(hot[rnd_range(0, 3)], count);
        next_close = cyc + rnd_range(400, 3000);
      end else if (choice < 3 && !read_open) begin
        read(rnd_range(0, 1) == 0 ? hot[rnd_range(0, 3)] : int'(rnd_range(0, RECORDS - 1)), int'(rnd_range(0, 7)));
      end else if (choice < 5 && !read_open && in_credits > 0) begin
        logic [15:0] bytes;
        logic [5:0]  packets;
        logic [23:0] latency;
        logic [15:0] depth;
        int target = hot[rnd_range(0, 3)];
        random_fields(bytes, packets, latency, depth);
        drive_update(target, bytes, packets, latency, depth, 0);
        drive_read(target, int'(rnd_range(0, 3)));
        cycle();
      end else if (choice < 25) begin
        idle(int'(rnd_range(1, 6)));
      end else if (in_credits > 0) begin
        send_random(choice < 65 ? hot[rnd_range(0, 3)] : int'(rnd_range(0, RECORDS - 1)));
      end else begin
        cycle();
      end
      if (cyc >= next_close + 20000) next_close = cyc;
    end
    close_paced(1);
    drain();
    $display("INFO %0d flow records, %0d scans, %0d reads, %0d overruns", flow_records, scans_ended, reads_done, overruns);
  endtask

  // WATCHDOG
  initial begin
    real watchdog_period;
    watchdog_period = 1.0;
    void'($value$plusargs("period_ns=%f", watchdog_period));
    #(watchdog_period * 3.0e6);
    $display("ERROR watchdog: simulation time limit reached");
    $display("BENCH FAIL");
    $error("fae_slice_tb: watchdog");
    $finish;
  end

  // MAIN
  initial begin
    int unsigned seed;
    seed = 1;
    test_name = "latency";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) << 7);
    void'(rnd());
    model = new;
    errors = 0;
    cyc = 0;
    cycle_limit = 2_800_000;
    lossless = 1'b0;
    credit_mode = 0;
    credit_delay_max = 0;
    latency_worst = 0;
    latency_last = 0;
    overruns = 0;
    flow_records = 0;
    updates_total = 0;
    scans_total = 0;
    reads_done = 0;
    reads_exact = 0;
    rst_seen_low = 1'b0;
    foreach (latency_hist[p, n]) latency_hist[p][n] = 0;
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    do_reset(10);
    case (test_name)
      "latency":     test_latency();
      "back_to_back": test_back_to_back();
      "stale":       stale_epochs(24, 1'b1);
      "scan_full":   test_scan_full();
      "scan_short":  test_scan_short();
      "saturate":    test_saturate();
      "mgmt":        test_mgmt();
      "wrap":        test_wrap();
      "reset":       test_reset();
      "race": begin
        test_race(40);
        test_race(36);
      end
      "random":      test_random(150_000);
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    $display("INFO test %s ended at cycle %0d: %0d updates, %0d flow records, %0d scans, %0d overruns, %0d reads",
             test_name, cyc, updates_total, flow_records, scans_total, overruns, reads_done);
    finish_bench();
  end

endmodule

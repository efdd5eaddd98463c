diff -ruN a/tb/fae_slice_tb.sv b/tb/fae_slice_tb.sv
--- a/tb/fae_slice_tb.sv
+++ b/tb/fae_slice_tb.sv
@@ -9,6 +9,10 @@
   localparam logic [26:0] EPOCH_LAST = 27'h7ff_ffff;
   localparam int CLOSE_SETTLE = 8;           // cycles before a read must see a close
   localparam int ERROR_LIMIT = 40;
+  localparam int unsigned CLEAR_BOUND = 2_097_152;   // epoch ends to clear a dormant record
+  localparam int unsigned FORCE_SPACING = 4096;      // epoch ends between forced slots
+  localparam int WALK_SET = 32;                      // records written ahead of a walk stream
+  localparam int WALK_LATENCY = 16;                  // cycles from the due end to a forced slot
 
   // CLOCK
   real period_ns = 1.0;
@@ -103,13 +107,17 @@
 
   // REFERENCE MODEL
   // Epochs are counted from the last reset and never wrap. The number at
-  // the ports is the loaded base plus this count, modulo 2^27.
+  // the ports is the loaded base plus this count, modulo 2^27. A load after
+  // traffic moves the base for the epochs from `jump_count` on.
   class slice_model;
     logic [26:0]  base;
+    logic [26:0]  jump_base;
+    int unsigned  jump_count;
     int unsigned  now;
     int unsigned  tag [RECORDS][SLOTS];
     bit           live [RECORDS][SLOTS];
     logic [127:0] sums [RECORDS][SLOTS];
+    int           fresh[$];                  // records with a bin in epoch now
 
     function new();
       clear(27'd0);
@@ -117,7 +125,10 @@
 
     function void clear(logic [26:0] start);
       base = start;
+      jump_base = start;
+      jump_count = 0;
       now = 0;
+      fresh.delete();
       foreach (live[r, s]) begin
         live[r][s] = 1'b0;
         tag[r][s] = 0;
@@ -125,8 +136,14 @@
       end
     endfunction
 
+    function void jump(logic [26:0] value);
+      jump_base = base;
+      jump_count = now;
+      base = value - now[26:0];
+    endfunction
+
     function logic [26:0] number(int unsigned epoch);
-      return base + epoch[26:0];
+      return (epoch < jump_count) ? jump_base + epoch[26:0] : base + epoch[26:0];
     endfunction
 
     function bit has(int record, int unsigned epoch);
@@ -145,6 +162,7 @@
         live[record][slot] = 1'b1;
         tag[record][slot] = now;
         sums[record][slot] = '0;
+        fresh.push_back(record);
       end
       sums[record][slot] = bin_add(sums[record][slot], bytes, packets, latency, depth);
     endfunction
@@ -176,8 +194,7 @@
   // BENCH STATE
   slice_model   model;
   op_t          ops[$];                      // entries not yet known to be applied
-  scan_expect   scans[$];                    // closed epochs whose end of scan is due
-  bit           overrun_allowed[int unsigned];
+  scan_expect   scans[$];                    // closed epochs with flow records due
   int unsigned  scans_ended;
   bit           lossless;
   int unsigned  cyc;
@@ -220,6 +237,22 @@
   int           updates_total;
   int           scans_total;
 
+  bit           jump_armed;                  // next load is a time jump
+  int unsigned  jump_dropped;
+  int unsigned  last_record_cycle;
+  bit           probing;                     // read responses are taken raw
+  logic [127:0] probe_bin;
+
+  int           write_parity;                // cycle parity of wr_done, -1 unknown
+  int unsigned  forced_slots;
+  int unsigned  forced_cycle;
+  int unsigned  forced_count;                // epoch count at the last forced slot
+  int unsigned  forced_interval;             // fewest epoch ends between two
+  int unsigned  walk_entry_cycle [320];
+  int           walk_entries;
+  int unsigned  walk_due;                    // cycle after the stream's 4,096th end
+  int unsigned  walk_lag;                    // most cycles from walk_due to a forced slot
+
   longint unsigned rng_state;
 
   // RANDOM NUMBERS
@@ -256,7 +289,6 @@
     model.clear(27'd0);
     ops.delete();
     scans.delete();
-    overrun_allowed.delete();
     scans_ended = 0;
     in_credits = 4;
     out_credits = 4;
@@ -269,6 +301,13 @@
     updates_since_reset = 0;
     last_read_cycle = 0;
     foreach (last_flow_cycle[r]) last_flow_cycle[r] = 0;
+    jump_armed = 1'b0;
+    last_record_cycle = 0;
+    write_parity = -1;
+    forced_slots = 0;
+    forced_cycle = 0;
+    forced_count = 0;
+    forced_interval = '1;
   endfunction
 
   // OUTPUT CREDITS
@@ -280,25 +319,31 @@
   endfunction
 
   // MODEL UPDATES
+  // Only epochs with bins get an entry, so long runs of empty epochs cost
+  // nothing. The end of scan due next is always that of epoch scans_ended.
   function automatic void apply_closes(int count);
     for (int i = 0; i < count; i++) begin
-      scan_expect scan = new;
-      int unsigned ending = model.now;
-      if (ending >= BINS - 1 && ending - (BINS - 1) >= scans_ended)
-        overrun_allowed[ending - (BINS - 1)] = 1'b1;
-      scan.epoch = ending;
-      scan.next = 0;
-      for (int r = 0; r < RECORDS; r++) begin
-        if (model.has(r, ending)) begin
-          scan.records.push_back(r);
-          scan.sums.push_back(model.bin(r, ending));
+      if (model.fresh.size() > 0) begin
+        scan_expect scan = new;
+        scan.epoch = model.now;
+        scan.next = 0;
+        model.fresh.sort();
+        foreach (model.fresh[j]) begin
+          scan.records.push_back(model.fresh[j]);
+          scan.sums.push_back(model.bin(model.fresh[j], model.now));
         end
+        model.fresh.delete();
+        scans.push_back(scan);
       end
-      scans.push_back(scan);
       model.now++;
     end
   endfunction
 
+  function automatic scan_expect due_scan();
+    if (scans.size() > 0 && scans[0].epoch == scans_ended) return scans[0];
+    return null;
+  endfunction
+
   function automatic void take_entry();
     op_t op;
     if (in_valid === 1'b1) begin
@@ -353,6 +398,8 @@
     read_cycle = cyc;
     read_last = op_count;
     last_read_cycle = cyc;
+    // ends that arrive with the read count after it
+    if (ops.size() > 0 && !ops[$].update && ops[$].cycle == cyc) read_last = ops[$].number;
   endfunction
 
   function automatic void expect_read();
@@ -415,15 +462,15 @@
     scan_expect scan;
     int         found = -1;
     flow_records++;
-    if (scans.size() == 0) begin
+    if (scans_ended >= model.now) begin
       fail($sformatf("flow record %0d epoch %0d arrived with no epoch closed", rec_record, rec_epoch));
       return;
     end
-    scan = scans[0];
-    if (rec_epoch != model.number(scan.epoch))
+    scan = due_scan();
+    if (rec_epoch != model.number(scans_ended))
       fail($sformatf("flow record %0d has epoch %0d, the open scan is of epoch %0d",
-                     rec_record, rec_epoch, model.number(scan.epoch)));
-    for (int i = scan.next; i < scan.records.size(); i++) begin
+                     rec_record, rec_epoch, model.number(scans_ended)));
+    if (scan != null) for (int i = scan.next; i < scan.records.size(); i++) begin
       if (scan.records[i] == int'(rec_record)) begin
         found = i;
         break;
@@ -446,28 +493,32 @@
 
   function automatic void take_end();
     scan_expect scan;
-    if (scans.size() == 0) begin
+    int         sent;
+    int         due;
+    if (scans_ended >= model.now) begin
       fail($sformatf("end of scan for epoch %0d arrived with no epoch closed", rec_epoch));
       return;
     end
-    scan = scans[0];
-    if (rec_epoch != model.number(scan.epoch))
-      fail($sformatf("end of scan has epoch %0d, expected %0d", rec_epoch, model.number(scan.epoch)));
+    scan = due_scan();
+    sent = (scan != null) ? scan.next : 0;
+    due = (scan != null) ? scan.records.size() : 0;
+    if (rec_epoch != model.number(scans_ended))
+      fail($sformatf("end of scan has epoch %0d, expected %0d", rec_epoch, model.number(scans_ended)));
     if (rec_record !== 8'd0 || rec_bin !== 128'd0)
       fail($sformatf("end of scan of epoch %0d carries record %0d, %s", rec_epoch, rec_record, bin_text(rec_bin)));
     if (rec_overrun === 1'b1) begin
       overruns++;
       if (lossless)
         fail($sformatf("end of scan of epoch %0d carries overrun in a lossless run (%0d of %0d records sent)",
-                       rec_epoch, scan.next, scan.records.size()));
-      else if (!overrun_allowed.exists(scan.epoch))
+                       rec_epoch, sent, due));
+      else if (scans_ended + BINS > model.now)
         fail($sformatf("end of scan of epoch %0d carries overrun, but epoch %0d had not been closed",
-                       rec_epoch, model.number(scan.epoch + BINS - 1)));
-    end else if (scan.next != scan.records.size()) begin
+                       rec_epoch, model.number(scans_ended + BINS - 1)));
+    end else if (sent != due) begin
       fail($sformatf("end of scan of epoch %0d after %0d of %0d records, record %0d missing",
-                     rec_epoch, scan.next, scan.records.size(), scan.records[scan.next]));
+                     rec_epoch, sent, due, scan.records[sent]));
     end
-    void'(scans.pop_front());
+    if (scan != null) void'(scans.pop_front());
     scans_ended++;
     scans_total++;
   endfunction
@@ -480,6 +531,11 @@
       fail($sformatf("record read response for record %0d with no read open", rec_record));
       return;
     end
+    if (probing) begin
+      probe_bin = rec_bin;
+      read_open = 1'b0;
+      return;
+    end
     if (int'(rec_record) != read_record)
       fail($sformatf("record read response for record %0d, read was of record %0d", rec_record, read_record));
     expect_read();
@@ -544,6 +600,29 @@
     end
   endfunction
 
+  // FORCED SLOTS
+  // A write slot without a write while the oldest waiting update is overdue,
+  // with no record read about, was taken by the dormant record walk. Write
+  // slots are told by the parity of the last write.
+  function automatic void watch_slot();
+    if (wr_done === 1'b1) begin
+      write_parity = int'(cyc % 2);
+      return;
+    end
+    if (write_parity < 0 || int'(cyc % 2) != write_parity || read_open || cyc - last_read_cycle <= 8) return;
+    foreach (ops[i]) begin
+      if (ops[i].update && !ops[i].written) begin
+        if (cyc - ops[i].cycle >= 6) begin
+          if (forced_slots > 0 && model.now - forced_count < forced_interval) forced_interval = model.now - forced_count;
+          forced_slots++;
+          forced_cycle = cyc;
+          forced_count = model.now;
+        end
+        break;
+      end
+    end
+  endfunction
+
   // MONITOR
   // Runs once a cycle at the rising edge, before the stimulus changes the
   // inputs, so it sees what the slice samples and what it drove.
@@ -581,15 +660,24 @@
       if (in_credits > 4) fail("more than four input credits returned");
     end
     if (wr_done === 1'b1) take_write();
-    if (rec_valid === 1'b1) take_record();
+    watch_slot();
+    if (rec_valid === 1'b1) begin
+      take_record();
+      last_record_cycle = cyc;
+    end
     if (rec_credit === 1'b1) out_credits++;
 
     // entries and requests sampled at this edge
     take_entry();
     if (mgmt_valid === 1'b1) open_read();
     if (epoch_load === 1'b1) begin
-      if (updates_since_reset != 0 || model.now != 0) fail("bench loaded the epoch after traffic");
-      model.base = epoch_value;
+      if (jump_armed) begin
+        model.jump(epoch_value);
+        jump_armed = 1'b0;
+      end else begin
+        if (updates_since_reset != 0 || model.now != 0) fail("bench loaded the epoch after traffic");
+        model.base = epoch_value;
+      end
     end
 
     // retire what every later read must see
@@ -1261,6 +1349,333 @@
     $display("INFO %0d flow records, %0d scans, %0d reads, %0d overruns", flow_records, scans_ended, reads_done, overruns);
   endtask
 
+  // TIME JUMP
+  // A load after traffic moves the epoch number as a wrap would, since the
+  // ring position runs on through it. The slice drops its pending scans, but
+  // records it has already formed still arrive, so the bench takes them
+  // until the port has been quiet and then drops the rest.
+  task automatic jump_epoch(logic [26:0] value);
+    wait_quiet();
+    jump_armed = 1'b1;
+    epoch_load <= 1'b1;
+    epoch_value <= value;
+    cycle();
+    settle_jump();
+    $display("INFO epoch %0d loaded after %0d ends, %0d pending scans dropped", value, model.now, jump_dropped);
+  endtask
+
+  // Loads the current epoch number, which only drops the pending scans.
+  task automatic reload_epoch();
+    jump_armed = 1'b1;
+    epoch_load <= 1'b1;
+    epoch_value <= model.number(model.now);
+    cycle();
+  endtask
+
+  task automatic settle_jump();
+    int unsigned loaded = cyc;
+    credit_mode = 0;
+    while (cyc - loaded < 24 || cyc - last_record_cycle < 24) cycle();
+    jump_dropped = model.now - scans_ended;
+    while (scans.size() > 0 && scans[0].epoch < model.now) void'(scans.pop_front());
+    scans_ended = model.now;
+  endtask
+
+  // The slice now stands where the old bins of `records` would count as
+  // current, for BINS epochs from here. Every read must return zero, and
+  // the first update of each record must start from zero.
+  task automatic check_cleared(int records[$]);
+    for (int step = 0; step < BINS; step++) begin
+      foreach (records[i])
+        for (int offset = 0; offset < BINS; offset++) read(records[i], offset);
+      foreach (records[i])
+        if ((step == 0 && i % 2 == 0) || (step == BINS - 1 && i % 2 == 1)) send_random(records[i]);
+      close_paced(1);
+    end
+    close_paced(1);
+    drain();
+  endtask
+
+  // TEST: DORMANT RECORDS WITH ONE-CYCLE EPOCHS
+  // Idle records written in epoch `start` are checked after BINS + 2^21
+  // ends, the latest point at which they must have been cleared.
+  task automatic test_dormant_idle();
+    int          records[$] = '{250, 251, 252, 253, 254, 255, 0, 97};
+    logic [26:0] start = 27'(rnd());
+    load_epoch(start);
+    foreach (records[i]) send_random(records[i]);
+    close_paced(1);
+    wait_scans(model.now);
+    while (model.now < BINS + CLEAR_BOUND) send_close(1);
+    jump_epoch(start + 27'(model.now % BINS));
+    check_cleared(records);
+  endtask
+
+  // TEST: DORMANT RECORDS UNDER STARVATION
+  // Round-robin updates to records 0 to 249, each ending 24 to 31 epochs,
+  // so that every write slot writes an epoch word. Records 250 to 255 stay
+  // idle from epoch `start`. The walk then progresses only by forced slots,
+  // and 256 of them visit every record.
+  task automatic test_dormant_starve();
+    int          records[$] = '{250, 251, 252, 253, 254, 255};
+    logic [26:0] start = 27'(rnd());
+    int          next = 0;
+    int unsigned reached;
+    load_epoch(start);
+    foreach (records[i]) send_random(records[i]);
+    while (forced_slots < RECORDS && model.now < BINS + CLEAR_BOUND) begin
+      send_random(next, int'(rnd_range(24, 31)));
+      next = (next + 1) % 250;
+    end
+    reached = (forced_slots < RECORDS) ? model.now : forced_count;
+    $display("INFO %0d forced slots in %0d ends, the last at cycle %0d", forced_slots, model.now, forced_cycle);
+    if (forced_slots < 2) begin
+      fail($sformatf("%0d forced slots in %0d epoch ends of starvation", forced_slots, model.now));
+    end else begin
+      $display("FIGURE forced_slot_interval_ends %0d", forced_interval);
+      if (forced_interval < FORCE_SPACING)
+        fail($sformatf("forced slots %0d epoch ends apart, fewer than %0d", forced_interval, FORCE_SPACING));
+    end
+    if (forced_slots < RECORDS) begin
+      fail($sformatf("only %0d forced slots within %0d ends of dormancy", forced_slots, CLEAR_BOUND));
+    end else begin
+      $display("FIGURE clear_bound_ends %0d", reached - BINS);
+      if (reached - BINS > CLEAR_BOUND)
+        fail($sformatf("%0d forced slots took %0d ends, beyond the bound of %0d", RECORDS, reached - BINS, CLEAR_BOUND));
+    end
+
+    // idle ends up to a multiple of BINS after start
+    for (int i = 0; i < BINS || model.now % BINS != 0; i++) send_close(1);
+    jump_epoch(start + 27'(model.now % BINS));
+    check_cleared(records);
+  endtask
+
+  // TEST: DORMANT RECORDS WITH OUTPUT CREDITS HELD
+  task automatic test_dormant_stall();
+    int          records[$] = '{250, 251, 252, 253, 254, 255, 3, 128};
+    logic [26:0] start = 27'(rnd());
+    load_epoch(start);
+    foreach (records[i]) send_random(records[i]);
+    close_paced(1);
+    wait_scans(model.now);
+    credit_mode = 2;
+    while (model.now < CLEAR_BOUND - 64) begin
+      if (rnd_range(0, 7) == 0 && in_credits > 0) send_random(int'(rnd_range(10, 120)), int'(rnd_range(1, 31)));
+      else send_close(int'(rnd_range(1, 31)));
+    end
+    while (model.now < BINS + CLEAR_BOUND || model.now % BINS != 0) send_close(1);
+    jump_epoch(start + 27'(model.now % BINS));
+    check_cleared(records);
+  endtask
+
+  // WALK STREAM
+  // From a reset, records 0 to WALK_SET-1 are written in the first epoch.
+  // Then every update writes an epoch word, so no write slot is free: 131
+  // updates each end 31 epochs, every second one of the next 70 ends one,
+  // and the rest end none, all to distinct records of their epoch. The walk
+  // must force a slot once 4,096 ends have passed, and the run is the same
+  // after every reset. Two updates an epoch keep the updates in flight at
+  // the forced slot in more than one epoch and still within reach of reads.
+  // Entry `hit_index` goes to `hit_record`, and a read of `read_record` is
+  // presented at `read_at`, both counted from the release. The stream
+  // stops at `stop_at`, or at its first forced slot when that is 0.
+  task automatic walk_run(int hit_index, int hit_record, int unsigned read_at, int read_record,
+                          int unsigned stop_at);
+    int          index = 0;
+    int unsigned seen = forced_slots;
+    int unsigned first = model.now;
+    walk_due = 0;
+    for (int r = 0; r < WALK_SET; r++) send(r, 16'(r + 1), 6'd1, 24'd1, 16'd1);
+    while (stop_at == 0 ? forced_slots == seen : cyc - release_cycle < stop_at) begin
+      if (walk_due == 0 && model.now - first >= FORCE_SPACING) walk_due = cyc;
+      if (in_credits > 0) begin
+        logic [15:0] bytes;
+        logic [5:0]  packets;
+        logic [23:0] latency;
+        logic [15:0] depth;
+        int          record = (index == hit_index) ? hit_record : 64 + index % 128;
+        random_fields(bytes, packets, latency, depth);
+        drive_update(record, bytes, packets, latency, depth,
+                     (index < 131) ? 31 : (index < 201) ? (index - 131) % 2 : 0);
+        if (index < $size(walk_entry_cycle)) walk_entry_cycle[index] = cyc + 1 - release_cycle;
+        index++;
+      end
+      if (cyc + 1 - release_cycle == read_at) drive_read(read_record, 0);
+      cycle();
+      if (index >= $size(walk_entry_cycle)) begin
+        fail("no forced slot in the walk stream");
+        break;
+      end
+    end
+    walk_entries = index;
+  endtask
+
+  // Reads back the records that the stream updated near the forced slot,
+  // and the walk's record and its successor.
+  task automatic walk_check(int record);
+    wait_quiet();
+    for (int offset = 0; offset < BINS; offset++) begin
+      read(record, offset);
+      read(record + 1, offset);
+      for (int index = 192; index < walk_entries; index++) read(64 + index % 128, offset);
+    end
+    wait_read();
+  endtask
+
+  // The same stream once more, from the state a test has left. No write
+  // slot is free from its first end on, so the walk must force a slot
+  // within the visit latency of the stream's 4,096th end.
+  task automatic walk_resume();
+    int unsigned seen = forced_slots;
+    walk_run(-1, 0, 0, 0, 0);
+    if (forced_slots != seen) begin
+      if (walk_due == 0 || forced_cycle < walk_due)
+        fail($sformatf("forced slot before the stream's %0dth end", FORCE_SPACING));
+      else if (forced_cycle - walk_due > WALK_LATENCY)
+        fail($sformatf("forced slot %0d cycles after the stream's %0dth end, limit %0d",
+                       forced_cycle - walk_due, FORCE_SPACING, WALK_LATENCY));
+      else if (forced_cycle - walk_due > walk_lag)
+        walk_lag = forced_cycle - walk_due;
+    end
+    wait_quiet();
+  endtask
+
+  // Finds the record that the first forced slot after a reset visits. The
+  // stream leaves records 0 to WALK_SET-1 dormant, so the forced visit and
+  // the free-slot visits after the stream clear them in walk order. A jump
+  // back to their epoch then shows the first one cleared.
+  task automatic walk_probe(output int record, output int unsigned slot);
+    logic [26:0] start = model.number(0);
+    record = -1;
+    slot = 0;
+    walk_run(-1, 0, 0, 0, 0);
+    if (forced_slots == 0) return;
+    slot = forced_cycle - release_cycle;
+    $display("INFO first forced slot %0d cycles after the release, %0d ends after it", slot, forced_count);
+    if (forced_count < FORCE_SPACING)
+      fail($sformatf("first forced slot after a reset after %0d epoch ends", forced_count));
+    jump_epoch(start + 27'(model.now % BINS));
+    probing = 1'b1;
+    for (int r = 0; r < WALK_SET && record < 0; r++) begin
+      read(r, int'(model.now % BINS));
+      wait_read();
+      if (probe_bin == '0) record = r;
+    end
+    probing = 1'b0;
+    $display("INFO the first forced slot visits record %0d", record);
+    if (record < 0 || record + 1 >= WALK_SET) fail($sformatf("walk not found among records 0 to %0d", WALK_SET - 1));
+  endtask
+
+  // TEST: WALK HAZARDS
+  task automatic test_walk_hazard();
+    int          record;
+    int unsigned slot;
+    int          first = -1;
+    int          last = -1;
+    walk_probe(record, slot);
+    if (record < 0) return;
+    for (int i = 0; i < walk_entries; i++) begin
+      if (first < 0 && walk_entry_cycle[i] + 24 >= slot) first = i;
+      if (walk_entry_cycle[i] <= slot + 2) last = i;
+    end
+    $display("INFO updates to record %0d swept over entries %0d to %0d", record, first, last);
+
+    // an update to the visited record in every stage around the forced slot,
+    // then a stream that must force a slot again
+    walk_lag = 0;
+    for (int index = first; index <= last; index++) begin
+      do_reset(8);
+      walk_run(index, record, 0, 0, slot + 6);
+      walk_check(record);
+      walk_resume();
+    end
+
+    // a record read presented around the forced slot
+    for (int shift = -14; shift <= 2; shift++) begin
+      do_reset(8);
+      walk_run(-1, 0, slot + shift, (shift % 2 == 0) ? record : 64 + (198 + shift) % 128, slot + 6);
+      walk_check(record);
+    end
+
+    // an update to the next record, whose clear the walk asks in the free
+    // slots after the stream. A load of the current epoch number drops the
+    // pending scans, so the slots are free at once.
+    for (int delay = 0; delay <= 20; delay++) begin
+      do_reset(8);
+      walk_run(-1, 0, 0, 0, slot + 2);
+      reload_epoch();
+      idle(delay);
+      send_random(record + 1);
+      settle_jump();
+      walk_check(record);
+      walk_resume();
+    end
+    $display("INFO forced slots at most %0d cycles after the stream's %0dth end", walk_lag, FORCE_SPACING);
+  endtask
+
+  // TEST: WALK ACROSS RESET AND LOAD, AND LONG STALLS
+  task automatic stall_scans(int epochs, int lone_ends);
+    int previous;
+    int total = epochs + lone_ends;
+    int expected = total - (BINS - 1);
+    drain();
+    previous = overruns;
+    credit_mode = 2;
+    for (int e = 0; e < epochs; e++) begin
+      for (int i = 0; i < 40; i++) send_random((e * 67 + i * 5) % RECORDS);
+      send_close(1);
+    end
+    while (lone_ends > 0) begin
+      send_close(lone_ends > 31 ? 31 : lone_ends);
+      lone_ends -= 31;
+    end
+    wait_quiet();
+    idle(40);
+    credit_mode = 0;
+    drain();
+    $display("INFO stall of %0d epochs: %0d ends of scan carried overrun", total, overruns - previous);
+    if (overruns - previous != expected)
+      fail($sformatf("%0d ends of scan carried overrun after a stall, expected %0d", overruns - previous, expected));
+  endtask
+
+  task automatic test_walk_reset();
+    int          record;
+    int          again;
+    int unsigned slot;
+    int unsigned unused;
+    logic [26:0] start = 27'(rnd());
+
+    load_epoch(start);
+    walk_probe(record, slot);
+    if (record >= 0) begin
+      // reset with the forced visit in flight, then load and probe again
+      do_reset(8);
+      load_epoch(start);
+      walk_run(-1, 0, 0, 0, slot - 2);
+      do_reset(8);
+      load_epoch(27'(rnd()));
+      walk_probe(again, unused);
+      if (again != record)
+        fail($sformatf("after a reset in mid-walk the first forced slot visits record %0d, after a clean one %0d",
+                       again, record));
+
+      // reset with free-slot visits and clears in flight, then checked
+      // traffic from a load
+      do_reset(8);
+      load_epoch(start);
+      walk_run(-1, 0, 0, 0, slot + 2);
+      reload_epoch();
+      idle(9);
+    end
+    do_reset(8);
+    load_epoch(EPOCH_LAST - 27'd5);
+    stale_epochs(12, 1'b0);
+
+    // stalls longer than BINS epochs
+    stall_scans(3 * BINS, 0);
+    stall_scans(1, 2000);
+  endtask
+
   // WATCHDOG
   initial begin
     real watchdog_period;
@@ -1274,18 +1689,9 @@
   end
 
   // MAIN
-  initial begin
-    int unsigned seed;
-    seed = 1;
-    test_name = "latency";
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) << 7);
-    void'(rnd());
-    model = new;
-    errors = 0;
-    cyc = 0;
-    cycle_limit = 2_800_000;
+  // A run may list several tests, each started from a core reset.
+  function automatic void start_test(string name);
+    test_name = name;
     lossless = 1'b0;
     credit_mode = 0;
     credit_delay_max = 0;
@@ -1297,30 +1703,69 @@
     scans_total = 0;
     reads_done = 0;
     reads_exact = 0;
-    rst_seen_low = 1'b0;
+    probing = 1'b0;
     foreach (latency_hist[p, n]) latency_hist[p][n] = 0;
-    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
+  endfunction
 
-    do_reset(10);
-    case (test_name)
-      "latency":     test_latency();
-      "back_to_back": test_back_to_back();
-      "stale":       stale_epochs(24, 1'b1);
-      "scan_full":   test_scan_full();
-      "scan_short":  test_scan_short();
-      "saturate":    test_saturate();
-      "mgmt":        test_mgmt();
-      "wrap":        test_wrap();
-      "reset":       test_reset();
+  task automatic run_test(string name);
+    start_test(name);
+    case (name)
+      "latency":        test_latency();
+      "back_to_back":   test_back_to_back();
+      "stale":          stale_epochs(24, 1'b1);
+      "scan_full":      test_scan_full();
+      "scan_short":     test_scan_short();
+      "saturate":       test_saturate();
+      "mgmt":           test_mgmt();
+      "wrap":           test_wrap();
+      "reset":          test_reset();
       "race": begin
         test_race(40);
         test_race(36);
       end
-      "random":      test_random(150_000);
-      default:       fail($sformatf("unknown test %s", test_name));
+      "random":         test_random(150_000);
+      "dormant_idle":   test_dormant_idle();
+      "dormant_starve": test_dormant_starve();
+      "dormant_stall":  test_dormant_stall();
+      "walk_hazard":    test_walk_hazard();
+      "walk_reset":     test_walk_reset();
+      default:          fail($sformatf("unknown test %s", name));
     endcase
     $display("INFO test %s ended at cycle %0d: %0d updates, %0d flow records, %0d scans, %0d overruns, %0d reads",
-             test_name, cyc, updates_total, flow_records, scans_total, overruns, reads_done);
+             name, cyc, updates_total, flow_records, scans_total, overruns, reads_done);
+  endtask
+
+  initial begin
+    int unsigned seed;
+    string       list;
+    string       names[$];
+    int          from;
+    seed = 1;
+    list = "latency";
+    void'($value$plusargs("test=%s", list));
+    void'($value$plusargs("seed=%d", seed));
+    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (longint'(seed) << 7);
+    void'(rnd());
+    model = new;
+    errors = 0;
+    cyc = 0;
+    cycle_limit = 2_800_000;
+    rst_seen_low = 1'b0;
+    from = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    start_test(names[0]);
+    $display("INFO test %s seed %0d period %0.3f ns", list, seed, period_ns);
+
+    foreach (names[i]) begin
+      do_reset(10);
+      run_test(names[i]);
+    end
+    test_name = list;
     finish_bench();
   end
 
diff -ruN a/tb/fae_engine_tb.sv b/tb/fae_engine_tb.sv
--- a/tb/fae_engine_tb.sv
+++ b/tb/fae_engine_tb.sv
@@ -83,11 +83,11 @@
   typedef enum int {T_WORKLOAD, T_EPOCH_CLOSE, T_OVERRUN, T_VALUES, T_REGISTERS, T_RECORD_READ, T_CORE_RESET,
                     T_EPOCH_WRAP, T_FAB_RESET, T_SWEEP_CORE, T_SWEEP_FAB, T_MIN_RESETS, T_CORE_RESET_PHASE,
                     T_BACK_PRESSURE, T_FAB_RESET_PHASE, T_FAB_RESET_KEY, T_RECORD_READ_STALL, T_EPOCH_NOW_RACE,
-                    T_WRITE_RESPONSE, T_NONE} test_t;
+                    T_WRITE_RESPONSE, T_DORMANT, T_NONE} test_t;
   string test_names [T_NONE] = '{"workload", "epoch_close", "overrun", "values", "registers", "record_read",
                                  "core_reset", "epoch_wrap", "fab_reset", "sweep_core", "sweep_fab", "min_resets",
                                  "core_reset_phase", "back_pressure", "fab_reset_phase", "fab_reset_key",
-                                 "record_read_stall", "epoch_now_race", "write_response"};
+                                 "record_read_stall", "epoch_now_race", "write_response", "dormant"};
   test_t current_test = T_NONE;
 
   typedef string string_queue_t[$];
@@ -1571,6 +1571,80 @@
     core_regs_check("epoch wrap end");
   endtask
 
+  // Dormancy checks with one-tick epochs, seen through a load of EPOCH_NOW
+  // Every flow gets a bin in epoch `start`. Epochs of one tick then end every
+  // cycle with no traffic, so that every scan is abandoned, and a slice that
+  // has completed no check of a record for 4,096 epoch ends must take a slot
+  // for one (interface specification, section Epochs); a check of a record
+  // whose bins are BINS or more epochs old clears them. After DORMANT_ENDS
+  // ends EPOCH_NOW is loaded with the number whose bins share the ring
+  // position of `start`'s, the ring position running on through the load.
+  // This load after traffic lies outside the rule that EPOCH_NOW is written
+  // only before the first update, and the bench uses it only to look into the
+  // slices: a record that still holds its bins of `start` reads them as
+  // current, and a cleared one reads zero. In DORMANT_ENDS ends each slice
+  // must have cleared at least two records. exp_ready is held low from
+  // DORMANT_STALL cycles before the last end until the load, so that no scan
+  // completes, and so clears nothing, in the cycles without ends that the
+  // load takes. The test is last in its run, since the model does not follow
+  // what the load shows.
+  localparam int DORMANT_ENDS = 2 * 4096 + 400;
+  localparam int DORMANT_STALL = 200;
+
+  task automatic test_dormant();
+    epoch_t start = epoch_t'(rng.next());
+    longint first, taken;
+    int k;
+    int cleared [SLICES];
+    int kept [SLICES];
+    bring_up();
+    reg_write(REG_EPOCH_NOW, start);
+    reg_write(REG_EPOCH_LEN, 1);
+    first = m.abs_now;
+    taken = handshakes;
+    spread_flows = FLOWS;
+    spread_next = 0;
+    set_traffic(TR_SPREAD, 100);
+    while (handshakes < taken + FLOWS) wait_core(1);
+    quiet();
+    end_epochs(1);
+
+    m.allow_overrun = 1;
+    tick_mode = TK_EVERY;
+    run_until_epoch_count(m.epochs_ended + DORMANT_ENDS);
+    exp_ready_pct = 0;
+    wait_core(DORMANT_STALL);
+    tick_mode = TK_NONE;
+    wait_core(2);
+    k = int'((m.abs_now - first) % BINS);
+    reg_write(REG_EPOCH_NOW, start + epoch_t'(k));
+    exp_ready_pct = 100;
+
+    foreach (cleared[s]) begin
+      cleared[s] = 0;
+      kept[s] = 0;
+    end
+    for (int flow = 0; flow < FLOWS; flow++) begin
+      logic [31:0] got [5];
+      bin_t old = m.bin_data[flow][first % BINS];
+      longint t0, t1;
+      record_read(flow, k, got, t0, t1);
+      if (got[4] !== {5'b0, start})
+        `FAIL($sformatf("flow %0d at k %0d reads epoch %0d, expected %0d", flow, k, got[4], start))
+      if ({got[3], got[2], got[1], got[0]} === 128'h0) cleared[flow % SLICES]++;
+      else if ({got[3], got[2], got[1], got[0]} === old) kept[flow % SLICES]++;
+      else `FAIL($sformatf("flow %0d at k %0d reads %h %h %h %h, neither zero nor its bin of epoch %0d",
+                           flow, k, got[3], got[2], got[1], got[0], start))
+    end
+    foreach (cleared[s]) begin
+      note($sformatf("slice %0d: %0d records cleared and %0d still live after %0d one-tick epoch ends",
+                     s, cleared[s], kept[s], DORMANT_ENDS));
+      if (cleared[s] < 2)
+        `FAIL($sformatf("slice %0d cleared %0d records in %0d epoch ends, fewer than one per 4,096",
+                        s, cleared[s], DORMANT_ENDS))
+    end
+  endtask
+
   // AHB reset alone in mid-traffic, with a write inside the reset or in the first
   // cycle after the release
   task automatic test_fab_reset();
@@ -2471,6 +2545,14 @@
       test_finished = 1'b1;
     end
   end
+
+  initial begin
+    wait (current_test == T_DORMANT);
+    if (!finished) begin
+      test_dormant();
+      test_finished = 1'b1;
+    end
+  end
 
   initial begin
     wait (current_test == T_MIN_RESETS);

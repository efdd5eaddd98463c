`timescale 1ns / 1ps

// Macro enables of the slice against the Interface specification's table, cycle by cycle.

// CHECKER OF ONE SLICE
// Used by this file's top and, four times, by the top's check, each time through
// ENABLES_SLICE_MONITOR below.
module fae_enables_slice_monitor #(
    parameter int BINS = 4
) (
    input  logic            clk,
    input  logic            scan_en,
    input  logic            rst,

    // read slot: issue of an update, a record read or a forced visit
    input  logic            issue_update,
    input  logic            issue_mgmt,
    input  logic            request_visit,
    input  logic [2:0]      request_ring,
    input  logic [2:0]      request_offset,
    input  logic [2:0]      head_ring,

    // read cycle of the pipe, one cycle after issue
    input  logic            read_valid,
    input  logic            op_update,
    input  logic            op_visit,
    input  logic [2:0]      op_ring,
    input  logic [26:0]     op_epoch,
    input  logic [31:0]     op_word,          // the epoch word that the operation sees

    // scanner and dormancy walk
    input  logic            scan_read,
    input  logic [BINS-1:0] scan_select,
    input  logic            end_issue,        // only to describe a cycle in a message
    input  logic            walk_select,
    input  logic            walk_read,
    input  logic            sweeping,
    input  logic            epoch_clear,

    // macro pins
    input  logic [BINS-1:0] low_ce,
    input  logic [BINS-1:0] low_clk,
    input  logic [BINS-1:0] high_ce,
    input  logic [BINS-1:0] high_clk,
    input  logic            epoch_ce,
    input  logic            epoch_clk
);

    // MACROS
    // Index 2b is bin b's low half, 2b+1 its high half, 2*BINS the epoch macro.
    localparam int MACROS = 2 * BINS + 1;
    localparam int EPOCH = 2 * BINS;

    function automatic string macro_name(int m);
        if (m == EPOCH) return "u_epoch.u_ram";
        return $sformatf("gen_bin[%0d].%s.u_ram", m / 2, (m % 2) ? "u_high" : "u_low");
    endfunction

    // OPERATION KINDS
    // The rows of the table, with the cases inside a row that change what is enabled.
    localparam int K_UPDATE = 0;          // update, read slot: its current pair and the epoch macro
    localparam int K_READ = 1;            // record read, offset < BINS: one pair and the epoch macro
    localparam int K_READ_BEYOND = 2;     // record read, offset >= BINS: the epoch macro alone
    localparam int K_VISIT = 3;           // forced visit, read slot: the epoch macro alone
    localparam int K_UPDATE_WRITE = 4;    // update, write slot
    localparam int K_WRITE_STALE = 5;     // ... that writes a stale live pair as well
    localparam int K_WRITE_SAME = 6;      // ... that leaves its epoch word as it was
    localparam int K_VISIT_CLEAR = 7;     // forced visit, write slot, clearing the live bins
    localparam int K_VISIT_KEEP = 8;      // forced visit, write slot, nothing to clear
    localparam int K_SCAN = 9;            // scan: the scanned pair and the epoch macro
    localparam int K_WALK = 10;           // dormancy check's slot, read or yielded: the epoch macro
    localparam int K_SWEEP = 11;          // sweep after reset: the epoch macro
    localparam int K_CLEAR = 12;          // scanner's clear of a dormant record: the epoch macro
    localparam int KINDS = 13;            // every kind is in ENABLES_SLICE_KINDS in the Makefile,
                                          // which the level's runs must see together

    function automatic string kind_name(int k);
        case (k)
            K_UPDATE:       return "update";
            K_READ:         return "record_read";
            K_READ_BEYOND:  return "record_read_beyond";
            K_VISIT:        return "forced_visit";
            K_UPDATE_WRITE: return "update_write";
            K_WRITE_STALE:  return "update_write_stale";
            K_WRITE_SAME:   return "update_write_same_word";
            K_VISIT_CLEAR:  return "visit_write_clear";
            K_VISIT_KEEP:   return "visit_write_no_clear";
            K_SCAN:         return "scan";
            K_WALK:         return "dormancy_read";
            K_SWEEP:        return "sweep";
            default:        return "dormant_clear";
        endcase
    endfunction

    // RING ARITHMETIC
    // (ring - back) modulo BINS, with back < BINS: the bin `back` ring positions behind
    // `ring`, and also how many positions bin `back` lies behind `ring`.
    function automatic logic [2:0] behind(logic [2:0] ring, logic [2:0] back);
        logic [3:0] sum;
        sum = {1'b0, ring} + 4'(BINS) - {1'b0, back};
        return (sum >= 4'(BINS)) ? 3'(sum - 4'(BINS)) : sum[2:0];
    endfunction

    function automatic logic [BINS-1:0] one_bin(logic [2:0] bin);
        logic [BINS-1:0] pair_set;
        for (int b = 0; b < BINS; b++) pair_set[b] = (bin == 3'(b));
        return pair_set;
    endfunction

    // RESULTS
    bit          started;                 // every enable and expectation was known once
    longint      checked;                 // cycles whose enables were compared
    longint      cycles;                  // cycles whose clock pins were compared too
    longint      scan_cycles;             // cycles skipped with scan_en high
    longint      unknown_cycles;          // cycles before the start
    longint      enabled [MACROS];
    longint      edges [MACROS];
    longint      kinds [KINDS];
    longint      mismatches;
    longint      enable_mismatches;       // an enable other than the table's
    longint      pin_mismatches;          // a clock pin's edges other than its enable's
    bit          failed;
    realtime     fail_time;
    longint      fail_cycle;
    string       fail_text;

    initial begin
        started = 1'b0;
        checked = 0;
        cycles = 0;
        scan_cycles = 0;
        unknown_cycles = 0;
        mismatches = 0;
        enable_mismatches = 0;
        pin_mismatches = 0;
        failed = 1'b0;
        fail_text = "";
        foreach (enabled[m]) enabled[m] = 0;
        foreach (edges[m]) edges[m] = 0;
        foreach (kinds[k]) kinds[k] = 0;
    end

    // kind: 0 enable, 1 clock pin
    function automatic void mismatch(int kind, string text);
        mismatches++;
        if (kind == 0) enable_mismatches++;
        else pin_mismatches++;
        if (!failed) begin
            failed = 1'b1;
            fail_time = $realtime;
            fail_cycle = checked;
            fail_text = text;
        end
    endfunction

    // WRITE STAGE EXPECTATION
    // Worked out in the read cycle from the epoch word that the operation sees, as the
    // table states it, and used two cycles later in the write slot, three cycles after the
    // issue. An update writes its current pair and every live pair found stale, and its
    // epoch word when the word changes. A forced visit writes no pair, and its epoch word
    // when it clears the record's live bins: the record has live bins and its last epoch
    // is BINS or more epochs behind the visit's (not ahead of it).
    // Two stages follow the pipe: `mg` holds what the merge stage carries, `wr` what the
    // write stage carries, so `wr` is the expectation of the write slot in this cycle.
    logic [BINS-1:0] mg_bins, wr_bins;
    logic            mg_epoch, wr_epoch;
    logic [1:0]      mg_kind, wr_kind;    // 0 none, 1 update, 2 forced visit
    logic            mg_stale, wr_stale;  // a stale live pair is written

    initial begin
        mg_bins = '0;
        wr_bins = '0;
        mg_epoch = 1'b0;
        wr_epoch = 1'b0;
        mg_kind = 2'd0;
        wr_kind = 2'd0;
        mg_stale = 1'b0;
        wr_stale = 1'b0;
    end

    task automatic read_cycle_expectation(output logic [BINS-1:0] pair_set, output logic epoch,
                                          output logic [1:0] kind, output logic stale_written);
        logic [26:0]     distance;
        logic [BINS-1:0] live;
        logic [BINS-1:0] stale;
        logic [BINS-1:0] current;
        logic [BINS-1:0] new_live;
        distance = op_epoch - op_word[26:0];
        live = op_word[27 +: BINS];
        current = one_bin(op_ring);
        // bin b lies behind(op_ring, b) ring positions behind the current bin, so it holds
        // the epoch that many epochs before the update's, and it is stale when the record
        // was last written longer ago than that (or at an epoch ahead of the update's)
        for (int b = 0; b < BINS; b++) stale[b] = distance > {24'd0, behind(op_ring, 3'(b))};
        new_live = (live & ~stale) | current;
        pair_set = '0;
        epoch = 1'b0;
        kind = 2'd0;
        stale_written = 1'b0;
        if (read_valid === 1'b1 && op_update === 1'b1) begin
            pair_set = current | (live & stale);
            epoch = op_word[26 + BINS:0] != {new_live, op_epoch};
            kind = 2'd1;
            stale_written = |(live & stale & ~current);
        end else if (read_valid === 1'b1 && op_visit === 1'b1) begin
            epoch = (|live) & (distance >= 27'(BINS)) & ~distance[26];
            kind = 2'd2;
        end else if (read_valid !== 1'b0 && !(read_valid === 1'b1 && op_update === 1'b0 && op_visit === 1'b0)) begin
            // an unknown read cycle makes the write slot unknown
            pair_set = 'x;
            epoch = 1'bx;
        end
    endtask

    // CYCLE SAMPLE
    // At each rising clock edge the enables and operation signals are sampled as they
    // stand before the edge, as the macros sample them.
    logic [MACROS-1:0] seen;
    logic [MACROS-1:0] expected;
    logic [MACROS-1:0] sampled;           // enables at the last checked edge, for the clock pins
    bit                sample_checked;
    int                pin_edges [MACROS];

    initial begin
        sample_checked = 1'b0;
        foreach (pin_edges[m]) pin_edges[m] = 0;
    end

    function automatic string describe();
        string text;
        text = "";
        if (issue_update === 1'b1) text = {text, $sformatf(" update issue at ring %0d;", head_ring)};
        if (issue_mgmt === 1'b1)
            text = {text, request_visit === 1'b1 ? " forced visit issue;"
                        : $sformatf(" record read issue, offset %0d from ring %0d;", request_offset, request_ring)};
        if (wr_kind != 2'd0)
            text = {text, $sformatf(" %s write of pairs %b, epoch %b;", wr_kind == 2'd1 ? "update" : "visit",
                                    wr_bins, wr_epoch)};
        if (scan_read === 1'b1) text = {text, $sformatf(" scan of pair %b;", scan_select)};
        if (end_issue === 1'b1) text = {text, " scan end;"};
        if (walk_read === 1'b1) text = {text, " dormancy read;"};
        else if (walk_select === 1'b1) text = {text, " walk select without a dormancy read;"};
        if (sweeping === 1'b1) text = {text, " sweep;"};
        else if (epoch_clear === 1'b1) text = {text, " dormant clear;"};
        if (rst === 1'b1) text = {text, " reset;"};
        if (text == "") text = " no operation;";
        return text.substr(1, text.len() - 2);
    endfunction

    always @(posedge clk) begin
        logic [BINS-1:0] pairs;
        logic            epoch;
        logic            record_read;
        logic [BINS-1:0] wbins;
        logic            wepoch;

        // write slot of the operation read two cycles ago
        wbins = wr_bins;
        wepoch = wr_epoch;

        // expected pairs and epoch macro
        record_read = issue_mgmt & ~request_visit;
        for (int b = 0; b < BINS; b++) begin
            pairs[b] = (issue_update & (head_ring == 3'(b)))
                     | (record_read & (request_offset < 3'(BINS)) & (behind(request_ring, request_offset) == 3'(b)))
                     | wbins[b]
                     | (scan_read & scan_select[b]);
        end
        // The epoch macro: every issue, the write slot when the epoch word is written, a
        // scan, the dormancy check's slot (also when it yields to an end of scan), the sweep
        // and the scanner's clear of a dormant record.
        epoch = issue_update | issue_mgmt | wepoch | scan_read | walk_select | sweeping | epoch_clear;

        for (int b = 0; b < BINS; b++) begin
            expected[2 * b] = pairs[b];
            expected[2 * b + 1] = pairs[b];
            seen[2 * b] = low_ce[b];
            seen[2 * b + 1] = high_ce[b];
        end
        expected[EPOCH] = epoch;
        seen[EPOCH] = epoch_ce;

        if (!started && !$isunknown({expected, seen, scan_en})) started = 1'b1;

        sample_checked = 1'b0;
        if (!started) begin
            unknown_cycles++;
        end else if (scan_en !== 1'b0) begin
            scan_cycles++;
        end else begin
            checked++;
            sample_checked = 1'b1;
            sampled = seen;
            for (int m = 0; m < MACROS; m++) begin
                if (seen[m] !== expected[m]) begin
                    mismatch(0, $sformatf("at %0.1f ns, checked cycle %0d, %s enable expected %b seen %b (%s)", $realtime, checked,
                                       macro_name(m), expected[m], seen[m], describe()));
                end
            end

            // kinds
            if (issue_update === 1'b1) kinds[K_UPDATE]++;
            if (record_read === 1'b1) kinds[(request_offset < 3'(BINS)) ? K_READ : K_READ_BEYOND]++;
            if (issue_mgmt === 1'b1 && request_visit === 1'b1) kinds[K_VISIT]++;
            if (wr_kind == 2'd1) begin
                kinds[K_UPDATE_WRITE]++;
                if (wr_stale) kinds[K_WRITE_STALE]++;
                if (wr_epoch === 1'b0) kinds[K_WRITE_SAME]++;
            end
            if (wr_kind == 2'd2) kinds[(wr_epoch === 1'b1) ? K_VISIT_CLEAR : K_VISIT_KEEP]++;
            if (scan_read === 1'b1) kinds[K_SCAN]++;
            if (walk_select === 1'b1) kinds[K_WALK]++;
            if (sweeping === 1'b1) kinds[K_SWEEP]++;
            else if (epoch_clear === 1'b1) kinds[K_CLEAR]++;
        end

        // advance the pipe; a reset empties it at this edge, as in the RTL
        begin
            logic [BINS-1:0] pair_set;
            logic            epoch_write;
            logic [1:0]      kind;
            logic            stale_written;
            read_cycle_expectation(pair_set, epoch_write, kind, stale_written);
            if (rst === 1'b0) begin
                wr_bins = mg_bins;
                wr_epoch = mg_epoch;
                wr_kind = mg_kind;
                wr_stale = mg_stale;
                mg_bins = pair_set;
                mg_epoch = epoch_write;
                mg_kind = kind;
                mg_stale = stale_written;
            end else begin
                wr_bins = (rst === 1'b1) ? '0 : 'x;
                wr_epoch = (rst === 1'b1) ? 1'b0 : 1'bx;
                wr_kind = 2'd0;
                wr_stale = 1'b0;
                mg_bins = wr_bins;
                mg_epoch = wr_epoch;
                mg_kind = 2'd0;
                mg_stale = 1'b0;
            end
        end
    end

    // CLOCK PINS
    // Rising edges at each pin are counted from one falling clock edge to the next, a
    // window around the rising edge that the enable was sampled for.
    generate
        for (genvar b = 0; b < BINS; b++) begin : gen_pin
            always @(posedge low_clk[b]) pin_edges[2 * b]++;
            always @(posedge high_clk[b]) pin_edges[2 * b + 1]++;
        end
    endgenerate
    always @(posedge epoch_clk) pin_edges[EPOCH]++;

    // A cycle counts in the shares once its window has closed, so the last edge before
    // the bench stops is checked but not counted.
    always @(negedge clk) begin
        if (sample_checked) begin
            cycles++;
            for (int m = 0; m < MACROS; m++) begin
                if (sampled[m] === 1'b1) enabled[m]++;
                edges[m] += pin_edges[m];
                if (pin_edges[m] != ((sampled[m] === 1'b1) ? 1 : 0)) begin
                    mismatch(1, $sformatf("at %0.1f ns, checked cycle %0d, %s clock pin expected %0d rising edge%s (enable %b) seen %0d",
                                       $realtime, checked, macro_name(m), sampled[m] === 1'b1,
                                       sampled[m] === 1'b1 ? "" : "s", sampled[m], pin_edges[m]));
                end
            end
        end
        foreach (pin_edges[m]) pin_edges[m] = 0;
    end

    // REPORT
    // One line a macro: its share of the checked cycles with the enable high, then the
    // counts behind it.
    function automatic string pad(string text, int width);
        string padded;
        padded = text;
        while (padded.len() < width) padded = {padded, " "};
        return padded;
    endfunction

    function automatic void print_shares(string label);
        for (int m = 0; m < MACROS; m++) begin
            $display("ENABLES SHARE %s %s %6.2f%%  enabled %0d of %0d cycles, %0d clock edges", label,
                     pad(macro_name(m), 24), (cycles == 0) ? 0.0 : 100.0 * real'(enabled[m]) / real'(cycles),
                     enabled[m], cycles, edges[m]);
        end
    endfunction

    function automatic int seen_kinds();
        int count;
        count = 0;
        for (int k = 0; k < KINDS; k++) count += (kinds[k] != 0);
        return count;
    endfunction

    function automatic string kind_list();
        string text;
        text = "";
        for (int k = 0; k < KINDS; k++) text = {text, $sformatf(" %s=%0d", kind_name(k), kinds[k])};
        return text;
    endfunction

endmodule

// ONE SLICE'S MONITOR
// NAME is the monitor's instance on the fae_slice instance S. The bin macros' pins are
// gathered bin by bin for the first GATHERED bins, which the top sets to the smaller of
// its BINS and the model's, so that a build of the wrong BINS still elaborates on a
// consistent tree and stops at time zero with its own verdict.
`define ENABLES_SLICE_MONITOR(NAME, S) \
    logic [BINS-1:0] NAME``_low_ce, NAME``_low_clk, NAME``_high_ce, NAME``_high_clk; \
    for (genvar b = 0; b < BINS; b++) begin : NAME``_bins \
        if (b < GATHERED) begin : gen_pins \
            assign NAME``_low_ce[b] = S.gen_bin[b].u_low.u_ram.ce_in; \
            assign NAME``_low_clk[b] = S.gen_bin[b].u_low.u_ram.clk; \
            assign NAME``_high_ce[b] = S.gen_bin[b].u_high.u_ram.ce_in; \
            assign NAME``_high_clk[b] = S.gen_bin[b].u_high.u_ram.clk; \
        end else begin : gen_missing \
            assign {NAME``_low_ce[b], NAME``_low_clk[b], NAME``_high_ce[b], NAME``_high_clk[b]} = 'x; \
        end \
    end \
    fae_enables_slice_monitor #(.BINS(BINS)) NAME ( \
        .clk            (S.clk_core), \
        .scan_en        (S.scan_en), \
        .rst            (S.rst), \
        .issue_update   (S.u_read.issue_update), \
        .issue_mgmt     (S.u_read.issue_mgmt), \
        .request_visit  (S.u_read.request_visit), \
        .request_ring   (S.u_read.request_ring), \
        .request_offset (S.u_read.request_offset), \
        .head_ring      (S.u_read.head_ring), \
        .read_valid     (S.u_read.read_valid), \
        .op_update      (S.u_read.op_update), \
        .op_visit       (S.u_read.op_visit), \
        .op_ring        (S.u_read.op_ring), \
        .op_epoch       (S.u_read.op_epoch), \
        .op_word        (S.u_read.word), \
        .scan_read      (S.u_scanner.scan_read), \
        .scan_select    (S.u_scanner.scan_select), \
        .end_issue      (S.u_scanner.end_issue), \
        .walk_select    (S.u_scanner.walk_select), \
        .walk_read      (S.u_scanner.walk_read), \
        .sweeping       (S.u_scanner.sweeping), \
        .epoch_clear    (S.u_scanner.epoch_clear), \
        .low_ce         (NAME``_low_ce), \
        .low_clk        (NAME``_low_clk), \
        .high_ce        (NAME``_high_ce), \
        .high_clk       (NAME``_high_clk), \
        .epoch_ce       (S.u_epoch.u_ram.ce_in), \
        .epoch_clk      (S.u_epoch.u_ram.clk))

// TOP OF THE SLICE CHECK
// The locked bench runs as it stands, with its test chosen by +test= as for sim-slice.
module macro_enables_slice #(
    parameter int BINS = 4                // the build's, ENABLES_BINS in the Makefile
);

    localparam int GATHERED = (BINS < fae_model_pkg::BINS) ? BINS : fae_model_pkg::BINS;
    localparam int MACROS = 2 * BINS + 1;

    fae_slice_tb u_tb ();

    `ENABLES_SLICE_MONITOR(u_slice, u_tb.dut);

    // BINS OF THE BUILD
    // A run whose BINS differs from the bench's, the model's or the design's would check
    // another set of macros than the design has, so it stops at time zero and cannot pass.
    string setting_error = "";

    initial begin
        if (BINS != u_tb.BINS || BINS != fae_model_pkg::BINS || BINS != u_tb.dut.BINS) begin
            setting_error = $sformatf("BINS is %0d in the build, %0d in the bench, %0d in the model and %0d in the design",
                                      BINS, u_tb.BINS, fae_model_pkg::BINS, u_tb.dut.BINS);
            $finish;
        end
    end

    final begin
        string test;
        string verdict;
        bit    failed;
        if (!$value$plusargs("test=%s", test)) test = "latency";
        if (setting_error == "") begin
            u_slice.print_shares({"slice ", test});
            $display("ENABLES KINDS slice %s:%s", test, u_slice.kind_list());
        end
        failed = 1'b1;
        if (setting_error != "")
            verdict = $sformatf("ENABLES FAIL slice: cannot run, %s", setting_error);
        else if (u_tb.errors != 0)
            verdict = $sformatf("ENABLES FAIL slice: cannot run, the bench ended with %0d errors in test %s",
                                u_tb.errors, test);
        else if (u_slice.failed)
            verdict = $sformatf("ENABLES FAIL slice: %s; %0d enable and %0d clock pin mismatches in %0d cycles of test %s",
                                u_slice.fail_text, u_slice.enable_mismatches, u_slice.pin_mismatches, u_slice.checked,
                                test);
        else if (u_slice.checked == 0)
            verdict = $sformatf("ENABLES FAIL slice: cannot run, no cycle checked in test %s (%0d unknown, %0d in shift)",
                                test, u_slice.unknown_cycles, u_slice.scan_cycles);
        else if (u_slice.seen_kinds() == 0)
            verdict = $sformatf("ENABLES FAIL slice: cannot run, no operation seen in test %s", test);
        else begin
            failed = 1'b0;
            verdict = $sformatf("ENABLES PASS slice: test %s, %0d cycles, %0d macros, every enable and clock edge as the table states, %0d of 13 kinds seen",
                                test, u_slice.cycles, MACROS, u_slice.seen_kinds());
        end
        $display("%s", verdict);
        if (failed) $error("macro enables of the slice: %s", verdict);
    end

endmodule

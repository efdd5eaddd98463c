`timescale 1ns / 1ps

// Macro enables of the top against the Interface specification's table, cycle by cycle.

// A top macro's enable must not change while clk_core is low, so that nothing that the
// bench drives at the falling edge, exp_ready among it, reaches one. The slices inside
// are checked by the slice's checker, read ahead of this file.

// CHECKER OF THE TOP'S MACROS
module fae_enables_top_monitor (
    input  logic       clk,
    input  logic       scan_en,
    input  logic       exp_ready,

    // key table
    input  logic       merge_read,
    input  logic [1:0] merge_slice,
    input  logic       command_request,
    input  logic       command_grant,
    input  logic       command_write,
    input  logic [1:0] command_slice,

    // export queue: its write and the registers that decide its read
    input  logic       export_write,
    input  logic [6:0] used,
    input  logic       skid_valid,
    input  logic       read_held,

    // macro pins, one bit a macro
    input  logic [3:0] key_ce,
    input  logic [3:0] key_clk,
    input  logic [3:0] exp_wen,
    input  logic [3:0] exp_wclk,
    input  logic [3:0] exp_ren,
    input  logic [3:0] exp_rclk
);

    // PORTS
    // Index s is slice s's key macro; 4+2b the write port of export register file b and
    // 5+2b its read port.
    localparam int PORTS = 12;

    function automatic string port_name(int p);
        if (p < 4) return $sformatf("u_key_table.g_ram[%0d].u_ram.u_macro", p);
        return $sformatf("u_export_queue.g_ram[%0d].u_ram.u_macro %s", (p - 4) / 2, (p % 2) ? "rclk" : "wclk");
    endfunction

    // OPERATION KINDS
    localparam int K_MERGE_KEY = 0;       // the merge reads a key
    localparam int K_KEY_READ = 1;        // a key read command is granted
    localparam int K_KEY_WRITE = 2;       // a key write command is granted
    localparam int K_KEY_WAIT = 3;        // a key command waits for the merge: no grant, no enable
    localparam int K_EXPORT_WRITE = 4;    // a record is written into the export queue
    localparam int K_EXPORT_READ = 5;     // the queue issues a read
    localparam int K_READ_NOT_READY = 6;  // ... in a cycle with exp_ready low
    localparam int K_HOLD_READY = 7;      // records queued, no read, exp_ready high
    localparam int KINDS = 8;

    function automatic string kind_name(int k);
        case (k)
            K_MERGE_KEY:      return "merge_key_read";
            K_KEY_READ:       return "key_command_read";
            K_KEY_WRITE:      return "key_command_write";
            K_KEY_WAIT:       return "key_command_waiting";
            K_EXPORT_WRITE:   return "export_write";
            K_EXPORT_READ:    return "export_read";
            K_READ_NOT_READY: return "export_read_ready_low";
            default:          return "export_hold_ready_high";
        endcase
    endfunction

    // RESULTS
    bit      started;
    longint  checked;
    longint  cycles;
    longint  scan_cycles;
    longint  unknown_cycles;
    longint  enabled [PORTS];
    longint  edges [PORTS];
    longint  kinds [KINDS];
    longint  mismatches;
    longint  enable_mismatches;           // an enable other than the table's
    longint  pin_mismatches;              // a clock pin's edges other than its enable's
    longint  phase_mismatches;            // an enable that changed while clk_core was low
    bit      failed;
    realtime fail_time;
    string   fail_text;

    initial begin
        started = 1'b0;
        checked = 0;
        cycles = 0;
        scan_cycles = 0;
        unknown_cycles = 0;
        mismatches = 0;
        enable_mismatches = 0;
        pin_mismatches = 0;
        phase_mismatches = 0;
        failed = 1'b0;
        fail_text = "";
        foreach (enabled[p]) enabled[p] = 0;
        foreach (edges[p]) edges[p] = 0;
        foreach (kinds[k]) kinds[k] = 0;
    end

    // kind: 0 enable, 1 clock pin, 2 change while clk_core low
    function automatic void mismatch(int kind, string text);
        mismatches++;
        case (kind)
            0: enable_mismatches++;
            1: pin_mismatches++;
            default: phase_mismatches++;
        endcase
        if (!failed) begin
            failed = 1'b1;
            fail_time = $realtime;
            fail_text = text;
        end
    endfunction

    function automatic string describe();
        return $sformatf("merge read %b of slice %0d, command request %b grant %b write %b of slice %0d, export write %b, used %0d, skid %b, read output %b, exp_ready %b",
                         merge_read, merge_slice, command_request, command_grant, command_write, command_slice,
                         export_write, used, skid_valid, read_held, exp_ready);
    endfunction

    // CYCLE SAMPLE
    logic [PORTS-1:0] seen;
    logic [PORTS-1:0] expected;
    logic [PORTS-1:0] sampled;
    bit               sample_checked;
    int               pin_edges [PORTS];

    initial begin
        sample_checked = 1'b0;
        foreach (pin_edges[p]) pin_edges[p] = 0;
    end

    always @(posedge clk) begin
        logic read;
        read = (used != 7'd0) & ~(skid_valid & read_held);
        for (int s = 0; s < 4; s++) begin
            expected[s] = (merge_read & (merge_slice == 2'(s))) | (command_grant & (command_slice == 2'(s)));
            seen[s] = key_ce[s];
        end
        for (int b = 0; b < 4; b++) begin
            expected[4 + 2 * b] = export_write;
            expected[5 + 2 * b] = read;
            seen[4 + 2 * b] = exp_wen[b];
            seen[5 + 2 * b] = exp_ren[b];
        end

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
            for (int p = 0; p < PORTS; p++) begin
                if (seen[p] !== expected[p]) begin
                    mismatch(0, $sformatf("at %0.1f ns, checked cycle %0d, %s enable expected %b seen %b (%s)", $realtime,
                                       checked, port_name(p), expected[p], seen[p], describe()));
                end
            end
            if (merge_read === 1'b1) kinds[K_MERGE_KEY]++;
            if (command_grant === 1'b1) kinds[(command_write === 1'b1) ? K_KEY_WRITE : K_KEY_READ]++;
            if (command_request === 1'b1 && command_grant === 1'b0) kinds[K_KEY_WAIT]++;
            if (export_write === 1'b1) kinds[K_EXPORT_WRITE]++;
            if (read === 1'b1) kinds[K_EXPORT_READ]++;
            if (read === 1'b1 && exp_ready === 1'b0) kinds[K_READ_NOT_READY]++;
            if (read === 1'b0 && used != 7'd0 && exp_ready === 1'b1) kinds[K_HOLD_READY]++;
        end
    end

    // NO ENABLE FOLLOWS THE FALLING EDGE
    // The bench drives its inputs, exp_ready among them, at the falling edge of clk_core.
    // An enable that changes while clk_core is low therefore follows one of them.
    logic [11:0] last_enables;

    always @(key_ce or exp_wen or exp_ren) begin
        logic [11:0] now;
        now = {exp_ren, exp_wen, key_ce};
        if (started && scan_en === 1'b0 && clk === 1'b0) begin
            for (int p = 0; p < PORTS; p++) begin
                int bit_index;
                bit_index = (p < 4) ? p : (p % 2) ? 8 + (p - 5) / 2 : 4 + (p - 4) / 2;
                if (now[bit_index] !== last_enables[bit_index])
                    mismatch(2, $sformatf("at %0.1f ns, %s enable changed from %b to %b while clk_core was low, after an input that the bench drives at the falling edge (%s)",
                                       $realtime, port_name(p), last_enables[bit_index], now[bit_index], describe()));
            end
        end
        last_enables = now;
    end

    // CLOCK PINS
    for (genvar i = 0; i < 4; i++) begin : gen_pin
        always @(posedge key_clk[i]) pin_edges[i]++;
        always @(posedge exp_wclk[i]) pin_edges[4 + 2 * i]++;
        always @(posedge exp_rclk[i]) pin_edges[5 + 2 * i]++;
    end

    always @(negedge clk) begin
        if (sample_checked) begin
            cycles++;
            for (int p = 0; p < PORTS; p++) begin
                if (sampled[p] === 1'b1) enabled[p]++;
                edges[p] += pin_edges[p];
                if (pin_edges[p] != ((sampled[p] === 1'b1) ? 1 : 0)) begin
                    mismatch(1, $sformatf("at %0.1f ns, checked cycle %0d, %s clock pin expected %0d rising edge%s (enable %b) seen %0d",
                                       $realtime, checked, port_name(p), sampled[p] === 1'b1,
                                       sampled[p] === 1'b1 ? "" : "s", sampled[p], pin_edges[p]));
                end
            end
        end
        foreach (pin_edges[p]) pin_edges[p] = 0;
    end

    // REPORT
    function automatic string pad(string text, int width);
        string padded;
        padded = text;
        while (padded.len() < width) padded = {padded, " "};
        return padded;
    endfunction

    function automatic void print_shares(string label);
        for (int p = 0; p < PORTS; p++) begin
            $display("ENABLES SHARE %s %s %6.2f%%  enabled %0d of %0d cycles, %0d clock edges", label,
                     pad(port_name(p), 41), (cycles == 0) ? 0.0 : 100.0 * real'(enabled[p]) / real'(cycles),
                     enabled[p], cycles, edges[p]);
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

// TOP OF THE TOP'S CHECK
// The locked bench runs as it stands, with its test chosen by +test= as for sim-engine.
module macro_enables_engine #(
    parameter int BINS = 4                // the build's, ENABLES_BINS in the Makefile
);

    // ENABLES_SLICE_MONITOR comes from checks/macro_enables_slice.sv, which is read first.
    localparam int GATHERED = (BINS < fae_model_pkg::BINS) ? BINS : fae_model_pkg::BINS;
    localparam int SLICE_MACROS = 4 * (2 * BINS + 1);

    fae_engine_tb u_tb ();

    `define ENABLES_KEY(S) u_tb.dut.u_key_table.g_ram[S].u_ram.u_macro
    `define ENABLES_EXPORT(B) u_tb.dut.u_export_queue.g_ram[B].u_ram.u_macro

    fae_enables_top_monitor u_top (
        .clk             (u_tb.dut.clk_core),
        .scan_en         (u_tb.dut.scan_en),
        .exp_ready       (u_tb.dut.exp_ready),
        .merge_read      (u_tb.dut.u_key_table.merge_read),
        .merge_slice     (u_tb.dut.u_key_table.merge_slice),
        .command_request (u_tb.dut.u_key_table.command_request),
        .command_grant   (u_tb.dut.u_key_table.command_grant),
        .command_write   (u_tb.dut.u_key_table.command_write),
        .command_slice   (u_tb.dut.u_key_table.command_slice),
        .export_write    (u_tb.dut.u_export_queue.write),
        .used            (u_tb.dut.u_export_queue.used),
        .skid_valid      (u_tb.dut.u_export_queue.skid_valid),
        .read_held       (u_tb.dut.u_export_queue.read_held),
        .key_ce   ({`ENABLES_KEY(3).ce_in, `ENABLES_KEY(2).ce_in, `ENABLES_KEY(1).ce_in, `ENABLES_KEY(0).ce_in}),
        .key_clk  ({`ENABLES_KEY(3).clk, `ENABLES_KEY(2).clk, `ENABLES_KEY(1).clk, `ENABLES_KEY(0).clk}),
        .exp_wen  ({`ENABLES_EXPORT(3).wen_in, `ENABLES_EXPORT(2).wen_in, `ENABLES_EXPORT(1).wen_in,
                    `ENABLES_EXPORT(0).wen_in}),
        .exp_wclk ({`ENABLES_EXPORT(3).wclk, `ENABLES_EXPORT(2).wclk, `ENABLES_EXPORT(1).wclk,
                    `ENABLES_EXPORT(0).wclk}),
        .exp_ren  ({`ENABLES_EXPORT(3).ren_in, `ENABLES_EXPORT(2).ren_in, `ENABLES_EXPORT(1).ren_in,
                    `ENABLES_EXPORT(0).ren_in}),
        .exp_rclk ({`ENABLES_EXPORT(3).rclk, `ENABLES_EXPORT(2).rclk, `ENABLES_EXPORT(1).rclk,
                    `ENABLES_EXPORT(0).rclk})
    );

    `ENABLES_SLICE_MONITOR(u_slice0, u_tb.dut.u_slice0);
    `ENABLES_SLICE_MONITOR(u_slice1, u_tb.dut.u_slice1);
    `ENABLES_SLICE_MONITOR(u_slice2, u_tb.dut.u_slice2);
    `ENABLES_SLICE_MONITOR(u_slice3, u_tb.dut.u_slice3);

    // BINS OF THE BUILD
    // The slices are hardened with their own default BINS, so each is compared as well as
    // the top's. A run of another BINS stops at time zero and cannot pass.
    string setting_error = "";

    initial begin
        if (BINS != fae_model_pkg::BINS || BINS != u_tb.dut.BINS || BINS != u_tb.dut.u_slice0.BINS
            || BINS != u_tb.dut.u_slice1.BINS || BINS != u_tb.dut.u_slice2.BINS || BINS != u_tb.dut.u_slice3.BINS) begin
            setting_error = $sformatf("BINS is %0d in the build, %0d in the model and the bench, %0d in fae_engine and %0d %0d %0d %0d in its slices",
                                      BINS, fae_model_pkg::BINS, u_tb.dut.BINS, u_tb.dut.u_slice0.BINS,
                                      u_tb.dut.u_slice1.BINS, u_tb.dut.u_slice2.BINS, u_tb.dut.u_slice3.BINS);
            $finish;
        end
    end

    final begin
        string   test;
        string   verdict;
        string   first;
        string   slice_kinds;
        realtime first_time;
        longint  slice_mismatches;
        longint  slice_total [13];
        bit      failed;

        if (!$value$plusargs("test=%s", test)) test = "workload";
        if (setting_error == "") begin
            u_top.print_shares({"engine ", test});
            u_slice0.print_shares({"engine ", test, " u_slice0"});
            u_slice1.print_shares({"engine ", test, " u_slice1"});
            u_slice2.print_shares({"engine ", test, " u_slice2"});
            u_slice3.print_shares({"engine ", test, " u_slice3"});

            // the kinds of the top's table, and those of the slices inside it, summed
            foreach (slice_total[k])
                slice_total[k] = u_slice0.kinds[k] + u_slice1.kinds[k] + u_slice2.kinds[k] + u_slice3.kinds[k];
            slice_kinds = "";
            foreach (slice_total[k]) slice_kinds = {slice_kinds, $sformatf(" %s=%0d", u_slice0.kind_name(k), slice_total[k])};
            $display("ENABLES KINDS engine %s:%s", test, u_top.kind_list());
            $display("ENABLES SLICE_KINDS engine %s:%s", test, slice_kinds);
        end

        // the earliest first mismatch of the five checkers
        first = "";
        first_time = 0.0;
        if (u_top.failed) begin
            first = u_top.fail_text;
            first_time = u_top.fail_time;
        end
        if (u_slice0.failed && (first == "" || u_slice0.fail_time < first_time)) begin
            first = {"u_slice0 ", u_slice0.fail_text};
            first_time = u_slice0.fail_time;
        end
        if (u_slice1.failed && (first == "" || u_slice1.fail_time < first_time)) begin
            first = {"u_slice1 ", u_slice1.fail_text};
            first_time = u_slice1.fail_time;
        end
        if (u_slice2.failed && (first == "" || u_slice2.fail_time < first_time)) begin
            first = {"u_slice2 ", u_slice2.fail_text};
            first_time = u_slice2.fail_time;
        end
        if (u_slice3.failed && (first == "" || u_slice3.fail_time < first_time)) begin
            first = {"u_slice3 ", u_slice3.fail_text};
            first_time = u_slice3.fail_time;
        end
        slice_mismatches = u_slice0.mismatches + u_slice1.mismatches + u_slice2.mismatches + u_slice3.mismatches;

        failed = 1'b1;
        if (setting_error != "")
            verdict = $sformatf("ENABLES FAIL engine: cannot run, %s", setting_error);
        else if (u_tb.errors != 0)
            verdict = $sformatf("ENABLES FAIL engine: cannot run, the bench ended with %0d errors in test %s",
                                u_tb.errors, test);
        else if (first != "")
            verdict = $sformatf("ENABLES FAIL engine: %s; at the top %0d enable, %0d clock pin and %0d falling-edge mismatches, in the slices %0d, in %0d cycles of test %s",
                                first, u_top.enable_mismatches, u_top.pin_mismatches, u_top.phase_mismatches,
                                slice_mismatches, u_top.checked, test);
        else if (u_top.checked == 0 || u_slice0.checked == 0 || u_slice1.checked == 0 || u_slice2.checked == 0
                 || u_slice3.checked == 0)
            verdict = $sformatf("ENABLES FAIL engine: cannot run, no cycle checked in test %s (%0d unknown, %0d in shift)",
                                test, u_top.unknown_cycles, u_top.scan_cycles);
        else if (u_top.seen_kinds() == 0)
            verdict = $sformatf("ENABLES FAIL engine: cannot run, no operation of the top's table seen in test %s", test);
        else begin
            failed = 1'b0;
            verdict = $sformatf("ENABLES PASS engine: test %s, %0d cycles, 12 macro ports at the top and %0d macros in the slices, every enable and clock edge as the tables state, %0d of 8 kinds seen at the top",
                                test, u_top.cycles, SLICE_MACROS, u_top.seen_kinds());
        end
        $display("%s", verdict);
        if (failed) $error("macro enables of the top: %s", verdict);
    end

endmodule

`timescale 1ns / 1ps

// Digest of the inputs that a locked bench drives into its DUT, clock edge by clock edge.

// DIGEST OF ONE CLOCK
// Every rising edge folds the inputs into a 64-bit hash, two words for each 64 bits of
// input: the values and a mask of the bits that are X or Z, with Z also set in the values.
// A chunk with no X or Z takes the fast path, and its mask word is zero.
module bench_stimulus_digest #(
    parameter int WIDTH = 64
) (
    input logic             clk,
    input logic [WIDTH-1:0] inputs
);

    localparam int CHUNKS = (WIDTH + 63) / 64;
    localparam longint unsigned PRIME = 64'h0000_0100_0000_01b3;

    longint unsigned digest = 64'hcbf2_9ce4_8422_2325;
    longint unsigned edges = 0;

    function automatic longint unsigned mix(longint unsigned hash, longint unsigned word);
        hash = (hash ^ word) * PRIME;
        return hash ^ (hash >> 32);
    endfunction

    always @(posedge clk) begin
        logic [CHUNKS*64-1:0] padded;
        logic [63:0]          chunk;
        longint unsigned      values;
        longint unsigned      unknown;
        padded = {{(CHUNKS * 64 - WIDTH){1'b0}}, inputs};
        for (int c = 0; c < CHUNKS; c++) begin
            chunk = padded[c * 64 +: 64];
            values = 64'(chunk);
            unknown = 0;
            if ($isunknown(chunk)) begin
                values = 0;
                for (int b = 0; b < 64; b++) begin
                    case (chunk[b])
                        1'b1: values[b] = 1'b1;
                        1'bz: begin values[b] = 1'b1; unknown[b] = 1'b1; end
                        1'bx: unknown[b] = 1'b1;
                        default: ;
                    endcase
                end
            end
            digest = mix(mix(digest, values), unknown);
        end
        edges++;
    end

endmodule

// RUN NAME
// The test list and seed as the benches read them, with their defaults.
function automatic string bench_stimulus_run(string default_test);
    string tests;
    int    seed;
    if (!$value$plusargs("test=%s", tests)) tests = default_test;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    return $sformatf("%s/seed=%0d", tests, seed);
endfunction

// SLICE BENCH
module bench_stimulus_slice;

    fae_slice_tb u_tb ();

    `define SLICE_INPUTS {u_tb.dut.clk_core, u_tb.dut.rst_core_n, u_tb.dut.in_valid, u_tb.dut.in_close, \
        u_tb.dut.in_record, u_tb.dut.in_bytes, u_tb.dut.in_packets, u_tb.dut.in_latency, u_tb.dut.in_depth, \
        u_tb.dut.mgmt_valid, u_tb.dut.mgmt_record, u_tb.dut.mgmt_offset, u_tb.dut.epoch_load, \
        u_tb.dut.epoch_value, u_tb.dut.rec_credit, u_tb.dut.scan_en, u_tb.dut.scan_in}
    localparam int INPUT_BITS = 128;

    bench_stimulus_digest #(.WIDTH(INPUT_BITS)) u_core (.clk(u_tb.dut.clk_core), .inputs(`SLICE_INPUTS));

    // The list above is written out by hand, so its width is checked against the DUT's ports.
    initial begin
        if ($bits(`SLICE_INPUTS) != INPUT_BITS)
            $fatal(1, "bench_stimulus_slice: the inputs are %0d bits, not %0d", $bits(`SLICE_INPUTS), INPUT_BITS);
    end

    final begin
        string run;
        run = bench_stimulus_run("latency");
        $display("STIMULUS %s clk_core %0d %016h", run, u_core.edges, u_core.digest);
    end

endmodule

// TOP BENCH
module bench_stimulus_engine;

    fae_engine_tb u_tb ();

    `define ENGINE_INPUTS {u_tb.dut.clk_core, u_tb.dut.clk_fab, u_tb.dut.rst_core_n, u_tb.dut.rst_fab_n, \
        u_tb.dut.upd0_valid, u_tb.dut.upd0_data, u_tb.dut.upd1_valid, u_tb.dut.upd1_data, u_tb.dut.epoch_tick, \
        u_tb.dut.pass_in, u_tb.dut.exp_ready, u_tb.dut.ahb_hsel, u_tb.dut.ahb_haddr, u_tb.dut.ahb_htrans, \
        u_tb.dut.ahb_hwrite, u_tb.dut.ahb_hsize, u_tb.dut.ahb_hwdata, u_tb.dut.ahb_hready, u_tb.dut.scan_en, \
        u_tb.dut.scan_mode, u_tb.dut.scan_in}
    localparam int INPUT_BITS = 814;

    bench_stimulus_digest #(.WIDTH(INPUT_BITS)) u_core (.clk(u_tb.dut.clk_core), .inputs(`ENGINE_INPUTS));
    bench_stimulus_digest #(.WIDTH(INPUT_BITS)) u_fab (.clk(u_tb.dut.clk_fab), .inputs(`ENGINE_INPUTS));

    initial begin
        if ($bits(`ENGINE_INPUTS) != INPUT_BITS)
            $fatal(1, "bench_stimulus_engine: the inputs are %0d bits, not %0d", $bits(`ENGINE_INPUTS), INPUT_BITS);
    end

    final begin
        string run;
        run = bench_stimulus_run("workload");
        $display("STIMULUS %s clk_core %0d %016h", run, u_core.edges, u_core.digest);
        $display("STIMULUS %s clk_fab %0d %016h", run, u_fab.edges, u_fab.digest);
    end

endmodule

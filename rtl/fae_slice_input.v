// Slice input buffer of four update entries, tagged with their epoch.
module fae_slice_input #(
    parameter BINS = 4
) (
    input  wire        clk_core,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        ready,

    input  wire        in_valid,
    input  wire [4:0]  in_close,
    input  wire [7:0]  in_record,
    input  wire [15:0] in_bytes,
    input  wire [5:0]  in_packets,
    input  wire [23:0] in_latency,
    input  wire [15:0] in_depth,
    output reg         in_credit,

    input  wire        epoch_load,
    input  wire [26:0] epoch_value,
    output reg  [26:0] epoch_now,
    output reg  [2:0]  ring_now,

    input  wire        pop,
    output wire        head_valid,
    output wire [7:0]  head_record,
    output wire [61:0] head_fields,
    output wire [26:0] head_epoch,
    output wire [2:0]  head_ring
);

    localparam integer BINS_TWICE = 2 * BINS;
    localparam integer BINS_FOUR = 4 * BINS;
    localparam integer BINS_EIGHT = 8 * BINS;
    localparam [5:0] RING_SIZE = BINS[5:0];
    localparam [5:0] RING_TWICE = BINS_TWICE[5:0];
    localparam [5:0] RING_FOUR = BINS_FOUR[5:0];
    localparam [5:0] RING_EIGHT = BINS_EIGHT[5:0];

    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    reg  [2:0]   count;
    wire         push = in_valid & ready;
    wire [99:0]  entry_in = {ring_now, epoch_now, in_depth, in_latency, in_packets, in_bytes, in_record};
    wire [399:0] entries;

    // EPOCH COUNT
    // Every epoch end is counted on arrival, and each entry carries the epoch
    // and ring position it belongs to, so a lone count needs no entry.
    wire [26:0] epoch_base = epoch_load ? epoch_value : epoch_now;
    wire [5:0]  ring_sum = {3'b000, ring_now} + {1'b0, in_close};

    // Remainder modulo BINS by restoring steps, the sum being below 8*BINS
    wire [5:0]  ring_step1 = ring_sum - ((ring_sum >= RING_EIGHT) ? RING_EIGHT : 6'd0);
    wire [4:0]  ring_step2 = ring_step1[4:0] - ((ring_step1 >= RING_FOUR) ? RING_FOUR[4:0] : 5'd0);
    wire [3:0]  ring_step3 = ring_step2[3:0] - ((ring_step2 >= RING_TWICE[4:0]) ? RING_TWICE[3:0] : 4'd0);
    wire [2:0]  ring_next = ring_step3[2:0] - ((ring_step3 >= RING_SIZE[3:0]) ? RING_SIZE[2:0] : 3'd0);

    always @(posedge clk_core) begin
        if (rst) begin
            epoch_now <= 27'd0;
            ring_now <= 3'd0;
        end else begin
            epoch_now <= epoch_base + {22'd0, in_close};
            ring_now <= ring_next;
        end
    end

    // ENTRIES
    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : gen_entry
            wire       load = push & (write_pointer == index);
            wire       entry_clk;
            reg [99:0] entry;

            fae_clock_gate u_gate (
                .clk       (clk_core),
                .enable    (load | rst),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (rst) begin
                    entry <= 100'd0;
                end else begin
                    entry <= entry_in;
                end
            end

            assign entries[100*index +: 100] = entry;
        end
    endgenerate

    // POINTERS AND CREDIT
    always @(posedge clk_core) begin
        if (rst) begin
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            count <= 3'd0;
            in_credit <= 1'b0;
        end else begin
            write_pointer <= write_pointer + {1'b0, push};
            read_pointer <= read_pointer + {1'b0, pop};
            count <= count + {2'b00, push} - {2'b00, pop};
            in_credit <= pop;
        end
    end

    wire [99:0] head = entries[100*read_pointer +: 100];

    assign head_valid = count != 3'd0;
    assign head_record = head[7:0];
    assign head_fields = head[69:8];
    assign head_epoch = head[96:70];
    assign head_ring = head[99:97];

endmodule

// Output record queue of the slice, sent against the top's credits.
module fae_slice_output #(
    parameter BINS = 4
) (
    input  wire         clk_core,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         push,
    input  wire         push_end,
    input  wire         push_overrun,
    input  wire [7:0]   push_record,
    input  wire [26:0]  push_epoch,
    input  wire [127:0] push_bin,
    output reg  [2:0]   queue_count,

    input  wire         response_load,
    input  wire [7:0]   response_record,
    input  wire [26:0]  response_epoch,
    input  wire [128*BINS-1:0] response_kept,

    input  wire         rec_credit,
    output reg          rec_valid,
    output reg  [1:0]   rec_kind,
    output reg  [7:0]   rec_record,
    output reg  [26:0]  rec_epoch,
    output reg          rec_overrun,
    output reg  [127:0] rec_bin
);

    // SCAN QUEUE
    reg  [1:0]   write_pointer;
    reg  [1:0]   read_pointer;
    wire [164:0] entry_in = {push_overrun, push_end, push_epoch, push_record, push_bin};
    wire [659:0] entries;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : gen_entry
            wire        load = push & (write_pointer == index);
            wire        entry_clk;
            reg [164:0] entry;

            fae_clock_gate u_gate (
                .clk       (clk_core),
                .enable    (load | rst),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (rst) begin
                    entry <= 165'd0;
                end else begin
                    entry <= entry_in;
                end
            end

            assign entries[165*index +: 165] = entry;
        end
    endgenerate

    wire [164:0] head = entries[165*read_pointer +: 165];

    // RECORD READ RESPONSE
    // One bin at most is kept by the merge units, so their outputs are ORed.
    reg  [127:0] response_bin;
    integer      bin;

    always @(*) begin
        response_bin = 128'd0;
        for (bin = 0; bin < BINS; bin = bin + 1) begin
            response_bin = response_bin | response_kept[128*bin +: 128];
        end
    end

    wire        response_clk;
    reg         response_pending;
    reg [7:0]   response_record_held;
    reg [26:0]  response_epoch_held;
    reg [127:0] response_bin_held;

    fae_clock_gate u_response_gate (
        .clk       (clk_core),
        .enable    (response_load | rst),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always @(posedge response_clk) begin
        if (rst) begin
            response_record_held <= 8'd0;
            response_epoch_held <= 27'd0;
            response_bin_held <= 128'd0;
        end else begin
            response_record_held <= response_record;
            response_epoch_held <= response_epoch;
            response_bin_held <= response_bin;
        end
    end

    // SEND
    // A pending response goes ahead of the scan queue. It takes no credit, since it
    // needs no place in the top's record buffer.
    reg  [2:0] credits;
    wire       send_response = response_pending;
    wire       pop = (credits != 3'd0) & (queue_count != 3'd0) & ~response_pending;
    wire       send = send_response | pop;

    always @(posedge clk_core) begin
        if (rst) begin
            response_pending <= 1'b0;
            credits <= 3'd4;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            queue_count <= 3'd0;
            rec_valid <= 1'b0;
        end else begin
            response_pending <= response_load | (response_pending & ~send_response);
            credits <= credits - {2'b00, pop} + {2'b00, rec_credit};
            write_pointer <= write_pointer + {1'b0, push};
            read_pointer <= read_pointer + {1'b0, pop};
            queue_count <= queue_count + {2'b00, push} - {2'b00, pop};
            rec_valid <= send;
        end
    end

    wire output_clk;

    fae_clock_gate u_output_gate (
        .clk       (clk_core),
        .enable    (send | rst),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always @(posedge output_clk) begin
        if (rst) begin
            rec_kind <= 2'd0;
            rec_record <= 8'd0;
            rec_epoch <= 27'd0;
            rec_overrun <= 1'b0;
            rec_bin <= 128'd0;
        end else if (response_pending) begin
            rec_kind <= 2'd2;
            rec_record <= response_record_held;
            rec_epoch <= response_epoch_held;
            rec_overrun <= 1'b0;
            rec_bin <= response_bin_held;
        end else begin
            rec_kind <= {1'b0, head[163]};
            rec_record <= head[135:128];
            rec_epoch <= head[162:136];
            rec_overrun <= head[164];
            rec_bin <= head[127:0];
        end
    end

endmodule

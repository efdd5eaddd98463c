// Merge unit of one bin: forward select, stale clear, saturating sums and maximum.
module fae_slice_merge (
    input  wire         clk_core,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         read_valid,
    input  wire [127:0] read_data,
    input  wire         forward,
    input  wire         clear,
    input  wire         add,

    input  wire         merge_update,
    input  wire [61:0]  fields,
    output reg  [127:0] result,
    output wire [127:0] kept
);

    // READ REGISTER
    wire        read_clk;
    reg [127:0] read_bin;
    reg         forward_bin;
    reg         clear_bin;
    reg         add_bin;

    fae_clock_gate u_read_gate (
        .clk       (clk_core),
        .enable    (read_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        if (rst) begin
            read_bin <= 128'd0;
            forward_bin <= 1'b0;
            clear_bin <= 1'b0;
            add_bin <= 1'b0;
        end else begin
            read_bin <= read_data;
            forward_bin <= forward;
            clear_bin <= clear;
            add_bin <= add;
        end
    end

    // FORWARD AND CLEAR
    wire [127:0] old_bin = forward_bin ? result : read_bin;

    assign kept = clear_bin ? 128'd0 : old_bin;

    // SUMS AND MAXIMUM
    wire [15:0] add_bytes = add_bin ? fields[15:0] : 16'd0;
    wire [5:0]  add_packets = add_bin ? fields[21:16] : 6'd0;
    wire [23:0] add_latency = add_bin ? fields[45:22] : 24'd0;
    wire [15:0] add_depth = add_bin ? fields[61:46] : 16'd0;

    wire [48:0] bytes_sum = {1'b0, kept[127:80]} + {33'd0, add_bytes};
    wire [24:0] packets_sum = {1'b0, kept[79:56]} + {19'd0, add_packets};
    wire [40:0] latency_sum = {1'b0, kept[55:16]} + {17'd0, add_latency};
    wire [15:0] depth_max = (add_depth > kept[15:0]) ? add_depth : kept[15:0];

    wire [47:0] bytes_new = bytes_sum[48] ? {48{1'b1}} : bytes_sum[47:0];
    wire [23:0] packets_new = packets_sum[24] ? {24{1'b1}} : packets_sum[23:0];
    wire [39:0] latency_new = latency_sum[40] ? {40{1'b1}} : latency_sum[39:0];

    // RESULT REGISTER
    wire result_clk;

    fae_clock_gate u_result_gate (
        .clk       (clk_core),
        .enable    (merge_update | rst),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        if (rst) begin
            result <= 128'd0;
        end else begin
            result <= {bytes_new, packets_new, latency_new, depth_max};
        end
    end

endmodule

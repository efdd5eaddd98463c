// Slot schedule, issue and read stages of the slice update pipeline.
module fae_slice_read #(
    parameter BINS = 4
) (
    input  wire            clk_core,
    input  wire            rst,
    input  wire            scan_en,
    input  wire            ready,

    input  wire            mgmt_valid,
    input  wire [7:0]      mgmt_record,
    input  wire [2:0]      mgmt_offset,
    input  wire [26:0]     epoch_now,
    input  wire [2:0]      ring_now,
    input  wire            epoch_load,
    input  wire [26:0]     epoch_value,

    input  wire            head_valid,
    input  wire [7:0]      head_record,
    input  wire [61:0]     head_fields,
    input  wire [26:0]     head_epoch,
    input  wire [2:0]      head_ring,
    output wire            pop,

    output reg             read_slot,
    output wire            issue_valid,
    output wire [7:0]      issue_record,
    input  wire [31:0]     epoch_data,

    input  wire            write_valid,
    input  wire [7:0]      write_record,
    input  wire [31:0]     write_word,
    input  wire [26:0]     write_epoch,

    output reg             read_valid,
    output wire            forward,
    output wire [BINS-1:0] clear,
    output wire [BINS-1:0] add,

    output reg             merge_valid,
    output reg             op_update,
    output reg  [7:0]      op_record,
    output reg  [61:0]     op_fields,
    output reg  [26:0]     op_epoch,
    output wire [26:0]     response_epoch,
    output reg  [31:0]     merge_word,
    output reg             merge_epoch_write,
    output reg  [BINS-1:0] merge_bin_write,
    output reg  [26:0]     done_epoch
);

    localparam [2:0] RING_SIZE = BINS[2:0];

    // RECORD READ REQUEST
    reg        mgmt_pending;
    reg [7:0]  request_record;
    reg [2:0]  request_offset;
    reg [26:0] request_epoch;
    reg [2:0]  request_ring;

    always @(posedge clk_core) begin
        if (rst) begin
            mgmt_pending <= 1'b0;
        end else begin
            mgmt_pending <= mgmt_valid | (mgmt_pending & ~issue_valid);
        end
    end

    always @(posedge clk_core) begin
        if (mgmt_valid) begin
            request_record <= mgmt_record;
            request_offset <= mgmt_offset;
            request_epoch <= epoch_now;
            request_ring <= ring_now;
        end
    end

    // SLOT AND ISSUE
    // A waiting record read takes the read slot ahead of the buffer head.
    wire issue_mgmt = read_slot & ready & mgmt_pending;
    wire issue_update = read_slot & ready & ~mgmt_pending & head_valid;

    assign issue_valid = issue_mgmt | issue_update;
    assign issue_record = mgmt_pending ? request_record : head_record;
    assign pop = issue_update;

    always @(posedge clk_core) begin
        if (rst) begin
            read_slot <= 1'b0;
            read_valid <= 1'b0;
            merge_valid <= 1'b0;
        end else begin
            read_slot <= ~read_slot;
            read_valid <= issue_valid;
            merge_valid <= read_valid;
        end
    end

    // OPERATION REGISTER
    // Issue happens only in read slots, so this bank holds its operation
    // through both the read and the merge cycle.
    wire       op_clk;
    reg [2:0]  op_ring;
    reg [2:0]  op_offset;

    fae_clock_gate u_op_gate (
        .clk       (clk_core),
        .enable    (issue_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (op_clk)
    );

    always @(posedge op_clk) begin
        if (rst) begin
            op_update <= 1'b0;
            op_record <= 8'd0;
            op_fields <= 62'd0;
            op_epoch <= 27'd0;
            op_ring <= 3'd0;
            op_offset <= 3'd0;
        end else begin
            op_update <= issue_update;
            op_record <= issue_record;
            op_fields <= head_fields;
            op_epoch <= mgmt_pending ? request_epoch : head_epoch;
            op_ring <= mgmt_pending ? request_ring : head_ring;
            op_offset <= request_offset;
        end
    end

    assign response_epoch = op_epoch - {24'd0, op_offset};

    // READ CYCLE
    // Only the immediately preceding update can still be unwritten here.
    assign forward = write_valid & (write_record == op_record);

    wire [31:0]     word = forward ? write_word : epoch_data;
    wire [26:0]     last_epoch = word[26:0];
    wire [BINS-1:0] live = word[27 +: BINS];
    wire [26:0]     distance = op_epoch - last_epoch;
    wire            far = (distance[26:3] != 24'd0) | (distance[2:0] >= RING_SIZE);
    wire            near = (distance[26:3] == 24'd0) & (distance[2:0] <= op_offset);

    wire [BINS-1:0] stale;
    wire [BINS-1:0] current;
    wire [BINS-1:0] selected;

    genvar bin;
    generate
        for (bin = 0; bin < BINS; bin = bin + 1) begin : gen_bin
            localparam integer BINS_AHEAD = BINS - bin;
            localparam [3:0] SHIFT = BINS_AHEAD[3:0];
            wire [3:0] sum = {1'b0, op_ring} + SHIFT;
            wire [2:0] offset = sum[2:0] - ((sum >= {1'b0, RING_SIZE}) ? RING_SIZE : 3'd0);

            assign stale[bin] = far | (offset < distance[2:0]);
            assign current[bin] = offset == 3'd0;
            assign selected[bin] = offset == op_offset;
        end
    endgenerate

    wire [BINS-1:0] kept_live = live & ~stale;
    wire [BINS-1:0] hit = selected & live & {BINS{near}};
    wire [BINS-1:0] new_live = kept_live | current;
    wire            current_live = |(live & current);
    wire            update_read = read_valid & op_update;

    assign clear = op_update ? ~kept_live : ~hit;
    assign add = op_update ? current : {BINS{1'b0}};

    // MERGE STAGE CONTROL
    generate
        if (BINS < 5) begin : gen_word_pad
            always @(posedge clk_core) begin
                merge_word <= {{(5 - BINS){1'b0}}, new_live, op_epoch};
            end
        end else begin : gen_word_full
            always @(posedge clk_core) begin
                merge_word <= {new_live, op_epoch};
            end
        end
    endgenerate

    always @(posedge clk_core) begin
        if (rst) begin
            merge_epoch_write <= 1'b0;
            merge_bin_write <= {BINS{1'b0}};
        end else begin
            merge_epoch_write <= update_read & ((distance != 27'd0) | ~current_live);
            merge_bin_write <= {BINS{update_read}} & (current | (stale & live));
        end
    end

    // OLDEST UNWRITTEN EPOCH
    // Updates are tagged in order, so the oldest unwritten one bounds the
    // epochs that are complete in memory.
    wire        op_unwritten = (read_valid | merge_valid) & op_update;
    wire [26:0] oldest_epoch = write_valid ? write_epoch
                             : op_unwritten ? op_epoch
                             : head_valid ? head_epoch
                             : epoch_now;

    always @(posedge clk_core) begin
        if (rst) begin
            done_epoch <= 27'd0;
        end else if (epoch_load) begin
            done_epoch <= epoch_value;
        end else begin
            done_epoch <= oldest_epoch;
        end
    end

endmodule

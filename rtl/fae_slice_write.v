// Write stage and memory port selection of the slice.
module fae_slice_write #(
    parameter BINS = 4
) (
    input  wire              clk_core,
    input  wire              rst,

    input  wire              merge_valid,
    input  wire              op_update,
    input  wire [7:0]        op_record,
    input  wire [26:0]       op_epoch,
    input  wire [31:0]       merge_word,
    input  wire              merge_epoch_write,
    input  wire [BINS-1:0]   merge_bin_write,

    input  wire              issue_valid,
    input  wire [7:0]        issue_record,

    input  wire              scan_read,
    input  wire [7:0]        scan_record,
    input  wire [BINS-1:0]   scan_select,
    input  wire              epoch_clear,
    input  wire [7:0]        clear_record,

    output reg               write_valid,
    output reg  [7:0]        write_record,
    output reg  [31:0]       write_word,
    output reg  [26:0]       write_epoch,
    output reg               write_epoch_enable,
    output reg  [BINS-1:0]   write_bin_enable,

    output wire [BINS-1:0]   bin_enable,
    output wire [BINS-1:0]   bin_write,
    output wire [8*BINS-1:0] bin_address,
    output wire              epoch_enable,
    output wire              epoch_write,
    output wire [7:0]        epoch_address,
    output wire [31:0]       epoch_write_data
);

    // WRITE STAGE
    always @(posedge clk_core) begin
        if (rst) begin
            write_valid <= 1'b0;
            write_epoch_enable <= 1'b0;
            write_bin_enable <= {BINS{1'b0}};
        end else begin
            write_valid <= merge_valid & op_update;
            write_epoch_enable <= merge_epoch_write;
            write_bin_enable <= merge_bin_write;
        end
    end

    always @(posedge clk_core) begin
        write_record <= op_record;
        write_word <= merge_word;
        write_epoch <= op_epoch;
    end

    // BIN PORTS
    // Issue uses read slots, the write stage and the scanner write slots, so
    // at most one source is active on a macro in any cycle.
    genvar bin;
    generate
        for (bin = 0; bin < BINS; bin = bin + 1) begin : gen_bin
            wire scan_bin = scan_read & scan_select[bin];

            assign bin_enable[bin] = issue_valid | write_bin_enable[bin] | scan_bin;
            assign bin_write[bin] = write_bin_enable[bin];
            assign bin_address[8*bin +: 8] = write_bin_enable[bin] ? write_record
                                           : scan_bin ? scan_record
                                           : issue_record;
        end
    endgenerate

    // EPOCH PORT
    assign epoch_enable = issue_valid | write_epoch_enable | scan_read | epoch_clear;
    assign epoch_write = write_epoch_enable | epoch_clear;
    assign epoch_address = write_epoch_enable ? write_record
                         : epoch_clear ? clear_record
                         : scan_read ? scan_record
                         : issue_record;
    assign epoch_write_data = write_epoch_enable ? write_word : 32'd0;

endmodule

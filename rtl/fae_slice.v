// Slice partition holding the bins of 256 flow records.
module fae_slice #(
    parameter BINS = 4
) (
    input  wire         clk_core,
    input  wire         rst_core_n,

    input  wire         in_valid,
    input  wire [4:0]   in_close,
    input  wire [7:0]   in_record,
    input  wire [15:0]  in_bytes,
    input  wire [5:0]   in_packets,
    input  wire [23:0]  in_latency,
    input  wire [15:0]  in_depth,
    output wire         in_credit,

    input  wire         mgmt_valid,
    input  wire [7:0]   mgmt_record,
    input  wire [2:0]   mgmt_offset,

    input  wire         epoch_load,
    input  wire [26:0]  epoch_value,

    output wire         rec_valid,
    output wire [1:0]   rec_kind,
    output wire [7:0]   rec_record,
    output wire [26:0]  rec_epoch,
    output wire         rec_overrun,
    output wire [127:0] rec_bin,
    input  wire         rec_credit,

    output wire         ready,
    output wire         wr_done,
    output wire [7:0]   wr_record,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    wire rst = ~rst_core_n;

    // Scan chains are stitched in layout
    assign scan_out = 8'd0;

    // INPUT BUFFER
    wire [26:0] epoch_now;
    wire [2:0]  ring_now;
    wire        pop;
    wire        head_valid;
    wire [7:0]  head_record;
    wire [61:0] head_fields;
    wire [26:0] head_epoch;
    wire [2:0]  head_ring;

    fae_slice_input #(
        .BINS (BINS)
    ) u_input (
        .clk_core    (clk_core),
        .rst         (rst),
        .scan_en     (scan_en),
        .ready       (ready),
        .in_valid    (in_valid),
        .in_close    (in_close),
        .in_record   (in_record),
        .in_bytes    (in_bytes),
        .in_packets  (in_packets),
        .in_latency  (in_latency),
        .in_depth    (in_depth),
        .in_credit   (in_credit),
        .epoch_load  (epoch_load),
        .epoch_value (epoch_value),
        .epoch_now   (epoch_now),
        .ring_now    (ring_now),
        .pop         (pop),
        .head_valid  (head_valid),
        .head_record (head_record),
        .head_fields (head_fields),
        .head_epoch  (head_epoch),
        .head_ring   (head_ring)
    );

    // ISSUE AND READ
    wire            read_slot;
    wire            issue_valid;
    wire [7:0]      issue_record;
    wire [31:0]     epoch_data;
    wire            write_valid;
    wire [7:0]      write_record;
    wire [31:0]     write_word;
    wire [26:0]     write_epoch;
    wire            write_epoch_enable;
    wire [BINS-1:0] write_bin_enable;
    wire            read_valid;
    wire            forward;
    wire [BINS-1:0] clear;
    wire [BINS-1:0] add;
    wire            merge_valid;
    wire            op_update;
    wire [7:0]      op_record;
    wire [61:0]     op_fields;
    wire [26:0]     op_epoch;
    wire [26:0]     response_epoch;
    wire [31:0]     merge_word;
    wire            merge_epoch_write;
    wire [BINS-1:0] merge_bin_write;
    wire [26:0]     done_epoch;

    fae_slice_read #(
        .BINS (BINS)
    ) u_read (
        .clk_core          (clk_core),
        .rst               (rst),
        .scan_en           (scan_en),
        .ready             (ready),
        .mgmt_valid        (mgmt_valid),
        .mgmt_record       (mgmt_record),
        .mgmt_offset       (mgmt_offset),
        .epoch_now         (epoch_now),
        .ring_now          (ring_now),
        .epoch_load        (epoch_load),
        .epoch_value       (epoch_value),
        .head_valid        (head_valid),
        .head_record       (head_record),
        .head_fields       (head_fields),
        .head_epoch        (head_epoch),
        .head_ring         (head_ring),
        .pop               (pop),
        .read_slot         (read_slot),
        .issue_valid       (issue_valid),
        .issue_record      (issue_record),
        .epoch_data        (epoch_data),
        .write_valid       (write_valid),
        .write_record      (write_record),
        .write_word        (write_word),
        .write_epoch       (write_epoch),
        .read_valid        (read_valid),
        .forward           (forward),
        .clear             (clear),
        .add               (add),
        .merge_valid       (merge_valid),
        .op_update         (op_update),
        .op_record         (op_record),
        .op_fields         (op_fields),
        .op_epoch          (op_epoch),
        .response_epoch    (response_epoch),
        .merge_word        (merge_word),
        .merge_epoch_write (merge_epoch_write),
        .merge_bin_write   (merge_bin_write),
        .done_epoch        (done_epoch)
    );

    // BINS
    wire [BINS-1:0]     bin_enable;
    wire [BINS-1:0]     bin_write;
    wire [8*BINS-1:0]   bin_address;
    wire [128*BINS-1:0] bin_data;
    wire [128*BINS-1:0] kept;
    wire                merge_update = merge_valid & op_update;

    genvar bin;
    generate
        for (bin = 0; bin < BINS; bin = bin + 1) begin : gen_bin
            wire [127:0] result;

            fae_bin_ram u_low (
                .clk        (clk_core),
                .enable     (bin_enable[bin]),
                .write      (bin_write[bin]),
                .address    (bin_address[8*bin +: 8]),
                .write_data (result[63:0]),
                .read_data  (bin_data[128*bin +: 64])
            );

            fae_bin_ram u_high (
                .clk        (clk_core),
                .enable     (bin_enable[bin]),
                .write      (bin_write[bin]),
                .address    (bin_address[8*bin +: 8]),
                .write_data (result[127:64]),
                .read_data  (bin_data[128*bin+64 +: 64])
            );

            fae_slice_merge u_merge (
                .clk_core     (clk_core),
                .rst          (rst),
                .scan_en      (scan_en),
                .read_valid   (read_valid),
                .read_data    (bin_data[128*bin +: 128]),
                .forward      (forward),
                .clear        (clear[bin]),
                .add          (add[bin]),
                .merge_update (merge_update),
                .fields       (op_fields),
                .result       (result),
                .kept         (kept[128*bin +: 128])
            );
        end
    endgenerate

    // EPOCH WORDS
    wire        epoch_enable;
    wire        epoch_write;
    wire [7:0]  epoch_address;
    wire [31:0] epoch_write_data;

    fae_epoch_ram u_epoch (
        .clk        (clk_core),
        .enable     (epoch_enable),
        .write      (epoch_write),
        .address    (epoch_address),
        .write_data (epoch_write_data),
        .read_data  (epoch_data)
    );

    // WRITE STAGE
    wire            scan_read;
    wire [7:0]      scan_record;
    wire [BINS-1:0] scan_select;
    wire            epoch_clear;
    wire [7:0]      clear_address;

    fae_slice_write #(
        .BINS (BINS)
    ) u_write (
        .clk_core           (clk_core),
        .rst                (rst),
        .merge_valid        (merge_valid),
        .op_update          (op_update),
        .op_record          (op_record),
        .op_epoch           (op_epoch),
        .merge_word         (merge_word),
        .merge_epoch_write  (merge_epoch_write),
        .merge_bin_write    (merge_bin_write),
        .issue_valid        (issue_valid),
        .issue_record       (issue_record),
        .scan_read          (scan_read),
        .scan_record        (scan_record),
        .scan_select        (scan_select),
        .epoch_clear        (epoch_clear),
        .clear_record       (clear_address),
        .write_valid        (write_valid),
        .write_record       (write_record),
        .write_word         (write_word),
        .write_epoch        (write_epoch),
        .write_epoch_enable (write_epoch_enable),
        .write_bin_enable   (write_bin_enable),
        .bin_enable         (bin_enable),
        .bin_write          (bin_write),
        .bin_address        (bin_address),
        .epoch_enable       (epoch_enable),
        .epoch_write        (epoch_write),
        .epoch_address      (epoch_address),
        .epoch_write_data   (epoch_write_data)
    );

    assign wr_done = write_valid;
    assign wr_record = write_record;

    // SCANNER
    wire         push;
    wire         push_end;
    wire         push_overrun;
    wire [7:0]   push_record;
    wire [26:0]  push_epoch;
    wire [127:0] push_bin;
    wire [2:0]   queue_count;

    fae_slice_scanner #(
        .BINS (BINS)
    ) u_scanner (
        .clk_core           (clk_core),
        .rst                (rst),
        .scan_en            (scan_en),
        .ready              (ready),
        .read_slot          (read_slot),
        .epoch_now          (epoch_now),
        .ring_now           (ring_now),
        .done_epoch         (done_epoch),
        .epoch_load         (epoch_load),
        .epoch_value        (epoch_value),
        .bin_data           (bin_data),
        .epoch_data         (epoch_data[26+BINS:0]),
        .write_valid        (write_valid),
        .write_record       (write_record),
        .write_epoch_enable (write_epoch_enable),
        .write_bin_enable   (write_bin_enable),
        .op_active          ((read_valid | merge_valid) & op_update),
        .op_record          (op_record),
        .queue_count        (queue_count),
        .scan_read          (scan_read),
        .scan_record        (scan_record),
        .scan_select        (scan_select),
        .epoch_clear        (epoch_clear),
        .clear_address      (clear_address),
        .push               (push),
        .push_end           (push_end),
        .push_overrun       (push_overrun),
        .push_record        (push_record),
        .push_epoch         (push_epoch),
        .push_bin           (push_bin)
    );

    // OUTPUT RECORDS
    fae_slice_output #(
        .BINS (BINS)
    ) u_output (
        .clk_core        (clk_core),
        .rst             (rst),
        .scan_en         (scan_en),
        .push            (push),
        .push_end        (push_end),
        .push_overrun    (push_overrun),
        .push_record     (push_record),
        .push_epoch      (push_epoch),
        .push_bin        (push_bin),
        .queue_count     (queue_count),
        .response_load   (merge_valid & ~op_update),
        .response_record (op_record),
        .response_epoch  (response_epoch),
        .response_kept   (kept),
        .rec_credit      (rec_credit),
        .rec_valid       (rec_valid),
        .rec_kind        (rec_kind),
        .rec_record      (rec_record),
        .rec_epoch       (rec_epoch),
        .rec_overrun     (rec_overrun),
        .rec_bin         (rec_bin)
    );

endmodule

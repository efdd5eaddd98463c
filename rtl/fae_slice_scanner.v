// Scanner of closed epochs, with dormant record clear and post-reset sweep.
module fae_slice_scanner #(
    parameter BINS = 4
) (
    input  wire                clk_core,
    input  wire                rst,
    input  wire                scan_en,
    output reg                 ready,

    input  wire                read_slot,
    input  wire [26:0]         epoch_now,
    input  wire [2:0]          ring_now,
    input  wire [26:0]         done_epoch,
    input  wire                epoch_load,
    input  wire [26:0]         epoch_value,

    input  wire [128*BINS-1:0] bin_data,
    input  wire [26+BINS:0]    epoch_data,

    input  wire                write_valid,
    input  wire [7:0]          write_record,
    input  wire                write_epoch_enable,
    input  wire [BINS-1:0]     write_bin_enable,
    input  wire                op_active,
    input  wire [7:0]          op_record,

    input  wire [2:0]          queue_count,
    output wire                scan_read,
    output wire [7:0]          scan_record,
    output wire [BINS-1:0]     scan_select,
    output wire                epoch_clear,
    output wire [7:0]          clear_address,

    output wire                push,
    output wire                push_end,
    output wire                push_overrun,
    output wire [7:0]          push_record,
    output wire [26:0]         push_epoch,
    output wire [127:0]        push_bin
);

    localparam [2:0] RING_SIZE = BINS[2:0];

    // POST-RESET SWEEP
    // All 256 epoch words are written with no bin live, one a cycle.
    reg  [7:0] sweep_record;
    wire       sweeping = ~ready & ~rst;

    always @(posedge clk_core) begin
        if (rst) begin
            ready <= 1'b0;
            sweep_record <= 8'd0;
        end else if (!ready) begin
            ready <= sweep_record == 8'd255;
            sweep_record <= sweep_record + 8'd1;
        end
    end

    // SCAN POSITION
    reg  [26:0] scan_epoch;
    reg  [2:0]  scan_ring;
    reg  [8:0]  scan_index;

    wire [26:0] behind = epoch_now - scan_epoch;
    wire [26:0] waiting = done_epoch - scan_epoch;
    wire        abandon = ~behind[26] & ((behind[25:3] != 23'd0) | (behind[2:0] >= RING_SIZE));
    wire        closed = ~waiting[26] & (waiting != 27'd0);
    wire        all_read = scan_index[8];

    genvar bin;
    generate
        for (bin = 0; bin < BINS; bin = bin + 1) begin : gen_select
            assign scan_select[bin] = scan_ring == bin;
        end
    endgenerate

    // SLOT USE
    // Reads need the epoch macro and the scanned bin pair free of the write
    // stage, and room for their record in the output queue.
    reg        first_valid;
    reg        capture_valid;
    reg        clear_pending;
    reg        clear_killed;
    reg  [7:0] clear_record;

    wire [2:0] reserved = queue_count + {2'b00, first_valid} + {2'b00, capture_valid};
    wire       room = reserved < 3'd4;
    wire       epoch_free = ~read_slot & ~write_epoch_enable;
    wire       pair_free = ~|(write_bin_enable & scan_select);
    wire       end_issue = ready & room & (abandon | all_read);
    wire       clear_issue = ready & clear_pending & epoch_free;

    assign scan_read = ready & room & closed & ~abandon & ~all_read & ~clear_pending & epoch_free & pair_free;
    assign scan_record = scan_index[7:0];

    always @(posedge clk_core) begin
        if (rst) begin
            scan_epoch <= 27'd0;
            scan_ring <= 3'd0;
            scan_index <= 9'd0;
        end else if (epoch_load) begin
            scan_epoch <= epoch_value;
            scan_ring <= ring_now;
            scan_index <= 9'd0;
        end else if (end_issue) begin
            scan_epoch <= scan_epoch + 27'd1;
            scan_ring <= (scan_ring == RING_SIZE - 3'd1) ? 3'd0 : scan_ring + 3'd1;
            scan_index <= 9'd0;
        end else if (scan_read) begin
            scan_index <= scan_index + 9'd1;
        end
    end

    // READ CYCLE
    reg            first_end;
    reg            first_overrun;
    reg            first_killed;
    reg [7:0]      first_record;
    reg [26:0]     first_epoch;
    reg [BINS-1:0] first_select;

    always @(posedge clk_core) begin
        if (rst) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= scan_read | end_issue;
        end
    end

    always @(posedge clk_core) begin
        first_end <= end_issue;
        first_overrun <= ~all_read;
        first_killed <= write_valid & (write_record == scan_index[7:0]);
        first_record <= scan_index[7:0] & {8{~end_issue}};
        first_epoch <= scan_epoch;
        first_select <= scan_select & {BINS{scan_read}};
    end

    // CAPTURE REGISTER
    reg [127:0] selected_bin;
    integer     index;

    always @(*) begin
        selected_bin = 128'd0;
        for (index = 0; index < BINS; index = index + 1) begin
            selected_bin = selected_bin | (bin_data[128*index +: 128] & {128{first_select[index]}});
        end
    end

    wire           capture_clk;
    reg            capture_end;
    reg            capture_overrun;
    reg            capture_killed;
    reg [7:0]      capture_record;
    reg [26:0]     capture_epoch;
    reg [BINS-1:0] capture_select;
    reg [26+BINS:0] capture_word;
    reg [127:0]    capture_bin;

    fae_clock_gate u_capture_gate (
        .clk       (clk_core),
        .enable    (first_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        if (rst) begin
            capture_end <= 1'b0;
            capture_overrun <= 1'b0;
            capture_killed <= 1'b0;
            capture_record <= 8'd0;
            capture_epoch <= 27'd0;
            capture_select <= {BINS{1'b0}};
            capture_word <= {(27+BINS){1'b0}};
            capture_bin <= 128'd0;
        end else begin
            capture_end <= first_end;
            capture_overrun <= first_overrun;
            capture_killed <= first_killed | (write_valid & (write_record == first_record));
            capture_record <= first_record;
            capture_epoch <= first_epoch;
            capture_select <= first_select;
            capture_word <= epoch_data;
            capture_bin <= selected_bin;
        end
    end

    always @(posedge clk_core) begin
        if (rst) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= first_valid;
        end
    end

    // EVALUATE
    wire [26:0]     last_epoch = capture_word[26:0];
    wire [BINS-1:0] live = capture_word[27 +: BINS];
    wire [26:0]     since = last_epoch - capture_epoch;
    wire [26:0]     idle = done_epoch - last_epoch;
    wire            live_in_epoch = (since[26:3] == 24'd0) & (since[2:0] < RING_SIZE) & |(live & capture_select);
    wire            dormant = |live & ((idle[26:3] != 24'd0) | (idle[2:0] >= RING_SIZE));
    wire            written_now = write_valid & (write_record == capture_record);

    assign push = capture_valid & (capture_end | live_in_epoch);
    assign push_end = capture_end;
    assign push_overrun = capture_end & capture_overrun;
    assign push_record = capture_record;
    assign push_epoch = capture_epoch;
    assign push_bin = capture_bin;

    // DORMANT RECORD CLEAR
    // A record idle for BINS epochs or more gets its live bits cleared, so it
    // cannot look current when the epoch number wraps. The clear is dropped
    // when an update of that record is in flight or has written since the
    // read, and a later scan repeats it.
    wire set_clear = capture_valid & ~capture_end & dormant & ~capture_killed & ~written_now & ~clear_pending;
    wire clear_hazard = clear_killed
                      | (write_valid & (write_record == clear_record))
                      | (op_active & (op_record == clear_record));

    always @(posedge clk_core) begin
        if (rst) begin
            clear_pending <= 1'b0;
            clear_killed <= 1'b0;
        end else if (set_clear) begin
            clear_pending <= 1'b1;
            clear_killed <= 1'b0;
        end else begin
            clear_pending <= clear_pending & ~clear_issue;
            clear_killed <= clear_killed | (write_valid & (write_record == clear_record));
        end
    end

    always @(posedge clk_core) begin
        if (set_clear) begin
            clear_record <= capture_record;
        end
    end

    assign epoch_clear = sweeping | (clear_issue & ~clear_hazard);
    assign clear_address = sweeping ? sweep_record : clear_record;

endmodule

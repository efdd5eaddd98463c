// Flow aggregation engine top level with four slices.
module fae_engine #(
  parameter BINS = 4
) (
  input          clk_core,
  input          clk_fab,
  input          rst_core_n,
  input          rst_fab_n,
  input          upd0_valid,
  output         upd0_ready,
  input  [71:0]  upd0_data,
  input          upd1_valid,
  output         upd1_ready,
  input  [71:0]  upd1_data,
  input          epoch_tick,
  input  [543:0] pass_in,
  output [543:0] pass_out,
  output         exp_valid,
  input          exp_ready,
  output [255:0] exp_data,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output [31:0]  ahb_hrdata,
  output         ahb_hreadyout,
  output         ahb_hresp,
  input          scan_en,
  input          scan_mode,
  input  [63:0]  scan_in,
  output [63:0]  scan_out
);

  // CORE RESET
  wire core_sync_n;

  fae_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_sync_n)
  );

  // Two stages to every slice and to the top logic, so every core flop leaves reset in one cycle.
  reg       core_stage;
  reg [4:0] core_fanout;

  always @(posedge clk_core) begin
    core_stage <= core_sync_n;
    core_fanout <= {5{core_stage}};
  end

  wire [3:0] slice_rst_n = core_fanout[3:0];
  wire       core_rst_n = core_fanout[4];

  // FABRIC RESET
  wire fab_sync_n;

  fae_reset_sync u_fab_reset_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_sync_n)
  );

  // Two stages, as on the core side, so the slave never samples the pin's assertion.
  reg fab_stage;
  reg fab_rst_n;

  always @(posedge clk_fab) begin
    fab_stage <= fab_sync_n;
    fab_rst_n <= fab_stage;
  end

  // SLICE INTERFACE
  wire [3:0]   slice_in_valid;
  wire [19:0]  slice_in_close;
  wire [279:0] slice_in_data;
  wire [3:0]   slice_in_credit;
  wire [3:0]   slice_ready;
  wire [3:0]   mgmt_valid;
  wire [7:0]   mgmt_record;
  wire [2:0]   mgmt_offset;
  wire         slice_epoch_load;
  wire [26:0]  slice_epoch_value;
  wire [3:0]   rec_valid;
  wire [7:0]   rec_kind;
  wire [31:0]  rec_record;
  wire [107:0] rec_epoch;
  wire [3:0]   rec_overrun;
  wire [511:0] rec_bin;
  wire [3:0]   rec_credit;
  wire [3:0]   slice_wr_done;
  wire [31:0]  slice_wr_record;

  // DISTRIBUTOR AND EPOCH TIMER
  wire        upd_ready;
  wire [1:0]  accepted;
  wire [3:0]  epoch_end;
  wire        tick_enable;
  wire [23:0] epoch_len;
  wire        epoch_load;
  wire [26:0] epoch_value;
  wire [26:0] epoch_now;

  fae_distributor u_distributor (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .upd0_valid   (upd0_valid),
    .upd1_valid   (upd1_valid),
    .upd0_data    (upd0_data),
    .upd1_data    (upd1_data),
    .upd_ready    (upd_ready),
    .epoch_end    (epoch_end),
    .slice_ready  (slice_ready),
    .slice_credit (slice_in_credit),
    .slice_valid  (slice_in_valid),
    .slice_close  (slice_in_close),
    .slice_data   (slice_in_data),
    .accepted     (accepted)
  );

  assign upd0_ready = upd_ready;
  assign upd1_ready = upd_ready;

  fae_epoch_timer u_epoch_timer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .epoch_tick  (epoch_tick),
    .tick_enable (tick_enable),
    .epoch_len   (epoch_len),
    .load        (epoch_load),
    .load_value  (epoch_value),
    .epoch_end   (epoch_end),
    .epoch_now   (epoch_now),
    .slice_load  (slice_epoch_load),
    .slice_value (slice_epoch_value)
  );

  // SLICES
  // The slices are hardened with their own default BINS, which must equal this one.
  fae_slice u_slice0 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n[0]),
    .in_valid    (slice_in_valid[0]),
    .in_close    (slice_in_close[4:0]),
    .in_record   (slice_in_data[7:0]),
    .in_bytes    (slice_in_data[23:8]),
    .in_packets  (slice_in_data[29:24]),
    .in_latency  (slice_in_data[53:30]),
    .in_depth    (slice_in_data[69:54]),
    .in_credit   (slice_in_credit[0]),
    .mgmt_valid  (mgmt_valid[0]),
    .mgmt_record (mgmt_record),
    .mgmt_offset (mgmt_offset),
    .epoch_load  (slice_epoch_load),
    .epoch_value (slice_epoch_value),
    .rec_valid   (rec_valid[0]),
    .rec_kind    (rec_kind[1:0]),
    .rec_record  (rec_record[7:0]),
    .rec_epoch   (rec_epoch[26:0]),
    .rec_overrun (rec_overrun[0]),
    .rec_bin     (rec_bin[127:0]),
    .rec_credit  (rec_credit[0]),
    .ready       (slice_ready[0]),
    .wr_done     (slice_wr_done[0]),
    .wr_record   (slice_wr_record[7:0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0])
  );

  fae_slice u_slice1 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n[1]),
    .in_valid    (slice_in_valid[1]),
    .in_close    (slice_in_close[9:5]),
    .in_record   (slice_in_data[77:70]),
    .in_bytes    (slice_in_data[93:78]),
    .in_packets  (slice_in_data[99:94]),
    .in_latency  (slice_in_data[123:100]),
    .in_depth    (slice_in_data[139:124]),
    .in_credit   (slice_in_credit[1]),
    .mgmt_valid  (mgmt_valid[1]),
    .mgmt_record (mgmt_record),
    .mgmt_offset (mgmt_offset),
    .epoch_load  (slice_epoch_load),
    .epoch_value (slice_epoch_value),
    .rec_valid   (rec_valid[1]),
    .rec_kind    (rec_kind[3:2]),
    .rec_record  (rec_record[15:8]),
    .rec_epoch   (rec_epoch[53:27]),
    .rec_overrun (rec_overrun[1]),
    .rec_bin     (rec_bin[255:128]),
    .rec_credit  (rec_credit[1]),
    .ready       (slice_ready[1]),
    .wr_done     (slice_wr_done[1]),
    .wr_record   (slice_wr_record[15:8]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8])
  );

  fae_slice u_slice2 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n[2]),
    .in_valid    (slice_in_valid[2]),
    .in_close    (slice_in_close[14:10]),
    .in_record   (slice_in_data[147:140]),
    .in_bytes    (slice_in_data[163:148]),
    .in_packets  (slice_in_data[169:164]),
    .in_latency  (slice_in_data[193:170]),
    .in_depth    (slice_in_data[209:194]),
    .in_credit   (slice_in_credit[2]),
    .mgmt_valid  (mgmt_valid[2]),
    .mgmt_record (mgmt_record),
    .mgmt_offset (mgmt_offset),
    .epoch_load  (slice_epoch_load),
    .epoch_value (slice_epoch_value),
    .rec_valid   (rec_valid[2]),
    .rec_kind    (rec_kind[5:4]),
    .rec_record  (rec_record[23:16]),
    .rec_epoch   (rec_epoch[80:54]),
    .rec_overrun (rec_overrun[2]),
    .rec_bin     (rec_bin[383:256]),
    .rec_credit  (rec_credit[2]),
    .ready       (slice_ready[2]),
    .wr_done     (slice_wr_done[2]),
    .wr_record   (slice_wr_record[23:16]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16])
  );

  fae_slice u_slice3 (
    .clk_core    (clk_core),
    .rst_core_n  (slice_rst_n[3]),
    .in_valid    (slice_in_valid[3]),
    .in_close    (slice_in_close[19:15]),
    .in_record   (slice_in_data[217:210]),
    .in_bytes    (slice_in_data[233:218]),
    .in_packets  (slice_in_data[239:234]),
    .in_latency  (slice_in_data[263:240]),
    .in_depth    (slice_in_data[279:264]),
    .in_credit   (slice_in_credit[3]),
    .mgmt_valid  (mgmt_valid[3]),
    .mgmt_record (mgmt_record),
    .mgmt_offset (mgmt_offset),
    .epoch_load  (slice_epoch_load),
    .epoch_value (slice_epoch_value),
    .rec_valid   (rec_valid[3]),
    .rec_kind    (rec_kind[7:6]),
    .rec_record  (rec_record[31:24]),
    .rec_epoch   (rec_epoch[107:81]),
    .rec_overrun (rec_overrun[3]),
    .rec_bin     (rec_bin[511:384]),
    .rec_credit  (rec_credit[3]),
    .ready       (slice_ready[3]),
    .wr_done     (slice_wr_done[3]),
    .wr_record   (slice_wr_record[31:24]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24])
  );

  // MERGE, KEYS AND EXPORT
  wire         export_room;
  wire         merge_key_read;
  wire [1:0]   merge_key_slice;
  wire [7:0]   merge_key_record;
  wire [63:0]  merge_key;
  wire         export_write;
  wire [255:0] export_data;
  wire         record_done;
  wire [127:0] record_bin;
  wire [26:0]  record_epoch;
  wire         ovr_valid;
  wire [3:0]   ovr_flags;

  fae_merge u_merge (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_kind     (rec_kind),
    .rec_record   (rec_record),
    .rec_epoch    (rec_epoch),
    .rec_overrun  (rec_overrun),
    .rec_bin      (rec_bin),
    .rec_credit   (rec_credit),
    .mgmt_valid   (mgmt_valid),
    .export_room  (export_room),
    .key_read     (merge_key_read),
    .key_slice    (merge_key_slice),
    .key_record   (merge_key_record),
    .key_data     (merge_key),
    .export_write (export_write),
    .export_data  (export_data),
    .resp_valid   (record_done),
    .resp_bin     (record_bin),
    .resp_epoch   (record_epoch),
    .ovr_valid    (ovr_valid),
    .ovr_flags    (ovr_flags)
  );

  wire        key_request;
  wire        key_write;
  wire [1:0]  key_slice;
  wire [7:0]  key_record;
  wire [63:0] key_data;
  wire        key_grant;
  wire        key_read_done;
  wire [63:0] key_read_data;

  fae_key_table u_key_table (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .merge_read        (merge_key_read),
    .merge_slice       (merge_key_slice),
    .merge_record      (merge_key_record),
    .merge_key         (merge_key),
    .command_request   (key_request),
    .command_write     (key_write),
    .command_slice     (key_slice),
    .command_record    (key_record),
    .command_data      (key_data),
    .command_grant     (key_grant),
    .command_read_done (key_read_done),
    .command_key       (key_read_data)
  );

  wire        eoe_exported;
  wire [26:0] eoe_epoch;

  fae_export_queue u_export_queue (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .write        (export_write),
    .write_data   (export_data),
    .room         (export_room),
    .exp_valid    (exp_valid),
    .exp_ready    (exp_ready),
    .exp_data     (exp_data),
    .eoe_exported (eoe_exported),
    .eoe_epoch    (eoe_epoch)
  );

  // COMMAND CROSSING
  wire         req;
  wire         ack;
  wire [2:0]   held_opcode;
  wire [12:0]  held_arg;
  wire [63:0]  held_data;
  wire [159:0] response;

  fae_ahb_slave u_ahb_slave (
    .clk           (clk_fab),
    .rst_n         (fab_rst_n),
    .scan_en       (scan_en),
    .hsel          (ahb_hsel),
    .htrans_active (ahb_htrans[1]),
    .hwrite        (ahb_hwrite),
    .hready        (ahb_hready),
    .haddr_word    (ahb_haddr[11:2]),
    .hwdata        (ahb_hwdata),
    .hrdata        (ahb_hrdata),
    .hreadyout     (ahb_hreadyout),
    .req           (req),
    .ack           (ack),
    .held_opcode   (held_opcode),
    .held_arg      (held_arg),
    .held_data     (held_data),
    .response      (response)
  );

  assign ahb_hresp = 1'b0;

  fae_command_unit #(
    .BINS (BINS)
  ) u_command_unit (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .req           (req),
    .ack           (ack),
    .held_opcode   (held_opcode),
    .held_arg      (held_arg),
    .held_data     (held_data),
    .response      (response),
    .tick_enable   (tick_enable),
    .epoch_len     (epoch_len),
    .epoch_load    (epoch_load),
    .epoch_value   (epoch_value),
    .epoch_now     (epoch_now),
    .accepted      (accepted),
    .eoe_exported  (eoe_exported),
    .eoe_epoch     (eoe_epoch),
    .ovr_valid     (ovr_valid),
    .ovr_flags     (ovr_flags),
    .key_request   (key_request),
    .key_write     (key_write),
    .key_slice     (key_slice),
    .key_record    (key_record),
    .key_data      (key_data),
    .key_grant     (key_grant),
    .key_read_done (key_read_done),
    .key_read_data (key_read_data),
    .mgmt_valid    (mgmt_valid),
    .mgmt_record   (mgmt_record),
    .mgmt_offset   (mgmt_offset),
    .record_done   (record_done),
    .record_bin    (record_bin),
    .record_epoch  (record_epoch)
  );

  // PASS-THROUGH
  fae_pass_through u_pass_through (
    .clk      (clk_core),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // TOP SCAN CHAINS
  // Chains 32 to 63 are stitched in the layout.
  assign scan_out[63:32] = 32'd0;

endmodule

// Merges the slices' record streams in epoch order and forms the export records.
module fae_merge (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [3:0]   rec_valid,
  input  [7:0]   rec_kind,
  input  [31:0]  rec_record,
  input  [107:0] rec_epoch,
  input  [3:0]   rec_overrun,
  input  [511:0] rec_bin,
  output reg [3:0]   rec_credit,
  input  [3:0]   mgmt_valid,      // record read request, by slice
  input          export_room,
  output         key_read,
  output [1:0]   key_slice,
  output [7:0]   key_record,
  input  [63:0]  key_data,
  output         export_write,
  output [255:0] export_data,
  output reg         resp_valid,
  output reg [127:0] resp_bin,
  output reg [26:0]  resp_epoch,
  output         ovr_valid,
  output [3:0]   ovr_flags
);

  localparam ENTRY = 165;

  // RECEIVE BUFFERS
  wire [3:0]         head_flow_ready;
  wire [3:0]         head_end_ready;
  wire [4*8-1:0]     head_record;
  wire [3:0]         head_overrun;
  wire [4*ENTRY-1:0] last_entry;
  wire [3:0]         pop;
  wire [3:0]         response;

  genvar s;
  genvar k;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      wire [4*ENTRY-1:0] entry;
      reg [1:0]       write_ptr;
      reg [1:0]       read_ptr;
      reg [3:0]       read_select;     // one-hot copy of read_ptr for the head flags
      reg [3:0]       entry_eos;
      reg             head_flow;       // head entry is a flow record
      reg             head_end;        // head entry is an end of scan
      reg [3:0]       filled;          // entries held, as a thermometer code

      wire push = rec_valid[s] & ~rec_kind[2*s+1];
      wire push_eos = rec_kind[2*s];
      wire [ENTRY-1:0] incoming = {push_eos, rec_overrun[s], rec_epoch[27*s+26:27*s],
                                   rec_record[8*s+7:8*s], rec_bin[128*s+127:128*s]};

      assign response[s] = rec_valid[s] & rec_kind[2*s+1];

      for (k = 0; k < 4; k = k + 1) begin : g_entry
        wire entry_clk;

        fae_clock_gate u_gate (
          .clk       (clk),
          .enable    (push & (write_ptr == k)),
          .scan_en   (scan_en),
          .gated_clk (entry_clk)
        );

        reg [ENTRY-1:0] stored;

        always @(posedge entry_clk) begin
          stored <= incoming;
        end

        always @(posedge clk) begin
          if (push & (write_ptr == k)) begin
            entry_eos[k] <= push_eos;
          end
        end

        assign entry[ENTRY*k+ENTRY-1:ENTRY*k] = stored;
      end

      // A popped entry stays in place for the record stage, because its slot
      // cannot be written again before the credit it frees has reached the slice.
      wire [1:0] last_ptr = read_ptr - 2'd1;

      assign head_flow_ready[s] = head_flow;
      assign head_end_ready[s] = head_end;
      assign head_record[8*s+7:8*s] = entry[ENTRY*read_ptr+128 +: 8];
      assign head_overrun[s] = entry[ENTRY*read_ptr+163];
      assign last_entry[ENTRY*s+ENTRY-1:ENTRY*s] = entry[ENTRY*last_ptr +: ENTRY];

      // Head flags for the next cycle, with the late pop selecting between the
      // entry behind the head and the head itself. An empty queue takes the push.
      wire [3:0] select_step = {read_select[2:0], read_select[3]};
      wire       stay_eos = |(read_select & entry_eos);
      wire       step_eos = |(select_step & entry_eos);
      wire       stay_held = filled[0];
      wire       step_held = filled[1];
      wire       next_held = pop[s] ? step_held : stay_held;
      wire       next_eos = pop[s] ? step_eos : stay_eos;

      // Each pop frees a place and returns its credit. A record read response takes
      // no place and gets no credit back.
      wire credit_send = pop[s];

      always @(posedge clk) begin
        if (!rst_n) begin
          write_ptr <= 2'd0;
          read_ptr <= 2'd0;
          read_select <= 4'd1;
          head_flow <= 1'b0;
          head_end <= 1'b0;
          filled <= 4'd0;
          rec_credit[s] <= 1'b0;
        end else begin
          write_ptr <= write_ptr + {1'b0, push};
          if (pop[s]) begin
            read_ptr <= read_ptr + 2'd1;
            read_select <= select_step;
          end
          head_flow <= next_held ? ~next_eos : (push & ~push_eos);
          head_end <= next_held ? next_eos : (push & push_eos);
          if (push & ~pop[s]) begin
            filled <= {filled[2:0], 1'b1};
          end else if (pop[s] & ~push) begin
            filled <= {1'b0, filled[3:1]};
          end
          rec_credit[s] <= credit_send;
        end
      end
    end
  endgenerate

  // ARBITRATION
  // Round robin from the slice after the last one served, as a one-hot grant.
  wire [3:0] flow_ready = head_flow_ready;
  wire       any_flow = |flow_ready;
  wire       all_eos = &head_end_ready;

  reg  [3:0] last_grant;
  wire [3:0] grant;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_grant
      // ahead[n] is the slice n places ahead of this one in the rotation
      wire [3:1] ahead = {flow_ready[(g+1)%4], flow_ready[(g+2)%4], flow_ready[(g+3)%4]};

      assign grant[g] = flow_ready[g] & (last_grant[(g+3)%4] |
                                         (last_grant[(g+2)%4] & ~ahead[1]) |
                                         (last_grant[(g+1)%4] & ~ahead[1] & ~ahead[2]) |
                                         (last_grant[g] & ~ahead[1] & ~ahead[2] & ~ahead[3]));
    end
  endgenerate

  wire [1:0] pick_slice = {grant[3] | grant[2], grant[3] | grant[1]};
  wire       issue_flow = export_room & any_flow;
  wire       issue_eoe = export_room & ~any_flow & all_eos;

  assign pop = ({4{export_room}} & grant) | {4{issue_eoe}};

  assign key_read = issue_flow;
  assign key_slice = pick_slice;
  assign key_record = ({8{grant[0]}} & head_record[7:0]) | ({8{grant[1]}} & head_record[15:8]) |
                      ({8{grant[2]}} & head_record[23:16]) | ({8{grant[3]}} & head_record[31:24]);

  always @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 4'b1000;
    end else if (issue_flow) begin
      last_grant <= grant;
    end
  end

  // RECORD STAGE
  // The record is read from the popped entries in the cycle after the issue.
  reg       stage_flow;
  reg       stage_eoe;
  reg [1:0] stage_slice;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_flow <= 1'b0;
      stage_eoe <= 1'b0;
    end else begin
      stage_flow <= issue_flow;
      stage_eoe <= issue_eoe;
    end
  end

  reg [3:0] stage_flags;

  always @(posedge clk) begin
    if (issue_flow) begin
      stage_slice <= pick_slice;
    end
    if (issue_eoe) begin
      stage_flags <= head_overrun;
    end
  end

  wire [ENTRY-1:0] stage_entry = last_entry[ENTRY*stage_slice +: ENTRY];

  // An end-of-epoch record takes its epoch from slice 0, since all four ended the same one.
  assign export_write = stage_flow | stage_eoe;
  assign export_data = stage_eoe ?
                       {192'd0, last_entry[162:136], 10'd0, 2'b01, |stage_flags, 24'd0} :
                       {key_data, stage_entry[127:0], stage_entry[162:136], stage_entry[135:128],
                        stage_slice, 27'd0};
  assign ovr_valid = stage_eoe;
  assign ovr_flags = stage_flags;

  // RECORD READ RESPONSES
  // Only one record read is out at a time, so the slice it went to selects the
  // response data, and the late response flags only open the clock gate.
  reg [3:0] resp_select;

  always @(posedge clk) begin
    if (!rst_n) begin
      resp_select <= 4'd0;
    end else if (|mgmt_valid) begin
      resp_select <= mgmt_valid;
    end
  end

  wire [127:0] response_bin = ({128{resp_select[0]}} & rec_bin[127:0]) |
                              ({128{resp_select[1]}} & rec_bin[255:128]) |
                              ({128{resp_select[2]}} & rec_bin[383:256]) |
                              ({128{resp_select[3]}} & rec_bin[511:384]);
  wire [26:0]  response_epoch = ({27{resp_select[0]}} & rec_epoch[26:0]) |
                                ({27{resp_select[1]}} & rec_epoch[53:27]) |
                                ({27{resp_select[2]}} & rec_epoch[80:54]) |
                                ({27{resp_select[3]}} & rec_epoch[107:81]);

  wire resp_clk;

  fae_clock_gate u_resp_gate (
    .clk       (clk),
    .enable    (|response),
    .scan_en   (scan_en),
    .gated_clk (resp_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= |response;
    end
  end

  always @(posedge resp_clk) begin
    resp_bin <= response_bin;
    resp_epoch <= response_epoch;
  end

endmodule

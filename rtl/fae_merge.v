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
  wire [3:0]         head_valid;
  wire [3:0]         head_eos;
  wire [3:0]         head_overrun;
  wire [4*27-1:0]    head_epoch;
  wire [4*8-1:0]     head_record;
  wire [4*128-1:0]   head_bin;
  wire [3:0]         pop;
  wire [3:0]         response;

  genvar s;
  genvar k;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      wire [4*ENTRY-1:0] entry;
      reg [1:0]       write_ptr;
      reg [1:0]       read_ptr;
      reg [2:0]       count;
      reg [2:0]       owed;

      wire push = rec_valid[s] & ~rec_kind[2*s+1];
      wire [ENTRY-1:0] incoming = {rec_kind[2*s], rec_overrun[s], rec_epoch[27*s+26:27*s],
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

        assign entry[ENTRY*k+ENTRY-1:ENTRY*k] = stored;
      end

      wire [ENTRY-1:0] head = entry[ENTRY*read_ptr +: ENTRY];

      assign head_valid[s] = (count != 3'd0);
      assign head_eos[s] = head[164];
      assign head_overrun[s] = head[163];
      assign head_epoch[27*s+26:27*s] = head[162:136];
      assign head_record[8*s+7:8*s] = head[135:128];
      assign head_bin[128*s+127:128*s] = head[127:0];

      // One credit a cycle goes back, so a pop and a response together leave one owed.
      wire [2:0] owed_sum = owed + {2'b00, pop[s]} + {2'b00, response[s]};
      wire       credit_send = (owed_sum != 3'd0);

      always @(posedge clk) begin
        if (!rst_n) begin
          write_ptr <= 2'd0;
          read_ptr <= 2'd0;
          count <= 3'd0;
          owed <= 3'd0;
          rec_credit[s] <= 1'b0;
        end else begin
          write_ptr <= write_ptr + {1'b0, push};
          read_ptr <= read_ptr + {1'b0, pop[s]};
          count <= count + {2'b00, push} - {2'b00, pop[s]};
          owed <= owed_sum - {2'b00, credit_send};
          rec_credit[s] <= credit_send;
        end
      end
    end
  endgenerate

  // ARBITRATION
  wire [3:0] flow_ready = head_valid & ~head_eos;
  wire       all_eos = &(head_valid & head_eos);

  reg [1:0] last_slice;
  reg       pick_found;
  reg [1:0] pick_slice;
  reg [1:0] candidate;
  integer   i;

  always @(*) begin
    pick_found = 1'b0;
    pick_slice = 2'd0;
    for (i = 1; i <= 4; i = i + 1) begin
      candidate = last_slice + i[1:0];
      if (!pick_found && flow_ready[candidate]) begin
        pick_found = 1'b1;
        pick_slice = candidate;
      end
    end
  end

  wire issue_flow = export_room & pick_found;
  wire issue_eoe = export_room & ~pick_found & all_eos;

  assign pop = ({3'b000, issue_flow} << pick_slice) | {4{issue_eoe}};

  assign key_read = issue_flow;
  assign key_slice = pick_slice;
  assign key_record = head_record[8*pick_slice +: 8];

  always @(posedge clk) begin
    if (!rst_n) begin
      last_slice <= 2'd3;
    end else if (issue_flow) begin
      last_slice <= pick_slice;
    end
  end

  // RECORD STAGE
  reg         stage_flow;
  reg         stage_eoe;
  reg [1:0]   stage_slice;
  reg [7:0]   stage_record;
  reg [26:0]  stage_epoch;
  reg [127:0] stage_bin;
  reg [3:0]   stage_flags;

  wire stage_clk;

  fae_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (issue_flow | issue_eoe),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_flow <= 1'b0;
      stage_eoe <= 1'b0;
    end else begin
      stage_flow <= issue_flow;
      stage_eoe <= issue_eoe;
    end
  end

  // An end-of-epoch record takes its epoch from slice 0, since all four ended the same one.
  always @(posedge stage_clk) begin
    stage_slice <= pick_slice;
    stage_record <= head_record[8*pick_slice +: 8];
    stage_epoch <= issue_flow ? head_epoch[27*pick_slice +: 27] : head_epoch[26:0];
    stage_bin <= head_bin[128*pick_slice +: 128];
    stage_flags <= head_overrun;
  end

  assign export_write = stage_flow | stage_eoe;
  assign export_data = stage_eoe ?
                       {192'd0, stage_epoch, 10'd0, 2'b01, |stage_flags, 24'd0} :
                       {key_data, stage_bin, stage_epoch, stage_record, stage_slice, 27'd0};
  assign ovr_valid = stage_eoe;
  assign ovr_flags = stage_flags;

  // RECORD READ RESPONSES
  reg [127:0] response_bin;
  reg [26:0]  response_epoch;
  integer     j;

  always @(*) begin
    response_bin = 128'd0;
    response_epoch = 27'd0;
    for (j = 0; j < 4; j = j + 1) begin
      if (response[j]) begin
        response_bin = rec_bin[128*j +: 128];
        response_epoch = rec_epoch[27*j +: 27];
      end
    end
  end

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

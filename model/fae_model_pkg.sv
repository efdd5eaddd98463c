package fae_model_pkg;

  // SIZES
  localparam int FLOWS        = 1024;
  localparam int SLICES       = 4;
  localparam int RECORDS      = 256;
  localparam int BINS         = 4;
  localparam int EPOCH_BITS   = 27;
  localparam int EXPORT_DEPTH = 64;

  // CORE RESET
  // Rising edges of clk_core after the pin falls at which the lanes and the
  // export port still transfer. The staged reset closes both at the next one.
  localparam int RESET_OPEN_EDGES = 2;

  // AHB RESET
  // Rising edges of clk_fab after the pin falls at which a data phase can still
  // end. A later one waits until the slave runs again.
  localparam int FAB_OPEN_EDGES = 2;
  // The slave runs from this rising edge of clk_fab after the pin rises, and a
  // transfer that waited ends at the next one.
  localparam int FAB_RUN_EDGE = 4;

  // Edge at which the data phase of a transfer taken at edge taken ends, both
  // counted from the AHB pin's fall (edge 0 being the last one before it), for a
  // pin that rises between edges rise and rise + 1.
  function automatic int fab_data_end(int taken, int rise);
    int run_end = rise + FAB_RUN_EDGE + 1;
    if (taken < FAB_OPEN_EDGES) return taken + 1;
    return taken + 1 > run_end ? taken + 1 : run_end;
  endfunction

  // AHB REGISTER MAP
  localparam bit [11:0] ADDR_ID     = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_CMD    = 12'h008;
  localparam bit [11:0] ADDR_ARG    = 12'h00C;
  localparam bit [11:0] ADDR_DATA0  = 12'h010;
  localparam bit [11:0] ADDR_DATA1  = 12'h014;
  localparam bit [11:0] ADDR_RESP0  = 12'h020;
  localparam bit [31:0] ID_VALUE    = 32'h4641_4501;

  // OPCODES
  localparam bit [3:0] OP_REG_WRITE   = 4'd1;
  localparam bit [3:0] OP_REG_READ    = 4'd2;
  localparam bit [3:0] OP_KEY_WRITE   = 4'd3;
  localparam bit [3:0] OP_KEY_READ    = 4'd4;
  localparam bit [3:0] OP_RECORD_READ = 4'd5;

  // CORE REGISTERS
  localparam bit [3:0] REG_CTRL       = 4'd0;
  localparam bit [3:0] REG_EPOCH_LEN  = 4'd1;
  localparam bit [3:0] REG_EPOCH_NOW  = 4'd2;
  localparam bit [3:0] REG_EXPORTED   = 4'd3;
  localparam bit [3:0] REG_OVR_STATUS = 4'd4;
  localparam bit [3:0] REG_OVR_COUNT  = 4'd5;
  localparam bit [3:0] REG_UPD_COUNT  = 4'd6;

  localparam int unsigned EPOCH_LEN_RESET = 2048;

  typedef bit [EPOCH_BITS-1:0] epoch_t;

  // Field order gives the update word's bit positions, flow in [9:0]
  typedef struct packed {
    bit [15:0] depth;
    bit [23:0] latency;
    bit [5:0]  packets;
    bit [15:0] bytes;
    bit [9:0]  flow;
  } update_t;

  // Field order gives export record bits [191:64]
  typedef struct packed {
    bit [47:0] bytes;
    bit [23:0] packets;
    bit [39:0] latency;
    bit [15:0] depth;
  } bin_t;

  typedef struct {
    bit [9:0] flow;
    bin_t     bin;
  } flow_bin_t;

  typedef struct {
    bit [63:0] key;
    longint    t_start;
    longint    t_done;
  } key_write_t;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // BIN ARITHMETIC
  function automatic bin_t bin_add(bin_t b, update_t u);
    bit [48:0] bytes_sum;
    bit [24:0] packets_sum;
    bit [40:0] latency_sum;
    bytes_sum   = {1'b0, b.bytes} + u.bytes;
    packets_sum = {1'b0, b.packets} + u.packets;
    latency_sum = {1'b0, b.latency} + u.latency;
    b.bytes   = bytes_sum[48]   ? '1 : bytes_sum[47:0];
    b.packets = packets_sum[24] ? '1 : packets_sum[23:0];
    b.latency = latency_sum[40] ? '1 : latency_sum[39:0];
    if (u.depth > b.depth) b.depth = u.depth;
    return b;
  endfunction

  // RECORD FORMATS
  function automatic bit [255:0] flow_record(bit [63:0] key, bin_t b, epoch_t e, bit [9:0] flow);
    return {key, b, e, flow, 2'b00, 1'b0, 24'h0};
  endfunction

  function automatic bit [255:0] end_record(epoch_t e, bit overrun);
    return {64'h0, 128'h0, e, 10'h0, 2'b01, overrun, 24'h0};
  endfunction

  function automatic string bin_text(bin_t b);
    return $sformatf("bytes %0h packets %0h latency %0h depth %0h", b.bytes, b.packets, b.latency, b.depth);
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a seed gives the same stimulus in every simulator.
  class fae_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned n);
      bit [63:0] r;
      if (n == 0) return 0;
      r = next();
      return int'(r % n);
    endfunction

    function int unsigned range(int unsigned lo, int unsigned hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  // EXPECTED EXPORT OF ONE EPOCH
  class fae_epoch_expect;
    epoch_t    epoch;
    longint    t_end;
    flow_bin_t recs [SLICES][$];

    function int remaining();
      int n = 0;
      for (int s = 0; s < SLICES; s++) n += recs[s].size();
      return n;
    endfunction
  endclass

  // ENGINE MODEL
  class fae_model;

    // epoch state
    epoch_t      epoch_now;
    longint      abs_now;          // epochs ended since the core reset, never wraps
    int unsigned ticks;
    int unsigned epoch_len;        // length of the running epoch
    bit [23:0]   epoch_len_reg;    // value last written, applied at the next end
    bit          tick_enable;
    bit [31:0]   upd_count;
    bit          resetting;        // the pin has fallen and the staged reset has not yet acted

    // bins, slot = abs epoch modulo BINS
    bin_t        bin_data [FLOWS][BINS];
    longint      bin_abs  [FLOWS][BINS];
    bit          bin_live [FLOWS][BINS];

    // keys survive both resets and have no defined start value
    key_write_t  key_log [FLOWS][$];

    // export check
    fae_epoch_expect pending[$];
    bit          allow_overrun;
    epoch_t      exported_epoch;
    bit          exported_valid;
    int unsigned ovr_eoe;
    bit [3:0]    lost_mask;
    longint      records_checked;
    longint      ends_checked;
    longint      epochs_ended;
    longint      records_delivered;
    longint      updates_lost;

    function new();
      allow_overrun = 0;
      core_reset();
    endfunction

    function void core_reset();
      epoch_now      = '0;
      abs_now        = 0;
      ticks          = 0;
      epoch_len      = EPOCH_LEN_RESET;
      epoch_len_reg  = EPOCH_LEN_RESET;
      tick_enable    = 1'b1;
      upd_count      = '0;
      foreach (bin_live[f, b]) bin_live[f][b] = 1'b0;
      pending.delete();
      exported_epoch = '0;
      exported_valid = 1'b0;
      ovr_eoe        = 0;
      lost_mask      = '0;
      resetting      = 1'b0;
    endfunction

    // Between the pin and the staged reset the engine runs on, but an update
    // taken then is cleared with everything else.
    function void core_reset_pin();
      resetting = 1'b1;
    endfunction

    // REGISTER COMMANDS
    function void reg_write(bit [3:0] index, bit [31:0] value);
      case (index)
        REG_CTRL:      tick_enable = value[0];
        REG_EPOCH_LEN: epoch_len_reg = value[23:0];
        REG_EPOCH_NOW: epoch_now = value[EPOCH_BITS-1:0];
        default: ;
      endcase
    endfunction

    // Returns the expected value and the mask of bits that are defined now
    function void reg_expect(bit [3:0] index, output bit [31:0] value, output bit [31:0] mask);
      value = '0;
      mask  = '0;
      case (index)
        REG_CTRL:      begin value = {31'b0, tick_enable}; mask = 32'h1; end
        REG_EPOCH_LEN: begin value = {8'b0, epoch_len_reg}; mask = 32'hFF_FFFF; end
        REG_EPOCH_NOW: begin value = {5'b0, epoch_now}; mask = 32'h7FF_FFFF; end
        REG_EXPORTED:  begin value = {exported_valid, 4'b0, exported_epoch}; mask = 32'h87FF_FFFF; end
        REG_UPD_COUNT: begin value = upd_count; mask = '1; end
        default: ;
      endcase
    endfunction

    // UPDATES AND EPOCHS
    function int slot_of(longint abs_epoch);
      return int'(abs_epoch % BINS);
    endfunction

    function bit has_bin(int flow, longint abs_epoch);
      int slot;
      if (abs_epoch < 0 || abs_epoch > abs_now || abs_now - abs_epoch >= BINS) return 0;
      slot = slot_of(abs_epoch);
      return bin_live[flow][slot] && bin_abs[flow][slot] == abs_epoch;
    endfunction

    function bin_t bin_of(int flow, longint abs_epoch);
      if (!has_bin(flow, abs_epoch)) return '0;
      return bin_data[flow][slot_of(abs_epoch)];
    endfunction

    function void update(update_t u);
      int slot = slot_of(abs_now);
      if (resetting) begin
        updates_lost++;
        return;
      end
      if (!has_bin(u.flow, abs_now)) begin
        bin_data[u.flow][slot]     = '0;
        bin_abs[u.flow][slot]  = abs_now;
        bin_live[u.flow][slot] = 1'b1;
      end
      bin_data[u.flow][slot] = bin_add(bin_data[u.flow][slot], u);
      upd_count++;
    endfunction

    // A tick seen at a clock edge, after that edge's updates. Returns 1 when the epoch ends.
    function bit tick(longint t);
      if (!tick_enable || resetting) return 0;
      ticks++;
      if (ticks >= epoch_len) begin
        end_epoch(t);
        return 1;
      end
      return 0;
    endfunction

    function int unsigned ticks_to_end();
      return epoch_len > ticks ? epoch_len - ticks : 1;
    endfunction

    function void end_epoch(longint t);
      fae_epoch_expect e = new();
      flow_bin_t fb;
      e.epoch = epoch_now;
      e.t_end = t;
      for (int s = 0; s < SLICES; s++)
        for (int r = 0; r < RECORDS; r++) begin
          int flow = r * SLICES + s;
          if (has_bin(flow, abs_now)) begin
            fb.flow = flow[9:0];
            fb.bin  = bin_of(flow, abs_now);
            e.recs[s].push_back(fb);
          end
        end
      pending.push_back(e);
      abs_now++;
      epoch_now++;
      epochs_ended++;
      ticks = 0;
      epoch_len = epoch_len_reg == 0 ? 1 : epoch_len_reg;
    endfunction

    // RECORD_READ: RESP0..RESP3 hold the bin, RESP4 the epoch
    function void record_read(int flow, int k, output bit [31:0] resp [5]);
      bin_t b = '0;
      epoch_t e = epoch_now - k[EPOCH_BITS-1:0];
      if (k < BINS) b = bin_of(flow, abs_now - k);
      resp[0] = b[31:0];
      resp[1] = b[63:32];
      resp[2] = b[95:64];
      resp[3] = b[127:96];
      resp[4] = {5'b0, e};
    endfunction

    // KEYS
    function void key_write_begin(int flow, bit [63:0] key, longint t);
      key_write_t w;
      w.key = key;
      w.t_start = t;
      w.t_done = NEVER;
      key_log[flow].push_back(w);
      if (key_log[flow].size() > 16) void'(key_log[flow].pop_front());
    endfunction

    function void key_write_end(int flow, longint t);
      int n = key_log[flow].size();
      if (n > 0 && key_log[flow][n-1].t_done == NEVER) key_log[flow][n-1].t_done = t;
    endfunction

    // Key the table is known to hold, for KEY_READ
    function bit key_known(int flow, output bit [63:0] key);
      int n = key_log[flow].size();
      key = '0;
      if (n == 0 || key_log[flow][n-1].t_done == NEVER) return 0;
      key = key_log[flow][n-1].key;
      return 1;
    endfunction

    // A record of an epoch that ended at t_end and left at t_now may carry the key held
    // at t_end or that of any write executing between the two.
    function bit key_ok(int flow, logic [63:0] key, longint t_end, longint t_now);
      bit known = 0;
      bit [63:0] base = '0;
      for (int i = 0; i < key_log[flow].size(); i++)
        if (key_log[flow][i].t_done <= t_end) begin
          known = 1;
          base  = key_log[flow][i].key;
        end
      if (!known) return 1;
      if (key === base) return 1;
      for (int i = 0; i < key_log[flow].size(); i++)
        if (key_log[flow][i].t_start < t_now && key_log[flow][i].t_done > t_end && key === key_log[flow][i].key)
          return 1;
      return 0;
    endfunction

    // EXPORT CHECK
    // Returns an empty string for a correct record, or the reason it is wrong.
    function string check_export(logic [255:0] r, longint t);
      fae_epoch_expect e;
      logic [9:0] flow;
      int s;
      string msg;

      records_delivered++;
      // the key field may be unknown for a flow whose key was never written
      if ($isunknown(r[191:0])) return $sformatf("record with unknown bits %h", r);
      if (pending.size() == 0) return $sformatf("record %h with no ended epoch waiting", r);
      e = pending[0];
      if (r[63:37] != e.epoch)
        return $sformatf("record of epoch %0d, expected epoch %0d (kind %0d flow %0d)",
                         r[63:37], e.epoch, r[26:25], r[36:27]);

      case (r[26:25])
        2'b01: begin
          bit [3:0] missing = '0;
          if (r[255:64] !== 0 || r[36:27] != 0 || r[23:0] != 0)
            return $sformatf("end record of epoch %0d with nonzero fields %h", e.epoch, r);
          for (int i = 0; i < SLICES; i++) missing[i] = e.recs[i].size() != 0;
          if (r[24]) begin
            ovr_eoe++;
            lost_mask |= missing;
          end
          // A scan may be abandoned with nothing left to read, so the flag alone is no error
          msg = "";
          if (r[24] && !allow_overrun && missing != 0)
            msg = $sformatf("end record of epoch %0d carries the overrun flag, %0d records lost",
                            e.epoch, e.remaining());
          else if (!r[24] && missing != 0) begin
            for (int i = 0; i < SLICES; i++)
              if (e.recs[i].size() != 0 && msg == "")
                msg = $sformatf("end record of epoch %0d before %0d records, first missing flow %0d (%s)",
                                e.epoch, e.remaining(), e.recs[i][0].flow, bin_text(e.recs[i][0].bin));
          end
          void'(pending.pop_front());
          exported_epoch = e.epoch;
          exported_valid = 1'b1;
          ends_checked++;
          return msg;
        end

        2'b00: begin
          flow = r[36:27];
          s = int'(flow[1:0]);
          if (r[24] || r[23:0] != 0) return $sformatf("flow record with nonzero low bits %h", r);
          if (e.recs[s].size() == 0)
            return $sformatf("flow record for flow %0d of epoch %0d not expected (%s)",
                             flow, e.epoch, bin_text(r[191:64]));
          if (e.recs[s][0].flow != flow) begin
            msg = $sformatf("flow record for flow %0d of epoch %0d out of order, expected flow %0d next",
                            flow, e.epoch, e.recs[s][0].flow);
            for (int i = 0; i < e.recs[s].size(); i++)
              if (e.recs[s][i].flow == flow) begin
                e.recs[s].delete(i);
                break;
              end
            return msg;
          end
          msg = "";
          if (r[191:64] != e.recs[s][0].bin)
            msg = $sformatf("flow %0d epoch %0d: got %s, expected %s", flow, e.epoch,
                            bin_text(r[191:64]), bin_text(e.recs[s][0].bin));
          else if (!key_ok(flow, r[255:192], e.t_end, t))
            msg = $sformatf("flow %0d epoch %0d: key %h not expected", flow, e.epoch, r[255:192]);
          void'(e.recs[s].pop_front());
          records_checked++;
          return msg;
        end

        default: return $sformatf("record of kind %0d: %h", r[26:25], r);
      endcase
    endfunction

    function int pending_epochs();
      return pending.size();
    endfunction

  endclass

endpackage

`timescale 1ps/1ps

module fae_engine_tb;
  import fae_model_pkg::*;

  localparam int FAB_HALF_PS = 1250;
  localparam int MAX_ERRORS  = 25;

  // DUT PORTS
  logic          clk_core;
  logic          clk_fab;
  logic          rst_core_n;
  logic          rst_fab_n;
  logic          upd0_valid, upd1_valid;
  wire           upd0_ready, upd1_ready;
  logic [71:0]   upd0_data, upd1_data;
  logic          epoch_tick;
  logic [543:0]  pass_in;
  wire  [543:0]  pass_out;
  wire           exp_valid;
  logic          exp_ready;
  wire  [255:0]  exp_data;
  logic          ahb_hsel;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [11:0]   ahb_haddr;
  logic [31:0]   ahb_hwdata;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hready;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  logic          scan_en;
  logic          scan_mode;
  logic [39:0]   scan_in;
  wire  [39:0]   scan_out;

  fae_engine dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .upd0_valid    (upd0_valid),
    .upd0_ready    (upd0_ready),
    .upd0_data     (upd0_data),
    .upd1_valid    (upd1_valid),
    .upd1_ready    (upd1_ready),
    .upd1_data     (upd1_data),
    .epoch_tick    (epoch_tick),
    .pass_in       (pass_in),
    .pass_out      (pass_out),
    .exp_valid     (exp_valid),
    .exp_ready     (exp_ready),
    .exp_data      (exp_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // AHB BUS
  // The bus gives the slave's own ready only in a data phase to it, and ready high
  // otherwise, as an AHB-Lite multiplexer does.
  bit bus_data_phase;

  assign ahb_hready = bus_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge clk_fab)
    if (ahb_hready) bus_data_phase <= ahb_hsel && ahb_htrans[1];

  // TEST LIST
  // A run takes one test, or several separated by commas, one after the other.
  typedef enum int {T_WORKLOAD, T_EPOCH_CLOSE, T_OVERRUN, T_VALUES, T_REGISTERS, T_RECORD_READ, T_CORE_RESET,
                    T_EPOCH_WRAP, T_FAB_RESET, T_SWEEP_CORE, T_SWEEP_FAB, T_MIN_RESETS, T_CORE_RESET_PHASE,
                    T_BACK_PRESSURE, T_FAB_RESET_PHASE, T_FAB_RESET_KEY, T_RECORD_READ_STALL, T_EPOCH_NOW_RACE,
                    T_WRITE_RESPONSE, T_NONE} test_t;
  string test_names [T_NONE] = '{"workload", "epoch_close", "overrun", "values", "registers", "record_read",
                                 "core_reset", "epoch_wrap", "fab_reset", "sweep_core", "sweep_fab", "min_resets",
                                 "core_reset_phase", "back_pressure", "fab_reset_phase", "fab_reset_key",
                                 "record_read_stall", "epoch_now_race", "write_response"};
  test_t current_test = T_NONE;

  typedef string string_queue_t[$];

  // RUN STATE
  string    test_name;
  string    run_tests;
  int       seed;
  real      period_ns;
  int       core_half_ps;
  fae_model m;
  fae_rng   rng;
  fae_rng   bus_rng;
  int       errors;
  bit       finished;
  bit       test_finished;
  bit       verbose;
  longint   cycle;
  longint   fab_cycle;

  // core domain status seen by the bench
  bit       core_reset_seen;
  bit       core_armed;
  bit       core_up;
  bit       core_late_reported;
  longint   core_release_cycle;
  int       fab_phase_ps;
  int       core_resets;
  int       worst_ready_latency;
  bit       core_closing;        // the pin has fallen and the staged reset has not yet closed the ports
  int       fall_edges;          // clk_core edges since the pin last fell

  // fab domain status
  bit       fab_armed;
  longint   fab_release_cycle;

  // stimulus controls
  typedef enum int {TR_IDLE, TR_SPREAD, TR_SET, TR_SLICE, TR_BLOCK} traffic_t;
  typedef enum int {TK_NONE, TK_EVERY, TK_PCT, TK_FULL} tick_mode_t;
  traffic_t   traffic;
  int         valid_pct;
  int         spread_next;
  int         spread_flows;
  int         block_length;      // lane cycles in a row to one slice
  int         block_count;
  int         flow_set[$];
  int         target_slice;
  bit         same_flow;
  bit         big_values;
  tick_mode_t tick_mode;
  int         tick_pct;
  int         tick_req;
  bit         tick_hold;
  int         full_ticks_left;
  int         full_ticks_done;
  int         exp_ready_pct;
  bit [31:0]  ready_pattern;     // exp_ready from bit 0 up, repeated, when ready_pattern_len > 0
  int         ready_pattern_len;
  int         ready_pattern_pos;

  // monitor results
  bit         fire0, fire1;
  bit [2:0]   ready_hist;
  longint     handshakes;
  longint     exports_seen;
  int         trace_flow;
  longint     end_cycle[$];
  longint     end_handshakes[$];
  bit         keys_done;
  update_t    trace_q[$];
  bit         exp_stalled;       // a record was offered and not taken at the last edge
  logic [255:0] exp_stalled_data;
  longint     exp_ready_idle;    // edges with exp_ready high and no record offered
  bit         last_exp_valid;
  bit         last_lane_ready;
  // ports at edges 0 to 15 after the pin fell, edge 0 being the last one before it
  bit [15:0]  fall_exp_valid;
  bit [15:0]  fall_lane_ready;

  // parser bus history, index 0 is the value sampled at the latest edge
  logic [543:0] pass_hist [0:4];
  int           pass_latency;
  longint       pass_checked;
  int           pass_errors;

  // AHB master
  bit          ahb_lock;
  bit          xfer_req;
  bit          xfer_write;
  bit [11:0]   xfer_addr;
  bit [31:0]   xfer_wdata;
  bit [2:0]    xfer_size;
  bit          xfer_at_release;
  logic [31:0] xfer_rdata;
  typedef enum int {SV_XFER, SV_START, SV_WAIT, SV_RUN} service_t;
  service_t    sv_kind;
  bit [3:0]    sv_op;
  bit [31:0]   sv_arg, sv_d0, sv_d1;
  bit          sv_set_data;
  int          sv_resp_n;
  logic [31:0] sv_resp [5];
  longint      sv_t_start, sv_t_done;
  logic [31:0] last_status;
  int          wait_states;

  // REPORTING
  // Failures are reported by a macro rather than a function, because the
  // simulator's builds cannot compile a function called from this many places.
  // The core monitor stops the run at the error limit.
  `define FAIL(text) begin errors++; $display("ERROR [%s] cycle %0d (%0t ps): %s", test_name, cycle, $time, text); end

  function automatic void note(string msg);
    $display("[%s] cycle %0d: %s", test_name, cycle, msg);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    note($sformatf("updates %0d, records checked %0d, end records %0d, core resets %0d, wait states %0d",
                   handshakes, m.records_checked, m.ends_checked, core_resets, wait_states));
    if (pass_latency == 2 && pass_errors == 0 && pass_checked > 0)
      $display("FIGURE pass_cycles 2");
    else
      `FAIL($sformatf("parser bus latency measured %0d, %0d mismatches in %0d cycles",
                     pass_latency, pass_errors, pass_checked))
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic string_queue_t split_list(string text);
    string_queue_t parts;
    int start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        parts.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    return parts;
  endfunction

  function automatic test_t test_of(string name);
    for (int i = 0; i < T_NONE; i++)
      if (test_names[i] == name) return test_t'(i);
    return T_NONE;
  endfunction

  // Stimulus settings that every test starts from
  function automatic void bench_defaults();
    traffic           = TR_IDLE;
    valid_pct         = 100;
    spread_flows      = FLOWS;
    spread_next       = 0;
    same_flow         = 0;
    big_values        = 0;
    tick_mode         = TK_NONE;
    tick_req          = 0;
    tick_hold         = 0;
    exp_ready_pct     = 100;
    ready_pattern_len = 0;
    trace_flow        = -1;
  endfunction

  // CLOCKS
  task automatic run_core_clock();
    clk_core = 1'b0;
    forever #(core_half_ps) clk_core = ~clk_core;
  endtask

  task automatic run_fab_clock(int phase_ps);
    clk_fab = 1'b0;
    #(phase_ps);
    forever #(FAB_HALF_PS) clk_fab = ~clk_fab;
  endtask

  // UPDATE STIMULUS
  function automatic update_t make_update(int flow);
    update_t u;
    bit [63:0] r = rng.next();
    u.flow = flow[9:0];
    if (big_values) begin
      u.bytes   = '1;
      u.packets = '1;
      u.latency = '1;
      u.depth   = r[15:0];
    end else begin
      u.bytes   = r[15:0];
      u.packets = r[21:16];
      u.latency = r[45:22];
      u.depth   = r[63:48];
    end
    return u;
  endfunction

  function automatic int pick_flow();
    case (traffic)
      TR_SET:   return flow_set[rng.below(flow_set.size())];
      TR_SLICE: return rng.below(RECORDS) * SLICES + target_slice;
      TR_BLOCK: return rng.below(RECORDS) * SLICES + (block_count / block_length) % SLICES;
      default:  return rng.below(FLOWS);
    endcase
  endfunction

  function automatic void new_lane_words();
    int  f0, f1;
    bit  v;
    v = traffic != TR_IDLE && rng.chance(valid_pct);
    if (traffic == TR_SPREAD) begin
      f0 = spread_next;
      f1 = (spread_next + 1) % spread_flows;
    end else begin
      f0 = pick_flow();
      f1 = same_flow ? f0 : pick_flow();
    end
    upd0_valid = v;
    upd1_valid = v;
    upd0_data  = make_update(f0);
    upd1_data  = make_update(f1);
    if (v && traffic == TR_SPREAD) spread_next = (spread_next + 2) % spread_flows;
    if (v && traffic == TR_BLOCK) block_count++;
  endfunction

  function automatic bit pick_tick();
    if (tick_hold) return 0;
    if (rst_core_n === 1'b1 && !core_up) return 0;
    if (tick_req > 0) begin
      tick_req--;
      return 1;
    end
    case (tick_mode)
      TK_EVERY: return 1;
      TK_PCT:   return rng.chance(tick_pct);
      // End the epoch in a cycle where both lanes load one slice whose queue has just had room again
      TK_FULL:  if (full_ticks_left > 0 && upd0_ready === 1'b1 && ready_hist[1:0] != 2'b11 &&
                    upd0_valid && upd1_valid && upd0_data[1:0] == upd1_data[1:0]) begin
                  full_ticks_left--;
                  full_ticks_done++;
                  return 1;
                end
      default: ;
    endcase
    return 0;
  endfunction

  // Inputs change at the falling edge, half a cycle from every sampling edge
  always @(negedge clk_core) begin
    for (int i = 0; i < 17; i++) pass_in[i*32 +: 32] = bus_rng.next();
    if (!(upd0_valid && !fire0) && !(upd1_valid && !fire1)) new_lane_words();
    epoch_tick = pick_tick();
    if (ready_pattern_len > 0) begin
      exp_ready = ready_pattern[ready_pattern_pos];
      ready_pattern_pos = (ready_pattern_pos + 1) % ready_pattern_len;
    end else
      exp_ready = rng.chance(exp_ready_pct);
  end

  // CORE DOMAIN MONITOR
  always @(posedge clk_core) begin
    logic [255:0] rec;
    string msg;
    bit open;
    cycle++;

    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end

    // parser bus
    for (int i = 4; i > 0; i--) pass_hist[i] = pass_hist[i-1];
    pass_hist[0] = pass_in;
    if (cycle == 6) begin
      pass_latency = -1;
      for (int d = 4; d >= 0; d--) if (pass_out === pass_hist[d]) pass_latency = d;
    end
    if (cycle >= 6) begin
      pass_checked++;
      if (pass_out !== pass_hist[2]) begin
        pass_errors++;
        if (pass_errors <= 3) `FAIL("pass_out is not pass_in of two cycles earlier")
      end
    end

    // The ports stay open for a few edges after the pin falls, and the staged
    // reset then clears the engine.
    fire0 = 1'b0;
    fire1 = 1'b0;
    if (fall_edges < 1000) fall_edges++;
    if (fall_edges < 16) begin
      fall_exp_valid[fall_edges] = exp_valid === 1'b1;
      fall_lane_ready[fall_edges] = upd0_ready === 1'b1;
    end
    open = rst_core_n === 1'b1;
    if (core_closing) begin
      if (fall_edges <= RESET_OPEN_EDGES) open = 1'b1;
      else begin
        m.core_reset();
        core_closing = 1'b0;
      end
    end

    if (!open) begin
      exp_stalled = 1'b0;
      if (core_armed || core_reset_seen) begin
        if (upd0_ready !== 1'b0 || upd1_ready !== 1'b0)
          `FAIL($sformatf("lane ready %b%b at edge %0d after rst_core_n fell", upd0_ready, upd1_ready, fall_edges))
        if (exp_valid !== 1'b0)
          `FAIL($sformatf("exp_valid %b at edge %0d after rst_core_n fell", exp_valid, fall_edges))
      end
    end else if (core_armed) begin
      if (upd0_ready !== upd1_ready || $isunknown(upd0_ready))
        `FAIL($sformatf("lane ready differ or unknown: %b %b", upd0_ready, upd1_ready))
      fire0 = upd0_valid && upd0_ready === 1'b1;
      fire1 = upd1_valid && upd1_ready === 1'b1;

      if (!core_up && !core_closing) begin
        if (upd0_ready === 1'b1) begin
          core_up = 1'b1;
          if (cycle - core_release_cycle > worst_ready_latency) worst_ready_latency = cycle - core_release_cycle;
          if (cycle - core_release_cycle > 301)
            `FAIL($sformatf("lane ready rose %0d cycles after the core reset release", cycle - core_release_cycle))
        end else if (!core_late_reported && cycle - core_release_cycle > 301) begin
          core_late_reported = 1'b1;
          `FAIL("lane ready still low 300 cycles after the core reset release")
        end
      end

      if (fire0) begin
        m.update(update_t'(upd0_data));
        handshakes++;
        if (upd0_data[9:0] == trace_flow) trace_q.push_back(update_t'(upd0_data));
      end
      if (fire1) begin
        m.update(update_t'(upd1_data));
        handshakes++;
        if (upd1_data[9:0] == trace_flow) trace_q.push_back(update_t'(upd1_data));
      end
      if (epoch_tick === 1'b1 && core_up && m.tick(cycle)) begin
        if (verbose) note($sformatf("epoch %0d ends", m.epoch_now - 1'b1));
        end_cycle.push_back(cycle);
        end_handshakes.push_back(handshakes);
      end

      // a record not taken stays on the port unchanged
      if (exp_stalled && (exp_valid !== 1'b1 || exp_data !== exp_stalled_data))
        `FAIL($sformatf("record %h withdrawn or changed before it was taken (exp_valid %b)", exp_stalled_data, exp_valid))
      exp_stalled = exp_valid === 1'b1 && !exp_ready;
      exp_stalled_data = exp_data;
      if (exp_ready && exp_valid !== 1'b1) exp_ready_idle++;

      if (exp_valid === 1'b1 && exp_ready) begin
        rec = exp_data;
        exports_seen++;
        msg = m.check_export(rec, cycle);
        if (verbose && rec[26:25] == 2'b01)
          note($sformatf("end record of epoch %0d, overrun %b", rec[63:37], rec[24]));
        if (msg != "") `FAIL(msg)
      end else if ($isunknown(exp_valid)) `FAIL("exp_valid unknown")
    end
    ready_hist = {ready_hist[1:0], upd0_ready === 1'b1};
    last_exp_valid = exp_valid === 1'b1;
    last_lane_ready = upd0_ready === 1'b1;
  end

  // FAB DOMAIN MONITOR
  always @(posedge clk_fab) begin
    fab_cycle++;
    if (fab_armed) begin
      if (ahb_hresp !== 1'b0) `FAIL("ahb_hresp not OKAY")
      // the slave's phase flag is unknown until the first edge of clk_fab
      if (fab_cycle > 1 && !bus_data_phase && ahb_hreadyout !== 1'b1)
        `FAIL("ahb_hreadyout not high outside a data phase")
    end
  end

  // RESETS
  task automatic core_reset_pulse(int edges);
    @(posedge clk_core);
    #(rng.range(core_half_ps / 5, core_half_ps * 9 / 5));
    core_reset_assert();
    repeat (edges) @(posedge clk_core);
    #(rng.range(core_half_ps / 5, core_half_ps * 9 / 5));
    core_reset_release();
  endtask

  function automatic void core_reset_assert();
    rst_core_n      = 1'b0;
    core_reset_seen = 1'b1;
    core_up         = 1'b0;
    core_closing    = 1'b1;
    fall_edges      = 0;
    fall_exp_valid  = '0;
    fall_lane_ready = '0;
    fall_exp_valid[0]  = last_exp_valid;
    fall_lane_ready[0] = last_lane_ready;
    core_resets++;
    m.core_reset_pin();
  endfunction

  function automatic void core_reset_release();
    rst_core_n         = 1'b1;
    core_release_cycle = cycle;
    core_late_reported = 1'b0;
    core_armed         = 1'b1;
  endfunction

  task automatic fab_reset_pulse(int edges);
    @(posedge clk_fab);
    #(rng.range(100, 2400));
    rst_fab_n = 1'b0;
    fab_armed = 1'b1;
    repeat (edges) @(posedge clk_fab);
    #(rng.range(100, 2400));
    rst_fab_n = 1'b1;
    fab_release_cycle = fab_cycle;
  endtask

  // A reset pin moved on a clock edge would race the sampling of that edge
  task automatic avoid_edges();
    int core_phase, fab_phase;
    do begin
      core_phase = int'(($time - core_half_ps) % (2 * core_half_ps));
      fab_phase  = int'(($time - fab_phase_ps - FAB_HALF_PS) % (2 * FAB_HALF_PS));
      if (core_phase < 60 || core_phase > 2 * core_half_ps - 60 || fab_phase < 60 || fab_phase > 2 * FAB_HALF_PS - 60)
        #(60);
      else break;
    end while (1);
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_core_up();
    int n = 0;
    while (!core_up && n < 2000) begin
      @(posedge clk_core);
      n++;
    end
    if (!core_up) `FAIL("lanes never came up after the core reset")
  endtask

  // AHB MASTER
  task automatic ahb_acquire();
    while (ahb_lock) @(posedge clk_fab);
    ahb_lock = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_lock = 1'b0;
  endtask

  // The master process below runs every bus sequence, so that the tasks calling it stay small
  task automatic ahb_service(service_t kind);
    sv_kind = kind;
    xfer_req = 1'b1;
    wait (!xfer_req);
  endtask

  task automatic ahb_xfer(bit write, bit [11:0] addr, bit [31:0] wdata, output logic [31:0] rdata,
                          input bit [2:0] size = 3'b010, input bit at_release = 1'b0);
    xfer_write      = write;
    xfer_addr       = addr;
    xfer_wdata      = wdata;
    xfer_size       = size;
    xfer_at_release = at_release;
    ahb_service(SV_XFER);
    rdata = xfer_rdata;
  endtask

  // One transfer, address phase then data phase. Wait states are counted, and refused
  // outside the cycles that follow an AHB reset.
  task automatic bus_xfer(bit write, bit [11:0] addr, bit [31:0] wdata, output logic [31:0] rdata,
                          input bit [2:0] size, input bit at_release);
    int edges;
    @(negedge clk_fab);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = addr;
    ahb_hsize  = size;
    if (at_release) begin
      #(rng.range(50, FAB_HALF_PS - 150));
      rst_fab_n = 1'b1;
      fab_release_cycle = fab_cycle;
    end
    edges = 0;
    do begin
      @(posedge clk_fab);
      edges++;
    end while (ahb_hready !== 1'b1 && edges < 200);
    @(negedge clk_fab);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    do begin
      @(posedge clk_fab);
      edges++;
    end while (ahb_hready !== 1'b1 && edges < 400);
    rdata = ahb_hrdata;
    if (edges >= 200) `FAIL($sformatf("AHB transfer to %h stuck", addr))
    else if (edges > 2) begin
      wait_states += edges - 2;
      if (rst_fab_n === 1'b1 && fab_cycle - fab_release_cycle > edges + 3)
        `FAIL($sformatf("AHB transfer to %h took %0d wait states outside reset", addr, edges - 2))
    end
  endtask

  initial begin
    logic [31:0] rd;
    int n;
    xfer_req = 1'b0;
    forever begin
      wait (xfer_req);
      if (sv_kind == SV_XFER)
        bus_xfer(xfer_write, xfer_addr, xfer_wdata, xfer_rdata, xfer_size, xfer_at_release);
      if (sv_kind == SV_START || sv_kind == SV_RUN) begin
        bus_xfer(1'b1, ADDR_ARG, sv_arg, rd, 3'b010, 1'b0);
        if (sv_set_data) begin
          bus_xfer(1'b1, ADDR_DATA0, sv_d0, rd, 3'b010, 1'b0);
          bus_xfer(1'b1, ADDR_DATA1, sv_d1, rd, 3'b010, 1'b0);
        end
        sv_t_start = cycle;
        bus_xfer(1'b1, ADDR_CMD, {28'h0, sv_op}, rd, 3'b010, 1'b0);
      end
      if (sv_kind == SV_WAIT || sv_kind == SV_RUN) begin
        n = 0;
        do begin
          bus_xfer(1'b0, ADDR_STATUS, 32'h0, rd, 3'b010, 1'b0);
          n++;
        end while (rd[0] !== 1'b0 && n < 3000);
        sv_t_done = cycle;
        last_status = rd;
        if (n >= 3000) `FAIL("command still busy after polling limit")
        else if ($isunknown(rd[2:0])) `FAIL($sformatf("STATUS unknown %b", rd[2:0]))
        else if (sv_kind == SV_RUN && rd[2:1] !== 2'b00)
          `FAIL($sformatf("STATUS %b after opcode %0d", rd[2:0], sv_op))
      end
      if (sv_kind == SV_RUN)
        for (int i = 0; i < 5; i++)
          if (i < sv_resp_n) bus_xfer(1'b0, ADDR_RESP0 + 12'(4 * i), 32'h0, sv_resp[i], 3'b010, 1'b0);
          else sv_resp[i] = 'x;
      xfer_req = 1'b0;
    end
  end

  task automatic ahb_write(bit [11:0] addr, bit [31:0] data, input bit [2:0] size = 3'b010);
    logic [31:0] unused;
    ahb_xfer(1'b1, addr, data, unused, size);
  endtask

  task automatic ahb_read(bit [11:0] addr, output logic [31:0] data);
    ahb_xfer(1'b0, addr, 32'h0, data);
  endtask

  task automatic ahb_expect(bit [11:0] addr, logic [31:0] value, string what);
    logic [31:0] got;
    ahb_read(addr, got);
    if (got !== value) `FAIL($sformatf("%s: register %h read %h, expected %h", what, addr, got, value))
  endtask

  // COMMANDS
  task automatic cmd_start(bit [3:0] op, bit [31:0] arg, bit [31:0] d0, bit [31:0] d1, bit set_data,
                           output longint t_start);
    sv_op = op;
    sv_arg = arg;
    sv_d0 = d0;
    sv_d1 = d1;
    sv_set_data = set_data;
    ahb_service(SV_START);
    t_start = sv_t_start;
  endtask

  task automatic cmd_wait(output longint t_done);
    ahb_service(SV_WAIT);
    t_done = sv_t_done;
  endtask

  // Whole command with its response registers; the response is left in sv_resp
  task automatic cmd_run(bit [3:0] op, bit [31:0] arg, bit [31:0] d0, bit [31:0] d1, bit set_data,
                         output longint t_start, output longint t_done, input int resp_n = 0);
    sv_op = op;
    sv_arg = arg;
    sv_d0 = d0;
    sv_d1 = d1;
    sv_set_data = set_data;
    sv_resp_n = resp_n;
    ahb_service(SV_RUN);
    t_start = sv_t_start;
    t_done = sv_t_done;
  endtask

  task automatic read_resp(int n, output logic [31:0] resp [5]);
    for (int i = 0; i < 5; i++) resp[i] = 'x;
    for (int i = 0; i < n; i++) ahb_read(ADDR_RESP0 + 12'(4 * i), resp[i]);
  endtask

  // Ticks are held while a core register changes, so that its effect falls between ticks
  task automatic reg_write(bit [3:0] index, bit [31:0] value);
    longint t0, t1;
    bit hold = tick_hold;
    tick_hold = 1'b1;
    wait_core(2);
    ahb_acquire();
    cmd_run(OP_REG_WRITE, {28'h0, index}, value, 32'h0, 1'b1, t0, t1);
    ahb_release();
    m.reg_write(index, value);
    tick_hold = hold;
  endtask

  task automatic reg_read(bit [3:0] index, output logic [31:0] value);
    longint t0, t1;
    logic [31:0] resp [5];
    ahb_acquire();
    cmd_run(OP_REG_READ, {28'h0, index}, 32'h0, 32'h0, 1'b0, t0, t1, 1);
    value = sv_resp[0];
    ahb_release();
  endtask

  // Compares with the model, holding ticks so that the epoch state is settled
  task automatic reg_check(bit [3:0] index, string what);
    logic [31:0] got;
    bit [31:0] value, mask;
    bit hold = tick_hold;
    tick_hold = 1'b1;
    wait_core(2);
    reg_read(index, got);
    m.reg_expect(index, value, mask);
    tick_hold = hold;
    if (index == REG_EPOCH_LEN && value == 0 && (got & mask) === 32'h1) return;
    if ((got & mask) !== (value & mask))
      `FAIL($sformatf("%s: core register %0d read %h, expected %h (mask %h)", what, index, got, value, mask))
  endtask

  task automatic key_write(int flow, bit [63:0] key);
    longint t0, t1;
    ahb_acquire();
    m.key_write_begin(flow, key, cycle);
    cmd_run(OP_KEY_WRITE, flow, key[31:0], key[63:32], 1'b1, t0, t1);
    ahb_release();
    m.key_write_end(flow, t1);
  endtask

  task automatic key_read(int flow, output logic [63:0] key);
    longint t0, t1;
    logic [31:0] resp [5];
    ahb_acquire();
    cmd_run(OP_KEY_READ, flow, 32'h0, 32'h0, 1'b0, t0, t1, 2);
    key = {sv_resp[1], sv_resp[0]};
    ahb_release();
  endtask

  task automatic key_check(int flow, string what);
    logic [63:0] got;
    bit [63:0] want;
    key_read(flow, got);
    if (m.key_known(flow, want) && got !== want)
      `FAIL($sformatf("%s: KEY_READ of flow %0d gave %h, expected %h", what, flow, got, want))
  endtask

  task automatic record_read(int flow, int k, output logic [31:0] resp [5], output longint t0, output longint t1);
    ahb_acquire();
    cmd_run(OP_RECORD_READ, {19'h0, k[2:0], flow[9:0]}, 32'h0, 32'h0, 1'b0, t0, t1, 5);
    resp = sv_resp;
    ahb_release();
  endtask

  // Exact check, for a flow with no update in flight
  task automatic record_check(int flow, int k, string what);
    logic [31:0] got [5];
    bit [31:0] want [5];
    longint t0, t1;
    record_read(flow, k, got, t0, t1);
    m.record_read(flow, k, want);
    if (k >= BINS && got[4] === 32'h0) want[4] = 0;
    for (int i = 0; i < 5; i++)
      if (got[i] !== want[i]) begin
        `FAIL($sformatf("%s: RECORD_READ flow %0d k %0d RESP%0d %h, expected %h", what, flow, k, i, got[i], want[i]))
        break;
      end
  endtask

  // TEST HELPERS
  task automatic set_traffic(traffic_t kind, int pct = 100);
    traffic   = kind;
    valid_pct = pct;
  endtask

  // Stops the lanes and waits for the last accepted updates to reach their slices
  task automatic quiet(int settle = 60);
    traffic = TR_IDLE;
    wait_core(settle);
  endtask

  // With spaced set, each epoch has left the port before the next one ends, so no scan can overrun
  task automatic end_epochs(int n, bit spaced = 1'b1);
    for (int i = 0; i < n; i++) begin
      longint target = m.epochs_ended + 1;
      int guard = 0;
      while (m.epochs_ended < target && guard < 100000) begin
        if (tick_req == 0) tick_req = m.ticks_to_end();
        @(posedge clk_core);
        guard++;
      end
      tick_req = 0;
      if (guard >= 100000) `FAIL("epoch did not end in the model")
      if (spaced) drain();
    end
  endtask

  task automatic run_until_epoch_count(longint ended);
    while (m.epochs_ended < ended) @(posedge clk_core);
  endtask

  task automatic drain(int limit = 200000);
    int n = 0;
    int old = exp_ready_pct;
    if (exp_ready_pct == 0) exp_ready_pct = 100;
    while (m.pending_epochs() != 0 && n < limit) begin
      @(posedge clk_core);
      n++;
    end
    exp_ready_pct = old;
    if (m.pending_epochs() != 0)
      `FAIL($sformatf("export not drained: %0d ended epochs still expected, oldest %0d with %0d records",
                     m.pending_epochs(), m.pending[0].epoch, m.pending[0].remaining()))
  endtask

  task automatic write_keys(int first, int count, int step);
    for (int i = 0; i < count; i++) begin
      int f = (first + i * step) % FLOWS;
      key_write(f, {rng.next()});
    end
  endtask

  // Every core register against the model, with the overrun pair against what the exports showed
  task automatic core_regs_check(string what);
    logic [31:0] st, cnt;
    reg_check(REG_CTRL, what);
    reg_check(REG_EPOCH_LEN, what);
    reg_check(REG_EPOCH_NOW, what);
    reg_check(REG_EXPORTED, what);
    reg_check(REG_UPD_COUNT, what);
    reg_read(REG_OVR_STATUS, st);
    reg_read(REG_OVR_COUNT, cnt);
    if ((st[3:0] & m.lost_mask) !== m.lost_mask)
      `FAIL($sformatf("%s: OVR_STATUS %b misses slices %b that lost records", what, st[3:0], m.lost_mask))
    if ((st[3:0] != 0) !== (m.ovr_eoe != 0))
      `FAIL($sformatf("%s: OVR_STATUS %b with %0d overrun end records", what, st[3:0], m.ovr_eoe))
    if (cnt[15:0] < m.ovr_eoe || cnt[15:0] > SLICES * m.ovr_eoe)
      `FAIL($sformatf("%s: OVR_COUNT %0d with %0d overrun end records", what, cnt[15:0], m.ovr_eoe))
  endtask

  task automatic fab_regs_check(string what);
    ahb_expect(ADDR_ID, ID_VALUE, what);
    ahb_expect(ADDR_STATUS, 32'h0, what);
    ahb_expect(ADDR_ARG, 32'h0, what);
    ahb_expect(ADDR_DATA0, 32'h0, what);
    ahb_expect(ADDR_DATA1, 32'h0, what);
  endtask

  task automatic bring_up(bit both = 1'b1);
    tick_hold = 1'b1;
    if (both) fork
      core_reset_pulse(16);
      fab_reset_pulse(6);
    join
    wait_core_up();
    m.allow_overrun = 0;
    tick_hold = 1'b0;
  endtask

  // Traffic over all flows with a checked drain, after any reset
  task automatic smoke(string what, bit regs_fresh);
    bit [63:0] key = rng.next();
    int f = rng.below(FLOWS);
    if (regs_fresh) begin
      core_regs_check({what, " reset values"});
    end
    key_write(f, key);
    key_check(f, what);
    set_traffic(TR_SPREAD, 70);
    wait_core(400);
    quiet();
    end_epochs(1);
    drain();
    core_regs_check(what);
  endtask

  // TESTS

  // Full rate over all flows, 2048-cycle epochs, throughput over several epoch ends
  task automatic test_workload();
    longint cycles, updates;
    int first;
    real rate;
    bring_up();
    spread_flows = FLOWS;
    spread_next  = 0;
    set_traffic(TR_SPREAD, 100);
    tick_mode = TK_EVERY;
    end_cycle.delete();
    end_handshakes.delete();
    keys_done = 0;
    fork
      begin
        write_keys(rng.below(FLOWS), 160, 7);
        keys_done = 1;
      end
    join_none
    run_until_epoch_count(8);
    first = end_cycle.size() - 6;
    cycles  = end_cycle[first + 5] - end_cycle[first];
    updates = end_handshakes[first + 5] - end_handshakes[first];
    rate = real'(updates) / real'(cycles);
    $display("FIGURE updates_per_cycle %.3f", rate);
    note($sformatf("window of %0d cycles over 5 epoch ends, %0d updates, %0d short of two a cycle",
                   cycles, updates, 2 * cycles - updates));
    if (rate < 1.9995) `FAIL($sformatf("throughput %.4f updates per cycle, expected 2.000", rate))

    // both lanes to one slice for one to three cycles, the slices in turn
    // Each slice still gets a quarter of the updates, so the rate must hold.
    for (int length = 1; length <= 3; length++) begin
      longint start_cycle, start_count;
      block_length = length;
      block_count = 0;
      set_traffic(TR_BLOCK, 100);
      wait_core(300);
      start_cycle = cycle;
      start_count = handshakes;
      wait_core(2000);
      rate = real'(handshakes - start_count) / real'(cycle - start_cycle);
      note($sformatf("runs of %0d cycles to one slice: %.4f updates per cycle", length, rate));
      if (rate < 1.9995)
        `FAIL($sformatf("throughput %.4f updates per cycle with runs of %0d cycles to one slice, expected 2.000",
                        rate, length))
    end
    traffic = TR_IDLE;
    wait (keys_done);
    run_until_epoch_count(9);
    tick_mode = TK_NONE;
    drain();
    if (m.ovr_eoe != 0) `FAIL("overrun at 2048-cycle epochs")
    core_regs_check("workload end");
  endtask

  // Epoch ends against a full slice queue, then very short epochs
  task automatic test_epoch_close();
    bring_up();
    write_keys(0, 32, 33);
    reg_write(REG_EPOCH_LEN, 1);
    end_epochs(1);

    // one end per burst, on a cycle where both lanes load a slice with room for two
    for (int burst = 0; burst < 16; burst++) begin
      target_slice = rng.below(SLICES);
      same_flow = rng.chance(30);
      set_traffic(TR_SLICE, 100);
      wait_core(rng.range(8, 30));
      tick_mode = TK_FULL;
      full_ticks_left = rng.range(1, 3);
      wait_core(rng.range(20, 40));
      tick_mode = TK_NONE;
      quiet(10);
      drain();
      wait_core(100);
    end
    same_flow = 0;
    drain();
    note($sformatf("%0d epoch ends placed on a two-short slice queue", full_ticks_done));
    if (full_ticks_done < 8) `FAIL("too few epoch ends against a full slice queue")

    // up to three ends while the newest entry is still queued
    for (int burst = 0; burst < 16; burst++) begin
      target_slice = rng.below(SLICES);
      set_traffic(TR_SLICE, 100);
      wait_core(rng.range(10, 40));
      tick_req = rng.range(2, 3);
      wait_core(rng.range(1, 6));
      quiet(10);
      drain();
      wait_core(100);
    end

    // one transfer with an end at each cycle of a slice queue's drain
    // Between two credits the queue holds its last entry without a pop, and
    // the end must then follow the new entry only.
    target_slice = 3;
    for (int gap = 0; gap < 20; gap++) begin
      set_traffic(TR_SLICE, 100);
      wait_core(12);
      traffic = TR_IDLE;
      wait_core(gap);
      traffic = TR_SLICE;
      tick_req = m.ticks_to_end();
      wait_core(1);
      quiet(10);
      drain();
    end

    // many ends while backed up: records may be lost, end records never
    m.allow_overrun = 1;
    for (int burst = 0; burst < 12; burst++) begin
      set_traffic(rng.chance(50) ? TR_SLICE : TR_SPREAD, 100);
      target_slice = rng.below(SLICES);
      tick_mode = TK_PCT;
      tick_pct = rng.range(30, 100);
      wait_core(rng.range(30, 120));
      tick_mode = TK_NONE;
      quiet(10);
      wait_core(300);
    end

    // epochs of four ticks with a tick every cycle
    reg_write(REG_EPOCH_LEN, 4);
    end_epochs(1, 1'b0);
    spread_flows = FLOWS;
    set_traffic(TR_SPREAD, 100);
    tick_mode = TK_EVERY;
    wait_core(1500);
    set_traffic(TR_SLICE, 100);
    wait_core(500);
    traffic = TR_IDLE;
    tick_mode = TK_NONE;
    end_epochs(1);
    drain();
    core_regs_check("short epochs end");
  endtask

  // Overrun from a stalled export port, and from short epochs at full load
  task automatic test_overrun();
    logic [31:0] st, cnt, st2, cnt2;
    bring_up();
    write_keys(5, 24, 41);
    m.allow_overrun = 1;

    reg_write(REG_EPOCH_LEN, 64);
    end_epochs(1);
    spread_flows = FLOWS;
    set_traffic(TR_SPREAD, 100);
    tick_mode = TK_EVERY;
    exp_ready_pct = 0;
    wait_core(1500);
    exp_ready_pct = 100;
    wait_core(600);
    traffic = TR_IDLE;
    wait_core(200);
    tick_mode = TK_NONE;
    end_epochs(1);
    drain();
    note($sformatf("stalled port: %0d overrun end records, slices that lost records %b", m.ovr_eoe, m.lost_mask));
    if (m.ovr_eoe == 0) `FAIL("no overrun flagged with the export port stalled over many epochs")
    core_regs_check("after stalled port");

    // RW1C: a zero write changes nothing, a one clears
    reg_read(REG_OVR_STATUS, st);
    reg_read(REG_OVR_COUNT, cnt);
    reg_write(REG_OVR_STATUS, 0);
    reg_read(REG_OVR_STATUS, st2);
    if (st2[3:0] !== st[3:0]) `FAIL($sformatf("OVR_STATUS changed by a zero write: %b to %b", st[3:0], st2[3:0]))
    reg_write(REG_OVR_STATUS, {28'h0, st[3:0]});
    reg_read(REG_OVR_STATUS, st2);
    if (st2[3:0] !== 4'b0) `FAIL($sformatf("OVR_STATUS %b after writing ones", st2[3:0]))
    reg_write(REG_OVR_COUNT, 0);
    reg_read(REG_OVR_COUNT, cnt2);
    if (cnt2 !== cnt) `FAIL($sformatf("OVR_COUNT changed by a write: %0d to %0d", cnt, cnt2))
    m.lost_mask = 0;
    m.ovr_eoe = 0;

    // epochs of 512 cycles with every flow active
    reg_write(REG_EPOCH_LEN, 512);
    end_epochs(1);
    set_traffic(TR_SPREAD, 100);
    tick_mode = TK_EVERY;
    wait_core(512 * 8);
    traffic = TR_IDLE;
    tick_mode = TK_NONE;
    end_epochs(1);
    drain();
    note($sformatf("512-cycle epochs: %0d overrun end records, slices %b", m.ovr_eoe, m.lost_mask));
    if (m.ovr_eoe == 0) `FAIL("no overrun flagged at 512-cycle epochs with all flows active")
    reg_read(REG_OVR_STATUS, st);
    if ((st[3:0] & m.lost_mask) !== m.lost_mask)
      `FAIL($sformatf("OVR_STATUS %b misses slices %b", st[3:0], m.lost_mask))
    reg_read(REG_OVR_COUNT, cnt2);
    if (cnt2[15:0] < cnt[15:0] + m.ovr_eoe || cnt2[15:0] > cnt[15:0] + SLICES * m.ovr_eoe)
      `FAIL($sformatf("OVR_COUNT went from %0d to %0d over %0d overrun end records", cnt[15:0], cnt2[15:0], m.ovr_eoe))

    // one-tick epochs at full load abandon scans in most epochs, until OVR_COUNT saturates
    reg_write(REG_EPOCH_LEN, 1);
    end_epochs(1, 1'b0);
    set_traffic(TR_SPREAD, 100);
    tick_mode = TK_EVERY;
    for (int n = 0; n < 40 && cnt2[15:0] != 16'hFFFF; n++) begin
      wait_core(2000);
      reg_read(REG_OVR_COUNT, cnt2);
    end
    note($sformatf("OVR_COUNT %h after %0d overrun end records", cnt2[15:0], m.ovr_eoe));
    wait_core(500);
    traffic = TR_IDLE;
    tick_mode = TK_NONE;
    end_epochs(1);
    drain();
    reg_read(REG_OVR_COUNT, cnt2);
    if (cnt2 !== 32'h0000_FFFF) `FAIL($sformatf("OVR_COUNT %h after saturating, expected ffff", cnt2))
  endtask

  // Large values, latency saturation, key rewrite between epochs
  task automatic test_values();
    logic [31:0] got;
    int flows_a[$];
    epoch_t target;
    bin_t b;
    bring_up();
    for (int i = 0; i < 12; i++) flows_a.push_back(i * 85 + 3);
    foreach (flows_a[i]) key_write(flows_a[i], rng.next());

    // maximum fields into few flows, back to back on one record
    big_values = 1;
    flow_set = flows_a;
    same_flow = 1;
    set_traffic(TR_SET, 100);
    wait_core(3000);
    same_flow = 0;
    wait_core(3000);
    quiet();
    foreach (flows_a[i]) record_check(flows_a[i], 0, "large sums");
    end_epochs(1);

    // rewrite the keys once EXPORTED shows the epoch left
    target = m.epoch_now - 1;
    got = 0;
    for (int n = 0; n < 400 && got !== {1'b1, 4'b0, target}; n++) reg_read(REG_EXPORTED, got);
    if (got !== {1'b1, 4'b0, target}) `FAIL($sformatf("EXPORTED %h, expected epoch %0d to leave", got, target))
    if (m.pending_epochs() != 0) `FAIL("EXPORTED showed the epoch before all its records left")
    foreach (flows_a[i]) begin
      key_write(flows_a[i], rng.next());
      key_check(flows_a[i], "rewritten key");
    end
    big_values = 0;
    set_traffic(TR_SET, 100);
    wait_core(500);
    quiet();
    end_epochs(1);
    drain();

    // byte sums beyond 24 bits in the third bin of slices 1 and 2
    // The latency run below covers that bin of slices 0 and 3.
    big_values = 1;
    flow_set.delete();
    flow_set.push_back(flows_a[2]);
    flow_set.push_back(flows_a[3]);
    set_traffic(TR_SET, 100);
    for (int n = 0; n < 40; n++) begin
      bin_t b2 = m.bin_of(flows_a[2], m.abs_now);
      bin_t b3 = m.bin_of(flows_a[3], m.abs_now);
      if (b2.bytes > 48'h200_0000 && b3.bytes > 48'h200_0000) break;
      wait_core(100);
    end
    quiet();
    record_check(flows_a[2], 0, "byte sums beyond 24 bits");
    record_check(flows_a[3], 0, "byte sums beyond 24 bits");

    // latency reaches its limit after 65,536 updates of the largest value
    big_values = 1;
    flow_set.delete();
    flow_set.push_back(flows_a[0]);
    flow_set.push_back(flows_a[1]);
    same_flow = 0;
    set_traffic(TR_SET, 100);
    for (int n = 0; n < 400; n++) begin
      bin_t b0 = m.bin_of(flows_a[0], m.abs_now);
      bin_t b1 = m.bin_of(flows_a[1], m.abs_now);
      if (b0.latency == '1 && b1.latency == '1) break;
      wait_core(1000);
    end
    quiet();
    big_values = 0;
    for (int i = 0; i < 2; i++) begin
      b = m.bin_of(flows_a[i], m.abs_now);
      if (b.latency != '1)
        `FAIL($sformatf("latency of flow %0d has not saturated in the model (%0d updates)", flows_a[i], handshakes))
    end
    record_check(flows_a[0], 0, "saturated latency");
    record_check(flows_a[1], 0, "saturated latency");
    set_traffic(TR_SET, 100);
    wait_core(50);
    quiet();
    end_epochs(1);
    drain();
    core_regs_check("values end");
  endtask

  // Slave registers, status bits and core registers
  task automatic test_registers();
    logic [31:0] got, st;
    logic [31:0] resp [5];
    longint t0, t1;
    int f;
    bit [11:0] unmapped [7] = '{12'h018, 12'h01C, 12'h034, 12'h040, 12'h100, 12'h800, 12'hFFC};
    bit [3:0] bad_ops [4] = '{4'd0, 4'd6, 4'd9, 4'd15};
    bring_up();
    fab_regs_check("after reset");
    core_regs_check("after reset");

    // plain registers and unmapped space
    ahb_write(ADDR_ARG, 32'h0000_1ABC);
    ahb_write(ADDR_DATA0, 32'hDEAD_BEEF);
    ahb_write(ADDR_DATA1, 32'h1234_5678);
    ahb_expect(ADDR_DATA0, 32'hDEAD_BEEF, "DATA0");
    ahb_expect(ADDR_DATA1, 32'h1234_5678, "DATA1");
    ahb_write(ADDR_ARG, 32'h0000_0155, 3'b000);
    ahb_expect(ADDR_ARG, 32'h0000_0155, "ARG written with a byte size");
    ahb_read(ADDR_ARG, got);
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'h0, "unmapped address");
    end
    ahb_expect(ADDR_ARG, 32'h0000_0155, "ARG after unmapped writes");
    ahb_expect(ADDR_DATA0, 32'hDEAD_BEEF, "DATA0 after unmapped writes");
    ahb_write(ADDR_ID, 32'h0);
    ahb_expect(ADDR_ID, ID_VALUE, "ID after a write");

    // response registers hold and ignore writes
    f = 77;
    key_write(f, 64'h0123_4567_89AB_CDEF);
    key_check(f, "key");
    ahb_write(ADDR_RESP0, 32'h0);
    ahb_expect(ADDR_RESP0, 32'h89AB_CDEF, "RESP0 after a write");
    ahb_expect(ADDR_RESP0 + 4, 32'h0123_4567, "RESP1");

    // bad opcodes
    foreach (bad_ops[i]) begin
      ahb_acquire();
      cmd_start(bad_ops[i], 32'h0, 32'h0, 32'h0, 1'b0, t0);
      cmd_wait(t1);
      ahb_release();
      if (last_status[2:1] !== 2'b10) `FAIL($sformatf("STATUS %b after opcode %0d", last_status[2:0], bad_ops[i]))
    end
    key_check(f, "key after bad opcodes");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after a good command");

    // writes while busy are refused and leave the registers unchanged
    ahb_acquire();
    cmd_start(OP_KEY_READ, f, 0, 0, 1'b0, t0);
    ahb_read(ADDR_STATUS, st);
    if (st[0] !== 1'b1) `FAIL($sformatf("STATUS %b right after a command", st[2:0]))
    cmd_wait(t1);
    cmd_start(OP_KEY_READ, f, 0, 0, 1'b0, t0);
    ahb_write(ADDR_ARG, 32'h3FF);
    ahb_read(ADDR_STATUS, st);
    if (st[1] !== 1'b1) `FAIL($sformatf("STATUS %b after an ARG write right after a command, expected refused", st[2:0]))
    cmd_wait(t1);
    if (last_status[2:0] !== 3'b010) `FAIL($sformatf("STATUS %b after a write while busy, expected refused", last_status[2:0]))
    ahb_expect(ADDR_ARG, f, "ARG after a refused write");
    read_resp(2, resp);
    if ({resp[1], resp[0]} !== 64'h0123_4567_89AB_CDEF) `FAIL("KEY_READ response wrong after a refused write")
    ahb_write(ADDR_DATA0, 32'h1111_2222);
    ahb_expect(ADDR_STATUS, 32'h2, "refused stays until the next command");
    ahb_write(ADDR_CMD, {28'h0, OP_KEY_READ});
    ahb_write(ADDR_CMD, 32'h0);
    cmd_wait(t1);
    if (last_status[2:0] !== 3'b010) `FAIL($sformatf("STATUS %b after a CMD write while busy", last_status[2:0]))
    ahb_write(ADDR_CMD, {28'h0, OP_KEY_READ});
    ahb_write(ADDR_DATA0, 32'h5555_5555);
    cmd_wait(t1);
    if (last_status[2:0] !== 3'b010) `FAIL($sformatf("STATUS %b after a DATA0 write while busy", last_status[2:0]))
    ahb_expect(ADDR_DATA0, 32'h1111_2222, "DATA0 after a refused write");
    ahb_write(ADDR_CMD, {28'h0, OP_KEY_READ});
    cmd_wait(t1);
    ahb_release();
    if (last_status[2:0] !== 3'b000) `FAIL($sformatf("STATUS %b after an accepted command", last_status[2:0]))
    key_check(f, "key after refused writes");

    // idempotent commands
    key_write(f, 64'hFEDC_BA98_7654_3210);
    key_write(f, 64'hFEDC_BA98_7654_3210);
    key_check(f, "key written twice");

    // read-only core registers
    set_traffic(TR_SET, 100);
    flow_set = '{f, f + 1, f + 2};
    wait_core(100);
    quiet();
    reg_write(REG_EXPORTED, 32'h8000_1234);
    reg_write(REG_UPD_COUNT, 32'h0);
    reg_write(REG_OVR_COUNT, 32'hFFFF);
    core_regs_check("after writes to read-only registers");

    // tick_enable clear ignores ticks
    reg_write(REG_CTRL, 0);
    tick_req = 3000;
    wait_core(3100);
    reg_check(REG_EPOCH_NOW, "ticks while disabled");
    reg_write(REG_CTRL, 1);
    reg_check(REG_CTRL, "CTRL");

    // a new length applies after the next end; zero is taken as one
    tick_req = 700;
    wait_core(710);
    reg_write(REG_EPOCH_LEN, 5);
    reg_check(REG_EPOCH_LEN, "EPOCH_LEN");
    end_epochs(1);
    drain();
    reg_check(REG_EPOCH_NOW, "after the first end");
    tick_req = 4;
    wait_core(10);
    reg_check(REG_EPOCH_NOW, "four ticks into a five-tick epoch");
    tick_req = 1;
    wait_core(10);
    reg_check(REG_EPOCH_NOW, "five ticks");
    reg_write(REG_EPOCH_LEN, 0);
    reg_check(REG_EPOCH_LEN, "EPOCH_LEN zero");
    end_epochs(1);
    for (int i = 0; i < 6; i++) begin
      tick_req = 1;
      wait_core(4);
      reg_check(REG_EPOCH_NOW, "one-tick epochs");
    end
    reg_write(REG_EPOCH_LEN, 32'hFF00_0010);
    reg_check(REG_EPOCH_LEN, "EPOCH_LEN upper bits");
    drain();

    // a length above 4095 takes the upper half of the tick count
    reg_write(REG_EPOCH_LEN, 4100);
    end_epochs(1);
    tick_req = 4099;
    wait_core(4110);
    reg_check(REG_EPOCH_NOW, "4099 ticks into a 4100-tick epoch");
    tick_req = 1;
    wait_core(10);
    reg_check(REG_EPOCH_NOW, "4100 ticks");

    // EPOCH_NOW write after a core reset
    ahb_write(ADDR_ARG, 32'h2BC);
    tick_hold = 1;
    core_reset_pulse(8);
    wait_core_up();
    tick_hold = 0;
    ahb_expect(ADDR_ARG, 32'h2BC, "ARG across a core reset");
    core_regs_check("after core reset");
    reg_write(REG_EPOCH_NOW, 32'h0123_4567);
    reg_check(REG_EPOCH_NOW, "EPOCH_NOW loaded");
    set_traffic(TR_SPREAD, 50);
    wait_core(300);
    quiet();
    end_epochs(2);
    drain();
    core_regs_check("registers end");
  endtask

  // RECORD_READ exact at rest, and against updates in flight
  task automatic test_record_read();
    logic [31:0] got [5];
    bit [31:0] want [5];
    longint t0, t1;
    int flows_a[$];
    bring_up();
    for (int i = 0; i < 16; i++) flows_a.push_back(rng.below(FLOWS));
    foreach (flows_a[i]) key_write(flows_a[i], rng.next());

    // at rest over several epochs and every offset
    flow_set = flows_a;
    for (int e = 0; e < 6; e++) begin
      set_traffic(TR_SET, 60);
      wait_core(rng.range(50, 200));
      quiet();
      for (int i = 0; i < 4; i++)
        for (int k = 0; k < 8; k++) record_check(flows_a[rng.below(16)], k, "at rest");
      record_check(rng.below(FLOWS), rng.below(BINS), "idle flow");
      end_epochs(1);
    end
    drain();

    // in flight: the read sees a prefix of the flow's updates
    for (int rep = 0; rep < 16; rep++) begin
      int f = rng.below(FLOWS);
      int other_same = (f + 4 * rng.range(1, 255)) % FLOWS;
      int n_seen = -1;
      bin_t base, sum;
      base = m.bin_of(f, m.abs_now);
      trace_q.delete();
      trace_flow = f;
      flow_set = '{f};
      same_flow = 1;
      set_traffic(TR_SET, rng.chance(50) ? 100 : 40);
      wait_core(rng.range(0, 60));
      record_read(f, 0, got, t0, t1);
      if (rng.chance(50)) begin
        record_check(other_same, 0, "same slice while flooded");
        record_check(other_same, 1, "same slice while flooded");
      end
      quiet();
      trace_flow = -1;
      m.record_read(f, 0, want);
      sum = base;
      for (int n = 0; n <= trace_q.size(); n++) begin
        if ({got[3], got[2], got[1], got[0]} === sum) n_seen = n;
        if (n < trace_q.size()) sum = bin_add(sum, trace_q[n]);
      end
      if (got[4] !== want[4]) `FAIL($sformatf("RECORD_READ in flight: RESP4 %h, expected %h", got[4], want[4]))
      if (n_seen < 0)
        `FAIL($sformatf("RECORD_READ in flight of flow %0d matches no prefix of its %0d updates", f, trace_q.size()))
      else
        note($sformatf("in flight: read of flow %0d saw %0d of %0d updates", f, n_seen, trace_q.size()));
      record_check(f, 0, "after the flood");
      if (rng.chance(30)) end_epochs(1);
    end
    same_flow = 0;
    end_epochs(1);
    drain();

    // reads of one slice while it alone exports, so that a response can reach
    // the merge in the cycle it takes one of that slice's records
    for (int rep = 0; rep < 3; rep++) begin
      target_slice = rng.below(SLICES);
      set_traffic(TR_SLICE, 100);
      wait_core(300);
      quiet(20);
      end_epochs(1, 1'b0);
      for (int n = 0; n < 6; n++) record_check(rng.below(RECORDS) * SLICES + target_slice, 1, "during the export");
      drain();
    end
    core_regs_check("record read end");
  endtask

  // Core reset in mid-traffic and with the export port stalled
  task automatic test_core_reset();
    longint t0, t1;
    bit [63:0] key;
    int reached;
    bring_up();
    write_keys(0, 64, 16);
    spread_flows = 512;
    set_traffic(TR_SPREAD, 80);
    exp_ready_pct = 85;
    reg_write(REG_EPOCH_LEN, 2100);
    tick_mode = TK_EVERY;
    run_until_epoch_count(5);
    wait_core(rng.range(10, 200));
    reached = m.epoch_now;

    // reset while traffic runs, a command waiting through it
    fork
      core_reset_pulse(rng.range(8, 40));
      begin
        wait_core(3);
        key = rng.next();
        key_write(700, key);
      end
    join
    key_check(700, "key written across a core reset");
    wait_core_up();
    tick_mode = TK_NONE;
    quiet();
    core_regs_check("core reset values");
    reg_write(REG_EPOCH_LEN, 2100);
    set_traffic(TR_SPREAD, 80);
    tick_mode = TK_EVERY;
    while (m.epoch_now <= reached) @(posedge clk_core);
    wait_core(100);
    traffic = TR_IDLE;
    tick_mode = TK_NONE;
    end_epochs(1);
    drain();
    core_regs_check("traffic after core reset");

    // reset with the export port stalled and records waiting
    set_traffic(TR_SPREAD, 80);
    tick_mode = TK_EVERY;
    exp_ready_pct = 0;
    for (int n = 0; n < 6000 && exp_valid !== 1'b1; n++) wait_core(1);
    wait_core(rng.range(20, 200));
    if (exp_valid !== 1'b1) `FAIL("no record waiting before the stalled reset")
    @(posedge clk_core);
    #(rng.range(core_half_ps / 5, core_half_ps * 9 / 5));
    core_reset_assert();
    #1;
    if (exp_valid !== 1'b1) `FAIL("exp_valid fell with the pin, before the staged reset")
    wait_core(8);
    #(rng.range(core_half_ps / 5, core_half_ps * 9 / 5));
    // an AHB command right at the release
    fork
      core_reset_release();
      key_check(700, "command at core release");
    join
    wait_core_up();
    exp_ready_pct = 100;
    wait_core(2000);
    traffic = TR_IDLE;
    tick_mode = TK_NONE;
    end_epochs(1);
    drain();
    core_regs_check("core reset end");
  endtask

  // Epoch numbers started just below the wrap, with records idle across it
  task automatic test_epoch_wrap();
    localparam int WRAP = 1 << EPOCH_BITS;
    int group_a[$], group_b[$], group_c[$], group_d[$];
    bring_up();
    for (int i = 0; i < 12; i++) begin
      group_a.push_back(8 + i);
      group_b.push_back(100 + 3 * i);
      group_c.push_back(512 + i);
      group_d.push_back(1000 + 2 * i);
    end
    reg_write(REG_EPOCH_NOW, WRAP - 3);
    reg_check(REG_EPOCH_NOW, "loaded epoch");
    reg_write(REG_EPOCH_LEN, 32);
    foreach (group_a[i]) key_write(group_a[i], rng.next());
    foreach (group_c[i]) key_write(group_c[i], rng.next());

    // epoch 2^27-3
    flow_set = {group_a, group_c};
    set_traffic(TR_SET, 100);
    wait_core(200);
    quiet();
    end_epochs(1);
    // 2^27-2
    flow_set = group_b;
    set_traffic(TR_SET, 100);
    wait_core(100);
    quiet();
    end_epochs(1);
    // 2^27-1
    flow_set = group_d;
    set_traffic(TR_SET, 100);
    wait_core(100);
    quiet();
    record_check(group_a[0], 2, "two epochs back before the wrap");
    end_epochs(1);
    // 0
    flow_set = group_b;
    set_traffic(TR_SET, 100);
    wait_core(100);
    quiet();
    record_check(group_a[1], 3, "three epochs back across the wrap");
    record_check(group_c[1], 3, "three epochs back across the wrap");
    record_check(group_d[1], 1, "one epoch back across the wrap");
    reg_check(REG_EPOCH_NOW, "epoch after the wrap");
    end_epochs(1);
    // 1: group A's bin of 2^27-3 is now gone
    record_check(group_a[2], 3, "four epochs back");
    record_check(group_a[2], 0, "slot of an epoch four back, before any update");
    record_check(group_c[3], 0, "slot of an epoch four back, before any update");
    flow_set = group_a;
    set_traffic(TR_SET, 100);
    wait_core(100);
    quiet();
    record_check(group_a[3], 0, "fresh bin after the wrap");
    end_epochs(1);
    // 2
    flow_set = {group_c, group_d};
    set_traffic(TR_SET, 100);
    wait_core(100);
    quiet();
    end_epochs(4);
    // 6
    flow_set = {group_a, group_b, group_c, group_d};
    set_traffic(TR_SET, 100);
    wait_core(200);
    quiet();
    end_epochs(1);
    drain();

    // traffic with a tick every cycle, faster than the scans
    m.allow_overrun = 1;
    spread_flows = FLOWS;
    set_traffic(TR_SPREAD, 20);
    tick_mode = TK_EVERY;
    wait_core(32 * 20);
    traffic = TR_IDLE;
    tick_mode = TK_NONE;
    end_epochs(1, 1'b0);
    drain();
    core_regs_check("epoch wrap end");
  endtask

  // AHB reset alone in mid-traffic, with a write inside the reset or in the first
  // cycle after the release
  task automatic test_fab_reset();
    logic [31:0] unused;
    bring_up();
    write_keys(1, 40, 25);
    spread_flows = FLOWS;
    set_traffic(TR_SPREAD, 70);
    tick_mode = TK_PCT;
    tick_pct = 100;
    exp_ready_pct = 90;
    for (int rep = 0; rep < 8; rep++) begin
      bit [31:0] value = rng.next() & 32'h1FFF;
      int f = rng.below(FLOWS);
      ahb_acquire();
      ahb_write(ADDR_ARG, 32'h155);
      ahb_write(ADDR_DATA0, 32'hAAAA_5555);
      ahb_write(ADDR_DATA1, 32'h5555_AAAA);
      @(posedge clk_fab);
      #(rng.range(100, 2400));
      rst_fab_n = 1'b0;
      fab_armed = 1'b1;
      repeat (rep < 4 ? 2 : rng.range(2, 6)) @(posedge clk_fab);
      if (rep % 2 == 0) begin
        // a write inside the reset waits and is served after the release
        fork
          ahb_xfer(1'b1, ADDR_DATA1, 32'h7777_7777, unused);
          begin
            repeat (rng.range(2, 4)) @(posedge clk_fab);
            #(rng.range(100, 2400));
            rst_fab_n = 1'b1;
            fab_release_cycle = fab_cycle;
          end
        join
        ahb_expect(ADDR_DATA1, 32'h7777_7777, "write held through the AHB reset");
        ahb_expect(ADDR_ARG, 32'h0, "ARG after the AHB reset");
      end else begin
        ahb_xfer(1'b1, ADDR_ARG, value, unused, 3'b010, 1'b1);
        ahb_expect(ADDR_ARG, value, "write in the first cycle after the AHB reset");
        ahb_expect(ADDR_DATA1, 32'h0, "DATA1 after the AHB reset");
      end
      ahb_expect(ADDR_DATA0, 32'h0, "DATA0 after the AHB reset");
      ahb_expect(ADDR_STATUS, 32'h0, "STATUS after the AHB reset");
      ahb_expect(ADDR_ID, ID_VALUE, "ID after the AHB reset");
      ahb_release();
      key_write(f, rng.next());
      key_check(f, "key after the AHB reset");
      wait_core(rng.range(100, 600));
    end
    traffic = TR_IDLE;
    tick_mode = TK_NONE;
    end_epochs(1);
    drain();
    core_regs_check("AHB reset end");
  endtask

  // Crossing sweeps: the flow, its subsets and the registers a corrupted command could reach
  localparam int SWEEP_FLOW = 10'h2A1;
  localparam bit [31:0] SWEEP_LEN = 32'h777;
  bit [63:0] sweep_keys [16];

  function automatic int submask_flow(int j);
    int f = 0, b = 0;
    for (int bit_index = 0; bit_index < 10; bit_index++)
      if (SWEEP_FLOW[bit_index]) begin
        if (j[b]) f |= 1 << bit_index;
        b++;
      end
    return f;
  endfunction

  task automatic sweep_prepare();
    for (int j = 0; j < 16; j++) begin
      sweep_keys[j] = {rng.next()} & ~64'h1;
      key_write(submask_flow(j), sweep_keys[j]);
    end
  endtask

  // Keys of every subset of the command's flow, and the core registers
  task automatic sweep_verify(bit [63:0] old_key, bit [63:0] new_key, bit core_side, string what);
    logic [63:0] got;
    logic [31:0] value;
    for (int j = 0; j < 16; j++) begin
      key_read(submask_flow(j), got);
      if (j == 15) begin
        if (got !== new_key && (core_side || got !== old_key))
          `FAIL($sformatf("%s: key of flow %0d is %h, expected %h%s", what, SWEEP_FLOW, got, new_key,
                         core_side ? "" : $sformatf(" or %h", old_key)))
        sweep_keys[15] = got;
      end else if (got !== sweep_keys[j])
        `FAIL($sformatf("%s: key of flow %0d changed to %h", what, submask_flow(j), got))
    end
    reg_read(REG_EPOCH_LEN, value);
    if (value[23:0] !== (core_side ? 24'd2048 : SWEEP_LEN[23:0]))
      `FAIL($sformatf("%s: EPOCH_LEN %h after the sweep point", what, value))
    reg_read(REG_CTRL, value);
    if (value[0] !== 1'b1) `FAIL($sformatf("%s: CTRL %h after the sweep point", what, value))
  endtask

  task automatic test_sweep(bit core_side);
    longint t0, t1, crossing;
    logic [31:0] resp [5];
    logic [63:0] preset;
    int points, step_ps, edges;
    string what;
    bring_up();
    sweep_prepare();
    if (!core_side) reg_write(REG_EPOCH_LEN, SWEEP_LEN);

    // length of a crossing
    ahb_acquire();
    cmd_run(OP_KEY_READ, SWEEP_FLOW, 0, 0, 1'b0, t0, t1);
    ahb_release();
    crossing = t1 - t0;
    step_ps = core_side ? 2 * core_half_ps : FAB_HALF_PS;
    points = int'((crossing + 12) * 2 * core_half_ps / step_ps);
    note($sformatf("command crossing about %0d cycles, %0d reset points per command", crossing, points));

    for (int op = 0; op < 2; op++)
      for (int p = 0; p < points; p++) begin
        bit [63:0] key = ({rng.next()} & ~64'h1) | 64'h0000_0100_0000_0100;
        bit [63:0] old_key = sweep_keys[15];
        int j = rng.below(15);
        what = $sformatf("%s reset at %0d ps into %s", core_side ? "core" : "AHB", p * step_ps,
                         op == 0 ? "KEY_WRITE" : "KEY_READ");
        // preset the response with another flow's key
        key_read(submask_flow(j), preset);
        ahb_acquire();
        if (op == 0) begin
          ahb_write(ADDR_ARG, SWEEP_FLOW);
          ahb_write(ADDR_DATA0, key[31:0]);
          ahb_write(ADDR_DATA1, key[63:32]);
          ahb_write(ADDR_CMD, {28'h0, OP_KEY_WRITE});
        end else begin
          ahb_write(ADDR_ARG, SWEEP_FLOW);
          ahb_write(ADDR_CMD, {28'h0, OP_KEY_READ});
        end
        #(p * step_ps + rng.below(step_ps));
        avoid_edges();
        if (core_side) begin
          edges = rng.chance(50) ? 8 : rng.range(8, 20);
          fork
            begin
              core_reset_assert();
              repeat (edges) @(posedge clk_core);
              #(rng.range(core_half_ps / 5, core_half_ps * 9 / 5));
              core_reset_release();
            end
            cmd_wait(t1);
          join
        end else begin
          rst_fab_n = 1'b0;
          fab_armed = 1'b1;
          repeat (rng.chance(50) ? 4 : rng.range(4, 8)) @(posedge clk_fab);
          #(rng.range(100, 2400));
          rst_fab_n = 1'b1;
          fab_release_cycle = fab_cycle;
          cmd_wait(t1);
        end
        if (last_status[2] !== 1'b0) `FAIL($sformatf("%s: bad opcode flagged", what))
        if (op == 1) begin
          read_resp(2, resp);
          if ({resp[1], resp[0]} !== old_key && (core_side || {resp[1], resp[0]} !== preset))
            `FAIL($sformatf("%s: response %h, expected %h%s", what, {resp[1], resp[0]}, old_key,
                           core_side ? "" : $sformatf(" or %h", preset)))
        end
        ahb_release();
        if (core_side) wait_core_up();
        m.key_write_begin(SWEEP_FLOW, op == 0 ? key : old_key, cycle);
        sweep_verify(old_key, op == 0 ? key : old_key, core_side, what);
        m.key_write_end(SWEEP_FLOW, cycle);
        if (!core_side) ahb_expect(ADDR_STATUS, 32'h0, what);
      end

    // An AHB reset right after a key write's request rises, while one slice's
    // records keep the merge reading the write's key macro, so that the request
    // may fall while the write waits for the macro. The write must then execute
    // whole or not at all.
    if (!core_side) begin
      int f = SWEEP_FLOW ^ 4;
      logic [63:0] old_key, got;
      key_read(f, old_key);
      target_slice = f % SLICES;
      for (int n = 0; n < 36; n++) begin
        bit [63:0] key = rng.next();
        if (n % 6 == 0) begin
          set_traffic(TR_SLICE, 100);
          wait_core(300);
          quiet(20);
          end_epochs(1, 1'b0);
        end
        wait_core(rng.below(8));
        ahb_acquire();
        m.key_write_begin(f, key, cycle);
        ahb_write(ADDR_ARG, f);
        ahb_write(ADDR_DATA0, key[31:0]);
        ahb_write(ADDR_DATA1, key[63:32]);
        ahb_write(ADDR_CMD, {28'h0, OP_KEY_WRITE});
        #(rng.range(100, 2 * FAB_HALF_PS - 100));
        rst_fab_n = 1'b0;
        fab_armed = 1'b1;
        repeat (4) @(posedge clk_fab);
        #(rng.range(100, 2 * FAB_HALF_PS - 100));
        rst_fab_n = 1'b1;
        fab_release_cycle = fab_cycle;
        cmd_wait(t1);
        ahb_release();
        key_read(f, got);
        if (got !== key && got !== old_key)
          `FAIL($sformatf("key write cut by an AHB reset left key %h, expected %h or %h", got, key, old_key))
        if (got !== key) m.key_write_begin(f, old_key, cycle);
        m.key_write_end(f, cycle);
        old_key = got;
      end
      drain();
    end

    // the engine still counts and exports
    smoke("after sweep", 1'b0);
  endtask

  // Minimum reset lengths from an unknown start, alone and together
  task automatic test_min_resets();
    longint t0;
    // run from the power-up state with both pins high
    m.allow_overrun = 1;
    spread_flows = FLOWS;
    set_traffic(TR_SPREAD, 50);
    tick_mode = TK_PCT;
    tick_pct = 30;
    exp_ready_pct = 50;
    wait_core(40);
    // at power-up the AHB pin falls first and the core pin within one clk_fab cycle
    fork
      fab_reset_pulse(4);
      begin
        wait (rst_fab_n === 1'b0);
        #(rng.range(0, 2 * FAB_HALF_PS - 100));
        core_reset_assert();
        repeat (8) @(posedge clk_core);
        #(rng.range(core_half_ps / 5, core_half_ps * 9 / 5));
        core_reset_release();
      end
    join
    tick_mode = TK_NONE;
    traffic = TR_IDLE;
    wait_core_up();
    fab_regs_check("from the power-up state");
    smoke("from the power-up state", 1'b1);

    for (int round = 0; round < 3; round++) begin
      // busy state: traffic, ticks, a stalled port and a command in flight
      write_keys(rng.below(FLOWS), 4, 1);
      reg_write(REG_EPOCH_LEN, 48);
      set_traffic(TR_SPREAD, 80);
      tick_mode = TK_EVERY;
      exp_ready_pct = 30;
      wait_core(rng.range(200, 900));

      // core alone
      fork
        core_reset_pulse(8);
        begin
          wait_core(rng.below(6));
          key_check(rng.below(FLOWS), "command beside a minimum core reset");
        end
      join
      tick_mode = TK_NONE;
      traffic = TR_IDLE;
      exp_ready_pct = 100;
      wait_core_up();
      smoke($sformatf("round %0d minimum core reset", round), 1'b1);

      // AHB alone, in the middle of a command
      set_traffic(TR_SPREAD, 80);
      tick_mode = TK_EVERY;
      ahb_acquire();
      cmd_start(OP_KEY_READ, rng.below(FLOWS), 0, 0, 1'b0, t0);
      fab_reset_pulse(4);
      cmd_wait(t0);
      ahb_release();
      fab_regs_check($sformatf("round %0d minimum AHB reset", round));
      traffic = TR_IDLE;
      tick_mode = TK_NONE;
      smoke($sformatf("round %0d minimum AHB reset", round), 1'b0);

      // both together
      set_traffic(TR_SPREAD, 80);
      tick_mode = TK_PCT;
      exp_ready_pct = 60;
      reg_write(REG_EPOCH_LEN, 20);
      wait_core(rng.range(100, 400));
      fork
        core_reset_pulse(8);
        begin
          wait_core(rng.below(12));
          fab_reset_pulse(4);
        end
      join
      tick_mode = TK_NONE;
      traffic = TR_IDLE;
      exp_ready_pct = 100;
      wait_core_up();
      fab_regs_check($sformatf("round %0d both resets", round));
      smoke($sformatf("round %0d both resets", round), 1'b1);
    end

    // in scan mode both resets follow their pins
    scan_mode = 1'b1;
    fork
      core_reset_pulse(8);
      fab_reset_pulse(4);
    join
    wait_core_up();
    fab_regs_check("resets in scan mode");
    smoke("resets in scan mode", 1'b1);
    scan_mode = 1'b0;
  endtask

  // An epoch with a bin for every flow, ended with the lanes idle
  task automatic export_backlog();
    spread_flows = FLOWS;
    set_traffic(TR_SPREAD, 100);
    wait_core(FLOWS / 2 + 50);
    quiet(20);
    end_epochs(1, 1'b0);
  endtask

  // A write to DATA1 taken at edge taken and a read of it right behind, with the AHB
  // pin falling after edge 0 and rising after edge rise, both phase_ps after the edge.
  // The edge at which each data phase ends and the value read are checked.
  task automatic fab_phase_case(int phase_ps, int taken, int rise);
    int period_ps = 2 * FAB_HALF_PS;
    bit [31:0] old_value = rng.next();
    bit [31:0] new_value = rng.next();
    longint t0;
    int write_end, read_end, want_write_end, want_read_end;
    logic [31:0] got, want;
    string what = $sformatf("pin %0d ps after an edge, write taken at edge %0d", phase_ps, taken);
    ahb_write(ADDR_DATA1, old_value);
    @(posedge clk_fab);
    t0 = $time + period_ps;
    fork
      begin
        #(period_ps + phase_ps);
        rst_fab_n = 1'b0;
        fab_armed = 1'b1;
        repeat (rise) @(posedge clk_fab);
        #(phase_ps);
        rst_fab_n = 1'b1;
        fab_release_cycle = fab_cycle;
      end
      begin
        repeat (taken) @(posedge clk_fab);
        @(negedge clk_fab);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr  = ADDR_DATA1;
        @(posedge clk_fab);
        if (ahb_hready !== 1'b1) `FAIL($sformatf("%s: bus not ready for the write's address phase", what))
        @(negedge clk_fab);
        ahb_hwrite = 1'b0;
        ahb_hwdata = new_value;
        do @(posedge clk_fab); while (ahb_hready !== 1'b1);
        write_end = int'(($time - t0) / period_ps);
        @(negedge clk_fab);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        do @(posedge clk_fab); while (ahb_hready !== 1'b1);
        read_end = int'(($time - t0) / period_ps);
        got = ahb_hrdata;
      end
    join

    // registers are cleared from the edge after the open ones until the slave runs
    want_write_end = fab_data_end(taken, rise);
    want_read_end = fab_data_end(want_write_end, rise);
    if (want_read_end <= FAB_OPEN_EDGES || want_write_end > FAB_OPEN_EDGES) want = new_value;
    else want = 32'h0;
    if (write_end != want_write_end)
      `FAIL($sformatf("%s: write ended at edge %0d, expected %0d", what, write_end, want_write_end))
    if (read_end != want_read_end)
      `FAIL($sformatf("%s: read ended at edge %0d, expected %0d", what, read_end, want_read_end))
    if (got !== want) `FAIL($sformatf("%s: read %h, expected %h", what, got, want))
    ahb_expect(ADDR_DATA1, want_write_end > FAB_OPEN_EDGES ? new_value : 32'h0, what);
    ahb_expect(ADDR_STATUS, 32'h0, what);
  endtask

  // AHB reset alone at phases across the clk_fab period, with a transfer in flight
  // at each edge around the pin's fall and after its rise
  task automatic test_fab_reset_phase();
    int period_ps = 2 * FAB_HALF_PS;
    bring_up();
    set_traffic(TR_SPREAD, 50);
    ahb_acquire();
    for (int p = 0; p < 6; p++) begin
      int phase_ps = 60 + p * (period_ps - 120) / 5;
      int rise = 4 + p % 2;
      for (int taken = 0; taken <= FAB_OPEN_EDGES + 1; taken++)
        fab_phase_case(phase_ps, taken, rise);
      for (int k = 1; k <= FAB_RUN_EDGE + 2; k++)
        fab_phase_case(phase_ps, rise + k, rise);
    end
    ahb_release();
    traffic = TR_IDLE;
    quiet();
    smoke("after the AHB phase sweep", 1'b0);
  endtask

  // Rising edges of clk_core in the clk_fab period that starts at time t
  function automatic int core_edges_in_fab_period(longint t);
    int period_ps = 2 * core_half_ps;
    longint edge_time = t - (t - core_half_ps) % period_ps + period_ps;
    int n = 0;
    while (edge_time <= t + 2 * FAB_HALF_PS) begin
      n++;
      edge_time += period_ps;
    end
    return n;
  endfunction

  // A CMD write whose data phase ends at edge taken + 1 after the AHB pin falls,
  // phase_ps after edge 0, with the pin rising phase_ps after edge 4. The clocks'
  // phase moves from one clk_fab edge to the next, so edge 0 is picked to hold a
  // request raised at edge 2 over the fewest clk_core edges. The merge then needs
  // only one lookup to keep the command off the key macro until the request falls.
  task automatic fab_cut_command(bit [3:0] op, int taken, int phase_ps);
    int period_ps = 2 * FAB_HALF_PS;
    int fewest = 2 * FAB_HALF_PS / (2 * core_half_ps);
    @(posedge clk_fab);
    for (int n = 0; n < 4 && core_edges_in_fab_period($time + 3 * period_ps) > fewest; n++) @(posedge clk_fab);
    fork
      begin
        #(period_ps + phase_ps);
        rst_fab_n = 1'b0;
        fab_armed = 1'b1;
        repeat (4) @(posedge clk_fab);
        #(phase_ps);
        rst_fab_n = 1'b1;
        fab_release_cycle = fab_cycle;
      end
      begin
        repeat (taken) @(posedge clk_fab);
        @(negedge clk_fab);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr  = ADDR_CMD;
        @(posedge clk_fab);
        @(negedge clk_fab);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = {28'h0, op};
        @(posedge clk_fab);
        if (ahb_hready !== 1'b1) `FAIL($sformatf("CMD write taken at edge %0d had wait states", taken))
      end
    join
  endtask

  // KEY_WRITE and KEY_READ started at edge 1 or 2 after the AHB pin falls, so that
  // the request falls within a few cycles. One slice exports alone meanwhile, and
  // the merge's key lookups can hold off the command's access to that slice's
  // macro until the request has fallen. The command must execute whole or not at
  // all, and the engine must keep working.
  task automatic test_fab_reset_key();
    int f = rng.below(FLOWS);
    int other = f ^ 1;
    int written = 0;
    int kept = 0;
    logic [63:0] old_key, got, preset;
    logic [31:0] resp [5];
    longint t1;
    bring_up();
    key_write(other, rng.next());
    key_write(f, rng.next());
    key_read(f, old_key);
    target_slice = f % SLICES;

    for (int n = 0; n < 32; n++) begin
      bit [3:0] op = n % 4 == 3 ? OP_KEY_READ : OP_KEY_WRITE;
      bit [63:0] key = rng.next();
      int taken = n % 8 == 5 ? 0 : 1;
      int phase_ps = rng.range(100, 2 * FAB_HALF_PS - 100);
      string what = $sformatf("%s started at edge %0d of an AHB reset", op == OP_KEY_WRITE ? "KEY_WRITE" : "KEY_READ",
                              taken + 1);

      // a bin in nearly every record of the slice, exported from the epoch end on
      if (n % 4 == 0) begin
        set_traffic(TR_SLICE, 100);
        wait_core(600);
        quiet(20);
      end
      if (op == OP_KEY_READ) key_read(other, preset);
      ahb_acquire();
      ahb_write(ADDR_ARG, f);
      ahb_write(ADDR_DATA0, key[31:0]);
      ahb_write(ADDR_DATA1, key[63:32]);
      if (n % 4 == 0) end_epochs(1, 1'b0);
      wait_core(rng.below(20));

      if (op == OP_KEY_WRITE) m.key_write_begin(f, key, cycle);
      fab_cut_command(op, taken, phase_ps);
      cmd_wait(t1);
      if (op == OP_KEY_READ) read_resp(2, resp);
      ahb_release();
      fab_regs_check(what);

      if (op == OP_KEY_READ) begin
        if ({resp[1], resp[0]} !== old_key && {resp[1], resp[0]} !== preset)
          `FAIL($sformatf("%s: response %h, expected %h or %h", what, {resp[1], resp[0]}, old_key, preset))
        continue;
      end
      key_read(f, got);
      if (got === key) written++;
      else if (got === old_key) kept++;
      else `FAIL($sformatf("%s: key of flow %0d is %h, expected %h or %h", what, f, got, key, old_key))
      if (got !== key) m.key_write_begin(f, old_key, cycle);
      m.key_write_end(f, cycle);
      old_key = got;
    end
    drain();
    note($sformatf("cut key writes: %0d executed, %0d dropped", written, kept));

    key_write(f, rng.next());
    key_check(f, "key write after the cut commands");
    smoke("after the cut commands", 1'b0);
  endtask

  // Core reset alone at phases across the clk_core period, with records on the
  // port, exp_ready high and both lanes valid
  task automatic test_core_reset_phase();
    int period_ps = 2 * core_half_ps;
    bring_up();
    write_keys(rng.below(FLOWS), 16, 61);
    for (int p = 0; p < 6; p++) begin
      int phase_ps = 10 + p * (period_ps - 20) / 5;
      longint delivered, lost;
      string what = $sformatf("pin %0d ps after an edge", phase_ps);

      // a full queue, then the stream at one record a cycle
      exp_ready_pct = 0;
      export_backlog();
      wait_core(300);
      set_traffic(TR_SPREAD, 100);
      exp_ready_pct = 100;
      wait_core(rng.range(4, 12));

      @(posedge clk_core);
      #(phase_ps);
      delivered = m.records_delivered;
      lost = m.updates_lost;
      core_reset_assert();
      wait_core(12);
      if (fall_exp_valid[0] !== 1'b1 || fall_lane_ready[0] !== 1'b1)
        `FAIL($sformatf("%s: exp_valid %b and lane ready %b at the edge before the pin, expected both high",
                       what, fall_exp_valid[0], fall_lane_ready[0]))
      for (int e = 1; e <= 12; e++) begin
        bit want = e <= RESET_OPEN_EDGES;
        if (fall_exp_valid[e] !== want)
          `FAIL($sformatf("%s: exp_valid %b at edge %0d after the pin, expected %b", what, fall_exp_valid[e], e, want))
        if (fall_lane_ready[e] !== want)
          `FAIL($sformatf("%s: lane ready %b at edge %0d after the pin, expected %b", what, fall_lane_ready[e], e,
                         want))
      end
      if (m.records_delivered - delivered != RESET_OPEN_EDGES)
        `FAIL($sformatf("%s: %0d records taken after the pin, expected %0d", what, m.records_delivered - delivered,
                       RESET_OPEN_EDGES))
      if (m.updates_lost - lost != 2 * RESET_OPEN_EDGES)
        `FAIL($sformatf("%s: %0d updates taken after the pin, expected %0d", what, m.updates_lost - lost,
                       2 * RESET_OPEN_EDGES))
      note($sformatf("%s: %0d records delivered and %0d updates lost after the pin", what,
                     m.records_delivered - delivered, m.updates_lost - lost));
      traffic = TR_IDLE;
      #(rng.range(core_half_ps / 5, core_half_ps * 9 / 5));
      core_reset_release();
      wait_core_up();
    end
    smoke("after the phase sweep", 1'b1);
  endtask

  // exp_ready low for single cycles, toggling, and low until the queue is full
  task automatic test_back_pressure();
    longint delivered, idle, expected;
    bring_up();
    write_keys(rng.below(FLOWS), 16, 37);

    // one low cycle after runs of 1 to 12 high cycles, then low every other cycle
    export_backlog();
    for (int high = 1; high <= 12; high++) begin
      ready_pattern = ~32'h1;
      ready_pattern_pos = 0;
      ready_pattern_len = high + 1;
      wait_core(60);
    end
    ready_pattern = 32'h2;
    ready_pattern_len = 2;
    export_backlog();
    drain();
    ready_pattern_len = 0;

    // held low until the queue is full, then the whole queue at one record a cycle
    exp_ready_pct = 0;
    export_backlog();
    wait_core(400);
    expected = m.pending[0].remaining() + 1;
    delivered = m.records_delivered;
    idle = exp_ready_idle;
    exp_ready_pct = 100;
    wait_core(EXPORT_DEPTH + 8);
    if (exp_ready_idle != idle)
      `FAIL($sformatf("%0d cycles without a record in the first %0d after the release of a full queue",
                     exp_ready_idle - idle, EXPORT_DEPTH + 8))
    drain();
    if (m.records_delivered - delivered != expected)
      `FAIL($sformatf("%0d records after the release, expected %0d", m.records_delivered - delivered, expected))
    note($sformatf("%0d records after the release of a full queue", m.records_delivered - delivered));

    // the same from random stalls
    exp_ready_pct = 50;
    export_backlog();
    drain();
    core_regs_check("back pressure end");
  endtask

  // A record read ends while the export port is stalled, after the slices' record
  // buffers in the top have filled, because its response needs no room in them
  task automatic test_record_read_stall();
    logic [31:0] st;
    logic [31:0] got [5];
    bit [31:0] want [5];
    longint t0, t1;
    int f, k, polls;
    bring_up();
    reg_write(REG_EPOCH_LEN, 400);
    m.allow_overrun = 1;
    spread_flows = FLOWS;
    spread_next = 0;
    set_traffic(TR_SPREAD, 90);
    tick_mode = TK_EVERY;
    exp_ready_pct = 0;
    wait_core(EPOCH_LEN_RESET + 6000);
    quiet();
    tick_mode = TK_NONE;
    wait_core(20);
    for (int rep = 0; rep < 4; rep++) begin
      f = rng.below(FLOWS);
      k = rng.below(BINS);
      ahb_acquire();
      cmd_start(OP_RECORD_READ, {19'h0, k[2:0], f[9:0]}, 32'h0, 32'h0, 1'b0, t0);
      polls = 0;
      do begin
        ahb_read(ADDR_STATUS, st);
        polls++;
      end while (st[0] !== 1'b0 && polls < 200);
      if (st[0] !== 1'b0) begin
        `FAIL("RECORD_READ still busy after 200 polls of STATUS while exp_ready is held low")
        exp_ready_pct = 100;
        cmd_wait(t1);
        exp_ready_pct = 0;
      end
      read_resp(5, got);
      ahb_release();
      m.record_read(f, k, want);
      for (int i = 0; i < 5; i++)
        if (got[i] !== want[i]) begin
          `FAIL($sformatf("stalled port: RECORD_READ flow %0d k %0d RESP%0d %h, expected %h", f, k, i, got[i], want[i]))
          break;
        end
      reg_check(REG_EPOCH_NOW, "stalled port");
    end
    exp_ready_pct = 100;
    drain();
    core_regs_check("record read stall end");
  endtask

  // An EPOCH_NOW load after a core reset and before any update, with one epoch end
  // placed in turn in each cycle around the load. The top and every slice must take
  // the end and the load in one order. exp_ready is held low until EPOCH_NOW has been
  // read, which tells the order, so that the model can follow it before any record
  // leaves.
  task automatic test_epoch_now_race();
    logic [31:0] now;
    longint t0, t1;
    epoch_t v;
    int first = 0;
    int later = 0;
    for (int d = 0; d < 40; d++) begin
      bring_up();
      reg_write(REG_EPOCH_LEN, 1);
      end_epochs(1);
      v = epoch_t'(rng.next());
      exp_ready_pct = 0;
      sv_t_start = 0;
      fork
        begin
          ahb_acquire();
          cmd_run(OP_REG_WRITE, {28'h0, REG_EPOCH_NOW}, {5'h0, v}, 32'h0, 1'b1, t0, t1);
          ahb_release();
        end
        begin
          wait (sv_t_start != 0);
          wait_core(d);
          tick_req = 1;
        end
      join
      wait (tick_req == 0);
      wait_core(4);
      reg_read(REG_EPOCH_NOW, now);
      if (now[26:0] == v + epoch_t'(1)) begin
        // the end followed the load, so it ended epoch v
        m.pending[m.pending.size() - 1].epoch = v;
        later++;
      end else if (now[26:0] == v) begin
        // the end came first, and the load dropped its scan
        void'(m.pending.pop_back());
        first++;
      end else
        `FAIL($sformatf("EPOCH_NOW %0d after loading %0d with one end around the load", now[26:0], v))
      m.epoch_now = now[26:0];
      exp_ready_pct = 100;
      wait_core(1200);
      flow_set = '{rng.below(FLOWS)};
      set_traffic(TR_SET, 100);
      wait_core(2);
      quiet();
      end_epochs(1);
      core_regs_check($sformatf("end %0d cycles into the load", d));
    end
    note($sformatf("%0d ends came before the load and %0d after it", first, later));
    if (first == 0 || later == 0) `FAIL("the placements of the end did not straddle the load")
  endtask

  // A write command defines no response word, so all five read 0 after it
  task automatic test_write_response();
    logic [31:0] resp [5];
    logic [63:0] key;
    int f;
    bring_up();
    for (int rep = 0; rep < 6; rep++) begin
      f = rng.below(FLOWS);
      if (rep % 2 == 0) reg_write(REG_EPOCH_LEN, 32'(rng.range(2048, 4000)));
      else key_write(f, rng.next());
      read_resp(5, resp);
      for (int i = 0; i < 5; i++)
        if (resp[i] !== 32'h0) begin
          `FAIL($sformatf("RESP%0d %h after a %s command", i, resp[i], rep % 2 == 0 ? "REG_WRITE" : "KEY_WRITE"))
          break;
        end
      if (rep % 2 == 0) key_read(f, key);
      else reg_check(REG_EPOCH_LEN, "response before a write command");
    end
    core_regs_check("write response end");
  endtask

  initial begin
    wait (current_test == T_RECORD_READ_STALL);
    if (!finished) begin
      test_record_read_stall();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_EPOCH_NOW_RACE);
    if (!finished) begin
      test_epoch_now_race();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_WRITE_RESPONSE);
    if (!finished) begin
      test_write_response();
      test_finished = 1'b1;
    end
  end

  // One process a test keeps each sequence in a routine of its own
  initial begin
    wait (current_test == T_WORKLOAD);
    if (!finished) begin
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_EPOCH_CLOSE);
    if (!finished) begin
      test_epoch_close();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_OVERRUN);
    if (!finished) begin
      test_overrun();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_VALUES);
    if (!finished) begin
      test_values();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_REGISTERS);
    if (!finished) begin
      test_registers();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_RECORD_READ);
    if (!finished) begin
      test_record_read();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_CORE_RESET);
    if (!finished) begin
      test_core_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_EPOCH_WRAP);
    if (!finished) begin
      test_epoch_wrap();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_FAB_RESET);
    if (!finished) begin
      test_fab_reset();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_SWEEP_CORE);
    if (!finished) begin
      test_sweep(1'b1);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_SWEEP_FAB);
    if (!finished) begin
      test_sweep(1'b0);
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_CORE_RESET_PHASE);
    if (!finished) begin
      test_core_reset_phase();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_BACK_PRESSURE);
    if (!finished) begin
      test_back_pressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_FAB_RESET_PHASE);
    if (!finished) begin
      test_fab_reset_phase();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_FAB_RESET_KEY);
    if (!finished) begin
      test_fab_reset_key();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (current_test == T_MIN_RESETS);
    if (!finished) begin
      test_min_resets();
      test_finished = 1'b1;
    end
  end

  // MAIN
  initial begin
    int phase;
    int watchdog_ns;
    string names[$];
    test_t tests[$];
    test_t t;
    m = new();
    if (!$value$plusargs("test=%s", run_tests)) run_tests = "workload";
    names = split_list(run_tests);
    test_name = names[0];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_ps = int'(period_ns * 500.0);
    rng     = new(64'(seed));
    bus_rng = new(64'(seed) ^ 64'h5A5A_0000_1234_0000);
    phase   = int'(rng.below(2 * FAB_HALF_PS)) + 1;
    fab_phase_ps = phase;

    // pins
    rst_core_n = test_name == "min_resets";
    rst_fab_n  = test_name == "min_resets";
    fall_edges = 1000;
    if (test_name != "min_resets") begin
      core_reset_seen = 1'b1;
      fab_armed = 1'b1;
      core_closing = 1'b1;
      fall_edges = 0;
      m.core_reset_pin();
    end
    upd0_valid = 0;
    upd1_valid = 0;
    upd0_data  = '0;
    upd1_data  = '0;
    epoch_tick = 0;
    exp_ready  = 1;
    pass_in    = '0;
    ahb_hsel   = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize  = 3'b010;
    ahb_haddr  = 0;
    ahb_hwdata = 0;
    scan_en    = 0;
    scan_mode  = 0;
    scan_in    = '0;
    traffic       = TR_IDLE;
    valid_pct     = 100;
    spread_flows  = FLOWS;
    tick_mode     = TK_NONE;
    exp_ready_pct = 100;
    trace_flow    = -1;
    pass_latency  = -1;
    fab_release_cycle = 0;

    fork
      run_core_clock();
      run_fab_clock(phase);
    join_none

    watchdog_ns = 3_000_000;
    fork
      begin
        #(64'(watchdog_ns) * 1000);
        `FAIL("watchdog expired")
        finish_run();
      end
    join_none

    note($sformatf("seed %0d, clk_core period %0.3f ns", seed, period_ns));
    foreach (names[i]) begin
      t = test_of(names[i]);
      if (t == T_NONE || t inside {tests}) begin
        test_name = names[i];
        `FAIL({"unknown or repeated test ", names[i]})
      end
      tests.push_back(t);
    end
    if (errors == 0)
      foreach (tests[i]) begin
        test_name = names[i];
        bench_defaults();
        test_finished = 1'b0;
        current_test = tests[i];
        wait (test_finished);
        current_test = T_NONE;
      end
    wait_core(20);
    finish_run();
  end

endmodule

`timescale 1ps/1ps

// Four-state power-up of the engine, with no unknown control output after reset.
module fae_engine_xcheck_tb;

  localparam int CORE_HALF_PS      = 500;
  localparam int FAB_HALF_PS       = 1250;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FAB_RESET_CYCLES  = 4;
  localparam int WATCH_CYCLES      = 400;

  // DUT PORTS
  logic          clk_core = 1'b0;
  logic          clk_fab = 1'b0;
  logic          rst_core_n = 1'b1;
  logic          rst_fab_n = 1'b1;
  logic          upd0_valid = 1'b0;
  logic          upd1_valid = 1'b0;
  wire           upd0_ready, upd1_ready;
  logic [71:0]   upd0_data = '0;
  logic [71:0]   upd1_data = '0;
  logic          epoch_tick = 1'b0;
  logic [543:0]  pass_in = '0;
  wire  [543:0]  pass_out;
  wire           exp_valid;
  logic          exp_ready = 1'b1;
  wire  [255:0]  exp_data;
  logic          ahb_hsel = 1'b0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [11:0]   ahb_haddr = '0;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [63:0]   scan_in = '0;
  wire  [63:0]   scan_out;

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
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_HALF_PS) clk_core = ~clk_core;
  always #(FAB_HALF_PS) clk_fab = ~clk_fab;

  // WATCH
  // A port is watched from the second edge of its clock after its reset pin
  // fell, so its reset has acted by then, whatever path it takes.
  bit core_watch = 1'b0;
  bit fab_watch = 1'b0;
  int unsigned errors = 0;
  int unsigned core_samples = 0;
  int unsigned fab_samples = 0;
  string first_error = "";

  function automatic void flag(string port, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (first_error == "")
        first_error = $sformatf("%s is %b at %0t ps", port, value, $time);
    end
  endfunction

  always @(negedge clk_core) begin
    if (core_watch) begin
      core_samples++;
      flag("upd0_ready", upd0_ready);
      flag("upd1_ready", upd1_ready);
      flag("exp_valid", exp_valid);
    end
  end

  always @(negedge clk_fab) begin
    if (fab_watch) begin
      fab_samples++;
      flag("ahb_hreadyout", ahb_hreadyout);
      flag("ahb_hresp", ahb_hresp);
    end
  end

  // POWER-UP
  // Both pins fall together shortly after time zero, and each is released after
  // its minimum length, counted in edges of its own clock.
  initial begin
    #100;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk_core);
        core_watch = 1'b1;
      end
      begin
        repeat (2) @(posedge clk_fab);
        fab_watch = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #100 rst_core_n = 1'b1;
      end
      begin
        repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
        #100 rst_fab_n = 1'b1;
      end
    join

    repeat (WATCH_CYCLES) @(posedge clk_core);
    @(negedge clk_core);

    // VERDICT
    if (core_samples == 0 || fab_samples == 0) begin
      $error("no sample taken");
      $display("XCHECK FAIL: no sample taken (%0d clk_core, %0d clk_fab)", core_samples, fab_samples);
      $display("BENCH FAIL");
    end else if (errors != 0) begin
      $error("unknown control outputs");
      $display("XCHECK FAIL: %0d unknown control outputs, first %s", errors, first_error);
      $display("BENCH FAIL");
    end else begin
      $display("XCHECK PASS: 0 unknown control outputs in %0d clk_core and %0d clk_fab samples",
               core_samples, fab_samples);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

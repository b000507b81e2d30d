// ============================================================================
// occupancy_tb.sv    self-checking top-level testbench of the chip
// ============================================================================

`timescale 1ns / 1ps

module occupancy_tb;

  import occupancy_runner_pkg::occupancy_runner;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  occupancy_pins pins ();

  // The runner writes these pins through a virtual interface, and Verilator
  // did not re-evaluate logic that reads only such pins (the chip's link reset
  // gate stayed high). A process copies them to plain variables to avoid that.
  logic        link_rst_n_pin;
  logic        link_valid_pin;
  logic [11:0] link_data_pin;
  logic        core_rst_n_pin;
  logic        scan_mode_pin;
  logic        scan_en_pin;
  logic [3:0]  scan_in_pin;
  logic        bist_en_pin;

  initial forever begin
    link_rst_n_pin = pins.link_rst_n;
    link_valid_pin = pins.link_valid;
    link_data_pin  = pins.link_data;
    core_rst_n_pin = pins.core_rst_n;
    scan_mode_pin  = pins.scan_mode;
    scan_en_pin    = pins.scan_en;
    scan_in_pin    = pins.scan_in;
    bist_en_pin    = pins.bist_en;
    @(pins.link_rst_n, pins.link_valid, pins.link_data, pins.core_rst_n, pins.scan_mode,
      pins.scan_en, pins.scan_in, pins.bist_en);
  end

  // Plain nets at the design's ports, which may be pad inouts
  wire        link_clk   = pins.link_clk;
  wire        link_rst_n = link_rst_n_pin;
  wire        link_valid = link_valid_pin;
  wire [11:0] link_data  = link_data_pin;
  wire        core_clk   = pins.core_clk;
  wire        core_rst_n = core_rst_n_pin;
  wire        scan_mode  = scan_mode_pin;
  wire        scan_en    = scan_en_pin;
  wire [3:0]  scan_in    = scan_in_pin;
  wire        bist_en    = bist_en_pin;
  wire        out_clk;
  wire        out_valid;
  wire [7:0]  out_data;
  wire [3:0]  scan_out;
  wire        bist_done;
  wire        bist_fail;

  assign pins.out_clk   = out_clk;
  assign pins.out_valid = out_valid;
  assign pins.out_data  = out_data;
  assign pins.scan_out  = scan_out;
  assign pins.bist_done = bist_done;
  assign pins.bist_fail = bist_fail;

  occupancy_chip dut (
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .link_valid (link_valid),
    .link_data  (link_data),
    .out_clk    (out_clk),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_en    (bist_en),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail)
  );

  occupancy_runner test;

  int         settled;
  logic [2:0] clock_history;
  logic [8:0] last_port;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    real period;
    pins.core_clk = 0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 9.708;
    forever #(period / 2.0) pins.core_clk = ~pins.core_clk;
  end

  // Link clock at exactly 10 ns, phase drawn per run
  initial begin
    real phase;
    pins.link_clk = 0;
    #0.001;
    phase = real'($urandom_range(200, 9800)) / 1000.0;
    #(phase);
    forever #5.0 pins.link_clk = ~pins.link_clk;
  end

  // ==========================================================================
  // Output timing checker
  // ==========================================================================

  // Sampled half a core cycle after each rising edge. out_clk must repeat
  // 1100, and the port may change only on the edge after out_clk rose.
  always @(negedge pins.core_clk) begin
    if (test == null || !test.started || !pins.core_rst_n || pins.bist_en) begin
      settled = 0;
    end else if (settled < 12) begin
      settled++;
    end else if ($isunknown({pins.out_clk, pins.out_valid, pins.out_data})) begin
      test.fail($sformatf("output port unknown: out_clk %b out_valid %b out_data %h",
                          pins.out_clk, pins.out_valid, pins.out_data));
    end else if (!({clock_history, pins.out_clk} inside {4'b0011, 4'b0110, 4'b1100, 4'b1001})) begin
      test.fail($sformatf("out_clk is not core_clk / 4 with two cycles high (last four %b)",
                          {clock_history, pins.out_clk}));
    end else if ({pins.out_valid, pins.out_data} != last_port && clock_history[1:0] != 2'b01) begin
      test.fail($sformatf("out_valid/out_data changed from %h to %h, not on the edge after out_clk rose",
                          last_port, {pins.out_valid, pins.out_data}));
    end
    clock_history = {clock_history[1:0], pins.out_clk};
    last_port     = {pins.out_valid, pins.out_data};
    if (test != null)
      test.settled = settled;
  end

  // Reset values of the port
  always @(posedge pins.core_rst_n) begin
    if (test != null && test.started && !pins.bist_en && (pins.out_valid !== 1'b0 || pins.out_data !== 8'h00))
      test.fail($sformatf("out_valid %b out_data %h at the end of core reset, expected 0 and 00",
                          pins.out_valid, pins.out_data));
  end

  // BIST outputs stay 0 while bist_en is low
  always @(negedge pins.core_clk) begin
    if (test != null && test.started && pins.core_rst_n && !pins.bist_en && settled >= 12
        && (pins.bist_done !== 1'b0 || pins.bist_fail !== 1'b0))
      test.fail($sformatf("bist_done %b bist_fail %b while bist_en is low", pins.bist_done, pins.bist_fail));
  end

  // ==========================================================================
  // Report collector
  // ==========================================================================

  always @(posedge pins.out_clk) begin
    if (test != null && test.collecting && settled >= 12) begin
      if (pins.out_valid === 1'b1) begin
        test.received.push_back(pins.out_data);
      end else if (test.received.size() != 0) begin
        test.check_report(test.received);
        test.received.delete();
      end
    end
  end

  // ==========================================================================
  // Watchdog and main
  // ==========================================================================

  initial begin
    wait (test != null && test.watchdog_ns > 0.0);
    #(test.watchdog_ns);
    $display("BENCH FAIL: watchdog expired after %0.0f ns in test %s", test.watchdog_ns, test.test_name);
    test.end_run(1'b1);
  end

  initial begin
    clock_history = 0;
    last_port     = 0;
    settled       = 0;
    test          = new(pins);
    test.run();
  end

endmodule

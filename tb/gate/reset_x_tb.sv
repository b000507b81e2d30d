// ============================================================================
// reset_x_tb.sv    known outputs after reset from an unknown start
// ============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int  RESET_LINK_CYCLES = 12;
  localparam int  SETTLE_CYCLES     = 16;
  localparam int  IDLE_CYCLES       = 400;
  localparam real CORE_PERIOD_NS    = 9.708;
  localparam real LINK_PERIOD_NS    = 10.0;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic        link_clk;
  logic        link_rst_n;
  logic        link_valid;
  logic [11:0] link_data;
  logic        core_clk;
  logic        core_rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic        bist_en;
  wire         out_clk;
  wire         out_valid;
  wire  [7:0]  out_data;
  wire  [3:0]  scan_out;
  wire         bist_done;
  wire         bist_fail;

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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    link_clk = 0;
    #(LINK_PERIOD_NS * 0.37);
    forever #(LINK_PERIOD_NS / 2.0) link_clk = ~link_clk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  // Sampled on the falling core edge, half a cycle from the port's changes.
  // The values are those of an idle chip: no report, no BIST.
  bit    checking;
  int    checked_cycles;
  int    failures;
  int    out_clk_highs;
  int    out_clk_lows;
  string first_failure;

  task automatic fail(string reason);
    if (failures == 0)
      first_failure = reason;
    if (failures < 10)
      $display("RESETX FAIL at %0.1f ns: %s", $realtime, reason);
    failures++;
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown({out_clk, out_valid, bist_done, bist_fail}))
        fail($sformatf("control outputs unknown: out_clk %b out_valid %b bist_done %b bist_fail %b",
                       out_clk, out_valid, bist_done, bist_fail));
      if ($isunknown(out_data))
        fail($sformatf("out_data %b unknown", out_data));
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid %b on an idle link", out_valid));
      if (out_valid === 1'b0 && out_data !== 8'h00)
        fail($sformatf("out_data %b while out_valid is low, expected 0", out_data));
      if (bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail($sformatf("bist_done %b bist_fail %b while bist_en is low", bist_done, bist_fail));
      out_clk_highs += out_clk === 1'b1;
      out_clk_lows  += out_clk === 1'b0;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    checking       = 0;
    checked_cycles = 0;
    failures       = 0;
    out_clk_highs  = 0;
    out_clk_lows   = 0;
    scan_mode      = 0;
    scan_en        = 0;
    scan_in        = 0;
    bist_en        = 0;
    link_valid     = 0;
    link_data      = 0;
    link_rst_n     = 0;
    core_rst_n     = 0;

    // Resets held with both clocks running, then released apart from any edge
    if ($test$plusargs("no_reset")) begin
      link_rst_n = 1;
      core_rst_n = 1;
      $display("RESETX note: resets never asserted");
    end
    repeat (RESET_LINK_CYCLES) @(posedge link_clk);
    #(LINK_PERIOD_NS / 4.0);
    link_rst_n = 1;
    core_rst_n = 1;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    checking = 0;

    if (out_clk_highs == 0 || out_clk_lows == 0)
      fail($sformatf("out_clk did not toggle (%0d high, %0d low samples)", out_clk_highs, out_clk_lows));
    $display("RESETX scan_out %b at the end, not checked", scan_out);
    if (failures == 0) begin
      $display("RESETX PASS %0d cycles checked", checked_cycles);
    end else begin
      $display("RESETX FAIL %0d faults in %0d cycles, first: %s", failures, checked_cycles, first_failure);
      $error("outputs unknown or wrong after reset");
    end
    $finish;
  end

endmodule

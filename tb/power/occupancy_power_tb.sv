// ============================================================================
// occupancy_power_tb.sv    bench wrapper that bounds the power windows
// ============================================================================

`timescale 1ns / 1ps

module occupancy_power_tb;

  occupancy_tb bench ();

  localparam logic [11:0] FIRST_LINE_HEADER = 12'h100;

  // The sustained workload is measured from the start of its third frame,
  // the same phase of the frame as the virus window: the previous frame's
  // grid is scanned and cleared while the new frame accumulates.
  localparam int  WORKLOAD_FRAME = 3;
  localparam real FROM_OFFSET_NS = 500.0;
  localparam int  WINDOW_CYCLES  = 2600;

  // The BIST window covers the read-write elements up(r0, w1) and up(r1, w0)
  // of the first group, whose three 64-bit memories draw the most per cycle.
  localparam int  BIST_FROM_CYCLES = 1200;
  localparam int  BIST_TO_CYCLES   = 3800;

  string test_name;
  real   core_period;
  real   window_to_ns;
  int    core_resets;
  int    frames;
  bit    previous_valid;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.708;
    core_resets    = 0;
    frames         = 0;
    previous_valid = 0;
  end

  // ==========================================================================
  // Window markers
  // ==========================================================================

  // The reset pulse at the end of the random start is the second rising edge
  always @(posedge bench.pins.core_rst_n)
    core_resets++;

  // A packet starts with the first valid word after an idle cycle
  always @(posedge bench.pins.link_clk) begin
    if (bench.pins.link_valid === 1'b1 && !previous_valid && core_resets >= 2
        && bench.pins.link_data === FIRST_LINE_HEADER) begin
      frames++;
      if (test_name == "workload" && frames == WORKLOAD_FRAME)
        print_window("workload", $realtime + FROM_OFFSET_NS, $realtime + WINDOW_CYCLES * core_period);
    end
    previous_valid = bench.pins.link_valid === 1'b1;
  end

  always @(posedge bench.pins.bist_en) begin
    if (test_name == "bist")
      print_window("bist", $realtime + BIST_FROM_CYCLES * core_period,
                   $realtime + BIST_TO_CYCLES * core_period);
  end

  function automatic void print_window(string name, real from_ns, real to_ns);
    $display("WINDOW %s from_ns %0.0f to_ns %0.0f", name, from_ns, to_ns);
  endfunction

  // ==========================================================================
  // Activity dump
  // ==========================================================================

  // Only the chip's own level is dumped, because the power tool spreads each
  // net's activity onto the cell pins on it.
  string vcd_file;
  real   window_from_ns;

  initial begin
    if ($value$plusargs("vcd_file=%s", vcd_file)) begin
      if (!$value$plusargs("window_from_ns=%f", window_from_ns)
          || !$value$plusargs("window_to_ns=%f", window_to_ns)
          || window_to_ns <= window_from_ns) begin
        $display("WINDOW FAIL: a dump needs +window_from_ns and a later +window_to_ns");
        $fatal(1);
      end
      #(window_from_ns);
      $dumpfile(vcd_file);
      $dumpvars(1, bench.dut);
      #(window_to_ns - window_from_ns);
      $dumpflush;
      if (test_name == "bist" && (bench.pins.bist_en !== 1'b1 || bench.pins.bist_done !== 1'b0)) begin
        $display("WINDOW FAIL: the BIST window ends outside the BIST run");
        $fatal(1);
      end
      $display("WINDOW dumped from_ns %0.0f to_ns %0.0f", window_from_ns, $realtime);
      $finish;
    end
  end

endmodule

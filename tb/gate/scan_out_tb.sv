// ============================================================================
// scan_out_tb.sv    scan outputs low outside scan mode
// ============================================================================

`timescale 1ns / 1ps

module scan_out_tb;

  localparam int  CHAINS            = 4;
  localparam int  RESET_LINK_CYCLES = 12;
  localparam int  FUNC_CYCLES       = 2000;
  localparam int  BIST_CYCLES       = 2000;
  localparam int  PATTERN_BITS      = 256;
  localparam int  LONGEST_CHAIN     = 4000;
  localparam int  SHIFT_CYCLES      = PATTERN_BITS + LONGEST_CHAIN;
  localparam int  CAPTURE_CYCLES    = 64;
  localparam int  MIN_TOGGLES       = 20;
  localparam int  SHOWN_MISSES      = 5;
  localparam real CORE_PERIOD_NS    = 9.708;
  localparam real LINK_PERIOD_NS    = 10.0;
  localparam real SCAN_PERIOD_NS    = 40.0;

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
  // Last flop of each chain
  // ==========================================================================

  // Written from the netlist before the run. While hold is high the output
  // of each last flop is forced from drive, because some of them sit behind
  // clock gates that stay shut in func, bist and capture.
  wire  [3:0] tail;
  logic [3:0] drive;
  logic       hold;

  scan_out_tails tails (
    .q     (tail),
    .drive (drive),
    .hold  (hold)
  );

  logic [15:0] lfsr;

  always @(posedge core_clk) begin
    if (hold) begin
      drive <= lfsr[3:0] ^ lfsr[15:12];
      lfsr  <= {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each clock stops low when its run flag falls
  bit core_running;
  bit link_running;

  initial begin
    core_clk = 0;
    forever begin
      wait (core_running);
      #(CORE_PERIOD_NS / 2.0) core_clk = 1;
      #(CORE_PERIOD_NS / 2.0) core_clk = 0;
    end
  end

  initial begin
    link_clk = 0;
    forever begin
      wait (link_running);
      #(LINK_PERIOD_NS * 0.37);
      while (link_running) begin
        #(LINK_PERIOD_NS / 2.0) link_clk = 1;
        #(LINK_PERIOD_NS / 2.0) link_clk = 0;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  typedef enum int {FUNC, BIST, SHIFT, CAPTURE} phase_t;

  string  phase_names [4] = '{"func", "bist", "shift", "capture"};
  phase_t phase;
  bit     checking;
  bit     low_expected;
  int     cycles  [4];
  int     misses  [4];
  int     changes [4];
  int     toggles [4][CHAINS];
  int     highs   [4][CHAINS];
  int     lows    [4][CHAINS];
  string  first_miss [4];
  logic [3:0] last_tail;

  task automatic miss(string reason, bit sampled);
    if (misses[phase] + changes[phase] == 0)
      first_miss[phase] = $sformatf("%s at %0.1f ns", reason, $realtime);
    if (misses[phase] + changes[phase] < SHOWN_MISSES)
      $display("SCANOUT %s miss at %0.1f ns: %s", phase_names[phase], $realtime, reason);
    if (sampled)
      misses[phase]++;
    else
      changes[phase]++;
  endtask

  // Sampled on the falling core edge. Outside scan mode every cycle must
  // read 0, in scan mode each output must follow its chain's last flop.
  always @(negedge core_clk) begin
    if (checking) begin
      cycles[phase]++;
      if (low_expected && scan_out !== 4'b0000)
        miss($sformatf("scan_out %b, last flops %b", scan_out, tail), 1);
      if (!low_expected && scan_out !== tail)
        miss($sformatf("scan_out %b, last flops %b", scan_out, tail), 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        toggles[phase][chain] += tail[chain] !== last_tail[chain] && !$isunknown({tail[chain], last_tail[chain]});
        highs[phase][chain]   += tail[chain] === 1'b1;
        lows[phase][chain]    += tail[chain] === 1'b0;
      end
      last_tail = tail;
    end
  end

  // A change between samples is caught as well
  always @(scan_out) begin
    if (checking && low_expected && scan_out !== 4'b0000)
      miss($sformatf("scan_out changed to %b, last flops %b", scan_out, tail), 0);
  end

  // ==========================================================================
  // Scan pattern
  // ==========================================================================

  logic pattern [CHAINS][PATTERN_BITS];
  logic sampled [CHAINS][SHIFT_CYCLES];

  function automatic void make_pattern(int chain);
    logic [15:0] state;
    state = 16'h1D0B ^ 16'(chain * 16'h2C4F + 3);
    for (int k = 0; k < PATTERN_BITS; k++) begin
      pattern[chain][k] = k < 16 ? logic'((k + chain) % 2) : state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endfunction

  // A bit driven before rising edge k leaves the chain after edge k + length - 1
  function automatic int chain_length(int chain);
    for (int lag = 0; lag + PATTERN_BITS <= SHIFT_CYCLES; lag++) begin
      bit match;
      match = 1;
      for (int k = 0; k < PATTERN_BITS && match; k++)
        if (sampled[chain][k + lag] !== pattern[chain][k])
          match = 0;
      if (match)
        return lag + 1;
    end
    return -1;
  endfunction

  task automatic scan_cycle();
    #(SCAN_PERIOD_NS / 2.0) core_clk = 1;
    #(SCAN_PERIOD_NS / 2.0) core_clk = 0;
  endtask

  // ==========================================================================
  // Phase results
  // ==========================================================================

  int    failed_phases;
  string failed_names;
  string passed_names;

  task automatic phase_result(phase_t checked, string extra, string failure = "");
    string counts;
    bit    quiet;
    bit    failed;
    counts = "";
    quiet  = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      counts = {counts, $sformatf("%s%0d", chain == 0 ? "" : "/", toggles[checked][chain])};
      if (toggles[checked][chain] < MIN_TOGGLES || highs[checked][chain] == 0 || lows[checked][chain] == 0)
        quiet = 1;
    end
    if (misses[checked] + changes[checked] > 0) begin
      $display("SCANOUT FAIL %s: scan_out wrong in %0d of %0d cycles and %0d times between samples, first %s",
               phase_names[checked], misses[checked], cycles[checked], changes[checked], first_miss[checked]);
      failed = 1;
    end
    if (failure != "") begin
      $display("SCANOUT FAIL %s: %s", phase_names[checked], failure);
      failed = 1;
    end
    if (!failed && quiet) begin
      $display("SCANOUT FAIL %s: last flops toggled %s times in %0d cycles, fewer than %0d",
               phase_names[checked], counts, cycles[checked], MIN_TOGGLES);
      failed = 1;
    end
    if (!failed && cycles[checked] == 0) begin
      $display("SCANOUT FAIL %s: no cycle checked", phase_names[checked]);
      failed = 1;
    end
    if (failed) begin
      failed_phases++;
      failed_names = {failed_names, " ", phase_names[checked]};
    end else begin
      $display("SCANOUT %s pass: %0d cycles, last flops toggled %s times%s", phase_names[checked],
               cycles[checked], counts, extra);
      passed_names = {passed_names, " ", phase_names[checked]};
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  int    lengths [CHAINS];
  string unseen;

  initial begin
    checking       = 0;
    low_expected   = 1;
    phase          = FUNC;
    hold           = 0;
    drive          = 0;
    lfsr           = 16'hB5C3;
    last_tail      = 'x;
    failed_phases  = 0;
    failed_names   = "";
    passed_names   = "";
    scan_mode      = 0;
    scan_en        = 0;
    scan_in        = 0;
    bist_en        = 0;
    link_valid     = 0;
    link_data      = 0;
    link_rst_n     = 0;
    core_rst_n     = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      make_pattern(chain);

    // Func: checked from the first cycle, in reset and from the unknown start
    core_running = 1;
    link_running = 1;
    #(CORE_PERIOD_NS / 4.0);
    checking = 1;
    repeat (RESET_LINK_CYCLES) @(posedge link_clk);
    #(LINK_PERIOD_NS / 4.0);
    link_rst_n = 1;
    core_rst_n = 1;
    hold = 1;
    while (cycles[FUNC] < FUNC_CYCLES)
      @(posedge core_clk);

    // BIST, entered more than 8 link cycles after the reset
    #(CORE_PERIOD_NS / 4.0);
    phase   = BIST;
    bist_en = 1;
    phase_result(FUNC, "");
    while (cycles[BIST] < BIST_CYCLES)
      @(posedge core_clk);
    #(CORE_PERIOD_NS / 4.0);
    checking = 0;
    phase_result(BIST, $sformatf(", bist_done %b", bist_done));

    // Clocks stopped before the mode changes
    core_running = 0;
    link_running = 0;
    #(2 * LINK_PERIOD_NS);
    hold = 0;
    #(SCAN_PERIOD_NS);
    bist_en   = 0;
    #(SCAN_PERIOD_NS);
    scan_mode = 1;
    scan_en   = 1;
    #(SCAN_PERIOD_NS);

    // Shift: a pattern on each input, seen at the output after the chain
    phase        = SHIFT;
    low_expected = 0;
    checking     = 1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : logic'((cycle + chain) % 3 == 0);
      scan_cycle();
      #0;
      for (int chain = 0; chain < CHAINS; chain++)
        sampled[chain][cycle] = scan_out[chain];
    end
    checking = 0;
    unseen   = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = chain_length(chain);
      if (lengths[chain] < 1)
        unseen = {unseen, $sformatf(" %0d", chain)};
    end
    if (unseen != "")
      unseen = $sformatf("scan_in pattern not seen at scan_out within %0d cycles on chains%s", SHIFT_CYCLES, unseen);
    phase_result(SHIFT, $sformatf(", chains %0d/%0d/%0d/%0d", lengths[0], lengths[1], lengths[2], lengths[3]),
                 unseen);

    // Capture, the last flops forced again
    phase   = CAPTURE;
    scan_en = 0;
    hold    = 1;
    #(SCAN_PERIOD_NS);
    checking = 1;
    repeat (CAPTURE_CYCLES) scan_cycle();
    #0;
    checking = 0;
    phase_result(CAPTURE, "");

    if (failed_phases == 0) begin
      $display("SCANOUT PASS func %0d bist %0d shift %0d capture %0d cycles",
               cycles[FUNC], cycles[BIST], cycles[SHIFT], cycles[CAPTURE]);
    end else begin
      $display("SCANOUT FAIL in%s, passed in%s", failed_names, passed_names == "" ? " none" : passed_names);
      $error("scan outputs wrong");
    end
    $finish;
  end

endmodule

// ============================================================================
// scan_flush_tb.sv    scan shift flush through the four chains
// ============================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int  CHAINS         = 4;
  localparam int  PATTERN_BITS   = 3600;
  localparam int  LONGEST_CHAIN  = 4000;
  localparam int  SHIFT_CYCLES   = PATTERN_BITS + LONGEST_CHAIN;
  localparam real SCAN_PERIOD_NS = 40.0;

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
  // Patterns
  // ==========================================================================

  // Each chain gets its own pattern, so that two crossed chains cannot pass
  logic pattern [CHAINS][PATTERN_BITS];
  logic sampled [CHAINS][SHIFT_CYCLES];

  function automatic void make_pattern(int chain);
    logic [15:0] lfsr;
    int          bit_index;

    lfsr = 16'hACE1 ^ 16'(chain * 16'h3A5B + 1);
    bit_index = 0;
    for (int i = 0; i < 200; i++) pattern[chain][bit_index++] = 1'b1;
    for (int i = 0; i < 200; i++) pattern[chain][bit_index++] = 1'b0;
    for (int i = 0; i < 100; i++) pattern[chain][bit_index++] = i[0];
    for (int i = 0; i < 100; i++) pattern[chain][bit_index++] = i[1];
    while (bit_index < PATTERN_BITS) begin
      pattern[chain][bit_index++] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  endfunction

  // Tail shifted in behind the pattern, checked as it empties the chain
  function automatic logic tail_bit(int chain, int cycle);
    return logic'((cycle + chain) % 3 == 0);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The link clock is held low: in scan mode every flop must shift on core_clk.
  initial begin
    core_clk = 0;
    link_clk = 0;
  end

  task automatic core_cycle();
    #(SCAN_PERIOD_NS / 2.0) core_clk = 1;
    #(SCAN_PERIOD_NS / 2.0) core_clk = 0;
  endtask

  // ==========================================================================
  // Length search
  // ==========================================================================

  // A bit driven before rising edge k leaves the chain's last flop after edge
  // k + length - 1, where it is sampled on the falling edge.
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

  // ==========================================================================
  // Main
  // ==========================================================================

  int    lengths [CHAINS];
  int    scan_cells;
  int    failures;
  string summary;

  task automatic fail(string reason);
    failures++;
    $display("FLUSH FAIL %s", reason);
  endtask

  initial begin
    failures   = 0;
    link_rst_n = 1;
    core_rst_n = 1;
    link_valid = 0;
    link_data  = 0;
    bist_en    = 0;
    scan_mode  = 1;
    scan_en    = 1;
    scan_in    = 0;
    if (!$value$plusargs("scan_cells=%d", scan_cells))
      scan_cells = -1;
    for (int chain = 0; chain < CHAINS; chain++)
      make_pattern(chain);

    // Shift from the unknown power-up state
    #(SCAN_PERIOD_NS);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : tail_bit(chain, cycle);
      core_cycle();
      for (int chain = 0; chain < CHAINS; chain++)
        sampled[chain][cycle] = scan_out[chain];
    end

    // Lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = chain_length(chain);
      if (lengths[chain] < 1) begin
        int first_known;
        first_known = -1;
        for (int cycle = 0; cycle < SHIFT_CYCLES && first_known < 0; cycle++)
          if (!$isunknown(sampled[chain][cycle]))
            first_known = cycle;
        fail($sformatf("chain %0d: pattern not seen at scan_out within %0d cycles (first known bit at cycle %0d)",
                       chain, SHIFT_CYCLES, first_known));
      end else begin
        $display("FLUSH chain %0d length %0d", chain, lengths[chain]);
      end
    end

    // Filled chains never show X or Z, tail bits included
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] >= 1) begin
        int unknown;
        unknown = 0;
        for (int cycle = lengths[chain] - 1; cycle < SHIFT_CYCLES; cycle++) begin
          if ($isunknown(sampled[chain][cycle])) begin
            if (unknown == 0)
              fail($sformatf("chain %0d: scan_out %b at cycle %0d after the chain was filled",
                             chain, sampled[chain][cycle], cycle));
            unknown++;
          end else if (cycle >= lengths[chain] - 1 + PATTERN_BITS
                       && sampled[chain][cycle] !== tail_bit(chain, cycle - lengths[chain] + 1)) begin
            fail($sformatf("chain %0d: tail bit wrong at cycle %0d", chain, cycle));
            break;
          end
        end
        if (unknown > 1)
          $display("FLUSH chain %0d: %0d unknown samples in all", chain, unknown);
      end
    end

    // Balance and flop count
    if (failures == 0) begin
      int shortest;
      int longest;
      int total;
      shortest = lengths[0];
      longest  = lengths[0];
      total    = 0;
      foreach (lengths[chain]) begin
        shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
        longest  = lengths[chain] > longest ? lengths[chain] : longest;
        total   += lengths[chain];
      end
      if (longest - shortest > 1)
        fail($sformatf("chains differ by %0d flops", longest - shortest));
      if (scan_cells < 0)
        fail("no +scan_cells count of the netlist's scan flops given");
      else if (total != scan_cells)
        fail($sformatf("chains hold %0d flops, the netlist has %0d scan flops", total, scan_cells));
      else
        $display("FLUSH scan flops %0d, all on the chains", total);
    end

    summary = $sformatf("%0d/%0d/%0d/%0d", lengths[0], lengths[1], lengths[2], lengths[3]);
    if (failures == 0) begin
      $display("FLUSH PASS chains %s", summary);
    end else begin
      $display("FLUSH FAIL chains %s", summary);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule

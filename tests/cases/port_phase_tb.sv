// ============================================================================
// port_phase_tb.sv    report port phase, also during the memory BIST
// ============================================================================

`timescale 1ns / 1ps

module port_phase_tb;

  occupancy_tb bench ();

  // The BIST hold reaches the port reset three core edges after bist_en rises
  // (two synchronizer stages and the hold flop). Until then the port runs on,
  // so it may change on its own edge or fall to its reset values.
  localparam int ENTRY_CYCLES = 4;

  int         settled;
  int         bist_cycles;
  int         held_cycles;
  int         phase_changes;
  logic [1:0] clock_history;
  logic [8:0] last_port;
  logic [8:0] port;

  task automatic fail(string message);
    $display("PORT FAIL %s at %0.3f ns", message, $realtime);
    $finish;
  endtask

  // sampled half a core cycle after each rising edge, as in the bench
  always @(negedge bench.pins.core_clk) begin
    port = {bench.pins.out_valid, bench.pins.out_data};

    if (!bench.pins.core_rst_n) begin
      settled     = 0;
      bist_cycles = 0;
    end else if (settled < 12) begin
      settled++;
    end else if ($isunknown({bench.pins.out_clk, port})) begin
      fail($sformatf("unknown port: out_clk %b out_valid %b out_data %h",
                     bench.pins.out_clk, bench.pins.out_valid, bench.pins.out_data));

    // BIST entry, then held in reset
    end else if (bench.pins.bist_en) begin
      bist_cycles++;
      if (bist_cycles <= ENTRY_CYCLES) begin
        if (port != last_port && port != 9'h000 && clock_history != 2'b01)
          fail($sformatf("port changed from %h to %h on BIST entry, neither to reset nor after out_clk rose",
                         last_port, port));
      end else if (bench.pins.out_clk !== 1'b0 || port !== 9'h000 || last_port !== 9'h000) begin
        fail($sformatf("port not held in reset %0d cycles into the BIST: out_clk %b port %h, before %h",
                       bist_cycles, bench.pins.out_clk, port, last_port));
      end else begin
        held_cycles++;
      end

    // outside the BIST, changes only on the edge after out_clk rose
    end else begin
      bist_cycles = 0;
      if (port != last_port) begin
        if (clock_history != 2'b01)
          fail($sformatf("port changed from %h to %h, not on the edge after out_clk rose (out_clk %b%b)",
                         last_port, port, clock_history[1], clock_history[0]));
        phase_changes++;
      end
    end

    clock_history = {clock_history[0], bench.pins.out_clk};
    last_port     = port;
  end

  final begin
    $display("PORT held %0d BIST cycles, %0d changes on the edge after out_clk rose",
             held_cycles, phase_changes);
  end

endmodule

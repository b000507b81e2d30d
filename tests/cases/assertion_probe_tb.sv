// ============================================================================
// assertion_probe_tb.sv    planted violations of the qualified assertions
// ============================================================================

// The bench may not reach inside dut, so this wrapper forces the nets instead.
// A fired assertion prints its $error and the run exits non-zero; a run that
// prints "PROBE end" and exits 0 had none. make assertion-probe runs every
// placement and checks which assertions fire.

`timescale 1ns / 1ps

module assertion_probe_tb;

  occupancy_tb bench ();

  string probe;
  string probe_at;
  bit    known;
  real   first_core_ns;
  real   first_link_ns;

  task automatic plant();
    known = 1;
    case (probe)
      "core_hold": begin
        force bench.dut.u_core.u_clock_reset.bist_hold_functional = 1'b1;
        force bench.dut.u_core.u_clock_reset.core_unit_rst_n      = 1'b1;
      end
      "link_hold": begin
        force bench.dut.u_core.u_clock_reset.bist_hold_functional = 1'b1;
        force bench.dut.u_core.u_clock_reset.link_domain_rst_n    = 1'b1;
      end
      "background_bist": begin
        force bench.dut.u_core.u_background_model.g_store[0].u_store.enable      = 1'b1;
        force bench.dut.u_core.u_background_model.g_store[0].u_store.bist_select = 1'b1;
      end
      "grid_bist": begin
        force bench.dut.u_core.u_scatter_accumulator.u_height_a.read_enable = 1'b1;
        force bench.dut.u_core.u_scatter_accumulator.u_height_a.bist_select = 1'b1;
      end
      default: known = 0;
    endcase
  endtask

  task automatic unplant();
    case (probe)
      "core_hold": begin
        release bench.dut.u_core.u_clock_reset.bist_hold_functional;
        release bench.dut.u_core.u_clock_reset.core_unit_rst_n;
      end
      "link_hold": begin
        release bench.dut.u_core.u_clock_reset.bist_hold_functional;
        release bench.dut.u_core.u_clock_reset.link_domain_rst_n;
      end
      "background_bist": begin
        release bench.dut.u_core.u_background_model.g_store[0].u_store.enable;
        release bench.dut.u_core.u_background_model.g_store[0].u_store.bist_select;
      end
      "grid_bist": begin
        release bench.dut.u_core.u_scatter_accumulator.u_height_a.read_enable;
        release bench.dut.u_core.u_scatter_accumulator.u_height_a.bist_select;
      end
      default: ;
    endcase
  endtask

  initial begin
    if (!$value$plusargs("probe=%s", probe))
      probe = "none";
    if (!$value$plusargs("probe_at=%s", probe_at))
      probe_at = "after";

    if (probe_at == "first_edge") begin
      // The link check runs on link_clk, whose phase the bench draws: it is
      // covered only where a link_clk edge comes before the first core_clk edge
      plant();
      fork
        @(posedge bench.pins.link_clk) first_link_ns = $realtime;
        @(posedge bench.pins.core_clk) first_core_ns = $realtime;
      join_any
      if (first_core_ns == 0.0)
        @(posedge bench.pins.core_clk) first_core_ns = $realtime;
      // The first core_clk edge arms the checks: the link probe ends on it, so
      // that it holds only link_clk edges before it, and the others 1 ns after
      if (probe != "link_hold")
        #1.0;
      unplant();
      $display("PROBE %s held from 0 to %0.3f ns: first core_clk edge %0.3f ns, first link_clk edge %s",
               probe, $realtime, first_core_ns,
               first_link_ns > 0.0 && first_link_ns < first_core_ns
                 ? $sformatf("%0.3f ns, before it (covered)", first_link_ns) : "after it (not covered)");
      #3000.0;
    end else begin
      if (probe_at == "in_reset") begin
        // the core reset pulse that follows the power-on reset
        @(posedge bench.pins.core_rst_n);
        @(negedge bench.pins.core_rst_n);
        repeat (2) @(posedge bench.pins.core_clk);
      end else begin
        #2000.0;
      end
      @(negedge bench.pins.core_clk);
      plant();
      $display("PROBE %s planted at %0.3f ns, core_rst_n %b", probe, $realtime, bench.pins.core_rst_n);
      repeat (4) @(posedge bench.pins.core_clk);
      #1.0;
      unplant();
      repeat (4) @(posedge bench.pins.core_clk);
    end
    if (!known)
      $display("PROBE unknown probe %s", probe);
    $display("PROBE end");
    $finish;
  end

endmodule

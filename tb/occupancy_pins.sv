// ============================================================================
// occupancy_pins.sv    signal pins of the chip for the testbench
// ============================================================================

interface occupancy_pins;

  logic        link_clk;
  logic        link_rst_n;
  logic        link_valid;
  logic [11:0] link_data;
  logic        out_clk;
  logic        out_valid;
  logic [7:0]  out_data;
  logic        core_clk;
  logic        core_rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic        bist_en;
  logic        bist_done;
  logic        bist_fail;

endinterface

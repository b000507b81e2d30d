// ============================================================================
// occupancy_chip.sv    chip top with the pad ring
// ============================================================================

module occupancy_chip (
  input  wire        link_clk,
  input  wire        link_rst_n,
  input  wire        link_valid,
  input  wire [11:0] link_data,

  output wire        out_clk,
  output wire        out_valid,
  output wire [7:0]  out_data,

  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  input  wire        bist_en,
  output wire        bist_done,
  output wire        bist_fail
);

  // pad to core
  wire        link_clk_p2c;
  wire        link_rst_n_p2c;
  wire        link_valid_p2c;
  wire [11:0] link_data_p2c;
  wire        out_clk_c2p;
  wire        out_valid_c2p;
  wire [7:0]  out_data_c2p;
  wire        core_clk_p2c;
  wire        core_rst_n_p2c;
  wire        scan_mode_p2c;
  wire        scan_en_p2c;
  wire [3:0]  scan_in_p2c;
  wire [3:0]  scan_out_c2p;
  wire [3:0]  scan_out_core;
  wire        bist_en_p2c;
  wire        bist_done_c2p;
  wire        bist_fail_c2p;

  // Supply pins of every pad are left open, because the supplies are joined
  // in the layout.

  // ----------------------------------------------------------------------------
  // West edge: link
  // ----------------------------------------------------------------------------

  sg13g2_IOPadIn u_pad_link_clk     (.pad (link_clk),      .p2c (link_clk_p2c));
  sg13g2_IOPadIn u_pad_link_rst_n   (.pad (link_rst_n),    .p2c (link_rst_n_p2c));
  sg13g2_IOPadIn u_pad_link_valid   (.pad (link_valid),    .p2c (link_valid_p2c));
  sg13g2_IOPadIn u_pad_link_data_0  (.pad (link_data[0]),  .p2c (link_data_p2c[0]));
  sg13g2_IOPadIn u_pad_link_data_1  (.pad (link_data[1]),  .p2c (link_data_p2c[1]));
  sg13g2_IOPadIn u_pad_link_data_2  (.pad (link_data[2]),  .p2c (link_data_p2c[2]));
  sg13g2_IOPadIn u_pad_link_data_3  (.pad (link_data[3]),  .p2c (link_data_p2c[3]));
  sg13g2_IOPadIn u_pad_link_data_4  (.pad (link_data[4]),  .p2c (link_data_p2c[4]));
  sg13g2_IOPadIn u_pad_link_data_5  (.pad (link_data[5]),  .p2c (link_data_p2c[5]));
  sg13g2_IOPadIn u_pad_link_data_6  (.pad (link_data[6]),  .p2c (link_data_p2c[6]));
  sg13g2_IOPadIn u_pad_link_data_7  (.pad (link_data[7]),  .p2c (link_data_p2c[7]));
  sg13g2_IOPadIn u_pad_link_data_8  (.pad (link_data[8]),  .p2c (link_data_p2c[8]));
  sg13g2_IOPadIn u_pad_link_data_9  (.pad (link_data[9]),  .p2c (link_data_p2c[9]));
  sg13g2_IOPadIn u_pad_link_data_10 (.pad (link_data[10]), .p2c (link_data_p2c[10]));
  sg13g2_IOPadIn u_pad_link_data_11 (.pad (link_data[11]), .p2c (link_data_p2c[11]));

  // ----------------------------------------------------------------------------
  // East edge: output port
  // ----------------------------------------------------------------------------

  sg13g2_IOPadOut16mA u_pad_out_clk    (.pad (out_clk),     .c2p (out_clk_c2p));
  sg13g2_IOPadOut16mA u_pad_out_valid  (.pad (out_valid),   .c2p (out_valid_c2p));
  sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad (out_data[0]), .c2p (out_data_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad (out_data[1]), .c2p (out_data_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad (out_data[2]), .c2p (out_data_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad (out_data[3]), .c2p (out_data_c2p[3]));
  sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad (out_data[4]), .c2p (out_data_c2p[4]));
  sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad (out_data[5]), .c2p (out_data_c2p[5]));
  sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad (out_data[6]), .c2p (out_data_c2p[6]));
  sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad (out_data[7]), .c2p (out_data_c2p[7]));

  // ----------------------------------------------------------------------------
  // South edge: clock, reset, scan and BIST
  // ----------------------------------------------------------------------------

  sg13g2_IOPadIn      u_pad_core_clk   (.pad (core_clk),    .p2c (core_clk_p2c));
  sg13g2_IOPadIn      u_pad_core_rst_n (.pad (core_rst_n),  .p2c (core_rst_n_p2c));
  sg13g2_IOPadIn      u_pad_scan_mode  (.pad (scan_mode),   .p2c (scan_mode_p2c));
  sg13g2_IOPadIn      u_pad_scan_en    (.pad (scan_en),     .p2c (scan_en_p2c));
  sg13g2_IOPadIn      u_pad_scan_in_0  (.pad (scan_in[0]),  .p2c (scan_in_p2c[0]));
  sg13g2_IOPadIn      u_pad_scan_in_1  (.pad (scan_in[1]),  .p2c (scan_in_p2c[1]));
  sg13g2_IOPadIn      u_pad_scan_in_2  (.pad (scan_in[2]),  .p2c (scan_in_p2c[2]));
  sg13g2_IOPadIn      u_pad_scan_in_3  (.pad (scan_in[3]),  .p2c (scan_in_p2c[3]));
  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad (scan_out[0]), .c2p (scan_out_c2p[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad (scan_out[1]), .c2p (scan_out_c2p[1]));
  sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad (scan_out[2]), .c2p (scan_out_c2p[2]));
  sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad (scan_out[3]), .c2p (scan_out_c2p[3]));
  sg13g2_IOPadIn      u_pad_bist_en    (.pad (bist_en),     .p2c (bist_en_p2c));
  sg13g2_IOPadOut16mA u_pad_bist_done  (.pad (bist_done),   .c2p (bist_done_c2p));
  sg13g2_IOPadOut16mA u_pad_bist_fail  (.pad (bist_fail),   .c2p (bist_fail_c2p));

  // ----------------------------------------------------------------------------
  // Supply pads
  // ----------------------------------------------------------------------------

  // core supply
  sg13g2_IOPadVdd   u_pad_vdd_w0 ();
  sg13g2_IOPadVss   u_pad_vss_w0 ();
  sg13g2_IOPadVdd   u_pad_vdd_w1 ();
  sg13g2_IOPadVss   u_pad_vss_w1 ();
  sg13g2_IOPadVdd   u_pad_vdd_s0 ();
  sg13g2_IOPadVss   u_pad_vss_s0 ();
  sg13g2_IOPadVdd   u_pad_vdd_s1 ();
  sg13g2_IOPadVss   u_pad_vss_s1 ();
  sg13g2_IOPadVdd   u_pad_vdd_e0 ();
  sg13g2_IOPadVss   u_pad_vss_e0 ();
  sg13g2_IOPadVdd   u_pad_vdd_e1 ();
  sg13g2_IOPadVss   u_pad_vss_e1 ();

  // I/O supply, IOVDD and IOVSS alternating around the ring
  sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  sg13g2_IOPadIOVss u_pad_iovss_w1 ();

  // ----------------------------------------------------------------------------
  // Core
  // ----------------------------------------------------------------------------

  occupancy_core u_core (
    .link_clk   (link_clk_p2c),
    .link_rst_n (link_rst_n_p2c),
    .link_valid (link_valid_p2c),
    .link_data  (link_data_p2c),
    .out_clk    (out_clk_c2p),
    .out_valid  (out_valid_c2p),
    .out_data   (out_data_c2p),
    .core_clk   (core_clk_p2c),
    .core_rst_n (core_rst_n_p2c),
    .scan_mode  (scan_mode_p2c),
    .scan_en    (scan_en_p2c),
    .scan_in    (scan_in_p2c),
    .scan_out   (scan_out_core),
    .bist_en    (bist_en_p2c),
    .bist_done  (bist_done_c2p),
    .bist_fail  (bist_fail_c2p)
  );

  // The scan chains are stitched in the layout and end at the core's scan
  // outputs. The pads carry them only in scan mode and are held low in the
  // functional and BIST modes (Interface description, section 1.2).
  assign scan_out_c2p = scan_out_core & {4{scan_mode_p2c}};

endmodule

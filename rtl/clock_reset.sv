// ============================================================================
// clock_reset.sv    link clock selection and reset synchronizers
// ============================================================================

module clock_reset (
  input  logic core_clk,
  input  logic link_clk,
  input  logic core_rst_n,
  input  logic link_rst_n,
  input  logic scan_mode,
  input  logic bist_hold,

  output logic link_clock,
  output logic core_unit_rst_n,
  output logic core_bist_rst_n,
  output logic link_domain_rst_n,
  output logic link_core_rst_n
);

  // link clock
  clock_mux u_link_clock_mux (
    .clk0    (link_clk),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (link_clock)
  );

  // reset sources
  // The BIST hold is masked in scan mode so that every asynchronous reset,
  // the synchronizers' own included, is controlled from the pins.
  logic bist_hold_functional;
  logic core_unit_source_n;
  logic link_source_n;
  logic link_pins_n;

  assign bist_hold_functional = bist_hold & ~scan_mode;
  assign core_unit_source_n = core_rst_n & ~bist_hold_functional;
  assign link_pins_n = core_rst_n & link_rst_n;
  assign link_source_n = link_pins_n & ~bist_hold_functional;

  // synchronized release
  logic core_bist_synchronized_n;
  logic core_unit_synchronized_n;
  logic link_synchronized_n;
  logic link_core_synchronized_n;

  synchronizer u_core_bist_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (1'b1),
    .data_out (core_bist_synchronized_n)
  );

  synchronizer u_core_unit_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_unit_source_n),
    .data_in  (1'b1),
    .data_out (core_unit_synchronized_n)
  );

  synchronizer u_link_reset_sync (
    .clk      (link_clock),
    .rst_n    (link_source_n),
    .data_in  (1'b1),
    .data_out (link_synchronized_n)
  );

  // core reset alone, on the link clock
  synchronizer u_link_core_reset_sync (
    .clk      (link_clock),
    .rst_n    (core_unit_source_n),
    .data_in  (1'b1),
    .data_out (link_core_synchronized_n)
  );

  // scan bypass
  test_mux u_core_bist_reset_bypass (
    .in0    (core_bist_synchronized_n),
    .in1    (core_rst_n),
    .select (scan_mode),
    .out    (core_bist_rst_n)
  );

  test_mux u_core_unit_reset_bypass (
    .in0    (core_unit_synchronized_n),
    .in1    (core_rst_n),
    .select (scan_mode),
    .out    (core_unit_rst_n)
  );

  test_mux u_link_reset_bypass (
    .in0    (link_synchronized_n),
    .in1    (link_pins_n),
    .select (scan_mode),
    .out    (link_domain_rst_n)
  );

  test_mux u_link_core_reset_bypass (
    .in0    (link_core_synchronized_n),
    .in1    (core_rst_n),
    .select (scan_mode),
    .out    (link_core_rst_n)
  );

  // hold checks
  // The checks wait for the first core reset, because the BIST hold and the
  // synchronizers have no value before it and a random start could fire them
  bit hold_checks_armed;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_checks_armed && bist_hold_functional) begin
      assert (!core_unit_rst_n)
        else $error("clock_reset: core units out of reset during the BIST hold");
    end
  end

  always_ff @(posedge link_clock) begin
    if (hold_checks_armed && bist_hold_functional) begin
      assert (!link_domain_rst_n)
        else $error("clock_reset: link domain out of reset during the BIST hold");
    end
  end

endmodule

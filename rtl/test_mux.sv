// ============================================================================
// test_mux.sv    kit multiplexer for test-mode selection
// ============================================================================

// A kit cell, so that synthesis keeps the selection as one gate and case
// analysis on the select cuts the unused input in every mode.
module test_mux (
  input  logic in0,
  input  logic in1,
  input  logic select,
  output logic out
);

  sg13g2_mux2_1 u_cell (
    .A0 (in0),
    .A1 (in1),
    .S  (select),
    .X  (out)
  );

endmodule

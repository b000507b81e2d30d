// ============================================================================
// product_stage.sv    depth times ray component, two pipeline stages
// ============================================================================

module product_stage (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               in_valid,
  input  logic [15:0]        depth,
  input  logic signed [15:0] ray,

  output logic signed [16:0] result
);

  // ==========================================================================
  // Stage 1: one product per depth byte
  // ==========================================================================

  logic               valid_1;
  logic               first_clk;
  logic               second_clk;
  logic signed [24:0] product_low;
  logic signed [24:0] product_high;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    product_low  <= $signed({1'b0, depth[7:0]}) * ray;
    product_high <= $signed({1'b0, depth[15:8]}) * ray;
  end

  // ==========================================================================
  // Stage 2: sum, then an arithmetic shift by 16
  // ==========================================================================

  // the low byte of the low product cannot change bits 16 and up
  logic signed [25:0] product_upper;

  assign product_upper = 26'(product_high) + 26'(product_low >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    result <= 17'(product_upper >>> 8);
  end

endmodule

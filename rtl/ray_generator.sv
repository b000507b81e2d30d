// ============================================================================
// ray_generator.sv    viewing ray by incremental adds along the raster
// ============================================================================

module ray_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] ray_x0,
  input  logic [15:0] ray_y0,
  input  logic [15:0] ray_z0,
  input  logic [23:0] ray_x_pixel_step,
  input  logic [23:0] ray_y_pixel_step,
  input  logic [23:0] ray_z_pixel_step,
  input  logic [23:0] ray_x_line_step,
  input  logic [23:0] ray_y_line_step,
  input  logic [23:0] ray_z_line_step,

  input  logic        in_start,
  input  logic        in_pixel,
  input  logic        in_line_first,
  input  logic [7:0]  in_line,

  output logic [15:0] ray_x,
  output logic [15:0] ray_y,
  output logic [15:0] ray_z
);

  // ==========================================================================
  // Frame constants
  // ==========================================================================

  // each stage loads its own constants when the frame start reaches it
  logic             start_1;
  logic             start_2;
  logic             start_3;
  logic [2:0][23:0] line_step;
  logic [2:0][15:0] origin;
  logic [2:0][23:0] pixel_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_1    <= 1'b0;
      start_2    <= 1'b0;
      start_3    <= 1'b0;
      line_step  <= '0;
      origin     <= '0;
      pixel_step <= '0;
    end else begin
      start_1 <= in_start;
      start_2 <= start_1;
      start_3 <= start_2;
      if (in_start) begin
        line_step <= {ray_z_line_step, ray_y_line_step, ray_x_line_step};
      end
      if (start_2) begin
        origin <= {ray_z0, ray_y0, ray_x0};
      end
      if (start_3) begin
        pixel_step <= {ray_z_pixel_step, ray_y_pixel_step, ray_x_pixel_step};
      end
    end
  end

  // ==========================================================================
  // Line base: origin x 2^12 + line x LINE_STEP, modulo 2^28
  // ==========================================================================

  // The low line nibble is multiplied in the line's first cycle and the
  // high nibble in the next, through one set of rows. First pixels of two
  // lines are always at least two cycles apart.
  logic       pixel_1;
  logic       pixel_2;
  logic       pixel_3;
  logic       line_first_1;
  logic       line_first_2;
  logic       line_first_3;
  logic [3:0] line_high;
  logic [3:0] nibble;
  logic       low_clk;
  logic       high_clk;
  logic       base_clk;
  logic       accumulator_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_1      <= 1'b0;
      pixel_2      <= 1'b0;
      pixel_3      <= 1'b0;
      line_first_1 <= 1'b0;
      line_first_2 <= 1'b0;
      line_first_3 <= 1'b0;
    end else begin
      pixel_1      <= in_pixel;
      pixel_2      <= pixel_1;
      pixel_3      <= pixel_2;
      line_first_1 <= in_pixel & in_line_first;
      line_first_2 <= line_first_1;
      line_first_3 <= line_first_2;
    end
  end

  always_ff @(posedge low_clk) begin
    line_high <= in_line[7:4];
  end

  assign nibble = line_first_1 ? line_high : in_line[3:0];

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (in_pixel & in_line_first),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (line_first_1),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (line_first_2),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (pixel_3),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  logic [2:0][27:0] product_low;
  logic [2:0][27:0] product_high;
  logic [2:0][27:0] base;
  logic [2:0][27:0] accumulator;

  for (genvar axis = 0; axis < 3; axis++) begin : g_axis
    logic [27:0]      step_wide;
    logic [3:0][27:0] row;
    logic [27:0]      row_sum;

    assign step_wide = {{4{line_step[axis][23]}}, line_step[axis]};

    for (genvar row_index = 0; row_index < 4; row_index++) begin : g_row
      assign row[row_index] = nibble[row_index] ? (step_wide << row_index) : 28'd0;
    end

    assign row_sum = row[0] + row[1] + row[2] + row[3];

    always_ff @(posedge low_clk) begin
      product_low[axis] <= row_sum;
    end

    always_ff @(posedge high_clk) begin
      product_high[axis] <= row_sum;
    end

    always_ff @(posedge base_clk) begin
      base[axis] <= {origin[axis], 12'd0} + product_low[axis] + {product_high[axis][23:0], 4'd0};
    end

    // the first pixel of a line is pixel 0
    always_ff @(posedge accumulator_clk) begin
      if (line_first_3) begin
        accumulator[axis] <= base[axis];
      end else begin
        accumulator[axis] <= accumulator[axis] + {{4{pixel_step[axis][23]}}, pixel_step[axis]};
      end
    end
  end

  assign ray_x = accumulator[0][27:12];
  assign ray_y = accumulator[1][27:12];
  assign ray_z = accumulator[2][27:12];

  // invariants
  lines_apart : assert property (@(posedge clk) disable iff (!rst_n)
    line_first_1 |-> !(in_pixel && in_line_first))
    else $error("ray_generator: first pixels of two lines in consecutive cycles");

endmodule

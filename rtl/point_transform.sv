// ============================================================================
// point_transform.sv    foreground pixel to grid cell and height
// ============================================================================

module point_transform (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             pixel_valid,
  input  logic             pixel_foreground,
  input  logic [11:0]      pixel_word,
  input  logic [7:0]       pixel_y,
  input  logic             pixel_line_first,
  input  logic             pixel_frame_start,
  input  logic             pixel_frame_end,
  input  logic             pixel_end_bank,

  input  logic             learning,
  input  logic [7:0]       peak_threshold,
  input  logic [23:0]      depth_k,
  input  logic [15:0]      ray_x0,
  input  logic [15:0]      ray_y0,
  input  logic [15:0]      ray_z0,
  input  logic [23:0]      ray_x_pixel_step,
  input  logic [23:0]      ray_y_pixel_step,
  input  logic [23:0]      ray_z_pixel_step,
  input  logic [23:0]      ray_x_line_step,
  input  logic [23:0]      ray_y_line_step,
  input  logic [23:0]      ray_z_line_step,
  input  logic [7:0]       grid_offset_x,
  input  logic [7:0]       grid_offset_y,
  input  logic [15:0]      camera_height,
  input  logic [7:0]       min_height,

  input  logic [1:0][15:0] report_number,
  input  logic [1:0]       report_incomplete,
  input  logic [1:0][23:0] report_pixels,
  input  logic [1:0][7:0]  report_length_errors,
  input  logic [1:0][7:0]  report_packet_errors,
  input  logic [1:0][7:0]  report_fifo_overflows,

  output logic             point_valid,
  output logic [11:0]      point_cell,
  output logic [7:0]       point_height,

  output logic             frame_start,
  output logic             frame_learning,
  output logic [7:0]       frame_peak_threshold,

  output logic             frame_end,
  output logic [15:0]      frame_number,
  output logic             frame_incomplete,
  output logic [23:0]      frame_pixels,
  output logic [7:0]       frame_length_errors,
  output logic [7:0]       frame_packet_errors,
  output logic [7:0]       frame_fifo_overflows
);

  // ==========================================================================
  // Depth
  // ==========================================================================

  logic        divided_start;
  logic [15:0] divided_depth;
  logic [1:0]  divided_control;
  logic [10:0] divided_side;

  depth_divider #(
    .CONTROL (2),
    .SIDE    (11)
  ) u_divider (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .depth_k     (depth_k),
    .in_start    (pixel_frame_start),
    .in_divide   (pixel_valid & pixel_foreground),
    .in_word     (pixel_word),
    .in_control  ({pixel_frame_end, pixel_valid}),
    .in_side     ({pixel_end_bank, pixel_line_first, pixel_foreground, pixel_y}),
    .out_start   (divided_start),
    .out_depth   (divided_depth),
    .out_control (divided_control),
    .out_side    (divided_side)
  );

  logic       divided_pixel;
  logic       divided_end;
  logic       divided_bank;
  logic       divided_line_first;
  logic       divided_foreground;
  logic [7:0] divided_line;

  assign divided_pixel      = divided_control[0];
  assign divided_end        = divided_control[1];
  assign divided_bank       = divided_side[10];
  assign divided_line_first = divided_side[9];
  assign divided_foreground = divided_side[8];
  assign divided_line       = divided_side[7:0];

  // ==========================================================================
  // Ray
  // ==========================================================================

  logic [15:0] ray_x;
  logic [15:0] ray_y;
  logic [15:0] ray_z;

  ray_generator u_ray (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ray_x0           (ray_x0),
    .ray_y0           (ray_y0),
    .ray_z0           (ray_z0),
    .ray_x_pixel_step (ray_x_pixel_step),
    .ray_y_pixel_step (ray_y_pixel_step),
    .ray_z_pixel_step (ray_z_pixel_step),
    .ray_x_line_step  (ray_x_line_step),
    .ray_y_line_step  (ray_y_line_step),
    .ray_z_line_step  (ray_z_line_step),
    .in_start         (divided_start),
    .in_pixel         (divided_pixel),
    .in_line_first    (divided_line_first),
    .in_line          (divided_line),
    .ray_x            (ray_x),
    .ray_y            (ray_y),
    .ray_z            (ray_z)
  );

  // ==========================================================================
  // Alignment behind the divider
  // ==========================================================================

  // position 4 meets the ray, position 6 the products, 7 the cell
  localparam int LAST = 7;

  logic [LAST:1]  point_here;
  logic [LAST:1]  start_here;
  logic [LAST:1]  end_here;
  logic [LAST:1]  bank_here;
  logic [4:1][15:0] depth_here;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      point_here <= '0;
      start_here <= '0;
      end_here   <= '0;
    end else begin
      point_here[1] <= divided_pixel & divided_foreground;
      start_here[1] <= divided_start;
      end_here[1]   <= divided_end;
      for (int position = 2; position <= LAST; position++) begin
        point_here[position] <= point_here[position - 1];
        start_here[position] <= start_here[position - 1];
        end_here[position]   <= end_here[position - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    bank_here[1] <= divided_bank;
    for (int position = 2; position <= LAST; position++) begin
      bank_here[position] <= bank_here[position - 1];
    end
  end

  logic [4:1] depth_clk;

  for (genvar position = 1; position <= 4; position++) begin : g_depth
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      ((position == 1) ? (divided_pixel & divided_foreground) : point_here[position - 1]),
      .test_enable (scan_en),
      .gated_clk   (depth_clk[position])
    );

    always_ff @(posedge depth_clk[position]) begin
      depth_here[position] <= (position == 1) ? divided_depth : depth_here[position - 1];
    end
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic signed [16:0] product_x;
  logic signed [16:0] product_y;
  logic signed [16:0] product_z;

  product_stage u_product_x (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (point_here[4]),
    .depth    (depth_here[4]),
    .ray      (ray_x),
    .result   (product_x)
  );

  product_stage u_product_y (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (point_here[4]),
    .depth    (depth_here[4]),
    .ray      (ray_y),
    .result   (product_y)
  );

  product_stage u_product_z (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (point_here[4]),
    .depth    (depth_here[4]),
    .ray      (ray_z),
    .result   (product_z)
  );

  // ==========================================================================
  // Cell and height
  // ==========================================================================

  logic        [7:0]  offset_x_local;
  logic        [7:0]  offset_y_local;
  logic        [15:0] camera_local;
  logic        [7:0]  min_height_local;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offset_x_local   <= '0;
      offset_y_local   <= '0;
      camera_local     <= '0;
      min_height_local <= '0;
    end else begin
      if (start_here[6]) begin
        offset_x_local <= grid_offset_x;
        offset_y_local <= grid_offset_y;
        camera_local   <= camera_height;
      end
      if (start_here[7]) begin
        min_height_local <= min_height;
      end
    end
  end

  logic signed [17:0] cell_x;
  logic signed [17:0] cell_y;
  logic signed [18:0] height;
  logic               cell_clk;

  clock_gate u_cell_gate (
    .clk         (core_clk),
    .enable      (point_here[6]),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    cell_x <= 18'(product_x) + 18'($signed(offset_x_local));
    cell_y <= 18'(product_y) + 18'($signed(offset_y_local));
    height <= $signed({3'd0, camera_local}) - 19'(product_z);
  end

  logic in_grid;
  logic high_enough;

  assign in_grid      = (cell_x[17:6] == 12'd0) && (cell_y[17:6] == 12'd0);
  assign high_enough = (height >= $signed({11'd0, min_height_local}));

  // ==========================================================================
  // Output
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      point_valid <= 1'b0;
      frame_start <= 1'b0;
      frame_end   <= 1'b0;
    end else begin
      point_valid <= point_here[LAST] & in_grid & high_enough;
      frame_start <= start_here[LAST];
      frame_end   <= end_here[LAST];
    end
  end

  always_ff @(posedge core_clk) begin
    if (point_here[LAST]) begin
      point_cell   <= {cell_y[5:0], cell_x[5:0]};
      point_height <= (height > 19'sd255) ? 8'd255 : height[7:0];
    end
  end

  logic start_clk;
  logic end_clk;

  clock_gate u_start_gate (
    .clk         (core_clk),
    .enable      (start_here[LAST]),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    frame_learning       <= learning;
    frame_peak_threshold <= peak_threshold;
  end

  clock_gate u_end_gate (
    .clk         (core_clk),
    .enable      (end_here[LAST]),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    frame_number         <= report_number[bank_here[LAST]];
    frame_incomplete     <= report_incomplete[bank_here[LAST]];
    frame_pixels         <= report_pixels[bank_here[LAST]];
    frame_length_errors  <= report_length_errors[bank_here[LAST]];
    frame_packet_errors  <= report_packet_errors[bank_here[LAST]];
    frame_fifo_overflows <= report_fifo_overflows[bank_here[LAST]];
  end

  // invariants
  end_without_point : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(end_here[LAST] && point_here[LAST]))
    else $error("point_transform: frame end with a point");

endmodule

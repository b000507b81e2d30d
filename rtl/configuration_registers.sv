// ============================================================================
// configuration_registers.sv    shadow and active settings, frame control
// ============================================================================

module configuration_registers (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        register_write,
  input  logic [4:0]  register_address,
  input  logic [23:0] register_data,

  input  logic        frame_begin,
  input  logic        frame_done,
  input  logic        frame_done_complete,

  output logic [15:0] frame_number,
  output logic        frame_learning,
  output logic        frame_update,

  output logic [8:0]  width,
  output logic [7:0]  height,
  output logic [7:0]  fg_threshold,
  output logic [23:0] depth_k,
  output logic [15:0] ray_x0,
  output logic [15:0] ray_y0,
  output logic [15:0] ray_z0,
  output logic [23:0] ray_x_pixel_step,
  output logic [23:0] ray_y_pixel_step,
  output logic [23:0] ray_z_pixel_step,
  output logic [23:0] ray_x_line_step,
  output logic [23:0] ray_y_line_step,
  output logic [23:0] ray_z_line_step,
  output logic [7:0]  grid_offset_x,
  output logic [7:0]  grid_offset_y,
  output logic [15:0] camera_height,
  output logic [7:0]  min_height,
  output logic [7:0]  peak_threshold
);

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  localparam int REGISTERS = 18;

  logic [8:0]  shadow_width;
  logic [7:0]  shadow_height;
  logic [7:0]  shadow_fg_threshold;
  logic [7:0]  shadow_update_period;
  logic [23:0] shadow_depth_k;
  logic [15:0] shadow_ray_x0;
  logic [15:0] shadow_ray_y0;
  logic [15:0] shadow_ray_z0;
  logic [23:0] shadow_ray_x_pixel_step;
  logic [23:0] shadow_ray_y_pixel_step;
  logic [23:0] shadow_ray_z_pixel_step;
  logic [23:0] shadow_ray_x_line_step;
  logic [23:0] shadow_ray_y_line_step;
  logic [23:0] shadow_ray_z_line_step;
  logic [15:0] shadow_grid_offset;
  logic [15:0] shadow_camera_height;
  logic [7:0]  shadow_min_height;
  logic [7:0]  shadow_peak_threshold;

  logic [REGISTERS-1:0] shadow_clk;

  for (genvar address = 0; address < REGISTERS; address++) begin : g_shadow_gate
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (register_write && register_address == 5'(address)),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[address])
    );
  end

  always_ff @(posedge shadow_clk[0] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_width <= 9'd320;
    end else begin
      shadow_width <= register_data[8:0];
    end
  end

  always_ff @(posedge shadow_clk[1] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_height <= 8'd240;
    end else begin
      shadow_height <= register_data[7:0];
    end
  end

  always_ff @(posedge shadow_clk[2] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_fg_threshold <= 8'd4;
    end else begin
      shadow_fg_threshold <= register_data[7:0];
    end
  end

  always_ff @(posedge shadow_clk[3] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_update_period <= 8'd8;
    end else begin
      shadow_update_period <= register_data[7:0];
    end
  end

  always_ff @(posedge shadow_clk[4] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_depth_k <= '0;
    end else begin
      shadow_depth_k <= register_data;
    end
  end

  always_ff @(posedge shadow_clk[5] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_ray_x0 <= '0;
    end else begin
      shadow_ray_x0 <= register_data[15:0];
    end
  end

  always_ff @(posedge shadow_clk[6] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_ray_y0 <= '0;
    end else begin
      shadow_ray_y0 <= register_data[15:0];
    end
  end

  always_ff @(posedge shadow_clk[7] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_ray_z0 <= '0;
    end else begin
      shadow_ray_z0 <= register_data[15:0];
    end
  end

  always_ff @(posedge shadow_clk[8] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_ray_x_pixel_step <= '0;
    end else begin
      shadow_ray_x_pixel_step <= register_data;
    end
  end

  always_ff @(posedge shadow_clk[9] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_ray_y_pixel_step <= '0;
    end else begin
      shadow_ray_y_pixel_step <= register_data;
    end
  end

  always_ff @(posedge shadow_clk[10] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_ray_z_pixel_step <= '0;
    end else begin
      shadow_ray_z_pixel_step <= register_data;
    end
  end

  always_ff @(posedge shadow_clk[11] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_ray_x_line_step <= '0;
    end else begin
      shadow_ray_x_line_step <= register_data;
    end
  end

  always_ff @(posedge shadow_clk[12] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_ray_y_line_step <= '0;
    end else begin
      shadow_ray_y_line_step <= register_data;
    end
  end

  always_ff @(posedge shadow_clk[13] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_ray_z_line_step <= '0;
    end else begin
      shadow_ray_z_line_step <= register_data;
    end
  end

  always_ff @(posedge shadow_clk[14] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_grid_offset <= '0;
    end else begin
      shadow_grid_offset <= register_data[15:0];
    end
  end

  always_ff @(posedge shadow_clk[15] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_camera_height <= '0;
    end else begin
      shadow_camera_height <= register_data[15:0];
    end
  end

  always_ff @(posedge shadow_clk[16] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_min_height <= '0;
    end else begin
      shadow_min_height <= register_data[7:0];
    end
  end

  // a peak threshold of 0 is taken as 1
  always_ff @(posedge shadow_clk[17] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shadow_peak_threshold <= 8'd1;
    end else begin
      shadow_peak_threshold <= (register_data[7:0] == 8'd0) ? 8'd1 : register_data[7:0];
    end
  end

  // ==========================================================================
  // Active registers
  // ==========================================================================

  logic active_clk;

  clock_gate u_active_gate (
    .clk         (core_clk),
    .enable      (frame_begin),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      width            <= 9'd320;
      height           <= 8'd240;
      fg_threshold     <= 8'd4;
      depth_k          <= '0;
      ray_x0           <= '0;
      ray_y0           <= '0;
      ray_z0           <= '0;
      ray_x_pixel_step <= '0;
      ray_y_pixel_step <= '0;
      ray_z_pixel_step <= '0;
      ray_x_line_step  <= '0;
      ray_y_line_step  <= '0;
      ray_z_line_step  <= '0;
      grid_offset_x    <= '0;
      grid_offset_y    <= '0;
      camera_height    <= '0;
      min_height       <= '0;
      peak_threshold   <= 8'd1;
    end else begin
      width            <= shadow_width;
      height           <= shadow_height;
      fg_threshold     <= shadow_fg_threshold;
      depth_k          <= shadow_depth_k;
      ray_x0           <= shadow_ray_x0;
      ray_y0           <= shadow_ray_y0;
      ray_z0           <= shadow_ray_z0;
      ray_x_pixel_step <= shadow_ray_x_pixel_step;
      ray_y_pixel_step <= shadow_ray_y_pixel_step;
      ray_z_pixel_step <= shadow_ray_z_pixel_step;
      ray_x_line_step  <= shadow_ray_x_line_step;
      ray_y_line_step  <= shadow_ray_y_line_step;
      ray_z_line_step  <= shadow_ray_z_line_step;
      grid_offset_x    <= shadow_grid_offset[7:0];
      grid_offset_y    <= shadow_grid_offset[15:8];
      camera_height    <= shadow_camera_height;
      min_height       <= shadow_min_height;
      peak_threshold   <= shadow_peak_threshold;
    end
  end

  // ==========================================================================
  // Frame number and learning request
  // ==========================================================================

  logic [15:0] next_number;
  logic        learning_request;
  logic        window_changed;

  assign window_changed = (shadow_width != width) || (shadow_height != height);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_number      <= '0;
      frame_number     <= '0;
      frame_learning   <= 1'b1;
      learning_request <= 1'b1;
    end else if (frame_begin) begin
      next_number      <= next_number + 16'd1;
      frame_number     <= next_number;
      frame_learning   <= learning_request | window_changed;
      learning_request <= learning_request | window_changed;
    end else if (frame_done && frame_done_complete && frame_learning) begin
      learning_request <= 1'b0;
    end
  end

  // ==========================================================================
  // Update step of the frame
  // ==========================================================================

  // The frame number modulo the period is found four bits a cycle after the
  // frame starts. It is ready in the fifth cycle after frame_begin, one
  // cycle before the frame start reaches the background update.
  logic [7:0]      period;
  logic            modulo_busy;
  logic [1:0]      modulo_step;
  logic [15:0]     dividend;
  logic [7:0]      remainder;
  logic [4:0][7:0] partial;

  assign partial[0] = remainder;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_step
    logic [8:0] shifted;
    logic [7:0] reduced;

    assign shifted                = {partial[bit_index], dividend[15 - bit_index]};
    assign reduced                = 8'(shifted - {1'b0, period});
    assign partial[bit_index + 1] = (shifted >= {1'b0, period}) ? reduced : shifted[7:0];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      period      <= 8'd8;
      modulo_busy <= 1'b0;
      modulo_step <= '0;
      dividend    <= '0;
      remainder   <= '0;
    end else if (frame_begin) begin
      period      <= shadow_update_period;
      modulo_busy <= 1'b1;
      modulo_step <= '0;
      dividend    <= next_number;
      remainder   <= '0;
    end else if (modulo_busy) begin
      modulo_busy <= (modulo_step != 2'd3);
      modulo_step <= modulo_step + 2'd1;
      dividend    <= {dividend[11:0], 4'd0};
      remainder   <= partial[4];
    end
  end

  assign frame_update = (period != 8'd0) && (remainder == 8'd0);

  // invariants
  update_known : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    frame_begin |-> !modulo_busy)
    else $error("configuration_registers: frame started while the update step was open");

endmodule

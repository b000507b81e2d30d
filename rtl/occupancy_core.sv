// ============================================================================
// occupancy_core.sv    core of the occupancy processor
// ============================================================================

module occupancy_core
  import occupancy_pkg::PEAK_COUNT;
(
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic        link_valid,
  input  logic [11:0] link_data,

  output logic        out_clk,
  output logic        out_valid,
  output logic [7:0]  out_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail
);

  // ==========================================================================
  // Clocks, resets and memory BIST
  // ==========================================================================

  // clocks and resets
  logic link_clock;
  logic core_unit_rst_n;
  logic core_bist_rst_n;
  logic link_domain_rst_n;
  logic link_core_rst_n;
  logic bist_hold;

  clock_reset u_clock_reset (
    .core_clk          (core_clk),
    .link_clk          (link_clk),
    .core_rst_n        (core_rst_n),
    .link_rst_n        (link_rst_n),
    .scan_mode         (scan_mode),
    .bist_hold         (bist_hold),
    .link_clock        (link_clock),
    .core_unit_rst_n   (core_unit_rst_n),
    .core_bist_rst_n   (core_bist_rst_n),
    .link_domain_rst_n (link_domain_rst_n),
    .link_core_rst_n   (link_core_rst_n)
  );

  // memory BIST
  // Every memory's BIST port takes bist_write, bist_read and bist_address, the
  // grid memories the low half of bist_write_data. Read data is the wrappers'
  // own read_data, shared with the units.
  logic [9:0]       bist_background_select;
  logic [9:0]       bist_background_enable;
  logic [3:0]       bist_grid_select;
  logic [3:0]       bist_grid_enable;
  logic             bist_write;
  logic             bist_read;
  logic [9:0]       bist_address;
  logic [63:0]      bist_write_data;
  logic [9:0][63:0] bist_background_read_data;
  logic [3:0][31:0] bist_grid_read_data;

  memory_bist u_memory_bist (
    .clk                       (core_clk),
    .rst_n                     (core_bist_rst_n),
    .scan_en                   (scan_en),
    .bist_en                   (bist_en),
    .bist_done                 (bist_done),
    .bist_fail                 (bist_fail),
    .bist_hold                 (bist_hold),
    .bist_background_select    (bist_background_select),
    .bist_background_enable    (bist_background_enable),
    .bist_grid_select          (bist_grid_select),
    .bist_grid_enable          (bist_grid_enable),
    .bist_write                (bist_write),
    .bist_read                 (bist_read),
    .bist_address              (bist_address),
    .bist_write_data           (bist_write_data),
    .bist_background_read_data (bist_background_read_data),
    .bist_grid_read_data       (bist_grid_read_data)
  );

  // point stream between the point transform and the accumulator
  logic        point_valid;
  logic [11:0] point_cell;
  logic [7:0]  point_height;
  logic        frame_start;
  logic        frame_learning;
  logic [7:0]  frame_peak_threshold;
  logic        frame_end;
  logic [15:0] frame_number;
  logic        frame_incomplete;
  logic [23:0] frame_pixels;
  logic [7:0]  frame_length_errors;
  logic [7:0]  frame_packet_errors;
  logic [7:0]  frame_fifo_overflows;

  // ==========================================================================
  // Front half of the datapath
  // ==========================================================================

  logic             register_write;
  logic [4:0]       register_address;
  logic [23:0]      register_data;
  logic             frame_begin;
  logic             frame_done;
  logic             frame_done_complete;

  logic [15:0]      active_frame_number;
  logic             active_learning;
  logic             active_update;
  logic [8:0]       active_width;
  logic [7:0]       active_height;
  logic [7:0]       active_fg_threshold;
  logic [23:0]      active_depth_k;
  logic [15:0]      active_ray_x0;
  logic [15:0]      active_ray_y0;
  logic [15:0]      active_ray_z0;
  logic [23:0]      active_ray_x_pixel_step;
  logic [23:0]      active_ray_y_pixel_step;
  logic [23:0]      active_ray_z_pixel_step;
  logic [23:0]      active_ray_x_line_step;
  logic [23:0]      active_ray_y_line_step;
  logic [23:0]      active_ray_z_line_step;
  logic [7:0]       active_grid_offset_x;
  logic [7:0]       active_grid_offset_y;
  logic [15:0]      active_camera_height;
  logic [7:0]       active_min_height;
  logic [7:0]       active_peak_threshold;

  logic             stream_pixel_valid;
  logic [8:0]       stream_pixel_x;
  logic [7:0]       stream_pixel_y;
  logic [11:0]      stream_pixel_word;
  logic             stream_line_last;
  logic             stream_frame_start;
  logic             stream_frame_end;
  logic             stream_end_bank;

  logic [1:0][15:0] report_number;
  logic [1:0]       report_incomplete;
  logic [1:0][23:0] report_pixels;
  logic [1:0][7:0]  report_length_errors;
  logic [1:0][7:0]  report_packet_errors;
  logic [1:0][7:0]  report_fifo_overflows;

  logic             pixel_valid;
  logic             pixel_foreground;
  logic [11:0]      pixel_word;
  logic [7:0]       pixel_y;
  logic             pixel_line_first;
  logic             pixel_frame_start;
  logic             pixel_frame_end;
  logic             pixel_end_bank;

  link_receiver u_link_receiver (
    .core_clk              (core_clk),
    .core_rst_n            (core_unit_rst_n),
    .link_clk              (link_clock),
    .link_rst_n            (link_domain_rst_n),
    .link_core_rst_n       (link_core_rst_n),
    .scan_en               (scan_en),
    .link_valid            (link_valid),
    .link_data             (link_data),
    .width                 (active_width),
    .height                (active_height),
    .frame_number          (active_frame_number),
    .register_write        (register_write),
    .register_address      (register_address),
    .register_data         (register_data),
    .frame_begin           (frame_begin),
    .frame_done            (frame_done),
    .frame_done_complete   (frame_done_complete),
    .stream_pixel_valid    (stream_pixel_valid),
    .stream_pixel_x        (stream_pixel_x),
    .stream_pixel_y        (stream_pixel_y),
    .stream_pixel_word     (stream_pixel_word),
    .stream_line_last      (stream_line_last),
    .stream_frame_start    (stream_frame_start),
    .stream_frame_end      (stream_frame_end),
    .stream_end_bank       (stream_end_bank),
    .report_number         (report_number),
    .report_incomplete     (report_incomplete),
    .report_pixels         (report_pixels),
    .report_length_errors  (report_length_errors),
    .report_packet_errors  (report_packet_errors),
    .report_fifo_overflows (report_fifo_overflows)
  );

  configuration_registers u_configuration_registers (
    .core_clk            (core_clk),
    .core_rst_n          (core_unit_rst_n),
    .scan_en             (scan_en),
    .register_write      (register_write),
    .register_address    (register_address),
    .register_data       (register_data),
    .frame_begin         (frame_begin),
    .frame_done          (frame_done),
    .frame_done_complete (frame_done_complete),
    .frame_number        (active_frame_number),
    .frame_learning      (active_learning),
    .frame_update        (active_update),
    .width               (active_width),
    .height              (active_height),
    .fg_threshold        (active_fg_threshold),
    .depth_k             (active_depth_k),
    .ray_x0              (active_ray_x0),
    .ray_y0              (active_ray_y0),
    .ray_z0              (active_ray_z0),
    .ray_x_pixel_step    (active_ray_x_pixel_step),
    .ray_y_pixel_step    (active_ray_y_pixel_step),
    .ray_z_pixel_step    (active_ray_z_pixel_step),
    .ray_x_line_step     (active_ray_x_line_step),
    .ray_y_line_step     (active_ray_y_line_step),
    .ray_z_line_step     (active_ray_z_line_step),
    .grid_offset_x       (active_grid_offset_x),
    .grid_offset_y       (active_grid_offset_y),
    .camera_height       (active_camera_height),
    .min_height          (active_min_height),
    .peak_threshold      (active_peak_threshold)
  );

  background_model u_background_model (
    .core_clk                  (core_clk),
    .core_rst_n                (core_unit_rst_n),
    .scan_en                   (scan_en),
    .stream_pixel_valid        (stream_pixel_valid),
    .stream_pixel_x            (stream_pixel_x),
    .stream_pixel_y            (stream_pixel_y),
    .stream_pixel_word         (stream_pixel_word),
    .stream_line_last          (stream_line_last),
    .stream_frame_start        (stream_frame_start),
    .stream_frame_end          (stream_frame_end),
    .stream_end_bank           (stream_end_bank),
    .width_groups              (active_width[8:3]),
    .fg_threshold              (active_fg_threshold),
    .frame_learning            (active_learning),
    .frame_update              (active_update),
    .pixel_valid               (pixel_valid),
    .pixel_foreground          (pixel_foreground),
    .pixel_word                (pixel_word),
    .pixel_y                   (pixel_y),
    .pixel_line_first          (pixel_line_first),
    .pixel_frame_start         (pixel_frame_start),
    .pixel_frame_end           (pixel_frame_end),
    .pixel_end_bank            (pixel_end_bank),
    .bist_background_select    (bist_background_select),
    .bist_background_enable    (bist_background_enable),
    .bist_write                (bist_write),
    .bist_read                 (bist_read),
    .bist_address              (bist_address),
    .bist_write_data           (bist_write_data),
    .bist_background_read_data (bist_background_read_data)
  );

  point_transform u_point_transform (
    .core_clk              (core_clk),
    .core_rst_n            (core_unit_rst_n),
    .scan_en               (scan_en),
    .pixel_valid           (pixel_valid),
    .pixel_foreground      (pixel_foreground),
    .pixel_word            (pixel_word),
    .pixel_y               (pixel_y),
    .pixel_line_first      (pixel_line_first),
    .pixel_frame_start     (pixel_frame_start),
    .pixel_frame_end       (pixel_frame_end),
    .pixel_end_bank        (pixel_end_bank),
    .learning              (active_learning),
    .peak_threshold        (active_peak_threshold),
    .depth_k               (active_depth_k),
    .ray_x0                (active_ray_x0),
    .ray_y0                (active_ray_y0),
    .ray_z0                (active_ray_z0),
    .ray_x_pixel_step      (active_ray_x_pixel_step),
    .ray_y_pixel_step      (active_ray_y_pixel_step),
    .ray_z_pixel_step      (active_ray_z_pixel_step),
    .ray_x_line_step       (active_ray_x_line_step),
    .ray_y_line_step       (active_ray_y_line_step),
    .ray_z_line_step       (active_ray_z_line_step),
    .grid_offset_x         (active_grid_offset_x),
    .grid_offset_y         (active_grid_offset_y),
    .camera_height         (active_camera_height),
    .min_height            (active_min_height),
    .report_number         (report_number),
    .report_incomplete     (report_incomplete),
    .report_pixels         (report_pixels),
    .report_length_errors  (report_length_errors),
    .report_packet_errors  (report_packet_errors),
    .report_fifo_overflows (report_fifo_overflows),
    .point_valid           (point_valid),
    .point_cell            (point_cell),
    .point_height          (point_height),
    .frame_start           (frame_start),
    .frame_learning        (frame_learning),
    .frame_peak_threshold  (frame_peak_threshold),
    .frame_end             (frame_end),
    .frame_number          (frame_number),
    .frame_incomplete      (frame_incomplete),
    .frame_pixels          (frame_pixels),
    .frame_length_errors   (frame_length_errors),
    .frame_packet_errors   (frame_packet_errors),
    .frame_fifo_overflows  (frame_fifo_overflows)
  );

  // ==========================================================================
  // Grid, peaks and report
  // ==========================================================================

  logic                                report_space;
  logic                                report_push;
  logic                                report_learning;
  logic                                report_overrun;
  logic                                report_points_lost;
  logic                                report_scanned;
  logic [23:0]                         report_points;

  logic                                pass_start;
  logic [7:0]                          pass_threshold;
  logic                                pass_busy;
  logic                                pass_done;
  logic                                pass_count_read;
  logic                                pass_height_read;
  logic [9:0]                          pass_read_address;
  logic [31:0]                         pass_count_data;
  logic [31:0]                         pass_height_data;
  logic                                pass_clear;
  logic [9:0]                          pass_clear_address;

  logic                                list_ready;
  logic [$clog2(PEAK_COUNT + 1) - 1:0] list_count;
  logic [$clog2(PEAK_COUNT) - 1:0]     list_index;
  logic [31:0]                         list_record;
  logic                                list_release;

  scatter_accumulator u_scatter_accumulator (
    .core_clk             (core_clk),
    .core_rst_n           (core_unit_rst_n),
    .scan_en              (scan_en),
    .point_valid          (point_valid),
    .point_cell           (point_cell),
    .point_height         (point_height),
    .frame_start          (frame_start),
    .frame_learning       (frame_learning),
    .frame_peak_threshold (frame_peak_threshold),
    .frame_end            (frame_end),
    .report_space         (report_space),
    .report_push          (report_push),
    .report_learning      (report_learning),
    .report_overrun       (report_overrun),
    .report_points_lost   (report_points_lost),
    .report_scanned       (report_scanned),
    .report_points        (report_points),
    .pass_start           (pass_start),
    .pass_threshold       (pass_threshold),
    .pass_busy            (pass_busy),
    .pass_done            (pass_done),
    .pass_count_read      (pass_count_read),
    .pass_height_read     (pass_height_read),
    .pass_read_address    (pass_read_address),
    .pass_count_data      (pass_count_data),
    .pass_height_data     (pass_height_data),
    .pass_clear           (pass_clear),
    .pass_clear_address   (pass_clear_address),
    .bist_grid_select     (bist_grid_select),
    .bist_grid_enable     (bist_grid_enable),
    .bist_write           (bist_write),
    .bist_read            (bist_read),
    .bist_address         (bist_address),
    .bist_write_data      (bist_write_data[31:0]),
    .bist_grid_read_data  (bist_grid_read_data)
  );

  peak_finder u_peak_finder (
    .core_clk           (core_clk),
    .core_rst_n         (core_unit_rst_n),
    .scan_en            (scan_en),
    .pass_start         (pass_start),
    .pass_threshold     (pass_threshold),
    .pass_busy          (pass_busy),
    .pass_done          (pass_done),
    .pass_count_read    (pass_count_read),
    .pass_height_read   (pass_height_read),
    .pass_read_address  (pass_read_address),
    .pass_count_data    (pass_count_data),
    .pass_height_data   (pass_height_data),
    .pass_clear         (pass_clear),
    .pass_clear_address (pass_clear_address),
    .list_ready         (list_ready),
    .list_count         (list_count),
    .list_index         (list_index),
    .list_record        (list_record),
    .list_release       (list_release)
  );

  output_port u_output_port (
    .core_clk             (core_clk),
    .core_rst_n           (core_unit_rst_n),
    .scan_en              (scan_en),
    .frame_number         (frame_number),
    .frame_incomplete     (frame_incomplete),
    .frame_pixels         (frame_pixels),
    .frame_length_errors  (frame_length_errors),
    .frame_packet_errors  (frame_packet_errors),
    .frame_fifo_overflows (frame_fifo_overflows),
    .report_space         (report_space),
    .report_push          (report_push),
    .report_learning      (report_learning),
    .report_overrun       (report_overrun),
    .report_points_lost   (report_points_lost),
    .report_scanned       (report_scanned),
    .report_points        (report_points),
    .list_ready           (list_ready),
    .list_count           (list_count),
    .list_index           (list_index),
    .list_record          (list_record),
    .list_release         (list_release),
    .out_clk              (out_clk),
    .out_valid            (out_valid),
    .out_data             (out_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = 4'b0000;

endmodule

// ============================================================================
// background_model.sv    per-pixel background, foreground test and update
// ============================================================================

module background_model (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             stream_pixel_valid,
  input  logic [8:0]       stream_pixel_x,
  input  logic [7:0]       stream_pixel_y,
  input  logic [11:0]      stream_pixel_word,
  input  logic             stream_line_last,
  input  logic             stream_frame_start,
  input  logic             stream_frame_end,
  input  logic             stream_end_bank,

  input  logic [5:0]       width_groups,
  input  logic [7:0]       fg_threshold,
  input  logic             frame_learning,
  input  logic             frame_update,

  output logic             pixel_valid,
  output logic             pixel_foreground,
  output logic [11:0]      pixel_word,
  output logic [7:0]       pixel_y,
  output logic             pixel_line_first,
  output logic             pixel_frame_start,
  output logic             pixel_frame_end,
  output logic             pixel_end_bank,

  input  logic [9:0]       bist_background_select,
  input  logic [9:0]       bist_background_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [9:0]       bist_address,
  input  logic [63:0]      bist_write_data,
  output logic [9:0][63:0] bist_background_read_data
);

  localparam int STORES = 10;

  // ==========================================================================
  // Line base
  // ==========================================================================

  // The input stage uses the active width (in groups of eight) directly,
  // because the active registers switch in the cycle before a frame start
  // reaches this stage.
  logic [13:0] line_product;
  logic [13:0] line_base;

  assign line_product = stream_pixel_y * width_groups;

  always_ff @(posedge core_clk) begin
    if (stream_pixel_valid && stream_pixel_x == 9'd0) begin
      line_base <= line_product;
    end
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================

  // stage 1 takes the address, stage 2 drives the stores, the data of a
  // read is captured in stage 4 and used in stage 5
  localparam int DEPTH = 6;

  logic [DEPTH-1:1]        stage_valid;
  logic [DEPTH-1:1]        stage_start;
  logic [DEPTH-1:1]        stage_end;
  logic [DEPTH-1:1]        stage_bank;
  logic [DEPTH-1:1][2:0]   stage_byte;
  logic [DEPTH-1:1]        stage_first;
  logic [DEPTH-1:1]        stage_last;
  logic [DEPTH-1:1][11:0]  stage_word;
  logic [DEPTH-1:1][7:0]   stage_y;
  logic [DEPTH-1:1]        stage_line_first;
  logic [DEPTH-1:1]        stage_line_last;
  logic [DEPTH-1:2][13:0]  stage_group;
  logic [5:0]              stage1_column;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
      stage_start <= '0;
      stage_end   <= '0;
    end else begin
      stage_valid[1] <= stream_pixel_valid;
      stage_start[1] <= stream_frame_start;
      stage_end[1]   <= stream_frame_end;
      for (int stage = 2; stage < DEPTH; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
        stage_start[stage] <= stage_start[stage - 1];
        stage_end[stage]   <= stage_end[stage - 1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    stage_bank[1]       <= stream_end_bank;
    stage_byte[1]       <= stream_pixel_x[2:0];
    stage_first[1]      <= (stream_pixel_x[2:0] == 3'd0);
    stage_last[1]       <= (stream_pixel_x[2:0] == 3'd7) | stream_line_last;
    stage_word[1]       <= stream_pixel_word;
    stage_y[1]          <= stream_pixel_y;
    stage_line_first[1] <= (stream_pixel_x == 9'd0);
    stage_line_last[1]  <= stream_line_last;
    stage1_column       <= stream_pixel_x[8:3];
    stage_group[2]      <= line_base + 14'(stage1_column);
    for (int stage = 2; stage < DEPTH; stage++) begin
      stage_bank[stage]       <= stage_bank[stage - 1];
      stage_byte[stage]       <= stage_byte[stage - 1];
      stage_first[stage]      <= stage_first[stage - 1];
      stage_last[stage]       <= stage_last[stage - 1];
      stage_word[stage]       <= stage_word[stage - 1];
      stage_y[stage]          <= stage_y[stage - 1];
      stage_line_first[stage] <= stage_line_first[stage - 1];
      stage_line_last[stage]  <= stage_line_last[stage - 1];
    end
    for (int stage = 3; stage < DEPTH; stage++) begin
      stage_group[stage] <= stage_group[stage - 1];
    end
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================

  // A line's first pixel reads its own word. The eighth pixel of a group
  // reads the next group's word, unless the line ends there.
  logic        request_own;
  logic        request_next;
  logic [13:0] request_address;
  logic        read_request;
  logic [13:0] read_address;

  assign request_own     = stage_valid[1] & stage_line_first[1];
  assign request_next    = stage_valid[1] & (stage_byte[1] == 3'd7) & ~stage_line_last[1];
  assign request_address = line_base + 14'(stage1_column) + 14'(request_next);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_request <= 1'b0;
    end else begin
      read_request <= request_own | request_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_own || request_next) begin
      read_address <= request_address;
    end
  end

  // ==========================================================================
  // Stores
  // ==========================================================================

  logic              write_valid;
  logic [13:0]       write_address;
  logic [63:0]       write_data;
  logic [7:0]        write_bytes;
  logic [STORES-1:0] store_enable;
  logic              store_write;
  logic [9:0]        store_address;
  logic [63:0]       store_mask;

  // reads take the cycle, a write waits for a free one
  always_comb begin
    store_write   = ~read_request;
    store_address = read_request ? read_address[9:0] : write_address[9:0];
    for (int store = 0; store < STORES; store++) begin
      store_enable[store] = read_request ? (read_address[13:10] == 4'(store))
                                         : (write_valid && write_address[13:10] == 4'(store));
    end
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      store_mask[8 * byte_index +: 8] = {8{write_bytes[byte_index]}};
    end
  end

  logic [STORES-1:0][63:0] store_read_data;

  for (genvar store = 0; store < STORES; store++) begin : g_store
    sram_background u_store (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .enable          (store_enable[store]),
      .write           (store_write),
      .address         (store_address),
      .write_data      (write_data),
      .write_mask      (store_mask),
      .read_data       (store_read_data[store]),
      .bist_select     (bist_background_select[store]),
      .bist_enable     (bist_background_enable[store]),
      .bist_write      (bist_write),
      .bist_read       (bist_read),
      .bist_address    (bist_address),
      .bist_write_data (bist_write_data)
    );
  end

  assign bist_background_read_data = store_read_data;

  // ==========================================================================
  // Read capture
  // ==========================================================================

  logic [3:2]              capture_valid;
  logic [STORES-1:0]       capture_select [3:2];
  logic [63:0]             fetched_next;
  logic [63:0]             fetched_word;
  logic                    fetched_clk;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid[2] <= read_request;
      capture_valid[3] <= capture_valid[2];
    end
  end

  always_ff @(posedge core_clk) begin
    capture_select[2] <= store_enable;
    capture_select[3] <= capture_select[2];
  end

  // one-hot select of the store that was read
  always_comb begin
    fetched_next = '0;
    for (int store = 0; store < STORES; store++) begin
      fetched_next = fetched_next | (store_read_data[store] & {64{capture_select[3][store]}});
    end
  end

  clock_gate u_fetched_gate (
    .clk         (core_clk),
    .enable      (capture_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    fetched_word <= fetched_next;
  end

  // ==========================================================================
  // Foreground test and update
  // ==========================================================================

  localparam int P = DEPTH - 1;

  logic        learning_local;
  logic        update_local;
  logic [7:0]  threshold_local;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      learning_local  <= 1'b1;
      update_local    <= 1'b0;
      threshold_local <= 8'd4;
    end else if (stage_start[P]) begin
      learning_local  <= frame_learning;
      update_local    <= frame_update;
      threshold_local <= fg_threshold;
    end
  end

  logic [63:0] group_word;
  logic [63:0] source_word;
  logic [7:0]  background;
  logic [7:0]  disparity;
  logic        disparity_valid;
  logic [8:0]  limit;
  logic        foreground;
  logic [7:0]  background_next;
  logic        byte_write;
  logic        group_clk;
  logic        merge_clk;
  logic        pixel_here;

  assign pixel_here      = stage_valid[P];
  assign source_word     = stage_first[P] ? fetched_word : group_word;
  assign background      = source_word[8 * stage_byte[P] +: 8];
  assign disparity       = stage_word[P][11:4];
  assign disparity_valid = (stage_word[P] != 12'd0);
  assign limit           = {1'b0, background} + {1'b0, threshold_local};
  assign foreground      = ~learning_local & disparity_valid & ({1'b0, disparity} > limit);

  always_comb begin
    background_next = background;
    byte_write      = 1'b0;
    if (learning_local) begin
      background_next = disparity;
      byte_write      = 1'b1;
    end else if (update_local && disparity_valid) begin
      byte_write = 1'b1;
      if (disparity > background) begin
        background_next = background + 8'd1;
      end else if (disparity < background) begin
        background_next = background - 8'd1;
      end
    end
  end

  clock_gate u_group_gate (
    .clk         (core_clk),
    .enable      (pixel_here && stage_first[P]),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_word <= fetched_word;
  end

  // ==========================================================================
  // Merged word and write queue
  // ==========================================================================

  // The merged word of the group that closes waits in its own registers
  // until the next group's first pixel, and moves to the hold slot when a
  // read takes that cycle. Reads come at least two cycles apart, so one
  // hold slot is enough.
  logic [63:0] merged_data;
  logic [7:0]  merged_bytes;
  logic [13:0] merged_address;
  logic        group_open;
  logic        merged_pending;
  logic        hold_valid;
  logic [63:0] hold_data;
  logic [7:0]  hold_bytes;
  logic [13:0] hold_address;
  logic        hold_clk;
  logic        close_group;
  logic        issue_hold;
  logic        issue_merged;
  logic        move_merged;
  logic [7:0]  bytes_next;

  assign close_group  = (pixel_here & stage_last[P]) | (group_open & (stage_start[P] | stage_end[P]));
  assign issue_hold   = hold_valid & ~read_request;
  assign issue_merged = merged_pending & ~read_request & ~hold_valid;
  assign move_merged  = merged_pending & ~issue_merged;
  assign bytes_next   = (stage_first[P] ? 8'd0 : merged_bytes) | (8'(byte_write) << stage_byte[P]);

  clock_gate u_merge_gate (
    .clk         (core_clk),
    .enable      (pixel_here),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // Byte lanes by constant selects: a variable part-select becomes an
  // out-of-range select in synthesis, which one simulator reads wrongly.
  always_ff @(posedge merge_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (stage_byte[P] == 3'(lane)) begin
        merged_data[8 * lane +: 8] <= background_next;
      end
    end
    merged_address <= stage_group[P];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      merged_bytes   <= '0;
      group_open     <= 1'b0;
      merged_pending <= 1'b0;
      hold_valid     <= 1'b0;
    end else begin
      if (pixel_here) begin
        merged_bytes <= bytes_next;
      end
      group_open     <= pixel_here ? ~stage_last[P] : (group_open & ~close_group);
      merged_pending <= close_group & ((pixel_here ? bytes_next : merged_bytes) != 8'd0);
      hold_valid     <= move_merged | (hold_valid & ~issue_hold);
    end
  end

  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (move_merged),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data    <= merged_data;
    hold_bytes   <= merged_bytes;
    hold_address <= merged_address;
  end

  assign write_valid   = issue_hold | issue_merged;
  assign write_address = hold_valid ? hold_address : merged_address;
  assign write_data    = hold_valid ? hold_data : merged_data;
  assign write_bytes   = hold_valid ? hold_bytes : merged_bytes;

  // ==========================================================================
  // Output
  // ==========================================================================

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pixel_valid       <= 1'b0;
      pixel_frame_start <= 1'b0;
      pixel_frame_end   <= 1'b0;
    end else begin
      pixel_valid       <= pixel_here;
      pixel_frame_start <= stage_start[P];
      pixel_frame_end   <= stage_end[P];
    end
  end

  always_ff @(posedge core_clk) begin
    pixel_foreground <= foreground;
    pixel_word       <= stage_word[P];
    pixel_y          <= stage_y[P];
    pixel_line_first <= stage_line_first[P];
    pixel_end_bank   <= stage_bank[P];
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  hold_free : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(move_merged && hold_valid && !issue_hold))
    else $error("background_model: write queue overflow");

  no_read_of_held_word : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(read_request && hold_valid && hold_address == read_address))
    else $error("background_model: read of a word with a write waiting");

  no_read_of_merged_word : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(read_request && merged_pending && merged_address == read_address))
    else $error("background_model: read of a word with a write waiting");

  read_in_range : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(read_request && read_address >= 14'd10240))
    else $error("background_model: read beyond the last store");

endmodule

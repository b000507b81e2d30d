// ============================================================================
// peak_finder.sv    grid scan, peak test and bank clear
// ============================================================================

module peak_finder
  import occupancy_pkg::PEAK_COUNT;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,

  // finished bank
  input  logic                                pass_start,
  input  logic [7:0]                          pass_threshold,
  output logic                                pass_busy,
  output logic                                pass_done,
  output logic                                pass_count_read,
  output logic                                pass_height_read,
  output logic [9:0]                          pass_read_address,
  input  logic [31:0]                         pass_count_data,
  input  logic [31:0]                         pass_height_data,
  output logic                                pass_clear,
  output logic [9:0]                          pass_clear_address,

  // peak list
  output logic                                list_ready,
  output logic [$clog2(PEAK_COUNT + 1) - 1:0] list_count,
  input  logic [$clog2(PEAK_COUNT) - 1:0]     list_index,
  output logic [31:0]                         list_record,
  input  logic                                list_release
);

  // ==========================================================================
  // Pass control
  // ==========================================================================

  logic       pass_waiting;
  logic       pass_running;
  logic       run_begin;
  logic [7:0] threshold;

  logic [6:0] issue_row;
  logic [3:0] issue_column;
  logic [1:0] issue_phase;
  logic       issuing;
  logic       issue_outside;
  logic [5:0] read_row;

  logic [10:0] clear_word;
  logic        clears_left;

  logic        tag1_valid;
  logic [1:0]  tag1_phase;
  logic        tag1_zero;
  logic        tag2_valid;
  logic [1:0]  tag2_phase;
  logic        tag2_zero;
  logic        evaluate;

  logic [3:0]  candidate_mask;
  logic        insert_valid;
  logic        pass_quiet;

  // A pass waits while the previous list is still being reported
  assign run_begin = pass_waiting & ~list_ready;

  assign pass_quiet = (issue_row == 7'd65) & ~clears_left & ~tag1_valid & ~tag2_valid &
                      ~evaluate & (candidate_mask == 4'd0) & ~insert_valid;
  assign pass_done  = pass_running & pass_quiet;
  assign pass_busy  = pass_waiting | pass_running;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pass_waiting <= 1'b0;
      pass_running <= 1'b0;
      threshold    <= 8'd0;
      list_ready   <= 1'b0;
    end else begin
      if (pass_start) begin
        pass_waiting <= 1'b1;
        threshold    <= pass_threshold;
      end else if (run_begin) begin
        pass_waiting <= 1'b0;
      end

      if (run_begin) begin
        pass_running <= 1'b1;
      end else if (pass_done) begin
        pass_running <= 1'b0;
      end

      if (pass_done) begin
        list_ready <= 1'b1;
      end else if (list_release) begin
        list_ready <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read order
  // ==========================================================================

  // rows r-1, r and r+1 of one word column, then the next column
  // Row 64 is a dummy of three zero words that lets column 15 of row 63 be tested.
  assign issuing       = pass_running & (issue_row <= 7'd64);
  assign read_row      = issue_row[5:0] + {4'd0, issue_phase} - 6'd1;
  assign issue_outside = ((issue_row == 7'd0) & (issue_phase == 2'd0)) |
                         ((issue_row == 7'd63) & (issue_phase == 2'd2)) |
                         (issue_row == 7'd64);

  assign pass_count_read   = issuing & ~issue_outside;
  assign pass_height_read  = issuing & ~issue_outside & (issue_phase == 2'd1);
  assign pass_read_address = {read_row, issue_column};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_row    <= 7'd65;
      issue_column <= 4'd0;
      issue_phase  <= 2'd0;
    end else begin
      if (run_begin) begin
        issue_row    <= 7'd0;
        issue_column <= 4'd0;
        issue_phase  <= 2'd0;
      end else if (issuing) begin
        if (issue_phase != 2'd2) begin
          issue_phase <= issue_phase + 2'd1;
        end else begin
          issue_phase  <= 2'd0;
          issue_column <= issue_column + 4'd1;
          if (issue_column == 4'd15 || issue_row == 7'd64) begin
            issue_column <= 4'd0;
            issue_row    <= issue_row + 7'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Bank clear
  // ==========================================================================

  // Row q is written only once row q + 2 is being issued, because a zero
  // write on the edge that reads the same word corrupts the read.
  assign clears_left        = ~clear_word[10];
  assign pass_clear         = pass_running & clears_left & ({1'b0, clear_word[9:4]} + 7'd2 <= issue_row);
  assign pass_clear_address = clear_word[9:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_word <= 11'd1024;
    end else begin
      if (run_begin) begin
        clear_word <= 11'd0;
      end else if (pass_clear) begin
        clear_word <= clear_word + 11'd1;
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] incoming_count [3];
  logic [31:0] incoming_height;
  logic [6:0]  arrived_row;
  logic [3:0]  arrived_column;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      evaluate   <= 1'b0;
    end else begin
      tag1_valid <= issuing;
      tag2_valid <= tag1_valid;
      evaluate   <= tag2_valid & (tag2_phase == 2'd2);
    end
  end

  always_ff @(posedge core_clk) begin
    tag1_phase <= issue_phase;
    tag1_zero  <= issue_outside;
    tag2_phase <= tag1_phase;
    tag2_zero  <= tag1_zero;

    if (tag2_valid) begin
      incoming_count[tag2_phase] <= tag2_zero ? 32'd0 : pass_count_data;
      if (tag2_phase == 2'd1) begin
        incoming_height <= tag2_zero ? 32'd0 : pass_height_data;
      end
    end
  end

  // ==========================================================================
  // Peak test
  // ==========================================================================

  // window of three rows: the tested column and a cell on either side
  logic [7:0]  left_edge [3];
  logic [31:0] centre_count [3];
  logic [31:0] centre_height;
  logic [5:0]  centre_row;
  logic [3:0]  centre_column;
  logic        centre_valid;
  logic        right_outside;
  logic [7:0]  window [3][6];
  logic [3:0]  peak;

  assign right_outside = (arrived_column == 4'd0);

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      window[row][0] = left_edge[row];
      for (int position = 0; position < 4; position++) begin
        window[row][position + 1] = centre_count[row][8 * position +: 8];
      end
      window[row][5] = right_outside ? 8'd0 : incoming_count[row][7:0];
    end
  end

  // greater than the cells before it in raster order, not less than those after
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      peak[position] = centre_valid &&
                   window[1][position + 1] >= threshold &&
                   window[1][position + 1] >  window[0][position] &&
                   window[1][position + 1] >  window[0][position + 1] &&
                   window[1][position + 1] >  window[0][position + 2] &&
                   window[1][position + 1] >  window[1][position] &&
                   window[1][position + 1] >= window[1][position + 2] &&
                   window[1][position + 1] >= window[2][position] &&
                   window[1][position + 1] >= window[2][position + 1] &&
                   window[1][position + 1] >= window[2][position + 2];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arrived_row    <= 7'd0;
      arrived_column <= 4'd0;
      centre_valid   <= 1'b0;
    end else begin
      if (run_begin) begin
        arrived_row    <= 7'd0;
        arrived_column <= 4'd0;
        centre_valid   <= 1'b0;
      end else if (evaluate) begin
        arrived_column <= arrived_column + 4'd1;
        if (arrived_column == 4'd15) begin
          arrived_row <= arrived_row + 7'd1;
        end
        centre_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (evaluate) begin
      for (int row = 0; row < 3; row++) begin
        left_edge[row]    <= right_outside ? 8'd0 : centre_count[row][31:24];
        centre_count[row] <= incoming_count[row];
      end
      centre_height <= incoming_height;
      centre_row    <= arrived_row[5:0];
      centre_column <= arrived_column;
    end
  end

  // ==========================================================================
  // Candidates, one insertion a cycle
  // ==========================================================================

  // Cells next to each other cannot both be peaks, so a column gives at most
  // two candidates and they drain before the next column is tested.
  logic [31:0] candidate_count;
  logic [31:0] candidate_height;
  logic [5:0]  candidate_row;
  logic [3:0]  candidate_column;
  logic [1:0]  pick;
  logic [3:0]  pick_mask;

  logic [15:0] insert_key;
  logic [11:0] insert_place;

  always_comb begin
    pick = 2'd0;
    for (int position = 3; position >= 0; position--) begin
      if (candidate_mask[position]) begin
        pick = position[1:0];
      end
    end
    pick_mask = 4'd1 << pick;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      candidate_mask <= 4'd0;
      insert_valid   <= 1'b0;
    end else begin
      if (evaluate) begin
        candidate_mask <= peak;
      end else if (candidate_mask != 4'd0) begin
        candidate_mask <= candidate_mask & ~pick_mask;
      end
      insert_valid <= (candidate_mask != 4'd0) & ~evaluate;
    end
  end

  always_ff @(posedge core_clk) begin
    if (evaluate) begin
      candidate_count  <= centre_count[1];
      candidate_height <= centre_height;
      candidate_row    <= centre_row;
      candidate_column <= centre_column;
    end

    // key is count then height, place is the cell's raster index
    insert_key   <= {candidate_count[8 * pick +: 8], candidate_height[8 * pick +: 8]};
    insert_place <= {candidate_row, candidate_column, pick};
  end

  // ==========================================================================
  // Peak list
  // ==========================================================================

  // Entries stay sorted, strongest first. Candidates come in raster order, so
  // a newcomer that ties an entry on count and height goes behind it.
  logic [15:0]           list_key   [PEAK_COUNT];
  logic [11:0]           list_place [PEAK_COUNT];
  logic [PEAK_COUNT-1:0] list_valid;
  logic [PEAK_COUNT-1:0] stronger;
  logic                  list_clk;

  always_comb begin
    for (int entry = 0; entry < PEAK_COUNT; entry++) begin
      stronger[entry] = ~list_valid[entry] | (insert_key > list_key[entry]);
    end
  end

  clock_gate u_list_gate (
    .clk         (core_clk),
    .enable      (insert_valid | run_begin),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      list_valid <= '0;
    end else begin
      if (run_begin) begin
        list_valid <= '0;
      end else begin
        for (int entry = 0; entry < PEAK_COUNT; entry++) begin
          if (stronger[entry]) begin
            if (entry > 0 && stronger[entry - 1]) begin
              list_valid[entry] <= list_valid[entry - 1];
            end else begin
              list_valid[entry] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge list_clk) begin
    for (int entry = 0; entry < PEAK_COUNT; entry++) begin
      if (stronger[entry]) begin
        if (entry > 0 && stronger[entry - 1]) begin
          list_key[entry]   <= list_key[entry - 1];
          list_place[entry] <= list_place[entry - 1];
        end else begin
          list_key[entry]   <= insert_key;
          list_place[entry] <= insert_place;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      list_count <= '0;
    end else begin
      if (run_begin) begin
        list_count <= '0;
      end else if (insert_valid && !list_valid[PEAK_COUNT - 1]) begin
        list_count <= list_count + 1'b1;
      end
    end
  end

  // record bytes: cx, cy, count, height
  assign list_record = {list_key[list_index][7:0],
                        list_key[list_index][15:8],
                        2'd0, list_place[list_index][11:6],
                        2'd0, list_place[list_index][5:0]};

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [10:0] clears_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clears_seen <= 11'd0;
    end else begin
      if (run_begin) begin
        clears_seen <= 11'd0;
      end else if (pass_clear) begin
        clears_seen <= clears_seen + 11'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      // every word of the bank is cleared exactly once, in address order
      if (pass_clear) begin
        assert (pass_clear_address == clears_seen[9:0] && !clears_seen[10])
          else $error("peak_finder: clear write out of order");
      end

      if (pass_done) begin
        assert (clears_seen == 11'd1024)
          else $error("peak_finder: pass ended before all 1024 words were cleared");
      end

      // a new column comes only after the candidates of the last one are in
      if (evaluate) begin
        assert (candidate_mask == 4'd0)
          else $error("peak_finder: candidate overwritten");
      end

      if (pass_start) begin
        assert (!pass_busy)
          else $error("peak_finder: bank lent during a pass");
      end

      assert (!(pass_clear && pass_count_read && pass_clear_address == pass_read_address))
        else $error("peak_finder: clear and read of one word on one edge");
    end
  end

endmodule

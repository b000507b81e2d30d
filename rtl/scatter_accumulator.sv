// ============================================================================
// scatter_accumulator.sv    grid banks, point accumulation and bank control
// ============================================================================

module scatter_accumulator (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  // points
  input  logic             point_valid,
  input  logic [11:0]      point_cell,
  input  logic [7:0]       point_height,

  // frame markers
  input  logic             frame_start,
  input  logic             frame_learning,
  input  logic [7:0]       frame_peak_threshold,
  input  logic             frame_end,

  // report of the ending frame
  input  logic             report_space,
  output logic             report_push,
  output logic             report_learning,
  output logic             report_overrun,
  output logic             report_points_lost,
  output logic             report_scanned,
  output logic [23:0]      report_points,

  // finished bank, lent to the peak finder
  output logic             pass_start,
  output logic [7:0]       pass_threshold,
  input  logic             pass_busy,
  input  logic             pass_done,
  input  logic             pass_count_read,
  input  logic             pass_height_read,
  input  logic [9:0]       pass_read_address,
  output logic [31:0]      pass_count_data,
  output logic [31:0]      pass_height_data,
  input  logic             pass_clear,
  input  logic [9:0]       pass_clear_address,

  // memory BIST
  input  logic [3:0]       bist_grid_select,
  input  logic [3:0]       bist_grid_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [9:0]       bist_address,
  input  logic [31:0]      bist_write_data,
  output logic [3:0][31:0] bist_grid_read_data
);

  // ==========================================================================
  // Frame control
  // ==========================================================================

  logic        active_bank;
  logic        frame_is_learning;
  logic        frame_accepting;
  logic        frame_points_lost;
  logic [7:0]  frame_threshold;
  logic [16:0] points_count;
  logic [16:0] points_plus_one;
  logic        a0_valid;

  logic        pass_pending;
  logic        pass_bank;
  logic        clear_pending;
  logic        clear_running;
  logic [9:0]  clear_address;

  logic        pipeline_empty;
  logic        end_overrun;
  logic        end_scanned;
  logic        end_needs_clear;
  logic        clear_request;
  logic        clear_begin;
  logic        start_accepting;

  // A frame that ends while a pass or a full clear is still pending is an
  // overrun. Its grid is not scanned, and if it holds points both banks are
  // cleared once the pass is over. Frames that start before then drop their
  // points. A frame whose report finds the queue full is handled the same way,
  // because its peak list could never be sent.
  assign end_overrun     = pass_pending | clear_pending | clear_running;
  assign end_scanned     = frame_end & frame_accepting & ~end_overrun & report_space;
  assign end_needs_clear = frame_end & frame_accepting & ~end_scanned;
  assign clear_request   = end_needs_clear | (frame_start & frame_learning);
  assign start_accepting = ~frame_learning & ~clear_pending & ~clear_running & ~end_needs_clear;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_bank       <= 1'b0;
      frame_is_learning <= 1'b0;
      frame_accepting   <= 1'b0;
      frame_points_lost <= 1'b0;
      frame_threshold   <= 8'd0;
      points_count      <= 17'd0;
      points_plus_one   <= 17'd1;
    end else begin
      if (end_scanned) begin
        active_bank <= ~active_bank;
      end

      if (frame_start) begin
        frame_is_learning <= frame_learning;
        frame_accepting   <= start_accepting;
        frame_points_lost <= ~frame_learning & ~start_accepting;
        frame_threshold   <= frame_peak_threshold;
      end else if (frame_end) begin
        frame_accepting <= 1'b0;
      end

      // 17 bits hold the 76,800 points of the largest window
      if (frame_start) begin
        points_count    <= 17'd0;
        points_plus_one <= 17'd1;
      end else if (a0_valid) begin
        points_count    <= points_plus_one;
        points_plus_one <= points_plus_one + 17'd1;
      end
    end
  end

  // report fields, valid with frame_end
  // Points are counted in A0, so the counter never waits on point_valid. A
  // point that arrived in the cycle before frame_end is still in A0 and is
  // added by taking the count plus one.
  assign report_push        = frame_end & report_space;
  assign report_learning    = frame_is_learning;
  assign report_overrun     = end_overrun;
  assign report_points_lost = frame_points_lost;
  assign report_scanned     = end_scanned;
  assign report_points      = {7'd0, a0_valid ? points_plus_one : points_count};

  // ==========================================================================
  // Hand-over and full clear
  // ==========================================================================

  logic [3:0] marker;

  // the bank toggles as the end marker enters A0 and is lent as it leaves A3
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      marker         <= 4'd0;
      pass_pending   <= 1'b0;
      pass_bank      <= 1'b0;
      pass_threshold <= 8'd0;
    end else begin
      marker <= {marker[2:0], end_scanned};

      if (end_scanned) begin
        pass_pending   <= 1'b1;
        pass_bank      <= active_bank;
        pass_threshold <= frame_threshold;
      end else if (pass_done) begin
        pass_pending <= 1'b0;
      end
    end
  end

  assign pass_start = marker[3];

  // both banks, all four macros at once
  assign clear_begin = clear_pending & ~clear_running & ~pass_pending & pipeline_empty;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_pending <= 1'b0;
      clear_running <= 1'b0;
      clear_address <= 10'd0;
    end else begin
      if (clear_begin) begin
        clear_pending <= 1'b0;
      end
      if (clear_request) begin
        clear_pending <= 1'b1;
      end

      if (clear_begin) begin
        clear_running <= 1'b1;
        clear_address <= 10'd0;
      end else if (clear_running) begin
        clear_address <= clear_address + 10'd1;
        if (clear_address == 10'd1023) begin
          clear_running <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Point pipeline
  // ==========================================================================

  logic       a0_bank;
  logic [9:0] a0_address;
  logic [1:0] a0_byte;
  logic [7:0] a0_height;

  logic       a1_valid;
  logic       a1_bank;
  logic [9:0] a1_address;
  logic [1:0] a1_byte;
  logic [7:0] a1_height;

  logic       a2_valid;
  logic       a2_bank;
  logic [9:0] a2_address;
  logic [1:0] a2_byte;
  logic [7:0] a2_height;
  logic [3:1] a2_match;

  logic       a3_valid;
  logic       a3_bank;
  logic [9:0] a3_address;
  logic [1:0] a3_byte;

  logic       a4_valid;
  logic       a4_bank;
  logic [9:0] a4_address;

  // stage control
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      a0_valid <= 1'b0;
      a1_valid <= 1'b0;
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      a4_valid <= 1'b0;
      a2_match <= 3'd0;
    end else begin
      a0_valid <= point_valid & frame_accepting;
      a1_valid <= a0_valid;
      a2_valid <= a1_valid;
      a3_valid <= a2_valid;
      a4_valid <= a3_valid;

      // word compare one stage early, against p-1, p-2 and p-3
      a2_match[1] <= a1_valid & a2_valid & (a2_bank == a1_bank) & (a2_address == a1_address);
      a2_match[2] <= a1_valid & a3_valid & (a3_bank == a1_bank) & (a3_address == a1_address);
      a2_match[3] <= a1_valid & a4_valid & (a4_bank == a1_bank) & (a4_address == a1_address);
    end
  end

  // stage payload
  always_ff @(posedge core_clk) begin
    a0_bank    <= active_bank;
    a0_address <= point_cell[11:2];
    a0_byte    <= point_cell[1:0];
    a0_height  <= point_height;

    a1_bank    <= a0_bank;
    a1_address <= a0_address;
    a1_byte    <= a0_byte;
    a1_height  <= a0_height;

    a2_bank    <= a1_bank;
    a2_address <= a1_address;
    a2_byte    <= a1_byte;
    a2_height  <= a1_height;

    a3_bank    <= a2_bank;
    a3_address <= a2_address;
    a3_byte    <= a2_byte;

    a4_bank    <= a3_bank;
    a4_address <= a3_address;
  end

  assign pipeline_empty = ~a0_valid & ~a1_valid & ~a2_valid & ~a3_valid;

  // ==========================================================================
  // Merge and forwarding loop
  // ==========================================================================

  logic [31:0] sram_count;
  logic [31:0] sram_height;

  logic [31:0] base_count;
  logic [31:0] base_height;
  logic [7:0]  old_count;
  logic [7:0]  old_height;
  logic [7:0]  new_count;
  logic [7:0]  new_height;
  logic [31:0] merged_count;
  logic [31:0] merged_height;

  logic [31:0] a3_count;
  logic [31:0] a3_height;
  logic [31:0] a4_count;
  logic [31:0] a4_height;
  logic [31:0] a5_count;
  logic [31:0] a5_height;

  // The macro returns a corrupted word when p-3 writes it on the edge that
  // clocks the read of p, so whole words are compared and the newest merged
  // word of p-1 to p-3 stands in for the read data.
  always_comb begin
    if (a2_match[1]) begin
      base_count  = a3_count;
      base_height = a3_height;
    end else if (a2_match[2]) begin
      base_count  = a4_count;
      base_height = a4_height;
    end else if (a2_match[3]) begin
      base_count  = a5_count;
      base_height = a5_height;
    end else begin
      base_count  = sram_count;
      base_height = sram_height;
    end
  end

  // the point's own byte
  always_comb begin
    old_count  = base_count[8 * a2_byte +: 8];
    old_height = base_height[8 * a2_byte +: 8];

    if (old_count == 8'd255) begin
      new_count = 8'd255;
    end else begin
      new_count = old_count + 8'd1;
    end

    if (a2_height > old_height) begin
      new_height = a2_height;
    end else begin
      new_height = old_height;
    end

    merged_count  = base_count;
    merged_height = base_height;

    // byte lanes by constant selects, as in the background model
    for (int lane = 0; lane < 4; lane++) begin
      if (a2_byte == 2'(lane)) begin
        merged_count[8 * lane +: 8]  = new_count;
        merged_height[8 * lane +: 8] = new_height;
      end
    end
  end

  // merged words of A3 and the two points before it
  logic history_clk;

  clock_gate u_history_gate (
    .clk         (core_clk),
    .enable      (a2_valid | a3_valid | a4_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    a3_count  <= merged_count;
    a3_height <= merged_height;
    a4_count  <= a3_count;
    a4_height <= a3_height;
    a5_count  <= a4_count;
    a5_height <= a4_height;
  end

  // ==========================================================================
  // Grid macros
  // ==========================================================================

  logic [1:0]  bank_lent;
  logic [1:0]  bank_reads;
  logic [1:0]  bank_writes;
  logic [1:0]  count_read;
  logic [1:0]  height_read;
  logic [1:0]  write_enable;
  logic [9:0]  read_address  [2];
  logic [9:0]  write_address [2];
  logic [31:0] count_write   [2];
  logic [31:0] height_write  [2];
  logic [31:0] write_mask    [2];
  logic [31:0] count_data    [2];
  logic [31:0] height_data   [2];
  logic [31:0] byte_mask;

  assign byte_mask = 32'h0000_00ff << (8 * a3_byte);

  // port A and port B of each bank: points, the peak finder's pass or the full clear
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_lent[bank]   = pass_busy & (pass_bank == bank[0]);
      bank_reads[bank]  = a0_valid & (a0_bank == bank[0]);
      bank_writes[bank] = a3_valid & (a3_bank == bank[0]);

      count_read[bank]   = bank_reads[bank] | (bank_lent[bank] & pass_count_read);
      height_read[bank]  = bank_reads[bank] | (bank_lent[bank] & pass_height_read);
      write_enable[bank] = bank_writes[bank] | clear_running | (bank_lent[bank] & pass_clear);

      if (bank_lent[bank]) begin
        read_address[bank] = pass_read_address;
      end else begin
        read_address[bank] = a0_address;
      end

      if (bank_writes[bank]) begin
        write_address[bank] = a3_address;
        count_write[bank]   = a3_count;
        height_write[bank]  = a3_height;
        write_mask[bank]    = byte_mask;
      end else begin
        if (clear_running) begin
          write_address[bank] = clear_address;
        end else begin
          write_address[bank] = pass_clear_address;
        end
        count_write[bank]  = 32'd0;
        height_write[bank] = 32'd0;
        write_mask[bank]   = 32'hffff_ffff;
      end
    end
  end

  sram_grid u_height_a (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .read_enable     (height_read[0]),
    .read_address    (read_address[0]),
    .read_data       (height_data[0]),
    .write_enable    (write_enable[0]),
    .write_address   (write_address[0]),
    .write_data      (height_write[0]),
    .write_mask      (write_mask[0]),
    .bist_select     (bist_grid_select[0]),
    .bist_enable     (bist_grid_enable[0]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_grid u_count_a (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .read_enable     (count_read[0]),
    .read_address    (read_address[0]),
    .read_data       (count_data[0]),
    .write_enable    (write_enable[0]),
    .write_address   (write_address[0]),
    .write_data      (count_write[0]),
    .write_mask      (write_mask[0]),
    .bist_select     (bist_grid_select[1]),
    .bist_enable     (bist_grid_enable[1]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_grid u_height_b (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .read_enable     (height_read[1]),
    .read_address    (read_address[1]),
    .read_data       (height_data[1]),
    .write_enable    (write_enable[1]),
    .write_address   (write_address[1]),
    .write_data      (height_write[1]),
    .write_mask      (write_mask[1]),
    .bist_select     (bist_grid_select[2]),
    .bist_enable     (bist_grid_enable[2]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_grid u_count_b (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .read_enable     (count_read[1]),
    .read_address    (read_address[1]),
    .read_data       (count_data[1]),
    .write_enable    (write_enable[1]),
    .write_address   (write_address[1]),
    .write_data      (count_write[1]),
    .write_mask      (write_mask[1]),
    .bist_select     (bist_grid_select[3]),
    .bist_enable     (bist_grid_enable[3]),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  assign bist_grid_read_data[0] = height_data[0];
  assign bist_grid_read_data[1] = count_data[0];
  assign bist_grid_read_data[2] = height_data[1];
  assign bist_grid_read_data[3] = count_data[1];

  // capture flops of the point's bank, straight from the wrappers
  assign sram_count  = a2_bank ? count_data[1]  : count_data[0];
  assign sram_height = a2_bank ? height_data[1] : height_data[0];

  assign pass_count_data  = pass_bank ? count_data[1]  : count_data[0];
  assign pass_height_data = pass_bank ? height_data[1] : height_data[0];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      // points never touch the bank that the peak finder holds
      assert (!(a3_valid && pass_busy && a3_bank == pass_bank))
        else $error("scatter_accumulator: point written into the bank of the pass");

      assert (!(a0_valid && pass_busy && a0_bank == pass_bank))
        else $error("scatter_accumulator: point read from the bank of the pass");

      // the full clear has the macros to itself
      assert (!(clear_running && (pass_busy || a0_valid || a3_valid)))
        else $error("scatter_accumulator: full clear overlaps another access");

      assert (!(pass_start && !pass_pending))
        else $error("scatter_accumulator: bank lent without a finished frame");
    end
  end

endmodule

// ============================================================================
// link_receiver.sv    link capture, FIFO and packet parser
// ============================================================================

module link_receiver #(
  // Least core cycles between two frame starts. Every stage loads its frame
  // settings from the active registers as the frame start passes it, the
  // last one 31 cycles after they switch. The background store also needs
  // 16 cycles before a new frame reads the line 0 words of the frame before.
  parameter int FRAME_SPACING = 32
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             link_clk,
  input  logic             link_rst_n,
  input  logic             link_core_rst_n,
  input  logic             scan_en,

  input  logic             link_valid,
  input  logic [11:0]      link_data,

  input  logic [8:0]       width,
  input  logic [7:0]       height,
  input  logic [15:0]      frame_number,

  output logic             register_write,
  output logic [4:0]       register_address,
  output logic [23:0]      register_data,

  output logic             frame_begin,
  output logic             frame_done,
  output logic             frame_done_complete,

  output logic             stream_pixel_valid,
  output logic [8:0]       stream_pixel_x,
  output logic [7:0]       stream_pixel_y,
  output logic [11:0]      stream_pixel_word,
  output logic             stream_line_last,
  output logic             stream_frame_start,
  output logic             stream_frame_end,
  output logic             stream_end_bank,

  output logic [1:0][15:0] report_number,
  output logic [1:0]       report_incomplete,
  output logic [1:0][23:0] report_pixels,
  output logic [1:0][7:0]  report_length_errors,
  output logic [1:0][7:0]  report_packet_errors,
  output logic [1:0][7:0]  report_fifo_overflows
);

  // ==========================================================================
  // Link capture
  // ==========================================================================

  logic        sample_valid;
  logic [11:0] sample_data;
  logic        previous_valid;
  logic        sampled;
  logic        in_burst;
  logic        burst_start;
  logic        word_take;
  logic        skipped;
  logic        skipped_last;
  logic        hold_valid;
  logic        hold_first;
  logic [11:0] hold_data;
  logic        hold_last;
  logic        fifo_write;
  logic [14:0] fifo_write_entry;
  logic        capture_pending;

  // Both valid flops reset to 1, so a burst running at the end of a reset
  // shows no rising edge and is never taken.
  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      sample_valid   <= 1'b1;
      previous_valid <= 1'b1;
      sampled        <= 1'b0;
      in_burst       <= 1'b0;
      skipped_last   <= 1'b0;
      hold_valid     <= 1'b0;
    end else begin
      sample_valid   <= link_valid;
      previous_valid <= sample_valid;
      sampled        <= 1'b1;
      in_burst       <= word_take;
      skipped_last   <= skipped;
      hold_valid     <= word_take;
    end
  end

  always_ff @(posedge link_clk) begin
    sample_data <= link_data;
    hold_first  <= burst_start;
    hold_data   <= sample_data;
  end

  assign burst_start = sample_valid & ~previous_valid;
  assign word_take   = sample_valid & (burst_start | in_burst);
  assign skipped     = sampled & sample_valid & ~word_take;

  // a held word is the last of its packet unless the burst goes on
  assign hold_last = ~(word_take & ~burst_start);

  // entry: skipped burst, first, last, data
  assign fifo_write       = hold_valid | (skipped & ~skipped_last);
  assign fifo_write_entry = hold_valid ? {1'b0, hold_first, hold_last, hold_data} : {1'b1, 14'd0};

  // Set on a link edge that leaves a word of a packet in the capture stages
  // or writes an entry into the FIFO, and held while the link domain is in
  // reset. A link reset clears the capture stages and the write pointer, so
  // this flag is what tells the parser that the reset discarded such words.
  // The parser reads it only in the first cycle that it sees the reset,
  // behind the FIFO's reset synchronizer, while it holds still. The first
  // edge after a release sets it for a burst that is still running, whose
  // marker is written only on the edge after.
  always_ff @(posedge link_clk) begin
    if (link_rst_n) begin
      capture_pending <= word_take | fifo_write | (link_valid & ~(sample_valid & sampled));
    end
  end

  // Toggled on a first edge after a release that finds a burst running, and
  // cleared only by the core reset. A link reset that falls before the core
  // has seen the release leaves no reset edge for the parser, so the toggle
  // is what reports that burst.
  logic burst_release;

  always_ff @(posedge link_clk or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      burst_release <= 1'b0;
    end else if (link_rst_n && !sampled && link_valid) begin
      burst_release <= ~burst_release;
    end
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  logic        fifo_take;
  logic        fifo_ready;
  logic [14:0] fifo_read_entry;
  logic        blocked;
  logic        fifo_waiting;
  logic [3:0]  fifo_overflow_step;

  link_fifo #(
    .WIDTH (15)
  ) u_fifo (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .link_core_rst_n (link_core_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (fifo_write),
    .write_entry    (fifo_write_entry),
    .read_take      (fifo_take),
    .read_ready     (fifo_ready),
    .read_entry     (fifo_read_entry),
    .read_blocked   (blocked),
    .read_waiting   (fifo_waiting),
    .read_overflows (fifo_overflow_step)
  );

  // ==========================================================================
  // Head word
  // ==========================================================================

  logic        head_valid;
  logic [14:0] head_entry;
  logic        consume;
  logic        stall;

  assign fifo_take = fifo_ready & (consume | ~head_valid);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
    end else if (blocked) begin
      head_valid <= 1'b0;
    end else if (consume || !head_valid) begin
      head_valid <= fifo_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_take) begin
      head_entry <= fifo_read_entry;
    end
  end

  logic        head_skipped;
  logic        head_first;
  logic        head_last;
  logic [3:0]  head_type;
  logic [7:0]  head_field;
  logic [11:0] head_data;

  assign head_skipped = head_entry[14];
  assign head_first   = head_entry[13];
  assign head_last    = head_entry[12];
  assign head_data    = head_entry[11:0];
  assign head_type    = head_entry[11:8];
  assign head_field   = head_entry[7:0];

  // ==========================================================================
  // Packet and frame state
  // ==========================================================================

  typedef enum logic [1:0] {
    KIND_SKIP     = 2'd0,
    KIND_LINE     = 2'd1,
    KIND_REGISTER = 2'd2
  } packet_kind_t;

  logic         blocked_last;
  logic         blocked_start;
  logic         in_packet;
  logic         packet_counted;
  packet_kind_t packet_kind;
  logic [7:0]   line_number;
  logic [9:0]   pixel_count;
  logic [7:0]   write_address;
  logic [1:0]   write_count;
  logic [11:0]  write_low;
  logic         in_frame;
  logic [7:0]   last_line;
  logic         frame_complete;
  logic [23:0]  frame_pixels;
  logic [7:0]   length_errors;
  logic [7:0]   packet_errors;
  logic [7:0]   fifo_overflows;
  logic [5:0]   spacing;
  logic         end_pending;
  logic         end_pending_bank;
  logic         report_bank;

  logic         frame_header;
  logic         start_allowed;

  assign blocked_start = blocked & ~blocked_last;

  // burst left by a release that the parser never saw
  logic       burst_release_core;
  logic       burst_release_late;
  logic       burst_release_last;
  logic       release_seen;
  logic       unseen_burst;

  // one flop more than the FIFO's reset flag
  synchronizer u_burst_release_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (burst_release),
    .data_out (burst_release_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      burst_release_late <= 1'b0;
      burst_release_last <= 1'b0;
      release_seen       <= 1'b0;
    end else begin
      burst_release_late <= burst_release_core;
      burst_release_last <= burst_release_late;
      release_seen       <= ~blocked | (release_seen & ~blocked_start);
    end
  end

  assign unseen_burst = (burst_release_late != burst_release_last) & blocked & ~release_seen;
  assign frame_header  = head_first & ~head_skipped & (head_type == 4'd1) & (head_field == 8'd0);
  assign start_allowed = (spacing == 6'(FRAME_SPACING)) & ~register_write;
  assign stall         = frame_header & ~start_allowed;
  assign consume       = head_valid & ~blocked & ~stall;

  // register write checks
  logic        write_value_good;
  logic [23:0] write_value;

  assign write_value = {head_data, write_low};

  always_comb begin
    write_value_good = 1'b1;
    if (write_address == 8'h00) begin
      write_value_good = (write_value[2:0] == 3'd0) && (write_value[8:0] >= 9'd64) && (write_value[8:0] <= 9'd320);
    end
    if (write_address == 8'h01) begin
      write_value_good = (write_value[7:0] >= 8'd64) && (write_value[7:0] <= 8'd240);
    end
    if (write_address > 8'h11) begin
      write_value_good = 1'b0;
    end
  end

  // next state
  logic         in_packet_next;
  logic         packet_counted_next;
  packet_kind_t packet_kind_next;
  logic [7:0]   line_number_next;
  logic [9:0]   pixel_count_next;
  logic [1:0]   write_count_next;
  logic         in_frame_next;
  logic [7:0]   last_line_next;
  logic         frame_complete_next;
  logic         length_increment;
  logic         length_opening;
  logic         packet_increment;
  logic         open_frame;
  logic         close_now;
  logic         close_later;
  logic         close_complete;
  logic         pixel_out;
  logic         line_last_out;
  logic         write_out;

  always_comb begin
    in_packet_next      = in_packet;
    packet_counted_next = packet_counted;
    packet_kind_next    = packet_kind;
    line_number_next    = line_number;
    pixel_count_next    = pixel_count;
    write_count_next    = write_count;
    in_frame_next       = in_frame;
    last_line_next      = last_line;
    frame_complete_next = frame_complete;
    length_increment    = 1'b0;
    length_opening      = 1'b0;
    packet_increment    = 1'b0;
    open_frame          = 1'b0;
    close_now           = 1'b0;
    close_later         = 1'b0;
    close_complete      = 1'b0;
    pixel_out           = 1'b0;
    line_last_out       = 1'b0;
    write_out           = 1'b0;

    if (blocked_start) begin
      // write side was reset: the frame ends and the packet in flight is lost
      close_now        = in_frame;
      // One packet at most: the packet in flight if it is not counted yet,
      // else, with none in flight, any discarded word, whether at the head,
      // waiting in the FIFO or in the capture stages and the last write of
      // the link side. A waiting header never follows a packet in flight.
      packet_increment = (in_packet & ~packet_counted) | (head_valid & head_first)
                       | (~in_packet & (head_valid | fifo_waiting | capture_pending));
      in_packet_next   = 1'b0;
      in_frame_next    = 1'b0;
    end else if (unseen_burst) begin
      packet_increment = 1'b1;
    end else if (consume && head_skipped) begin
      packet_increment = 1'b1;
    end else if (consume && head_first) begin
      in_packet_next      = ~head_last;
      packet_counted_next = 1'b0;
      packet_kind_next    = KIND_SKIP;
      line_number_next = head_field;
      pixel_count_next = '0;
      write_count_next = '0;

      if (head_type == 4'd1) begin
        if (head_field == 8'd0) begin
          // line 0 always opens a frame, and ends the one before
          length_increment    = in_frame;
          close_now           = in_frame;
          open_frame          = 1'b1;
          in_frame_next       = 1'b1;
          last_line_next      = 8'd0;
          frame_complete_next = 1'b1;
          packet_kind_next    = KIND_LINE;
        end else if (!in_frame) begin
          length_increment = 1'b1;
        end else if (head_field <= last_line) begin
          length_increment = 1'b1;
          close_now        = 1'b1;
          in_frame_next    = 1'b0;
        end else if (head_field >= height) begin
          length_increment = 1'b1;
        end else begin
          last_line_next      = head_field;
          frame_complete_next = frame_complete & (head_field == last_line + 8'd1);
          packet_kind_next    = KIND_LINE;
        end

        // A header alone is a line of no pixels. Where line 0 also ends a
        // frame, its own error opens the new frame's count.
        if (head_last && packet_kind_next == KIND_LINE) begin
          length_increment    = 1'b1;
          length_opening      = close_now;
          frame_complete_next = 1'b0;
          if (head_field == height - 8'd1) begin
            close_later   = 1'b1;
            in_frame_next = 1'b0;
          end
        end
      end else if (head_type == 4'd2) begin
        packet_kind_next = KIND_REGISTER;
        packet_increment = head_last;
      end else begin
        packet_increment    = 1'b1;
        packet_counted_next = 1'b1;
      end
    end else if (consume && in_packet) begin
      in_packet_next = ~head_last;

      if (packet_kind == KIND_LINE) begin
        pixel_out        = (pixel_count < {1'b0, width});
        line_last_out    = head_last | (pixel_count == {1'b0, width} - 10'd1);
        pixel_count_next = (pixel_count == 10'h3ff) ? pixel_count : pixel_count + 10'd1;
        if (head_last) begin
          if (pixel_count != {1'b0, width} - 10'd1) begin
            length_increment    = 1'b1;
            frame_complete_next = 1'b0;
          end
          if (line_number == height - 8'd1) begin
            close_later    = 1'b1;
            close_complete = frame_complete_next;
            in_frame_next  = 1'b0;
          end
        end
      end

      if (packet_kind == KIND_REGISTER) begin
        write_count_next = (write_count == 2'd3) ? write_count : write_count + 2'd1;
        if (head_last) begin
          write_out        = (write_count == 2'd1) & write_value_good;
          packet_increment = ~write_out;
        end
      end
    end
  end

  // counters with this cycle's events, as they go into a report
  logic [7:0]  length_errors_next;
  logic [7:0]  packet_errors_next;
  logic [7:0]  fifo_overflows_next;
  logic [23:0] frame_pixels_next;
  logic [8:0]  overflow_sum;
  logic        closing;

  assign overflow_sum        = {1'b0, fifo_overflows} + {5'd0, fifo_overflow_step};
  assign fifo_overflows_next = overflow_sum[8] ? 8'hff : overflow_sum[7:0];
  assign length_errors_next  = (length_increment && length_errors != 8'hff) ? length_errors + 8'd1 : length_errors;
  assign packet_errors_next  = (packet_increment && packet_errors != 8'hff) ? packet_errors + 8'd1 : packet_errors;
  assign frame_pixels_next   = pixel_out ? frame_pixels + 24'd1 : frame_pixels;
  assign closing             = close_now | close_later;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      blocked_last     <= 1'b1;
      in_packet        <= 1'b0;
      packet_counted   <= 1'b0;
      packet_kind      <= KIND_SKIP;
      in_frame         <= 1'b0;
      last_line        <= '0;
      frame_complete   <= 1'b0;
      frame_pixels     <= '0;
      length_errors    <= '0;
      packet_errors    <= '0;
      fifo_overflows   <= '0;
      spacing          <= 6'(FRAME_SPACING);
      end_pending      <= 1'b0;
      end_pending_bank <= 1'b0;
      report_bank      <= 1'b0;
    end else begin
      blocked_last   <= blocked;
      in_packet      <= in_packet_next;
      packet_counted <= packet_counted_next;
      packet_kind    <= packet_kind_next;
      in_frame       <= in_frame_next;
      last_line      <= last_line_next;
      frame_complete <= frame_complete_next;
      end_pending    <= close_later;

      if (close_later) begin
        end_pending_bank <= report_bank;
      end

      if (closing) begin
        report_bank    <= ~report_bank;
        length_errors  <= {7'd0, length_opening};
        packet_errors  <= '0;
        fifo_overflows <= '0;
      end else begin
        length_errors  <= length_errors_next;
        packet_errors  <= packet_errors_next;
        fifo_overflows <= fifo_overflows_next;
      end

      if (open_frame) begin
        frame_pixels <= '0;
      end else begin
        frame_pixels <= frame_pixels_next;
      end

      if (open_frame) begin
        spacing <= 6'd1;
      end else if (spacing != 6'(FRAME_SPACING)) begin
        spacing <= spacing + 6'd1;
      end
    end
  end

  // packet fields
  always_ff @(posedge core_clk) begin
    line_number <= line_number_next;
    pixel_count <= pixel_count_next;
    write_count <= write_count_next;
    if (consume && head_first) begin
      write_address <= head_field;
    end
    if (consume && !head_first && write_count == 2'd0) begin
      write_low <= head_data;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The registers switch to the new frame at the end of the header's cycle,
  // so the frame's own pixels already see its settings.
  assign frame_begin         = open_frame;
  assign frame_done          = closing;
  assign frame_done_complete = close_complete;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      register_write      <= 1'b0;
      stream_pixel_valid  <= 1'b0;
      stream_frame_start  <= 1'b0;
      stream_frame_end    <= 1'b0;
      stream_end_bank     <= 1'b0;
    end else begin
      register_write      <= write_out;
      stream_pixel_valid  <= pixel_out;
      stream_frame_start  <= open_frame;
      stream_frame_end    <= close_now | end_pending;
      stream_end_bank     <= close_now ? report_bank : end_pending_bank;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_out) begin
      register_address <= write_address[4:0];
      register_data    <= write_value;
    end
    if (pixel_out) begin
      stream_pixel_x    <= pixel_count[8:0];
      stream_pixel_y    <= line_number;
      stream_pixel_word <= head_data;
      stream_line_last  <= line_last_out;
    end
  end

  // report banks, written when a frame ends
  for (genvar bank = 0; bank < 2; bank++) begin : g_report
    logic        report_clk;
    logic [15:0] bank_number;
    logic        bank_incomplete;
    logic [23:0] bank_pixels;
    logic [7:0]  bank_length_errors;
    logic [7:0]  bank_packet_errors;
    logic [7:0]  bank_fifo_overflows;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (closing && (report_bank == 1'(bank))),
      .test_enable (scan_en),
      .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk) begin
      bank_number         <= frame_number;
      bank_incomplete     <= ~close_complete;
      bank_pixels         <= frame_pixels_next;
      bank_length_errors  <= length_errors_next;
      bank_packet_errors  <= packet_errors_next;
      bank_fifo_overflows <= fifo_overflows_next;
    end

    assign report_number[bank]         = bank_number;
    assign report_incomplete[bank]     = bank_incomplete;
    assign report_pixels[bank]         = bank_pixels;
    assign report_length_errors[bank]  = bank_length_errors;
    assign report_packet_errors[bank]  = bank_packet_errors;
    assign report_fifo_overflows[bank] = bank_fifo_overflows;
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  one_close : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(close_now && close_later))
    else $error("link_receiver: frame closed twice in one cycle");

  no_close_on_pending : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(close_now && end_pending))
    else $error("link_receiver: frame end collides with a pending end");

  start_without_pixel : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(open_frame && pixel_out))
    else $error("link_receiver: frame start with a pixel");

endmodule

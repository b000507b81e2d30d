// ============================================================================
// output_port.sv    report queue, byte serializer and out_clk
// ============================================================================

module output_port
  import occupancy_pkg::PEAK_COUNT;
(
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                scan_en,

  // frame summary, valid with report_push
  input  logic [15:0]                         frame_number,
  input  logic                                frame_incomplete,
  input  logic [23:0]                         frame_pixels,
  input  logic [7:0]                          frame_length_errors,
  input  logic [7:0]                          frame_packet_errors,
  input  logic [7:0]                          frame_fifo_overflows,

  // accumulator side of the report
  output logic                                report_space,
  input  logic                                report_push,
  input  logic                                report_learning,
  input  logic                                report_overrun,
  input  logic                                report_points_lost,
  input  logic                                report_scanned,
  input  logic [23:0]                         report_points,

  // peak list
  input  logic                                list_ready,
  input  logic [$clog2(PEAK_COUNT + 1) - 1:0] list_count,
  output logic [$clog2(PEAK_COUNT) - 1:0]     list_index,
  input  logic [31:0]                         list_record,
  output logic                                list_release,

  // pins
  output logic                                out_clk,
  output logic                                out_valid,
  output logic [7:0]                          out_data
);

  // A frame that ends while four reports wait gets none, which shows as a gap
  // in the frame numbers. Normal frames never come close to it.
  localparam int REPORT_DEPTH = 4;

  // ==========================================================================
  // Report queue
  // ==========================================================================

  // header bytes 0 to 11 and whether a peak list belongs to the report
  logic [95:0]             entry_header  [REPORT_DEPTH];
  logic                    entry_scanned [REPORT_DEPTH];
  logic [REPORT_DEPTH-1:0] entry_clk;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] fill;
  logic       pop;

  assign report_space = (fill != REPORT_DEPTH[2:0]);

  for (genvar entry = 0; entry < REPORT_DEPTH; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (report_push && write_pointer == entry[1:0]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [95:0] header;
    logic        scanned;

    always_ff @(posedge entry_clk[entry]) begin
      header <= {frame_fifo_overflows,
                 frame_packet_errors,
                 frame_length_errors,
                 report_points,
                 frame_pixels,
                 4'd0, report_points_lost, report_overrun, frame_incomplete, report_learning,
                 frame_number};
      scanned <= report_scanned;
    end

    assign entry_header[entry]  = header;
    assign entry_scanned[entry] = scanned;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fill          <= 3'd0;
    end else begin
      if (report_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (report_push && !pop) begin
        fill <= fill + 3'd1;
      end else if (pop && !report_push) begin
        fill <= fill - 3'd1;
      end
    end
  end

  // ==========================================================================
  // out_clk
  // ==========================================================================

  // out_clk is high while the divider shows 2 and 3, and the pins change on
  // the edge that ends the cycle showing 2, one cycle after out_clk rises
  logic [1:0] divider;
  logic       byte_slot;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      divider <= 2'd0;
      out_clk <= 1'b0;
    end else begin
      divider <= divider + 2'd1;
      out_clk <= divider[0] ^ divider[1];
    end
  end

  assign byte_slot = (divider == 2'd2);

  // ==========================================================================
  // Serializer
  // ==========================================================================

  logic       sending;
  logic       resting;
  logic       in_records;
  logic [3:0] header_byte;
  logic [1:0] record_byte;
  logic       head_waiting;
  logic       head_scanned;
  logic [7:0] peaks;
  logic [7:0] next_byte;
  logic       last_byte;
  logic [7:0] header_bytes [16];

  assign head_scanned = entry_scanned[read_pointer];
  assign peaks        = head_scanned ? 8'(list_count) : 8'd0;
  assign head_waiting = (fill != 3'd0) & (~head_scanned | list_ready);

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      header_bytes[index] = entry_header[read_pointer][8 * index +: 8];
    end
    header_bytes[12] = peaks;
    header_bytes[13] = 8'd0;
    header_bytes[14] = 8'd0;
    header_bytes[15] = 8'd0;

    if (in_records) begin
      next_byte = list_record[8 * record_byte +: 8];
      last_byte = (8'(list_index) == peaks - 8'd1) && (record_byte == 2'd3);
    end else begin
      next_byte = header_bytes[header_byte];
      last_byte = (header_byte == 4'd12) && (peaks == 8'd0);
    end
  end

  assign pop = byte_slot & sending & last_byte;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sending      <= 1'b0;
      resting      <= 1'b0;
      in_records   <= 1'b0;
      header_byte  <= 4'd0;
      record_byte  <= 2'd0;
      list_index   <= '0;
      list_release <= 1'b0;
      out_valid    <= 1'b0;
      out_data     <= 8'd0;
    end else begin
      list_release <= pop & head_scanned;

      if (byte_slot) begin
        if (sending || (!resting && head_waiting)) begin
          out_valid <= 1'b1;
          out_data  <= next_byte;
          sending   <= ~last_byte;
          resting   <= last_byte;

          if (last_byte) begin
            in_records  <= 1'b0;
            header_byte <= 4'd0;
            record_byte <= 2'd0;
            list_index  <= '0;
          end else if (!in_records) begin
            if (header_byte == 4'd12) begin
              in_records <= 1'b1;
            end else begin
              header_byte <= header_byte + 4'd1;
            end
          end else begin
            record_byte <= record_byte + 2'd1;
            if (record_byte == 2'd3) begin
              list_index <= list_index + 1'b1;
            end
          end
        end else begin
          out_valid <= 1'b0;
          out_data  <= 8'd0;
          resting   <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      // the pins are loaded in the second cycle of out_clk high
      assert (out_clk == divider[1])
        else $error("output_port: out_clk out of step with the divider");

      assert (!(report_push && fill == REPORT_DEPTH[2:0]))
        else $error("output_port: report pushed into a full queue");
    end
  end

endmodule

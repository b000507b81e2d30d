// ============================================================================
// link_fifo.sv    16-entry asynchronous FIFO from link to core
// ============================================================================

module link_fifo #(
  parameter int WIDTH = 15
) (
  input  logic             link_clk,
  input  logic             link_rst_n,
  input  logic             link_core_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_entry,

  input  logic             read_take,
  output logic             read_ready,
  output logic [WIDTH-1:0] read_entry,
  output logic             read_blocked,
  output logic             read_waiting,
  output logic [3:0]       read_overflows
);

  localparam int DEPTH = 16;

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] read_gray_link;
  logic       write_full;
  logic       write_accept;
  logic       write_in_reset;
  logic [3:0] overflow_binary;
  logic [3:0] overflow_gray;

  assign write_full   = (write_gray == {~read_gray_link[4:3], read_gray_link[2:0]});
  assign write_accept = write_valid & ~write_full;

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      write_binary    <= '0;
      write_gray      <= '0;
      write_in_reset  <= 1'b1;
    end else begin
      write_in_reset <= 1'b0;
      if (write_accept) begin
        write_binary <= write_binary + 5'd1;
        write_gray   <= (write_binary + 5'd1) ^ ((write_binary + 5'd1) >> 1);
      end
    end
  end

  // The overflow count is cleared by the core reset only, so that a link
  // reset does not drop the losses still on their way to the core.
  always_ff @(posedge link_clk or negedge link_core_rst_n) begin
    if (!link_core_rst_n) begin
      overflow_binary <= '0;
      overflow_gray   <= '0;
    end else if (write_valid && write_full) begin
      overflow_binary <= overflow_binary + 4'd1;
      overflow_gray   <= (overflow_binary + 4'd1) ^ ((overflow_binary + 4'd1) >> 1);
    end
  end

  // storage, one gated clock per entry
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_gate (
      .clk         (link_clk),
      .enable      (write_accept && (write_binary[3:0] == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_entry;
    end

    assign storage[entry] = entry_data;
  end

  synchronizer #(
    .WIDTH       (5),
    .RESET_VALUE (1'b0)
  ) u_read_pointer_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_link)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [4:0] write_gray_sync;
  logic [4:0] write_gray_core;
  logic [3:0] overflow_gray_sync;
  logic [3:0] overflow_gray_core;
  logic [3:0] overflow_binary_core;
  logic [3:0] overflow_binary_last;
  logic       blocked_sync;

  // The pointer and the overflow count pass one flop more than the reset
  // flag. A write-side reset is then always seen here no later than the
  // pointer jump it causes, and nothing is read from a pointer in transit.
  synchronizer #(
    .WIDTH       (5),
    .RESET_VALUE (1'b0)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  synchronizer #(
    .WIDTH       (4),
    .RESET_VALUE (1'b0)
  ) u_overflow_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (overflow_gray),
    .data_out (overflow_gray_sync)
  );

  synchronizer #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_reset_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (write_in_reset),
    .data_out (blocked_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gray_core    <= '0;
      overflow_gray_core <= '0;
    end else begin
      write_gray_core    <= write_gray_sync;
      overflow_gray_core <= overflow_gray_sync;
    end
  end

  // A word waits while the pointers differ. The parser reads this also in
  // the first blocked cycle, when the read pointer is not yet cleared.
  assign read_waiting = (read_gray != write_gray_core);
  assign read_blocked = blocked_sync;
  assign read_ready   = ~blocked_sync & read_waiting;
  assign read_entry   = storage[read_binary[3:0]];

  // Gray to binary
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_binary
    assign overflow_binary_core[bit_index] = ^overflow_gray_core[3:bit_index];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_binary          <= '0;
      read_gray            <= '0;
      overflow_binary_last <= '0;
      read_overflows       <= '0;
    end else begin
      overflow_binary_last <= overflow_binary_core;
      read_overflows       <= overflow_binary_core - overflow_binary_last;
      if (blocked_sync) begin
        read_binary    <= '0;
        read_gray      <= '0;
      end else begin
        if (read_take) begin
          read_binary <= read_binary + 5'd1;
          read_gray   <= (read_binary + 5'd1) ^ ((read_binary + 5'd1) >> 1);
        end
      end
    end
  end

  // invariants
  read_when_ready : assert property (@(posedge core_clk) disable iff (!core_rst_n)
    read_take |-> read_ready)
    else $error("link_fifo: read from an empty FIFO");

endmodule

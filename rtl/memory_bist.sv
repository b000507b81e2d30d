// ============================================================================
// memory_bist.sv    March C- self-test of all fourteen memories
// ============================================================================

module memory_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             bist_en,
  output logic             bist_done,
  output logic             bist_fail,
  output logic             bist_hold,

  output logic [9:0]       bist_background_select,
  output logic [9:0]       bist_background_enable,
  output logic [3:0]       bist_grid_select,
  output logic [3:0]       bist_grid_enable,
  output logic             bist_write,
  output logic             bist_read,
  output logic [9:0]       bist_address,
  output logic [63:0]      bist_write_data,
  input  logic [9:0][63:0] bist_background_read_data,
  input  logic [3:0][31:0] bist_grid_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    MARCH,
    RELEASE,
    DONE
  } state_t;

  localparam logic [2:0] LAST_GROUP   = 3'd4;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [9:0] TOP_ADDRESS  = 10'd1023;

  // enable synchronizer
  logic bist_en_sync;

  synchronizer u_bist_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bist_en),
    .data_out (bist_en_sync)
  );

  // hold of the other units
  // The hold rises with the synchronized enable and falls only after the
  // controller has been idle for four cycles, so every BIST_EN is low before
  // the unit resets are released.
  logic [1:0] tail_count;
  logic       tail_done;

  assign tail_done = (tail_count == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_hold <= 1'b0;
    end else begin
      bist_hold <= bist_en_sync | (bist_hold & ~tail_done);
    end
  end

  // controller clock, running only from the request to the end of the hold
  logic clock_enable;
  logic gated_clk;

  assign clock_enable = bist_en_sync | bist_hold;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // group members
  state_t     state;
  logic [1:0] step_count;
  logic [2:0] group;
  logic [9:0] background_mask;
  logic [3:0] grid_mask;

  always_comb begin
    background_mask = 10'b00_0000_0000;
    grid_mask = 4'b0000;
    case (group)
      3'd0:    background_mask = 10'b01_0000_0101;
      3'd1:    background_mask = 10'b10_0000_1010;
      3'd2:    background_mask = 10'b00_0101_0000;
      3'd3:    background_mask = 10'b00_1010_0000;
      default: grid_mask = 4'b1111;
    endcase
  end

  // next March operation
  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0) and up(r0), so an element writes element[0] and reads its
  // complement.
  logic [2:0] element;
  logic       second;
  logic       element_down;
  logic       element_pair;
  logic       address_last;
  logic       group_last;
  logic [2:0] next_element;
  logic       next_second;
  logic [9:0] next_address;

  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign element_pair = (element != 3'd0) & (element != LAST_ELEMENT);
  assign address_last = element_down ? (bist_address == 10'd0) : (bist_address == TOP_ADDRESS);
  assign group_last = (element == LAST_ELEMENT) & address_last;

  always_comb begin
    next_element = element;
    next_second = 1'b0;
    next_address = bist_address;
    if (element_pair & ~second) begin
      next_second = 1'b1;
    end else if (!address_last) begin
      next_address = element_down ? bist_address - 10'd1 : bist_address + 10'd1;
    end else begin
      next_element = element + 3'd1;
      next_address = ((element == 3'd2) | (element == 3'd3)) ? TOP_ADDRESS : 10'd0;
    end
  end

  // sequencer
  logic write_value;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step_count <= 2'd0;
      group <= 3'd0;
      element <= 3'd0;
      second <= 1'b0;
      bist_address <= 10'd0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      write_value <= 1'b0;
      bist_background_select <= 10'd0;
      bist_background_enable <= 10'd0;
      bist_grid_select <= 4'd0;
      bist_grid_enable <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_en_sync) begin
            state <= SETUP;
            step_count <= 2'd0;
            group <= 3'd0;
          end
        end

        // select two idle cycles ahead of the first write
        SETUP: begin
          element <= 3'd0;
          second <= 1'b0;
          bist_address <= 10'd0;
          bist_read <= 1'b0;
          bist_write <= 1'b1;
          write_value <= 1'b0;
          step_count <= step_count + 2'd1;
          if (!bist_en_sync) begin
            state <= RELEASE;
            step_count <= 2'd0;
          end else if (step_count == 2'd1) begin
            bist_background_select <= background_mask;
            bist_grid_select <= grid_mask;
          end else if (step_count == 2'd3) begin
            state <= MARCH;
            bist_background_enable <= background_mask;
            bist_grid_enable <= grid_mask;
          end
        end

        MARCH: begin
          if (!bist_en_sync | group_last) begin
            state <= RELEASE;
            step_count <= 2'd0;
            bist_read <= 1'b0;
            bist_write <= 1'b0;
            bist_background_enable <= 10'd0;
            bist_grid_enable <= 4'd0;
          end else begin
            element <= next_element;
            second <= next_second;
            bist_address <= next_address;
            bist_read <= (next_element != 3'd0) & ~next_second;
            bist_write <= (next_element == 3'd0) | next_second;
            write_value <= next_element[0];
          end
        end

        // deselect after one idle cycle, then let the last compare drain
        RELEASE: begin
          step_count <= step_count + 2'd1;
          if (step_count == 2'd0) begin
            bist_background_select <= 10'd0;
            bist_grid_select <= 4'd0;
          end
          if (step_count == 2'd2) begin
            step_count <= 2'd0;
            if (!bist_en_sync) begin
              state <= IDLE;
            end else if (group == LAST_GROUP) begin
              state <= DONE;
            end else begin
              state <= SETUP;
              group <= group + 3'd1;
            end
          end
        end

        DONE: begin
          if (!bist_en_sync) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bist_write_data = {64{write_value}};

  // read compare
  // Read data of an access in cycle t is compared in cycle t + 2, with the
  // memories that were read then, so the group can change under the pipeline.
  logic [13:0] read_mask_1;
  logic [13:0] read_mask_2;
  logic        expected_1;
  logic        expected_2;
  logic [13:0] mismatch;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_mask_1 <= 14'd0;
      read_mask_2 <= 14'd0;
      expected_1 <= 1'b0;
      expected_2 <= 1'b0;
    end else begin
      read_mask_1 <= {bist_grid_enable, bist_background_enable} & {14{bist_read}};
      read_mask_2 <= read_mask_1;
      expected_1 <= ~element[0];
      expected_2 <= expected_1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 14'd0;
    end else begin
      for (int i = 0; i < 10; i++) begin
        mismatch[i] <= read_mask_2[i] & (|(bist_background_read_data[i] ^ {64{expected_2}}));
      end
      for (int i = 0; i < 4; i++) begin
        mismatch[10 + i] <= read_mask_2[10 + i] & (|(bist_grid_read_data[i] ^ {32{expected_2}}));
      end
    end
  end

  // status
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      tail_count <= 2'd0;
    end else begin
      bist_done <= bist_en_sync & (state == DONE);
      bist_fail <= bist_en_sync & (bist_fail | (|mismatch));
      if (bist_en_sync | (state != IDLE)) begin
        tail_count <= 2'd0;
      end else if (!tail_done) begin
        tail_count <= tail_count + 2'd1;
      end
    end
  end

  // invariants
  // The checks are armed one cycle after reset, because before the first
  // reset edge the flops are unknown in a four-state simulation.
  logic        checks_armed;
  logic [13:0] selected;

  assign selected = {bist_grid_select, bist_background_select};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b0;
    end else begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert ((bist_background_enable & ~bist_background_select) == 10'd0)
        else $error("memory_bist: background memory enabled while not selected");
      assert ((bist_grid_enable & ~bist_grid_select) == 4'd0)
        else $error("memory_bist: grid memory enabled while not selected");
      assert ((selected == 14'h0000) | (selected == 14'h0105) | (selected == 14'h020A)
              | (selected == 14'h0050) | (selected == 14'h00A0) | (selected == 14'h3C00))
        else $error("memory_bist: selection is not one group");
      assert (!(bist_read & bist_write))
        else $error("memory_bist: read and write in one cycle");
      assert (bist_hold | (state == IDLE))
        else $error("memory_bist: controller running without the unit hold");
      assert (!bist_done | ((read_mask_1 == 14'd0) & (read_mask_2 == 14'd0) & (mismatch == 14'd0)))
        else $error("memory_bist: done raised with a compare in flight");
    end
  end

endmodule

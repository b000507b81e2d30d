// ============================================================================
// sram_grid.sv    grid store, one 1024x32 two-port macro
// ============================================================================

// Port A reads and port B writes. The BIST runs through port A's BIST port.
module sram_grid (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,

  input  logic        write_enable,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,

  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  logic [31:0] macro_dout_a;
  logic [31:0] macro_dout_b;

  // CLK and BIST_CLK share one net, because the Liberty times DOUT from CLK only
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout_a),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_enable & bist_write),
    .A_BIST_REN  (bist_enable & bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout_b),
    .B_BM        (write_mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (10'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // read capture at the pins
  always_ff @(posedge clk) begin
    read_data <= macro_dout_a;
  end

  // datasheet rule: BIST_EN moves only with both enables low around it
  logic bist_select_last;
  logic enables_low_last;

  always_ff @(posedge clk) begin
    bist_select_last <= bist_select;
    enables_low_last <= ~read_enable & ~bist_enable;
  end

  // The rule waits for a sample taken after the first core reset, because
  // the flops above have no reset and a random start could fire it
  bit reset_seen;
  bit history_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    history_valid <= reset_seen;
  end

  always_ff @(posedge clk) begin
    if (history_valid && bist_select != bist_select_last) begin
      assert (enables_low_last && !read_enable && !bist_enable)
        else $error("sram_grid: BIST_EN changed with a memory enable high");
    end
  end

endmodule

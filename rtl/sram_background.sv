// ============================================================================
// sram_background.sv    background store, one 1024x64 single-port macro
// ============================================================================

module sram_background (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic        write,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,

  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [9:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  logic [63:0] macro_dout;

  // CLK and BIST_CLK share one net, because the Liberty times DOUT from CLK only
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_enable & bist_write),
    .A_BIST_REN  (bist_enable & bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read capture at the pins
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

  // datasheet rule: BIST_EN moves only with both enables low around it
  logic bist_select_last;
  logic enables_low_last;

  always_ff @(posedge clk) begin
    bist_select_last <= bist_select;
    enables_low_last <= ~enable & ~bist_enable;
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
      assert (enables_low_last && !enable && !bist_enable)
        else $error("sram_background: BIST_EN changed with a memory enable high");
    end
  end

endmodule

// ============================================================================
// RM_IHPSG13_1P_1024x64_c2_bm_bist.sv    simulation model of the 1P macro
// ============================================================================

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [1024];

  // BIST port selection
  logic        men;
  logic        wen;
  logic        ren;
  logic [9:0]  addr;
  logic [63:0] din;
  logic [63:0] bm;

  assign men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  always_ff @(posedge A_CLK) begin
    if (men && wen) begin
      memory[addr] <= (memory[addr] & ~bm) | (din & bm);
    end
    if (men && ren) begin
      A_DOUT <= memory[addr];
    end
  end

endmodule

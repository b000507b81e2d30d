// ============================================================================
// RM_IHPSG13_2P_1024x32_c2_bm_bist.sv    simulation model of the 2P macro
// ============================================================================

// A read on one port of the word that the other port writes on the same edge
// returns a corrupted word: X in four-state simulation, a random word in
// two-state simulation. The kit's own model returns the old word, which hides
// forwarding faults.
module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [9:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [9:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [1024];

  // BIST port selection
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [9:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [9:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  assign a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;
  assign b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  assign b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  assign b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  assign b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  // corrupted word: X where the simulator has four states
  logic        unknown_probe;
  logic [31:0] corrupted_word;

  assign unknown_probe = 1'bx;

  always_comb begin
    if ($isunknown(unknown_probe)) begin
      corrupted_word = 'x;
    end else begin
      corrupted_word = $urandom;
    end
  end

  logic a_writes;
  logic b_writes;

  assign a_writes = a_men && a_wen;
  assign b_writes = b_men && b_wen;

  always_ff @(posedge A_CLK) begin
    if (a_writes) begin
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    end
    if (b_writes) begin
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    end
    if (a_men && a_ren) begin
      if (b_writes && b_addr == a_addr) begin
        A_DOUT <= corrupted_word;
      end else begin
        A_DOUT <= memory[a_addr];
      end
    end
    if (b_men && b_ren) begin
      if (a_writes && a_addr == b_addr) begin
        B_DOUT <= corrupted_word;
      end else begin
        B_DOUT <= memory[b_addr];
      end
    end
  end

endmodule

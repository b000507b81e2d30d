// ============================================================================
// sg13g2_cells.sv    simulation models of the kit cells in the RTL
// ============================================================================

// Functional models for the project's own simulation runs. They follow the
// cells' Liberty pin directions, which have no supply pins, so an input pin
// of the chip may drive a pad directly.

module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

module sg13g2_IOPadOut16mA (
  input  wire c2p,
  output wire pad
);

  assign pad = c2p;

endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_mux2_1 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule

module sg13g2_mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule

// latch open while the clock is low
module sg13g2_slgcp_1 (
  input  wire GATE,
  input  wire SCE,
  input  wire CLK,
  output wire GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

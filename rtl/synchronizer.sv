// ============================================================================
// synchronizer.sv    two-flop synchronizer with asynchronous reset
// ============================================================================

module synchronizer #(
  parameter int          WIDTH       = 1,
  parameter logic        RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= {WIDTH{RESET_VALUE}};
      data_out    <= {WIDTH{RESET_VALUE}};
    end else begin
      first_stage <= data_in;
      data_out    <= first_stage;
    end
  end

endmodule

// ============================================================================
// depth_divider.sv    pipelined restoring divider for depth
// ============================================================================

module depth_divider #(
  parameter int CONTROL = 3,
  parameter int SIDE    = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [23:0]        depth_k,

  input  logic               in_start,
  input  logic               in_divide,
  input  logic [11:0]        in_word,
  input  logic [CONTROL-1:0] in_control,
  input  logic [SIDE-1:0]    in_side,

  output logic               out_start,
  output logic [15:0]        out_depth,
  output logic [CONTROL-1:0] out_control,
  output logic [SIDE-1:0]    out_side
);

  // stage 0 finds saturation, stages 1 to 16 give quotient bits 15 to 0
  localparam int STAGES = 17;

  logic [STAGES-1:0]              stage_start;
  logic [STAGES-1:0]              stage_divide;
  logic [STAGES-1:0]              stage_item;
  logic [STAGES-1:0][CONTROL-1:0] stage_control;
  logic [STAGES-1:0][SIDE-1:0]    stage_side;
  logic [STAGES-2:0][11:0]        stage_divisor;
  logic [STAGES-2:0][11:0]        stage_remainder;
  logic [STAGES-1:0][15:0]        stage_quotient;
  logic [STAGES-1:0]              stage_saturated;

  // ==========================================================================
  // Frame constant
  // ==========================================================================

  // Each stage keeps the bits of DEPTH_K that it uses, loaded when the frame
  // start passes it, so pixels of two frames can share the pipeline.
  logic [7:0]        k_top;
  logic [STAGES-1:1] k_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k_top <= '0;
      k_bit <= '0;
    end else begin
      if (in_start) begin
        k_top <= depth_k[23:16];
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        if (stage_start[stage - 1]) begin
          k_bit[stage] <= depth_k[16 - stage];
        end
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_start   <= '0;
      stage_divide  <= '0;
      stage_item    <= '0;
      stage_control <= '0;
    end else begin
      stage_start[0]   <= in_start;
      stage_divide[0]  <= in_divide;
      stage_item[0]    <= in_start | (|in_control);
      stage_control[0] <= in_control;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_start[stage]   <= stage_start[stage - 1];
        stage_divide[stage]  <= stage_divide[stage - 1];
        stage_item[stage]    <= stage_item[stage - 1];
        stage_control[stage] <= stage_control[stage - 1];
      end
    end
  end

  // ==========================================================================
  // Stages
  // ==========================================================================

  logic side_clk_0;
  logic divide_clk_0;
  logic [SIDE-1:0] side_0;
  logic [11:0]     divisor_0;
  logic [11:0]     remainder_0;
  logic            saturated_0;

  clock_gate u_side_gate_0 (
    .clk         (clk),
    .enable      (in_start | (|in_control)),
    .test_enable (scan_en),
    .gated_clk   (side_clk_0)
  );

  clock_gate u_divide_gate_0 (
    .clk         (clk),
    .enable      (in_divide),
    .test_enable (scan_en),
    .gated_clk   (divide_clk_0)
  );

  always_ff @(posedge side_clk_0) begin
    side_0 <= in_side;
  end

  always_ff @(posedge divide_clk_0) begin
    divisor_0   <= in_word;
    remainder_0 <= {4'd0, k_top};
    saturated_0 <= ({4'd0, k_top} >= in_word);
  end

  assign stage_side[0]      = side_0;
  assign stage_divisor[0]   = divisor_0;
  assign stage_remainder[0] = remainder_0;
  assign stage_quotient[0]  = '0;
  assign stage_saturated[0] = saturated_0;

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    logic            side_clk;
    logic            divide_clk;
    logic [SIDE-1:0] side;
    logic [12:0]     partial;
    logic            quotient_bit;
    logic [15:0]     quotient;
    logic            saturated;

    assign partial      = {stage_remainder[stage - 1], k_bit[stage]};
    assign quotient_bit = (partial >= {1'b0, stage_divisor[stage - 1]});

    clock_gate u_side_gate (
      .clk         (clk),
      .enable      (stage_item[stage - 1]),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    clock_gate u_divide_gate (
      .clk         (clk),
      .enable      (stage_divide[stage - 1]),
      .test_enable (scan_en),
      .gated_clk   (divide_clk)
    );

    always_ff @(posedge side_clk) begin
      side <= stage_side[stage - 1];
    end

    always_ff @(posedge divide_clk) begin
      quotient  <= {stage_quotient[stage - 1][14:0], quotient_bit};
      saturated <= stage_saturated[stage - 1];
    end

    assign stage_side[stage]      = side;
    assign stage_quotient[stage]  = quotient;
    assign stage_saturated[stage] = saturated;

    // the last stage needs no divisor or remainder
    if (stage < STAGES - 1) begin : g_carry
      logic [11:0] divisor;
      logic [11:0] remainder;
      logic [11:0] difference;

      assign difference = 12'(partial - {1'b0, stage_divisor[stage - 1]});

      always_ff @(posedge divide_clk) begin
        divisor   <= stage_divisor[stage - 1];
        remainder <= quotient_bit ? difference : partial[11:0];
      end

      assign stage_divisor[stage]   = divisor;
      assign stage_remainder[stage] = remainder;
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  assign out_start   = stage_start[STAGES-1];
  assign out_control = stage_control[STAGES-1];
  assign out_side    = stage_side[STAGES-1];
  assign out_depth   = stage_saturated[STAGES-1] ? 16'hffff : stage_quotient[STAGES-1];

  // invariants
  start_without_pixel : assert property (@(posedge clk) disable iff (!rst_n)
    !(in_start && in_divide))
    else $error("depth_divider: frame start with a pixel");

endmodule

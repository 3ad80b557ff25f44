// ============================================================================
// bpe_elementwise.sv
// Pass-2 elementwise softmax and layer-norm gradient
// ============================================================================

module bpe_elementwise
  import bpe_pkg::*;
#(
  parameter int LAST_STAGE = TILE_LATENCY - 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [1:0]  mode,
  input  logic        last,
  input  logic [63:0] gradient,
  input  logic [63:0] operand,
  input  logic [31:0] factor,
  input  logic [31:0] offset,
  input  logic [31:0] slope,

  // lane l's four products of g_i and byte l of m(K), at stage 1
  input  logic [64*SHARED_LANES-1:0] lane_products,

  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last
);

  // ==========================================================================
  // Stage plan
  // ==========================================================================

  // Stage 0 is the tile's west port register and the last stage drives out_*.
  //   1 to 4    stage A: byte products on the lanes, their sum, aligned sum,
  //             normalization and rounding
  //   5 to 7    stage B: product, aligned sum, normalization and rounding
  //   8 on      delay to LAST_STAGE
  localparam int STAGES      = LAST_STAGE;
  localparam int FIRST_A     = 1;
  localparam int FIRST_B     = 5;
  localparam int FIRST_DELAY = 8;

  localparam logic [15:0] BF16_ONE       = 16'h3F80;
  localparam logic [15:0] BF16_MINUS_ONE = 16'hBF80;

  // ==========================================================================
  // Beat control
  // ==========================================================================

  logic [STAGES:0]   valid;
  logic [STAGES:0]   beat_last;
  logic [STAGES-1:0] stage_enable;

  assign valid[0]     = in_valid;
  assign beat_last[0] = last;
  assign stage_enable = {STAGES{enable}} & valid[STAGES-1:0];

  // The reset must reach the beat control while the tile is held.
  logic control_clk;

  bpe_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (enable | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      valid[STAGES:1]     <= '0;
      beat_last[STAGES:1] <= '0;
    end else begin
      valid[STAGES:1]     <= valid[STAGES-1:0];
      beat_last[STAGES:1] <= beat_last[STAGES-1:0];
    end
  end

  assign out_valid = valid[STAGES];
  assign out_last  = beat_last[STAGES];

  // ==========================================================================
  // Operand and mode carried to stage B
  // ==========================================================================

  for (genvar s = FIRST_A; s < FIRST_B; s++) begin : g_carry
    logic        stage_clk;
    logic [63:0] operand_q;
    logic        softmax_q;

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (s == FIRST_A) begin : g_first
      always_ff @(posedge stage_clk) begin
        operand_q <= operand;
        softmax_q <= mode == MODE_SOFTMAX;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        operand_q <= g_carry[s-1].operand_q;
        softmax_q <= g_carry[s-1].softmax_q;
      end
    end
  end

  // ==========================================================================
  // Elements
  // ==========================================================================

  logic [63:0] stage_b_result;

  // bytes of m(K), byte 2 holding the leading one
  logic [7:0] factor_byte [3];

  assign factor_byte[0] = factor[7:0];
  assign factor_byte[1] = factor[15:8];
  assign factor_byte[2] = {1'b1, factor[22:16]};

  // Byte products of lanes that the tile lacks are formed here, at stage 1.
  logic [15:0] byte_product [ELEMENTS][3];

  for (genvar b = 0; b < 3; b++) begin : g_byte
    if (b < SHARED_LANES) begin : g_lane_product
      for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
        assign byte_product[i][b] = lane_products[64*b+16*i +: 16];
      end
    end else begin : g_own_product
      logic        product_clk;
      logic [15:0] product_q [ELEMENTS];

      bpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_enable[FIRST_A-1]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
      );

      for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
        always_ff @(posedge product_clk) begin
          product_q[i] <= {8'd0, 1'b1, gradient[16*i +: 7]} * {8'd0, factor_byte[b]};
        end

        assign byte_product[i][b] = product_q[i];
      end
    end
  end

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
    logic [31:0] stage_a_result;
    logic [47:0] partials;
    logic [15:0] element_operand;
    logic        softmax;
    logic [15:0] product_bf16;
    logic [31:0] product_fp32;
    logic [31:0] stage_a_term;

    // The lanes' product registers change on every matrix beat, so stage A
    // reads them only while a pass-2 beat stands in stage 1.
    assign partials = {byte_product[i][2], byte_product[i][1], byte_product[i][0]} & {48{valid[FIRST_A]}};

    // stage A: g * K - C1, rounded to FP32
    bpe_fused_sum #(
      .BF16_RESULT  (1'b0),
      .HELD_SECOND  (1'b1),
      .UNIT_SECOND  (1'b1),
      .SHARED_FIRST (1'b1)
    ) u_stage_a (
      .clk            (clk),
      .scan_en        (scan_en),
      .stage_enable   (stage_enable[FIRST_A+2:FIRST_A-1]),
      .term0_bf16     (gradient[16*i +: 16]),
      .term0_fp32     (factor),
      .term0_partials (partials),
      .term1_bf16     (BF16_MINUS_ONE),
      .term1_fp32     (offset),
      .result         (stage_a_result)
    );

    // stage B operands: p * u for softmax, u - x * C2 for layer norm
    assign element_operand = g_carry[FIRST_B-1].operand_q[16*i +: 16];
    assign softmax         = g_carry[FIRST_B-1].softmax_q;
    assign product_bf16    = softmax ? element_operand : {!element_operand[15], element_operand[14:0]};
    assign product_fp32    = softmax ? stage_a_result : slope;

    // Softmax clears the exponent of its second term to make it zero, so an
    // infinite u does not form the invalid product 0 * infinity.
    assign stage_a_term = {stage_a_result[31], stage_a_result[30:23] & {8{!softmax}}, stage_a_result[22:0]};

    // stage B: rounded to BF16
    bpe_fused_sum #(
      .BF16_RESULT (1'b1),
      .HELD_SECOND (1'b0),
      .UNIT_SECOND (1'b1)
    ) u_stage_b (
      .clk            (clk),
      .scan_en        (scan_en),
      .stage_enable   (stage_enable[FIRST_B+1:FIRST_B-1]),
      .term0_bf16     (product_bf16),
      .term0_fp32     (product_fp32),
      .term0_partials (48'd0),
      .term1_bf16     (BF16_ONE),
      .term1_fp32     (stage_a_term),
      .result         (stage_b_result[16*i +: 16])
    );
  end

  // ==========================================================================
  // Delay to the tile latency
  // ==========================================================================

  for (genvar s = FIRST_DELAY; s <= STAGES; s++) begin : g_delay
    logic        stage_clk;
    logic [63:0] data_q;

    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (s == FIRST_DELAY) begin : g_first
      always_ff @(posedge stage_clk) begin
        data_q <= stage_b_result;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        data_q <= g_delay[s-1].data_q;
      end
    end
  end

  assign out_data = g_delay[STAGES].data_q;

  // ==========================================================================
  // Row constants
  // ==========================================================================

  // K is read in stages 0 and 1, C1 in stages 1 and 2, C2 in stage FIRST_B - 1.
  // A beat still to read a constant must see the value that stood at its stage 0.
  factor_held : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    valid[0] |=> factor === $past(factor));

  offset_held : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    |valid[FIRST_A:0] |=> offset === $past(offset));

  slope_held : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    |valid[FIRST_B-2:0] |=> slope === $past(slope));

endmodule

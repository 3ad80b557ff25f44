// ============================================================================
// bpe_lane.sv
// One dot-product lane with two FP32 accumulators
// ============================================================================

module bpe_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        scan_en,

  // beat from the west port registers
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_matrix,
  input  logic [63:0] gradient,
  input  logic [63:0] operand,

  // pass-2 beat, whose products take a byte of the elementwise unit's operand
  input  logic        share,
  input  logic        share_select,
  input  logic [7:0]  share_operand,
  output logic [63:0] products,

  // FP32 row sum of a pass-1 row
  output logic        sum_valid,
  output logic [31:0] sum,

  // BF16 row result of a matrix row, before the result delay line
  output logic        result_valid,
  output logic [15:0] result
);

  // ==========================================================================
  // Stages 1 to 4: sum of the beat's four products
  // ==========================================================================

  logic        term_valid;
  logic [2:0]  term_tag;
  logic [31:0] term;
  logic        term_first;
  logic        term_last;
  logic        term_matrix;

  bpe_product_sum #(
    .TAG_WIDTH (3)
  ) u_product_sum (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_tag        ({in_first, in_last, in_matrix}),
    .a             (gradient),
    .b             (operand),
    .share         (share),
    .share_select  (share_select),
    .share_operand (share_operand),
    .products      (products),
    .out_valid     (term_valid),
    .out_tag       (term_tag),
    .sum           (term)
  );

  assign {term_first, term_last, term_matrix} = term_tag;

  // ==========================================================================
  // Stages 5 and 6: accumulation
  // ==========================================================================

  // Beat j of a row goes to accumulator j mod 2. The first two beats of a row
  // add to zero, so neither accumulator carries a value from the row before.
  logic        previous_select_q;
  logic        previous_first_q;
  logic        select;
  logic        operand_zero;
  logic [31:0] accumulator_0_q;
  logic [31:0] accumulator_1_q;
  logic [31:0] accumulator;

  assign select       = ~term_first & ~previous_select_q;
  assign operand_zero = term_first | previous_first_q;
  assign accumulator  = operand_zero ? 32'd0 : (select ? accumulator_1_q : accumulator_0_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_select_q <= 1'b1;
      previous_first_q  <= 1'b0;
    end else if (enable & term_valid) begin
      previous_select_q <= select;
      previous_first_q  <= term_first;
    end
  end

  logic [31:0] accumulate_sum;

  bpe_fp32_add u_accumulate (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable & term_valid),
    .x       (accumulator),
    .y       (term),
    .sum     (accumulate_sum)
  );

  // stage 5 control
  logic valid_5_q;
  logic select_5_q;
  logic last_5_q;
  logic single_5_q;
  logic matrix_5_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5_q <= 1'b0;
    end else if (enable) begin
      valid_5_q <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable & term_valid) begin
      select_5_q <= select;
      last_5_q   <= term_last;
      single_5_q <= term_first & term_last;
      matrix_5_q <= term_matrix;
    end
  end

  // accumulators
  logic clk_accumulator_0;
  logic clk_accumulator_1;

  bpe_clock_gate u_gate_accumulator_0 (
    .clk         (clk),
    .enable      (enable & valid_5_q & ~select_5_q),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulator_0)
  );

  bpe_clock_gate u_gate_accumulator_1 (
    .clk         (clk),
    .enable      (enable & valid_5_q & select_5_q),
    .test_enable (scan_en),
    .gated_clk   (clk_accumulator_1)
  );

  always_ff @(posedge clk_accumulator_0) begin
    accumulator_0_q <= accumulate_sum;
  end

  always_ff @(posedge clk_accumulator_1) begin
    accumulator_1_q <= accumulate_sum;
  end

  // ==========================================================================
  // Stages 7 and 8: addition of the two accumulators at the end of a row
  // ==========================================================================

  // The end-of-row addition reads both accumulators in the one cycle after the
  // row's last write and before the next row's first write.
  logic row_valid_6_q;
  logic single_6_q;
  logic matrix_6_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid_6_q <= 1'b0;
    end else if (enable) begin
      row_valid_6_q <= valid_5_q & last_5_q;
    end
  end

  always_ff @(posedge clk) begin
    if (enable & valid_5_q & last_5_q) begin
      single_6_q <= single_5_q;
      matrix_6_q <= matrix_5_q;
    end
  end

  logic [31:0] row_sum;

  bpe_fp32_add u_row_sum (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (enable & row_valid_6_q),
    .x       (accumulator_0_q),
    .y       (single_6_q ? 32'd0 : accumulator_1_q),
    .sum     (row_sum)
  );

  logic valid_7_q;
  logic matrix_7_q;
  logic valid_8_q;
  logic matrix_8_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_7_q <= 1'b0;
      valid_8_q <= 1'b0;
    end else if (enable) begin
      valid_7_q <= row_valid_6_q;
      valid_8_q <= valid_7_q;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      matrix_7_q <= matrix_6_q;
      matrix_8_q <= matrix_7_q;
    end
  end

  // row sum register
  logic        clk_sum;
  logic [31:0] sum_8_q;

  bpe_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (enable & valid_7_q),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  always_ff @(posedge clk_sum) begin
    sum_8_q <= row_sum;
  end

  assign sum_valid = valid_8_q & ~matrix_8_q;
  assign sum       = sum_8_q;

  // ==========================================================================
  // Rounding to BF16 for stage 9
  // ==========================================================================

  // A NaN sum is always the canonical one, and a carry out of the fraction
  // moves into the exponent, which gives infinity at the top.
  logic sum_nan;
  logic round_up;

  assign sum_nan  = (sum_8_q[30:23] == 8'hFF) & (sum_8_q[22:0] != 23'd0);
  assign round_up = sum_8_q[15] & ((sum_8_q[14:0] != 15'd0) | sum_8_q[16]);

  assign result_valid = valid_8_q & matrix_8_q;
  assign result       = sum_nan ? 16'h7FC0 : sum_8_q[31:16] + {15'd0, round_up};

endmodule

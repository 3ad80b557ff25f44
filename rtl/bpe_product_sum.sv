// ============================================================================
// bpe_product_sum.sv
// Sum of four BF16 products rounded to FP32
// ============================================================================

module bpe_product_sum #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 enable,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [63:0]          a,
  input  logic [63:0]          b,
  input  logic                 share,
  input  logic                 share_select,
  input  logic [7:0]           share_operand,
  output logic [63:0]          products,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          sum
);

  localparam int TERMS = 4;

  // ==========================================================================
  // Stage valid bits
  // ==========================================================================

  logic valid_1_q;
  logic valid_2_q;
  logic valid_3_q;
  logic valid_4_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      valid_3_q <= 1'b0;
      valid_4_q <= 1'b0;
    end else if (enable) begin
      valid_1_q <= in_valid;
      valid_2_q <= valid_1_q;
      valid_3_q <= valid_2_q;
      valid_4_q <= valid_3_q;
    end
  end

  assign out_valid = valid_4_q;

  // stage clock gates
  logic clk_1;
  logic clk_product;
  logic clk_2;
  logic clk_3;
  logic clk_4;

  bpe_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (enable & in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_1)
  );

  bpe_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (enable & (in_valid | share)),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  bpe_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (enable & valid_1_q),
    .test_enable (scan_en),
    .gated_clk   (clk_2)
  );

  bpe_clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (enable & valid_2_q),
    .test_enable (scan_en),
    .gated_clk   (clk_3)
  );

  bpe_clock_gate u_gate_4 (
    .clk         (clk),
    .enable      (enable & valid_3_q),
    .test_enable (scan_en),
    .gated_clk   (clk_4)
  );

  // ==========================================================================
  // Stage 1: products, largest exponent, alignment distances, specials
  // ==========================================================================

  logic [TERMS-1:0] term_zero;
  logic [TERMS-1:0] term_infinite;
  logic [TERMS-1:0] term_sign;
  logic [TERMS-1:0] operand_nan;
  logic [15:0]      product [TERMS];
  logic [8:0]       exponent_sum [TERMS];

  for (genvar k = 0; k < TERMS; k++) begin : g_term
    logic [7:0] a_exponent;
    logic [7:0] b_exponent;
    logic       a_zero;
    logic       b_zero;

    assign a_exponent = a[16*k+14:16*k+7];
    assign b_exponent = b[16*k+14:16*k+7];
    assign a_zero     = (a_exponent == 8'd0);
    assign b_zero     = (b_exponent == 8'd0);

    assign term_zero[k]     = a_zero | b_zero;
    assign term_infinite[k] = (a_exponent == 8'hFF) | (b_exponent == 8'hFF);
    assign term_sign[k]     = a[16*k+15] ^ b[16*k+15];
    assign operand_nan[k]   = ((a_exponent == 8'hFF) & (a[16*k+6:16*k] != 7'd0))
                            | ((b_exponent == 8'hFF) & (b[16*k+6:16*k] != 7'd0));

    // A pass-2 beat multiplies by a byte of the elementwise unit's FP32 operand.
    logic [7:0] b_significand;

    assign b_significand   = share_select ? share_operand : {1'b1, b[16*k+6:16*k]};
    assign product[k]      = {1'b1, a[16*k+6:16*k]} * b_significand;
    assign exponent_sum[k] = term_zero[k] ? 9'd0 : {1'b0, a_exponent} + {1'b0, b_exponent};
  end

  // A nonzero term has an exponent sum of at least 2, so a zero term at 0 never wins.
  logic [8:0] maximum_low;
  logic [8:0] maximum_high;
  logic [8:0] exponent_max;

  assign maximum_low  = (exponent_sum[0] >= exponent_sum[1]) ? exponent_sum[0] : exponent_sum[1];
  assign maximum_high = (exponent_sum[2] >= exponent_sum[3]) ? exponent_sum[2] : exponent_sum[3];
  assign exponent_max = (maximum_low >= maximum_high) ? maximum_low : maximum_high;

  // Distances of 24 and more, and zero terms, shift the whole product out.
  logic [4:0] distance [TERMS];

  for (genvar k = 0; k < TERMS; k++) begin : g_distance
    logic [8:0] difference;

    assign difference  = exponent_max - exponent_sum[k];
    assign distance[k] = (term_zero[k] | (difference >= 9'd24)) ? 5'd24 : difference[4:0];
  end

  // special results
  logic [TERMS-1:0] infinite_product;
  logic             positive_infinite;
  logic             negative_infinite;
  logic             special_nan;
  logic             special_infinite;

  assign infinite_product  = term_infinite & ~term_zero;
  assign positive_infinite = |(infinite_product & ~term_sign);
  assign negative_infinite = |(infinite_product & term_sign);
  assign special_nan       = (|operand_nan) | (|(term_infinite & term_zero)) | (positive_infinite & negative_infinite);
  assign special_infinite  = positive_infinite | negative_infinite;

  logic [15:0]          product_1_q [TERMS];
  logic [4:0]           distance_1_q [TERMS];
  logic [8:0]           exponent_max_1_q;
  logic [TERMS-1:0]     sign_1_q;
  logic                 nan_1_q;
  logic                 infinite_1_q;
  logic                 infinite_sign_1_q;
  logic [TAG_WIDTH-1:0] tag_1_q;

  always_ff @(posedge clk_product) begin
    product_1_q <= product;
  end

  always_ff @(posedge clk_1) begin
    distance_1_q      <= distance;
    exponent_max_1_q  <= exponent_max;
    sign_1_q          <= term_sign;
    nan_1_q           <= special_nan;
    infinite_1_q      <= special_infinite;
    infinite_sign_1_q <= negative_infinite;
    tag_1_q           <= in_tag;
  end

  for (genvar k = 0; k < TERMS; k++) begin : g_products
    assign products[16*k +: 16] = product_1_q[k];
  end

  share_alone : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !(in_valid && share_select) && !(share && !share_select));

  // ==========================================================================
  // Stage 2: alignment to a 24-bit window and signed sum
  // ==========================================================================

  logic [23:0] aligned [TERMS];

  for (genvar k = 0; k < TERMS; k++) begin : g_align
    assign aligned[k] = {product_1_q[k], 8'd0} >> distance_1_q[k];
  end

  // Negative terms enter inverted, and the count of negative terms adds the missing ones.
  logic [26:0] inverted_term [TERMS];
  logic [2:0]  negative_count;
  logic [26:0] total;

  for (genvar k = 0; k < TERMS; k++) begin : g_signed
    assign inverted_term[k] = {27{sign_1_q[k]}} ^ {3'd0, aligned[k]};
  end

  assign negative_count = {2'd0, sign_1_q[0]} + {2'd0, sign_1_q[1]} + {2'd0, sign_1_q[2]} + {2'd0, sign_1_q[3]};
  assign total          = inverted_term[0] + inverted_term[1] + inverted_term[2] + inverted_term[3] + {24'd0, negative_count};

  logic [26:0]          total_2_q;
  logic [8:0]           exponent_max_2_q;
  logic                 nan_2_q;
  logic                 infinite_2_q;
  logic                 infinite_sign_2_q;
  logic [TAG_WIDTH-1:0] tag_2_q;

  always_ff @(posedge clk_2) begin
    total_2_q         <= total;
    exponent_max_2_q  <= exponent_max_1_q;
    nan_2_q           <= nan_1_q;
    infinite_2_q      <= infinite_1_q;
    infinite_sign_2_q <= infinite_sign_1_q;
    tag_2_q           <= tag_1_q;
  end

  // ==========================================================================
  // Stage 3: magnitude
  // ==========================================================================

  logic [25:0] magnitude;

  assign magnitude = total_2_q[26] ? 26'(27'd0 - total_2_q) : total_2_q[25:0];

  logic [25:0]          magnitude_3_q;
  logic                 sign_3_q;
  logic [8:0]           exponent_max_3_q;
  logic                 nan_3_q;
  logic                 infinite_3_q;
  logic                 infinite_sign_3_q;
  logic [TAG_WIDTH-1:0] tag_3_q;

  always_ff @(posedge clk_3) begin
    magnitude_3_q     <= magnitude;
    sign_3_q          <= total_2_q[26];
    exponent_max_3_q  <= exponent_max_2_q;
    nan_3_q           <= nan_2_q;
    infinite_3_q      <= infinite_2_q;
    infinite_sign_3_q <= infinite_sign_2_q;
    tag_3_q           <= tag_2_q;
  end

  // ==========================================================================
  // Stage 4: normalization, rounding to FP32 and packing
  // ==========================================================================

  function automatic logic [4:0] leading_zeros(input logic [25:0] value);
    leading_zeros = 5'd26;
    for (int i = 0; i < 26; i++) begin
      if (value[i]) begin
        leading_zeros = 5'(25 - i);
      end
    end
  endfunction

  // The leading one at bit m of the sum gives the biased exponent m + Emax - 149.
  logic [4:0]  leading;
  logic [24:0] normalized;
  logic [10:0] exponent;

  assign leading    = leading_zeros(magnitude_3_q);
  assign normalized = magnitude_3_q[24:0] << leading;
  assign exponent   = {2'b00, exponent_max_3_q} - 11'd124 - {6'd0, leading};

  // The sum is exact, so bit 1 is the guard bit and bit 0 the whole sticky part.
  logic        round_up;
  logic [23:0] rounded;
  logic [10:0] rounded_exponent;
  logic        flush;
  logic        overflow;
  logic [31:0] result;

  assign round_up         = normalized[1] & (normalized[0] | normalized[2]);
  assign rounded          = {1'b0, normalized[24:2]} + {23'd0, round_up};
  assign rounded_exponent = exponent + {10'd0, rounded[23]};
  assign flush            = (magnitude_3_q == 26'd0) | rounded_exponent[10] | (rounded_exponent == 11'd0);
  assign overflow         = ~rounded_exponent[10] & (rounded_exponent[9:0] >= 10'd255);

  always_comb begin
    if (nan_3_q) begin
      result = 32'h7FC0_0000;
    end else if (infinite_3_q) begin
      result = {infinite_sign_3_q, 8'hFF, 23'd0};
    end else if (flush) begin
      result = 32'd0;
    end else if (overflow) begin
      result = {sign_3_q, 8'hFF, 23'd0};
    end else begin
      result = {sign_3_q, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  logic [31:0]          sum_4_q;
  logic [TAG_WIDTH-1:0] tag_4_q;

  always_ff @(posedge clk_4) begin
    sum_4_q <= result;
    tag_4_q <= tag_3_q;
  end

  assign sum     = sum_4_q;
  assign out_tag = tag_4_q;

endmodule

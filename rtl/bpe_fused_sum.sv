// ============================================================================
// bpe_fused_sum.sv
// Two-term fused sum of BF16-by-FP32 products
// ============================================================================

module bpe_fused_sum #(
  parameter  bit BF16_RESULT  = 1'b0,
  parameter  bit HELD_SECOND  = 1'b0,
  parameter  bit UNIT_SECOND  = 1'b0,
  parameter  bit SHARED_FIRST = 1'b0,
  localparam int RESULT_WIDTH = BF16_RESULT ? 16 : 32,
  localparam int STAGES       = SHARED_FIRST ? 4 : 3
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [STAGES-1:0]       stage_enable,
  input  logic [15:0]             term0_bf16,
  input  logic [31:0]             term0_fp32,
  input  logic [47:0]             term0_partials,
  input  logic [15:0]             term1_bf16,
  input  logic [31:0]             term1_fp32,
  output logic [RESULT_WIDTH-1:0] result
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int FRACTION_WIDTH = BF16_RESULT ? 7 : 23;
  localparam int WINDOW         = 40;
  localparam int SUM_WIDTH      = WINDOW + 1;

  localparam logic [1:0] CLASS_FINITE = 2'd0;
  localparam logic [1:0] CLASS_ZERO   = 2'd1;
  localparam logic [1:0] CLASS_INF    = 2'd2;
  localparam logic [1:0] CLASS_NAN    = 2'd3;

  localparam logic [RESULT_WIDTH-1:0] RESULT_NAN = BF16_RESULT ? RESULT_WIDTH'(16'h7FC0)
                                                               : RESULT_WIDTH'(32'h7FC0_0000);

  // Leading zeros as a tree of group counts. A one appended below the sum
  // makes a zero sum count SUM_WIDTH.
  function automatic logic [5:0] leading_zeros(input logic [SUM_WIDTH-1:0] value);
    logic [63:0] padded;
    logic        group_zero  [64];
    logic [5:0]  group_count [64];

    padded = {value, 1'b1, (63-SUM_WIDTH)'(0)};
    for (int i = 0; i < 64; i++) begin
      group_zero[i]  = !padded[63-i];
      group_count[i] = '0;
    end

    for (int level = 1; level <= 6; level++) begin
      for (int i = 0; i < (64 >> level); i++) begin
        group_count[i] = group_zero[2*i] ? (6'(1 << (level-1)) | group_count[2*i+1]) : group_count[2*i];
        group_zero[i]  = group_zero[2*i] & group_zero[2*i+1];
      end
    end

    return group_count[0];
  endfunction

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic [STAGES:1] stage_clk;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage_gate
    bpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // ==========================================================================
  // Products, exponents, special values
  // ==========================================================================

  // A shared first term keeps only the sign, exponent and a nonzero fraction
  // of its BF16 operand at stage 1, and its classes and exponents follow in
  // stage 2 beside the sum of the byte products. Its FP32 operand is then
  // read in stages 0 and 1.
  localparam int CONTROL_STAGE = SHARED_FIRST ? 2 : 1;

  logic [15:0] term_bf16 [2];
  logic [31:0] term_fp32 [2];

  if (SHARED_FIRST) begin : g_shared_operand
    logic [8:0] sign_exponent_q;
    logic       fraction_nonzero_q;

    always_ff @(posedge stage_clk[1]) begin
      sign_exponent_q    <= term0_bf16[15:7];
      fraction_nonzero_q <= |term0_bf16[6:0];
    end

    assign term_bf16[0] = {sign_exponent_q, 6'd0, fraction_nonzero_q};
  end else begin : g_operand
    assign term_bf16[0] = term0_bf16;
  end

  assign term_bf16[1] = term1_bf16;
  assign term_fp32[0] = term0_fp32;
  assign term_fp32[1] = term1_fp32;

  logic [1:0]  term_nan;
  logic [1:0]  term_inf;
  logic [1:0]  term_zero;
  logic [1:0]  term_sign;
  logic [8:0]  term_exponent [2];
  logic [31:0] term_mantissa [2];

  for (genvar k = 0; k < 2; k++) begin : g_term
    logic [7:0] bf16_exponent;
    logic [7:0] fp32_exponent;
    logic       bf16_zero;
    logic       bf16_inf;
    logic       bf16_nan;
    logic       fp32_zero;
    logic       fp32_inf;
    logic       fp32_nan;

    // operand classes
    assign bf16_exponent = term_bf16[k][14:7];
    assign fp32_exponent = term_fp32[k][30:23];
    assign bf16_zero     = bf16_exponent == 8'h00;
    assign bf16_inf      = bf16_exponent == 8'hFF && term_bf16[k][6:0] == '0;
    assign bf16_nan      = bf16_exponent == 8'hFF && term_bf16[k][6:0] != '0;
    assign fp32_zero     = fp32_exponent == 8'h00;
    assign fp32_inf      = fp32_exponent == 8'hFF && term_fp32[k][22:0] == '0;
    assign fp32_nan      = fp32_exponent == 8'hFF && term_fp32[k][22:0] != '0;

    // product class, sign and exponent
    assign term_nan[k]      = bf16_nan | fp32_nan | (bf16_inf & fp32_zero) | (bf16_zero & fp32_inf);
    assign term_inf[k]      = bf16_inf | fp32_inf;
    assign term_zero[k]     = bf16_zero | fp32_zero;
    assign term_sign[k]     = term_bf16[k][15] ^ term_fp32[k][31];
    assign term_exponent[k] = term_zero[k] ? 9'd0 : 9'(bf16_exponent) + 9'(fp32_exponent);

    // exact product of the significands
    if (k == 1 && UNIT_SECOND) begin : g_unit
      assign term_mantissa[k] = {2'b01, term_fp32[k][22:0], 7'd0};
    end else if (k == 0 && SHARED_FIRST) begin : g_shared
      assign term_mantissa[k] = '0;
    end else begin : g_product
      assign term_mantissa[k] = {24'd0, 1'b1, term_bf16[k][6:0]} * {8'd0, 1'b1, term_fp32[k][22:0]};
    end
  end

  // A unit second term has a BF16 operand with a zero fraction, in practice
  // +1, -1 or zero, so its product is a shifted FP32 significand.
  if (UNIT_SECOND) begin : g_unit_check
    unit_second : assert property (@(posedge clk) term1_bf16[6:0] == '0);
  end

  // result class
  logic       any_nan;
  logic [1:0] stage1_class;
  logic       infinity_sign;

  assign any_nan       = (|term_nan) | (&term_inf & (term_sign[0] ^ term_sign[1]));
  assign infinity_sign = term_inf[0] ? term_sign[0] : term_sign[1];

  always_comb begin
    if (any_nan) begin
      stage1_class = CLASS_NAN;
    end else if (|term_inf) begin
      stage1_class = CLASS_INF;
    end else if (&term_zero) begin
      stage1_class = CLASS_ZERO;
    end else begin
      stage1_class = CLASS_FINITE;
    end
  end

  // alignment control
  logic       swap;
  logic [8:0] exponent_max;
  logic [8:0] exponent_gap;
  logic       smaller_zero;
  logic [5:0] shift;

  assign swap         = term_exponent[1] > term_exponent[0];
  assign exponent_max = swap ? term_exponent[1] : term_exponent[0];
  assign exponent_gap = swap ? term_exponent[1] - term_exponent[0] : term_exponent[0] - term_exponent[1];
  assign smaller_zero = swap ? term_zero[0] : term_zero[1];

  // The product formed for a zero term is not zero, so the term is shifted
  // out of the window instead.
  assign shift        = (smaller_zero || exponent_gap > 9'(WINDOW)) ? 6'(WINDOW) : exponent_gap[5:0];

  // Registers ahead of the alignment. A shared first term gets its significand
  // product in stage 2, from three byte products that stand in registers outside
  // at stage 1. Only a held second term can go with it, since the second term is
  // read in the alignment stage.
  logic [31:0] mantissa_0_q;
  logic        sign_0_q;
  logic [8:0]  exponent_max_1_q;
  logic [5:0]  shift_q;
  logic        swap_q;
  logic [1:0]  class_1_q;
  logic        infinity_sign_1_q;

  always_ff @(posedge stage_clk[CONTROL_STAGE]) begin
    sign_0_q          <= term_sign[0];
    exponent_max_1_q  <= exponent_max;
    shift_q           <= shift;
    swap_q            <= swap;
    class_1_q         <= stage1_class;
    infinity_sign_1_q <= infinity_sign;
  end

  if (SHARED_FIRST) begin : g_partials
    logic [31:0] partial_sum;

    assign partial_sum = 32'(term0_partials[15:0])
                       + {8'd0, term0_partials[31:16], 8'd0}
                       + {term0_partials[47:32], 16'd0};

    always_ff @(posedge stage_clk[2]) begin
      mantissa_0_q <= partial_sum;
    end
  end else begin : g_product_register
    always_ff @(posedge stage_clk[1]) begin
      mantissa_0_q <= term_mantissa[0];
    end
  end

  // A held second term is stable for a whole row, so the alignment stage reads it from the inputs.
  logic [31:0] mantissa_1;
  logic        sign_1;

  if (HELD_SECOND) begin : g_held
    assign mantissa_1 = term_mantissa[1];
    assign sign_1     = term_sign[1];
  end else if (UNIT_SECOND) begin : g_registered_unit
    logic [22:0] fraction_1_q;
    logic        sign_1_q;

    always_ff @(posedge stage_clk[1]) begin
      fraction_1_q <= term1_fp32[22:0];
      sign_1_q     <= term_sign[1];
    end

    assign mantissa_1 = {2'b01, fraction_1_q, 7'd0};
    assign sign_1     = sign_1_q;
  end else begin : g_registered
    logic [31:0] mantissa_1_q;
    logic        sign_1_q;

    always_ff @(posedge stage_clk[1]) begin
      mantissa_1_q <= term_mantissa[1];
      sign_1_q     <= term_sign[1];
    end

    assign mantissa_1 = mantissa_1_q;
    assign sign_1     = sign_1_q;
  end

  // ==========================================================================
  // Alignment in the 40-bit window and signed sum
  // ==========================================================================

  logic [31:0]          larger;
  logic [31:0]          smaller;
  logic                 larger_sign;
  logic                 subtract;
  logic [2*WINDOW-1:0]  shifted;
  logic [SUM_WIDTH-1:0] addend;
  logic [SUM_WIDTH-1:0] larger_window;
  logic [SUM_WIDTH-1:0] partial;
  logic [SUM_WIDTH-1:0] difference;
  logic [SUM_WIDTH-1:0] magnitude;
  logic                 sum_sign;

  assign larger        = swap_q ? mantissa_1 : mantissa_0_q;
  assign smaller       = swap_q ? mantissa_0_q : mantissa_1;
  assign larger_sign   = swap_q ? sign_1 : sign_0_q;
  assign subtract      = sign_0_q ^ sign_1;
  assign larger_window = {1'b0, larger, 8'h00};

  // Bits shifted below the window are dropped. A subtracted term is inverted
  // ahead of the shift, with ones shifted in, which keeps the inversion off the
  // late path; one adder then gives the sum or larger - smaller - 1, another
  // larger - smaller, and a negative difference is the inverse of the first.
  assign shifted    = {{WINDOW{subtract}}, {smaller, 8'h00} ^ {WINDOW{subtract}}} >> shift_q;
  assign addend     = {subtract, shifted[WINDOW-1:0]};
  assign partial    = larger_window + addend;
  assign difference = larger_window + addend + SUM_WIDTH'(1);

  // magnitude and sign
  always_comb begin
    if (!subtract) begin
      magnitude = partial;
      sum_sign  = larger_sign;
    end else if (difference[SUM_WIDTH-1]) begin
      magnitude = ~partial;
      sum_sign  = !larger_sign;
    end else begin
      magnitude = difference;
      sum_sign  = larger_sign;
    end
  end

  // alignment stage registers
  logic [SUM_WIDTH-1:0] magnitude_q;
  logic                 sign_2_q;
  logic [8:0]           exponent_max_2_q;
  logic [1:0]           class_2_q;

  always_ff @(posedge stage_clk[STAGES-1]) begin
    magnitude_q      <= magnitude;
    sign_2_q         <= (class_1_q == CLASS_INF) ? infinity_sign_1_q : sum_sign;
    exponent_max_2_q <= exponent_max_1_q;
    class_2_q        <= class_1_q;
  end

  // ==========================================================================
  // Normalization, rounding to nearest even, overflow and flush
  // ==========================================================================

  logic [5:0]                leading;
  logic [SUM_WIDTH-2:0]      normalized;
  logic signed [9:0]         exponent;
  logic [FRACTION_WIDTH:0]   kept;
  logic                      sticky;
  logic                      increment;
  logic                      carry;
  logic [FRACTION_WIDTH-1:0] rounded;
  logic                      flush;
  logic                      overflow;
  logic [RESULT_WIDTH-1:0]   infinity;
  logic [RESULT_WIDTH-1:0]   stage3_result;

  // The sum is worth magnitude * 2^(exponent_max - 292), so a leading one at
  // bit 40 - leading gives the biased exponent exponent_max - 125 - leading.
  assign leading    = leading_zeros(magnitude_q);
  assign normalized = (SUM_WIDTH-1)'(magnitude_q << leading);
  assign exponent   = $signed(10'(exponent_max_2_q)) - 10'sd125 - $signed(10'(leading));

  // fraction with guard bit, the leading one dropped
  assign kept       = normalized[SUM_WIDTH-2 -: FRACTION_WIDTH+1];
  assign sticky     = |normalized[SUM_WIDTH-3-FRACTION_WIDTH:0];

  // The tests on the rounded exponent take the rounding carry last, so they
  // run beside the increment.
  assign increment = kept[0] & (sticky | kept[1]);
  assign carry     = increment & (&kept[FRACTION_WIDTH:1]);
  assign rounded   = kept[FRACTION_WIDTH:1] + FRACTION_WIDTH'(increment);
  assign flush     = leading == 6'(SUM_WIDTH) || exponent < 10'sd0 || (exponent == 10'sd0 && !carry);
  assign overflow  = exponent > 10'sd254 || (exponent == 10'sd254 && carry);
  assign infinity  = {sign_2_q, 8'hFF, FRACTION_WIDTH'(0)};

  always_comb begin
    case (class_2_q)
      CLASS_NAN:  stage3_result = RESULT_NAN;
      CLASS_INF:  stage3_result = infinity;
      CLASS_ZERO: stage3_result = '0;
      default: begin
        if (flush) begin
          stage3_result = '0;
        end else if (overflow) begin
          stage3_result = infinity;
        end else begin
          stage3_result = {sign_2_q, exponent[7:0] + 8'(carry), rounded};
        end
      end
    endcase
  end

  always_ff @(posedge stage_clk[STAGES]) begin
    result <= stage3_result;
  end

endmodule

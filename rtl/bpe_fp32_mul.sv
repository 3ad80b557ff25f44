// ============================================================================
// bpe_fp32_mul.sv
// Multi-cycle FP32 multiplier, one byte of significand per cycle
// ============================================================================

module bpe_fp32_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic        busy,
  output logic        done,
  output logic [31:0] product
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [1:0] CLASS_FINITE = 2'd0;
  localparam logic [1:0] CLASS_ZERO   = 2'd1;
  localparam logic [1:0] CLASS_INF    = 2'd2;
  localparam logic [1:0] CLASS_NAN    = 2'd3;

  localparam logic [31:0] FP32_NAN = 32'h7FC0_0000;

  // The start cycle forms the low byte's partial product, the next two add
  // the middle and high bytes, the last rounds and presents the product.
  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_MIDDLE = 2'd1;
  localparam logic [1:0] PHASE_HIGH   = 2'd2;
  localparam logic [1:0] PHASE_ROUND  = 2'd3;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [1:0] phase_q;
  logic       accumulate;

  assign accumulate = phase_q == PHASE_MIDDLE || phase_q == PHASE_HIGH;
  assign busy       = phase_q != PHASE_IDLE;
  assign done       = phase_q == PHASE_ROUND;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
    end else if (enable) begin
      if (start) begin
        phase_q <= PHASE_MIDDLE;
      end else if (busy) begin
        phase_q <= phase_q + 2'd1;
      end
    end
  end

  start_when_free : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    enable && start |-> !accumulate);

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic       a_zero;
  logic       a_inf;
  logic       a_nan;
  logic       b_zero;
  logic       b_inf;
  logic       b_nan;
  logic [1:0] start_class;

  assign a_zero = operand_a[30:23] == 8'h00;
  assign a_inf  = operand_a[30:23] == 8'hFF && operand_a[22:0] == '0;
  assign a_nan  = operand_a[30:23] == 8'hFF && operand_a[22:0] != '0;
  assign b_zero = operand_b[30:23] == 8'h00;
  assign b_inf  = operand_b[30:23] == 8'hFF && operand_b[22:0] == '0;
  assign b_nan  = operand_b[30:23] == 8'hFF && operand_b[22:0] != '0;

  always_comb begin
    if (a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf)) begin
      start_class = CLASS_NAN;
    end else if (a_inf || b_inf) begin
      start_class = CLASS_INF;
    end else if (a_zero || b_zero) begin
      start_class = CLASS_ZERO;
    end else begin
      start_class = CLASS_FINITE;
    end
  end

  // operand registers
  logic              operand_clk;
  logic [22:0]       multiplicand_q;
  logic [14:0]       multiplier_q;
  logic signed [9:0] exponent_q;
  logic              sign_q;
  logic [1:0]        class_q;

  bpe_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (enable & start),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    multiplicand_q <= operand_a[22:0];
    multiplier_q   <= operand_b[22:8];
    exponent_q     <= $signed(10'(operand_a[30:23])) + $signed(10'(operand_b[30:23])) - 10'sd127;
    sign_q         <= operand_a[31] ^ operand_b[31];
    class_q        <= start_class;
  end

  // ==========================================================================
  // Partial product, bits 47:16 of the full product
  // ==========================================================================

  logic        partial_clk;
  logic [31:0] partial_q;
  logic        sticky_q;
  logic [23:0] multiplicand;
  logic [7:0]  multiplier_byte;
  logic [31:0] addend;

  bpe_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (enable & (start | accumulate)),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  // A start can only come in phase 0 or 3, so the phase alone selects the
  // operands and keeps start off the multiplier's inputs.
  always_comb begin
    if (accumulate) begin
      multiplicand    = {1'b1, multiplicand_q};
      multiplier_byte = (phase_q == PHASE_MIDDLE) ? multiplier_q[7:0] : {1'b1, multiplier_q[14:8]};
      addend          = {8'd0, partial_q[31:8]};
    end else begin
      multiplicand    = {1'b1, operand_a[22:0]};
      multiplier_byte = operand_b[7:0];
      addend          = '0;
    end
  end

  // The byte shifted out of each step only feeds the sticky bit.
  always_ff @(posedge partial_clk) begin
    partial_q <= addend + {8'd0, multiplicand} * {24'd0, multiplier_byte};
    sticky_q  <= accumulate & (sticky_q | (|partial_q[7:0]));
  end

  // ==========================================================================
  // Rounding to nearest even, overflow and flush
  // ==========================================================================

  logic              top;
  logic [22:0]       fraction;
  logic              guard;
  logic              sticky;
  logic              increment;
  logic [23:0]       rounded;
  logic signed [9:0] rounded_exponent;
  logic [31:0]       infinity;

  // The leading one sits in bit 31 or bit 30 of the partial product.
  assign top              = partial_q[31];
  assign fraction         = top ? partial_q[30:8] : partial_q[29:7];
  assign guard            = top ? partial_q[7] : partial_q[6];
  assign sticky           = sticky_q | (top ? (|partial_q[6:0]) : (|partial_q[5:0]));
  assign increment        = guard & (sticky | fraction[0]);
  assign rounded          = {1'b0, fraction} + {23'd0, increment};
  assign rounded_exponent = exponent_q + $signed({9'd0, top}) + $signed({9'd0, rounded[23]});
  assign infinity         = {sign_q, 8'hFF, 23'd0};

  always_comb begin
    case (class_q)
      CLASS_NAN:  product = FP32_NAN;
      CLASS_INF:  product = infinity;
      CLASS_ZERO: product = '0;
      default: begin
        if (rounded_exponent <= 10'sd0) begin
          product = '0;
        end else if (rounded_exponent >= 10'sd255) begin
          product = infinity;
        end else begin
          product = {sign_q, rounded_exponent[7:0], rounded[22:0]};
        end
      end
    endcase
  end

endmodule

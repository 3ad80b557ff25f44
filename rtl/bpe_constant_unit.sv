// ============================================================================
// bpe_constant_unit.sv
// Per-row softmax and layer-norm constants
// ============================================================================

module bpe_constant_unit
  import bpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        latch,
  input  logic [1:0]  mode,
  input  logic [31:0] scale,
  input  logic [31:0] inverse_length,
  input  logic [31:0] row_scale,
  input  logic        sums_valid,
  input  logic [31:0] sum_a,
  input  logic [31:0] sum_b,
  output logic [31:0] factor,
  output logic [31:0] offset,
  output logic [31:0] slope,
  output logic        ready
);

  // ==========================================================================
  // Products in the multiplier
  // ==========================================================================

  // Layer norm forms k = r * INVN from the latch on, then C1 = k * a and
  // C2 = k * b. Softmax forms C1 = S * s only.
  localparam logic [1:0] JOB_K  = 2'd0;
  localparam logic [1:0] JOB_C1 = 2'd1;
  localparam logic [1:0] JOB_C2 = 2'd2;

  logic [1:0]  mode_q;
  logic [1:0]  job_q;
  logic [1:0]  next_job_q;
  logic        layer_norm;
  logic        latch_event;
  logic        sums_event;
  logic        start_k;
  logic        start_c1;
  logic        start_c2;
  logic        start;
  logic        busy;
  logic        done;
  logic        finish;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] product;
  logic [31:0] k_q;
  logic [31:0] sum_b_q;

  assign layer_norm  = mode_q == MODE_LAYER_NORM;
  assign latch_event = enable & latch;
  assign sums_event  = enable & sums_valid & (mode_q == MODE_SOFTMAX || layer_norm);
  assign finish      = enable & done;
  assign start_k     = latch_event & (mode == MODE_LAYER_NORM);
  assign start_c1    = sums_event;
  assign start_c2    = finish & (job_q == JOB_C1) & layer_norm;
  assign start       = start_k | start_c1 | start_c2;

  // The next product is known a cycle ahead, so registered state selects the
  // operands and the start events only reach the multiplier's control.
  always_comb begin
    case (next_job_q)
      JOB_K: begin
        operand_a = row_scale;
        operand_b = inverse_length;
      end
      JOB_C1: begin
        operand_a = layer_norm ? k_q : factor;
        operand_b = sum_a;
      end
      default: begin
        operand_a = k_q;
        operand_b = sum_b_q;
      end
    endcase
  end

  bpe_fp32_mul u_multiplier (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (enable),
    .scan_en   (scan_en),
    .start     (start),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .busy      (busy),
    .done      (done),
    .product   (product)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q     <= MODE_MATRIX;
      job_q      <= JOB_K;
      next_job_q <= JOB_K;
      ready      <= 1'b0;
    end else if (enable) begin
      if (latch) begin
        mode_q <= mode;
        ready  <= 1'b0;
      end else if (finish && (job_q == JOB_C2 || (job_q == JOB_C1 && !layer_norm))) begin
        ready  <= 1'b1;
      end

      if (start_k) begin
        job_q <= JOB_K;
      end else if (start_c1) begin
        job_q <= JOB_C1;
      end else if (start_c2) begin
        job_q <= JOB_C2;
      end

      if (latch) begin
        next_job_q <= (mode == MODE_SOFTMAX || mode == MODE_LAYER_NORM) ? JOB_C1 : JOB_K;
      end else if (start_c1 && layer_norm) begin
        next_job_q <= JOB_C2;
      end else if (start_c1 || start_c2) begin
        next_job_q <= JOB_K;
      end
    end
  end

  // The row sums must come at least four enabled cycles after the latch, once
  // k is formed, and the next latch only after the last product.
  sums_after_k : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    sums_event && layer_norm |-> !(busy && job_q == JOB_K));

  latch_when_idle : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    latch_event |-> !busy && next_job_q == JOB_K);

  // ==========================================================================
  // Constant registers
  // ==========================================================================

  // K changes with the latch and C1 and C2 only after the row sums, so the
  // previous row's last beats have read them in every stage that uses them.

  logic factor_clk;
  logic k_clk;
  logic offset_clk;
  logic slope_clk;
  logic sum_b_clk;

  bpe_clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (latch_event),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  bpe_clock_gate u_k_gate (
    .clk         (clk),
    .enable      (finish & (job_q == JOB_K)),
    .test_enable (scan_en),
    .gated_clk   (k_clk)
  );

  bpe_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (finish & (job_q == JOB_C1)),
    .test_enable (scan_en),
    .gated_clk   (offset_clk)
  );

  bpe_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (finish & (job_q == JOB_C2)),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  bpe_clock_gate u_sum_b_gate (
    .clk         (clk),
    .enable      (sums_event & layer_norm),
    .test_enable (scan_en),
    .gated_clk   (sum_b_clk)
  );

  always_ff @(posedge factor_clk) begin
    factor <= (mode == MODE_LAYER_NORM) ? row_scale : scale;
  end

  always_ff @(posedge k_clk) begin
    k_q <= product;
  end

  always_ff @(posedge offset_clk) begin
    offset <= product;
  end

  always_ff @(posedge slope_clk) begin
    slope <= product;
  end

  always_ff @(posedge sum_b_clk) begin
    sum_b_q <= sum_b;
  end

endmodule

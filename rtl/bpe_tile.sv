// ============================================================================
// bpe_tile.sv
// Gradient tile with dot-product lanes and elementwise unit
// ============================================================================

module bpe_tile
  import bpe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [5:0]             scan_in,
  output logic [5:0]             scan_out,

  // gradient link
  input  logic                   grad_valid,
  output logic                   grad_ready,
  input  logic [63:0]            grad_data,
  input  logic                   grad_last,
  input  logic                   grad_pass,
  input  logic [1:0]             grad_mode,

  // second operand link
  input  logic                   opnd_valid,
  output logic                   opnd_ready,
  input  logic [63:0]            opnd_data,
  input  logic [31:0]            opnd_scale,

  // weight link
  input  logic                   wt_valid,
  output logic                   wt_ready,
  input  logic [64*LANES-1:0]    wt_data,

  // result link
  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [63:0]            res_data,
  output logic [3:0]             res_keep,
  output logic                   res_last
);

  localparam logic [63:0] BF16_ONES    = {4{16'h3F80}};
  localparam int          RESULT_DELAY = 3;

  // Scan chains are stitched by the flow, so scan_in has no load here.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // ==========================================================================
  // Enable
  // ==========================================================================

  // The top drives res_ready one cycle ahead of its own enables, so this
  // register equals the top's enable in every cycle.
  logic enable_q;
  logic enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= res_ready;
    end
  end

  assign enable     = enable_q & rst_n;
  assign grad_ready = enable;
  assign opnd_ready = enable;
  assign wt_ready   = enable;

  // ==========================================================================
  // West port registers
  // ==========================================================================

  logic beat_valid_q;
  logic row_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      row_start_q  <= 1'b1;
    end else if (enable) begin
      beat_valid_q <= grad_valid;
      if (grad_valid) begin
        row_start_q <= grad_last;
      end
    end
  end

  // one clock gate per link
  logic clk_gradient;
  logic clk_operand;
  logic clk_weight;

  bpe_clock_gate u_gate_gradient (
    .clk         (clk),
    .enable      (enable & grad_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_gradient)
  );

  bpe_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (enable & opnd_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_operand)
  );

  bpe_clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (enable & wt_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_weight)
  );

  logic [63:0]             gradient_q;
  logic                    first_q;
  logic                    last_q;
  logic                    pass_q;
  logic [1:0]              mode_q;
  logic [63:0]             operand_q;
  logic [31:0]             row_scale_q;
  logic [64*LANES-1:0]     weight_q;
  logic [SHARED_LANES-1:0] lane_pass_q;

  // Each lane has its own copy of the pass bit, which selects its multipliers'
  // operand at the start of stage 1.
  always_ff @(posedge clk_gradient) begin
    gradient_q  <= grad_data;
    first_q     <= row_start_q;
    last_q      <= grad_last;
    pass_q      <= grad_pass;
    mode_q      <= grad_mode;
    lane_pass_q <= {SHARED_LANES{grad_pass}};
  end

  always_ff @(posedge clk_operand) begin
    operand_q   <= opnd_data;
    row_scale_q <= opnd_scale;
  end

  always_ff @(posedge clk_weight) begin
    weight_q <= wt_data;
  end

  // beat kinds
  logic matrix;
  logic softmax;
  logic layer_norm;
  logic pass_one;
  logic pass_two;

  assign matrix     = (mode_q == MODE_MATRIX);
  assign softmax    = (mode_q == MODE_SOFTMAX);
  assign layer_norm = (mode_q == MODE_LAYER_NORM);
  assign pass_one   = beat_valid_q & ~pass_q;
  assign pass_two   = beat_valid_q & pass_q & ~matrix;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Matrix rows use every lane with its weights. Pass 1 of softmax uses lane 0
  // for the sum of g*p, and pass 1 of layer norm lane 0 for the sum of g and
  // lane 1 for the sum of g*x. In pass 2, lane l's multipliers form the products
  // of g_i and byte l of m(K) for the elementwise unit.
  logic [31:0]                factor;
  logic [LANES-1:0]           lane_sum_valid;
  logic [31:0]                lane_sum [LANES];
  logic [LANES-1:0]           lane_result_valid;
  logic [15:0]                lane_result [LANES];
  logic [64*SHARED_LANES-1:0] lane_products;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        lane_valid;
    logic [63:0] lane_operand;
    logic        share;
    logic        share_select;
    logic [7:0]  share_operand;
    logic [63:0] products;

    if (l == 0) begin : g_sums
      assign lane_valid   = pass_one;
      assign lane_operand = softmax ? operand_q : (layer_norm ? BF16_ONES : weight_q[63:0]);
    end else if (l == 1) begin : g_second_sum
      assign lane_valid   = pass_one & (matrix | layer_norm);
      assign lane_operand = layer_norm ? operand_q : weight_q[127:64];
    end else begin : g_matrix
      assign lane_valid   = pass_one & matrix;
      assign lane_operand = weight_q[64*l+63:64*l];
    end

    if (l < SHARED_LANES) begin : g_share
      assign share         = pass_two;
      assign share_select  = lane_pass_q[l];
      assign share_operand = (l == 2) ? {1'b1, factor[22:16]} : factor[8*l +: 8];
      assign lane_products[64*l +: 64] = products;
    end else begin : g_no_share
      assign share         = 1'b0;
      assign share_select  = 1'b0;
      assign share_operand = 8'd0;
    end

    bpe_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .enable        (enable),
      .scan_en       (scan_en),
      .in_valid      (lane_valid),
      .in_first      (first_q),
      .in_last       (last_q),
      .in_matrix     (matrix),
      .gradient      (gradient_q),
      .operand       (lane_operand),
      .share         (share),
      .share_select  (share_select),
      .share_operand (share_operand),
      .products      (products),
      .sum_valid     (lane_sum_valid[l]),
      .sum           (lane_sum[l]),
      .result_valid  (lane_result_valid[l]),
      .result        (lane_result[l])
    );
  end

  // ==========================================================================
  // Row constants and elementwise unit
  // ==========================================================================

  logic [31:0] offset;
  logic [31:0] slope;
  logic        constants_ready;

  bpe_constant_unit u_constant_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .scan_en        (scan_en),
    .latch          (pass_one & last_q & ~matrix),
    .mode           (mode_q),
    .scale          (weight_q[31:0]),
    .inverse_length (weight_q[63:32]),
    .row_scale      (row_scale_q),
    .sums_valid     (lane_sum_valid[0]),
    .sum_a          (lane_sum[0]),
    .sum_b          (lane_sum[1]),
    .factor         (factor),
    .offset         (offset),
    .slope          (slope),
    .ready          (constants_ready)
  );

  logic        elementwise_valid;
  logic [63:0] elementwise_data;
  logic        elementwise_last;

  bpe_elementwise #(
    .LAST_STAGE (TILE_LATENCY - 1 - RESULT_DELAY)
  ) u_elementwise (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .scan_en       (scan_en),
    .in_valid      (pass_two),
    .mode          (mode_q),
    .last          (last_q),
    .gradient      (gradient_q),
    .operand       (operand_q),
    .factor        (factor),
    .offset        (offset),
    .slope         (slope),
    .lane_products (lane_products),
    .out_valid     (elementwise_valid),
    .out_data      (elementwise_data),
    .out_last      (elementwise_last)
  );

  // ==========================================================================
  // Result delay line
  // ==========================================================================

  // The lanes and the elementwise unit never present a result in the same
  // cycle, so one delay line carries both to the tile latency.
  logic [63:0] lane_data;
  logic        delayed_lane_valid;
  logic        delayed_elementwise_valid;
  logic [63:0] delayed_data;
  logic        delayed_last;

  always_comb begin
    lane_data = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_data[16*l +: 16] = lane_result[l];
    end
  end

  bpe_result_delay #(
    .STAGES (RESULT_DELAY)
  ) u_result_delay (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .enable                (enable),
    .scan_en               (scan_en),
    .lane_valid            (lane_result_valid[0]),
    .lane_data             (lane_data),
    .elementwise_valid     (elementwise_valid),
    .elementwise_data      (elementwise_data),
    .elementwise_last      (elementwise_last),
    .out_lane_valid        (delayed_lane_valid),
    .out_elementwise_valid (delayed_elementwise_valid),
    .out_data              (delayed_data),
    .out_last              (delayed_last)
  );

  // ==========================================================================
  // East port register
  // ==========================================================================

  logic east_valid;

  assign east_valid = delayed_lane_valid | delayed_elementwise_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_keep  <= 4'd0;
      res_last  <= 1'b0;
    end else if (enable) begin
      res_valid <= east_valid;
      if (east_valid) begin
        res_keep <= delayed_elementwise_valid ? 4'b1111 : 4'((1 << LANES) - 1);
        res_last <= delayed_elementwise_valid ? delayed_last : 1'b1;
      end
    end
  end

  logic clk_east;

  bpe_clock_gate u_gate_east (
    .clk         (clk),
    .enable      (enable & east_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_east)
  );

  always_ff @(posedge clk_east) begin
    res_data <= delayed_data;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // link rule
  link_matrix : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    grad_valid && grad_mode == MODE_MATRIX |-> wt_valid && !opnd_valid);

  link_rows : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    grad_valid && grad_mode != MODE_MATRIX |-> wt_valid && opnd_valid);

  link_alone : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !grad_valid |-> !wt_valid && !opnd_valid);

  mode_known : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    grad_valid |-> grad_mode != 2'd3);

  // Enabled cycles since the last pass-1 beat, and the row that pass 2 may follow.
  localparam int GAP_WIDTH = $clog2(PASS_GAP + 1);

  logic                 consume;
  logic [GAP_WIDTH-1:0] gap_count_q;
  logic                 pass_two_open_q;
  logic [1:0]           pass_one_mode_q;

  assign consume = enable & grad_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_count_q     <= '0;
      pass_two_open_q <= 1'b0;
      pass_one_mode_q <= MODE_MATRIX;
    end else if (enable) begin
      if (consume && !grad_pass && grad_last && grad_mode != MODE_MATRIX) begin
        gap_count_q <= '0;
      end else if (gap_count_q != GAP_WIDTH'(PASS_GAP)) begin
        gap_count_q <= gap_count_q + 1'b1;
      end
      if (consume) begin
        pass_two_open_q <= grad_pass ? !grad_last : (grad_last && grad_mode != MODE_MATRIX);
        if (!grad_pass) begin
          pass_one_mode_q <= grad_mode;
        end
      end
    end
  end

  pass_gap : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    consume && grad_pass |-> gap_count_q == GAP_WIDTH'(PASS_GAP));

  pass_order : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    consume && grad_pass |-> pass_two_open_q && grad_mode == pass_one_mode_q);

  // internal agreement
  sums_together : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    (lane_sum_valid & ~{LANES{lane_sum_valid[0]}}) == '0);

  lanes_agree : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    lane_result_valid == {LANES{lane_result_valid[0]}});

  east_single : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    !(lane_result_valid[0] && elementwise_valid));

  constants_in_time : assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    pass_two |-> constants_ready);

endmodule

// ============================================================================
// bpe_memories.sv
// Weight, saved and statistics memories with their tile registers
// ============================================================================

module bpe_memories
  import bpe_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // write data from the input slice
  input  logic [64*TILES-1:0] load_data,

  // weight memories
  input  logic                weight_enable,
  input  logic                weight_write,
  input  logic [7:0]          weight_address,

  // saved memories
  input  logic                saved_enable,
  input  logic                saved_write,
  input  logic [7:0]          saved_address,

  // statistics memory
  input  logic                statistics_enable,
  input  logic                statistics_write,
  input  logic [7:0]          statistics_address,
  output logic [31:0]         statistics_word,

  // operand and weight registers
  input  logic                operand_load,
  input  logic                broadcast_load,
  input  logic                broadcast_constants,
  input  logic [31:0]         scale,
  input  logic [31:0]         inverse_length,
  output logic [64*TILES-1:0] operand_data,
  output logic [64*LANES-1:0] weight_data,
  output logic [31:0]         saved_fold,

  // row statistics
  input  logic [TILES-1:0]    holding_load,
  input  logic                layer_norm,
  output logic [32*TILES-1:0] operand_scale
);

  logic [64*LANES-1:0] weight_word;
  logic [64*LANES-1:0] broadcast_next;
  logic                broadcast_clk;
  logic [64*TILES-1:0] saved_word;
  logic [31:0]         fold_part [TILES];

  // ==========================================================================
  // Weight memories and the broadcast register
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : g_weight
    bpe_sram #(
      .WIDTH (64)
    ) u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (weight_enable),
      .write      (weight_write),
      .address    (weight_address),
      .write_data (load_data[64*l +: 64]),
      .read_data  (weight_word[64*l +: 64])
    );
  end

  // Softmax and layer norm carry S and 1/N on the weight link instead
  assign broadcast_next = broadcast_constants ? {{(64*LANES-64){1'b0}}, inverse_length, scale} : weight_word;

  bpe_clock_gate u_broadcast_clock_gate (
    .clk         (clk),
    .enable      (broadcast_load),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    weight_data <= broadcast_next;
  end

  // ==========================================================================
  // Saved memories and operand registers, one pair per tile row
  // ==========================================================================

  for (genvar t = 0; t < TILES; t++) begin : g_saved
    logic        operand_clk;
    logic [63:0] operand;

    bpe_sram #(
      .WIDTH (64)
    ) u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (saved_enable),
      .write      (saved_write),
      .address    (saved_address),
      .write_data (load_data[64*t +: 64]),
      .read_data  (saved_word[64*t +: 64])
    );

    bpe_clock_gate u_operand_clock_gate (
      .clk         (clk),
      .enable      (operand_load),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand <= saved_word[64*t +: 64];
    end

    assign operand_data[64*t +: 64] = operand;
    assign fold_part[t]             = operand[63:32] ^ operand[31:0];
  end

  // signature contribution of the staged saved words
  always_comb begin
    saved_fold = '0;
    for (int t = 0; t < TILES; t++) begin
      saved_fold = saved_fold ^ fold_part[t];
    end
  end

  // ==========================================================================
  // Statistics memory and holding registers
  // ==========================================================================

  bpe_sram #(
    .WIDTH (32)
  ) u_statistics_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (statistics_enable),
    .write      (statistics_write),
    .address    (statistics_address),
    .write_data (load_data[31:0]),
    .read_data  (statistics_word)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_holding
    logic        holding_clk;
    logic [31:0] holding;

    bpe_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (holding_load[t]),
      .test_enable (scan_en),
      .gated_clk   (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
      holding <= statistics_word;
    end

    // only layer norm uses the row scale
    assign operand_scale[32*t +: 32] = layer_norm ? holding : '0;
  end

endmodule

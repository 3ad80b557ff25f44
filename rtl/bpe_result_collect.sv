// ============================================================================
// bpe_result_collect.sv
// Collection register for the results of all tiles
// ============================================================================

module bpe_result_collect
  import bpe_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                enable,

  // tile east links
  input  logic                res_valid,
  input  logic [64*TILES-1:0] res_data,
  input  logic [4*TILES-1:0]  res_keep,
  input  logic                res_last,

  // to the output FIFO
  output logic                write,
  output logic [64*TILES-1:0] data,
  output logic [4*TILES-1:0]  keep,
  output logic                last
);

  logic valid;
  logic capture;
  logic capture_clk;

  // result registers
  assign capture = enable & res_valid;

  bpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    data <= res_data;
    keep <= res_keep;
    last <= res_last;
  end

  // valid flag
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else if (enable) begin
      valid <= res_valid;
    end
  end

  // the register moves on only with the enable, like the tiles
  assign write = valid & enable;

endmodule

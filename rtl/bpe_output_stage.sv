// ============================================================================
// bpe_output_stage.sv
// Output stream register beside the east pins
// ============================================================================

module bpe_output_stage
  import bpe_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // from the output FIFO
  input  logic                fifo_valid,
  input  logic [64*TILES-1:0] fifo_data,
  input  logic [4*TILES-1:0]  fifo_keep,
  input  logic                fifo_last,
  output logic                fifo_read,

  // output stream
  output logic [64*TILES-1:0] m_axis_tdata,
  output logic [8*TILES-1:0]  m_axis_tkeep,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic                m_axis_tlast
);

  logic                valid;
  logic                taken;
  logic [4*TILES-1:0]  keep;
  logic                load_clk;

  // The synchronized core reset falls with rst_n, before the next edge, so no
  // beat is handed over at the edge at which the stage is cleared
  assign m_axis_tvalid = valid & reset_n;
  assign taken         = m_axis_tvalid & m_axis_tready;
  assign fifo_read     = fifo_valid & (~valid | taken);

  // output registers, held while m_axis_tready is low
  bpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (fifo_read),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    m_axis_tdata <= fifo_data;
  end

  // valid, keep and last are reset, so no control output is unknown
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid        <= 1'b0;
      keep         <= '0;
      m_axis_tlast <= 1'b0;
    end else if (fifo_read) begin
      valid        <= 1'b1;
      keep         <= fifo_keep;
      m_axis_tlast <= fifo_last;
    end else if (taken) begin
      valid <= 1'b0;
    end
  end

  // each BF16 result covers two bytes
  for (genvar i = 0; i < 4*TILES; i++) begin : g_keep
    assign m_axis_tkeep[2*i +: 2] = {2{keep[i]}};
  end

endmodule

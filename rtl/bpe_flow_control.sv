// ============================================================================
// bpe_flow_control.sv
// Advance decision and the datapath enable
// ============================================================================

module bpe_flow_control (
  input  logic clk,
  input  logic reset_n,
  input  logic fifo_room,
  output logic advance,
  output logic enable
);

  // advance drives res_ready of every tile, and each tile registers it, so the
  // top's enable is advance delayed by one register as well: the tiles and the
  // top stop and restart on the same edge
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      advance <= 1'b0;
      enable  <= 1'b0;
    end else begin
      advance <= fifo_room;
      enable  <= advance;
    end
  end

endmodule

// ============================================================================
// bpe_reset_sync.sv
// Reset synchronizer with a test-mode bypass
// ============================================================================

module bpe_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;
  logic functional;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign functional = ~test_mode;

  // In test mode the tester controls the reset port directly. The bypass is
  // one kit cell, so that synthesis cannot fold the raw reset into a
  // consensus term that would reach the logic with test_mode at 0.
  AO22x2_ASAP7_75t_L u_bypass (
    .A1 (second_stage),
    .A2 (functional),
    .B1 (reset_n_in),
    .B2 (test_mode),
    .Y  (reset_n_out)
  );

endmodule

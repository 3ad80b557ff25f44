// ============================================================================
// bpe_clock_mux.sv
// Functional or scan clock select on one kit cell
// ============================================================================

module bpe_clock_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic select_scan;
  logic select_functional;

  assign select_scan       = test_mode & scan_en;
  assign select_functional = ~select_scan;

  // The kit has no multiplexer cell, so an AND-OR cell selects the clock.
  // scan_en changes between shift and capture, and test_mode between test
  // and functional use. The output cannot glitch only because every clock
  // is low whenever scan_en or test_mode changes (integration notes,
  // section 8.2).
  AO22x2_ASAP7_75t_L u_cell (
    .A1 (functional_clk),
    .A2 (select_functional),
    .B1 (scan_clk),
    .B2 (select_scan),
    .Y  (clk_out)
  );

endmodule

// ============================================================================
// bpe_sram.sv
// 256-word SRAM macro with a gated clock
// ============================================================================

module bpe_sram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic macro_clk;
  logic chip_enable;
  logic write_enable;

  // The macro is clocked only when it is accessed, so its read data stays
  // unchanged while the stage that reads it is held
  bpe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // no access while scan chains shift
  assign chip_enable  = enable & ~scan_en;
  assign write_enable = chip_enable & write;

  // macro
  if (WIDTH == 64) begin : g_wide
    fakeram_256x64 u_macro (
      .rd_out  (read_data),
      .addr_in (address),
      .we_in   (write_enable),
      .wd_in   (write_data),
      .clk     (macro_clk),
      .ce_in   (chip_enable)
    );
  end else begin : g_narrow
    fakeram7_256x32 u_macro (
      .rd_out  (read_data),
      .addr_in (address),
      .we_in   (write_enable),
      .wd_in   (write_data),
      .clk     (macro_clk),
      .ce_in   (chip_enable)
    );
  end

endmodule

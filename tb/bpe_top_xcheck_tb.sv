// ============================================================================
// bpe_top_xcheck_tb.sv
// Unknown control outputs after reset, in four states
// ============================================================================

`timescale 1ns / 1ps

module bpe_top_xcheck_tb;

  import bpe_pkg::*;

  localparam real CLK_PERIOD_NS  = 1.176;
  localparam real SLOW_PERIOD_NS = 10.0;

  // Both resets are held for three register clock periods. Judging starts once two
  // edges of the slower clock have passed in reset, and goes on after the release.
  localparam real RESET_NS       = 30.0;
  localparam real JUDGE_FROM_NS  = 22.0;
  localparam int  CYCLES_AFTER   = 300;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic reg_clk;
  logic scan_clk;
  logic rst_n;
  logic reg_rst_n;
  logic tile_rst_n;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(3.3);
    forever #(SLOW_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #(1.7);
    forever #(SLOW_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  initial begin
    rst_n      = 1'b0;
    reg_rst_n  = 1'b0;
    tile_rst_n = 1'b0;
    #(RESET_NS);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    @(negedge clk);
    tile_rst_n = 1'b1;
  end

  // ==========================================================================
  // Top, every input at rest
  // ==========================================================================

  logic [TILES-1:0]    scan_out;
  logic                s_axis_tready;
  logic [64*TILES-1:0] m_axis_tdata;
  logic [8*TILES-1:0]  m_axis_tkeep;
  logic                m_axis_tvalid;
  logic                m_axis_tlast;
  logic                reg_ack;
  logic [31:0]         reg_rdata;

  bpe_top dut (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .s_axis_tdest  (2'd0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (6'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // ==========================================================================
  // One tile alone, every input at rest
  // ==========================================================================

  logic        alone_grad_ready;
  logic        alone_opnd_ready;
  logic        alone_wt_ready;
  logic        alone_res_valid;
  logic [63:0] alone_res_data;
  logic [3:0]  alone_res_keep;
  logic        alone_res_last;
  logic [5:0]  alone_scan_out;

  bpe_tile tile (
    .clk        (clk),
    .rst_n      (tile_rst_n),
    .scan_en    (1'b0),
    .scan_in    (6'd0),
    .scan_out   (alone_scan_out),
    .grad_valid (1'b0),
    .grad_ready (alone_grad_ready),
    .grad_data  (64'd0),
    .grad_last  (1'b0),
    .grad_pass  (1'b0),
    .grad_mode  (2'd0),
    .opnd_valid (1'b0),
    .opnd_ready (alone_opnd_ready),
    .opnd_data  (64'd0),
    .opnd_scale (32'd0),
    .wt_valid   (1'b0),
    .wt_ready   (alone_wt_ready),
    .wt_data    ('0),
    .res_valid  (alone_res_valid),
    .res_ready  (1'b0),
    .res_data   (alone_res_data),
    .res_keep   (alone_res_keep),
    .res_last   (alone_res_last)
  );

  // ==========================================================================
  // Control outputs of the tiles inside the top
  // ==========================================================================

  logic [TILES-1:0] inner_grad_ready;
  logic [TILES-1:0] inner_opnd_ready;
  logic [TILES-1:0] inner_wt_ready;
  logic [TILES-1:0] inner_res_valid;
  logic [TILES-1:0] inner_res_last;
  logic [3:0]       inner_res_keep [TILES];

  for (genvar t = 0; t < TILES; t++) begin : g_inner
    assign inner_grad_ready[t] = dut.g_tile[t].u_tile.grad_ready;
    assign inner_opnd_ready[t] = dut.g_tile[t].u_tile.opnd_ready;
    assign inner_wt_ready[t]   = dut.g_tile[t].u_tile.wt_ready;
    assign inner_res_valid[t]  = dut.g_tile[t].u_tile.res_valid;
    assign inner_res_last[t]   = dut.g_tile[t].u_tile.res_last;
    assign inner_res_keep[t]   = dut.g_tile[t].u_tile.res_keep;
  end

  // ==========================================================================
  // Judging at every falling edge of the core clock
  // ==========================================================================

  int    samples;
  int    unknown;
  int    cycles;
  string seen [string];

  task automatic judge(string name, logic [63:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (!seen.exists(name)) begin
        seen[name] = "";
        $display("unknown %s = %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  initial begin
    samples = 0;
    unknown = 0;
    cycles  = 0;
    #(JUDGE_FROM_NS);

    while ($realtime < RESET_NS + CYCLES_AFTER * CLK_PERIOD_NS) begin
      @(negedge clk);
      cycles++;

      judge("bpe_top.s_axis_tready", 64'(s_axis_tready));
      judge("bpe_top.m_axis_tvalid", 64'(m_axis_tvalid));
      judge("bpe_top.m_axis_tlast", 64'(m_axis_tlast));
      judge("bpe_top.m_axis_tkeep", m_axis_tkeep);
      judge("bpe_top.reg_ack", 64'(reg_ack));
      judge("bpe_top.scan_out", 64'(scan_out));

      for (int t = 0; t < TILES; t++) begin
        judge($sformatf("bpe_top.g_tile[%0d].grad_ready", t), 64'(inner_grad_ready[t]));
        judge($sformatf("bpe_top.g_tile[%0d].opnd_ready", t), 64'(inner_opnd_ready[t]));
        judge($sformatf("bpe_top.g_tile[%0d].wt_ready", t), 64'(inner_wt_ready[t]));
        judge($sformatf("bpe_top.g_tile[%0d].res_valid", t), 64'(inner_res_valid[t]));
        judge($sformatf("bpe_top.g_tile[%0d].res_last", t), 64'(inner_res_last[t]));
        judge($sformatf("bpe_top.g_tile[%0d].res_keep", t), 64'(inner_res_keep[t]));
      end

      judge("bpe_tile.grad_ready", 64'(alone_grad_ready));
      judge("bpe_tile.opnd_ready", 64'(alone_opnd_ready));
      judge("bpe_tile.wt_ready", 64'(alone_wt_ready));
      judge("bpe_tile.res_valid", 64'(alone_res_valid));
      judge("bpe_tile.res_last", 64'(alone_res_last));
      judge("bpe_tile.res_keep", 64'(alone_res_keep));
      judge("bpe_tile.scan_out", 64'(alone_scan_out));
    end

    $display("xcheck outputs %0d", samples / cycles);
    $display("xcheck cycles %0d", cycles);
    $display("xcheck samples %0d", samples);
    $display("xcheck unknown %0d", unknown);
    $finish;
  end

endmodule

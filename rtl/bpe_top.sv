// ============================================================================
// bpe_top.sv
// Back-propagation engine with eight gradient tiles
// ============================================================================

module bpe_top
  import bpe_pkg::*;
(
  // clocks and resets
  input  logic                clk,
  input  logic                reg_clk,
  input  logic                scan_clk,
  input  logic                rst_n,
  input  logic                reg_rst_n,

  // test
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [TILES-1:0]    scan_in,
  output logic [TILES-1:0]    scan_out,

  // input stream
  input  logic [64*TILES-1:0] s_axis_tdata,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  input  logic                s_axis_tlast,
  input  logic [1:0]          s_axis_tdest,

  // output stream
  output logic [64*TILES-1:0] m_axis_tdata,
  output logic [8*TILES-1:0]  m_axis_tkeep,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic                m_axis_tlast,

  // register port
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [5:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata
);

  localparam int RESULT_WIDTH = 64*TILES + 4*TILES + 1;

  // clocks and resets
  logic                    core_clk;
  logic                    register_clk;
  logic                    core_reset_n;
  logic                    register_reset_n;

  // register crossing
  logic                    request;
  logic                    access_write;
  logic [5:0]              access_address;
  logic [31:0]             access_data;
  logic                    acknowledge;
  logic [31:0]             read_data;

  // configuration and status
  logic [1:0]              mode;
  logic [8:0]              beats_per_row;
  logic [31:0]             scale;
  logic [31:0]             inverse_length;
  logic                    exercise;
  logic                    configuration_written;
  logic                    busy;
  logic                    holding_full;
  logic                    signature_update;
  logic [31:0]             signature_fold;

  // input slice
  logic                    head_valid;
  logic [64*TILES-1:0]     head_data;
  logic                    head_last;
  logic [1:0]              head_dest;
  logic                    head_pop;
  logic                    slice_holds_data;

  // flow control
  logic                    advance;
  logic                    enable;

  // memories
  logic                    weight_enable;
  logic                    weight_write;
  logic [7:0]              weight_address;
  logic                    saved_enable;
  logic                    saved_write;
  logic [7:0]              saved_address;
  logic                    statistics_enable;
  logic                    statistics_write;
  logic [7:0]              statistics_address;
  logic [31:0]             statistics_word;
  logic                    operand_load;
  logic                    broadcast_load;
  logic                    broadcast_constants;
  logic [TILES-1:0]        holding_load;
  logic                    layer_norm;
  logic [31:0]             saved_fold;

  // tile west links
  logic                    tile_valid;
  logic                    operand_valid;
  logic                    tile_last;
  logic                    tile_pass;
  logic [64*TILES-1:0]     operand_data;
  logic [32*TILES-1:0]     operand_scale;
  logic [64*LANES-1:0]     weight_data;
  logic [TILES-1:0]        grad_ready;
  logic [TILES-1:0]        opnd_ready;
  logic [TILES-1:0]        wt_ready;

  // tile east links
  logic [TILES-1:0]        res_valid;
  logic [64*TILES-1:0]     res_data;
  logic [4*TILES-1:0]      res_keep;
  logic [TILES-1:0]        res_last;

  // tile scan
  logic [5:0]              tile_scan_in  [TILES];
  logic [5:0]              tile_scan_out [TILES];
  logic [TILES-1:0]        tile_scan_out_unused;

  // results
  logic                    collect_write;
  logic [64*TILES-1:0]     collect_data;
  logic [4*TILES-1:0]      collect_keep;
  logic                    collect_last;
  logic                    fifo_room;
  logic                    fifo_not_empty;
  logic                    fifo_read;
  logic [RESULT_WIDTH-1:0] fifo_data;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  bpe_clock_mux u_core_clock_mux (
    .functional_clk (clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_out        (core_clk)
  );

  bpe_clock_mux u_register_clock_mux (
    .functional_clk (reg_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .clk_out        (register_clk)
  );

  bpe_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n)
  );

  bpe_reset_sync u_register_reset_sync (
    .clk         (register_clk),
    .test_mode   (test_mode),
    .reset_n_in  (reg_rst_n),
    .reset_n_out (register_reset_n)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  bpe_register_port u_register_port (
    .clk            (register_clk),
    .reset_n        (register_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data)
  );

  bpe_register_file u_register_file (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .request               (request),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_data           (access_data),
    .acknowledge           (acknowledge),
    .read_data             (read_data),
    .busy                  (busy),
    .holding_full          (holding_full),
    .signature_update      (signature_update),
    .signature_fold        (signature_fold),
    .mode                  (mode),
    .beats_per_row         (beats_per_row),
    .scale                 (scale),
    .inverse_length        (inverse_length),
    .exercise              (exercise),
    .configuration_written (configuration_written)
  );

  // ==========================================================================
  // Input stream, sequencer and memories
  // ==========================================================================

  bpe_stream_slice u_stream_slice (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_last     (head_last),
    .head_dest     (head_dest),
    .head_pop      (head_pop),
    .holds_data    (slice_holds_data)
  );

  bpe_sequencer u_sequencer (
    .clk                   (core_clk),
    .reset_n               (core_reset_n),
    .enable                (enable),
    .head_valid            (head_valid),
    .head_dest             (head_dest),
    .head_last             (head_last),
    .slice_holds_data      (slice_holds_data),
    .head_pop              (head_pop),
    .mode                  (mode),
    .beats_per_row         (beats_per_row),
    .exercise              (exercise),
    .configuration_written (configuration_written),
    .tile_valid            (tile_valid),
    .operand_valid         (operand_valid),
    .tile_last             (tile_last),
    .tile_pass             (tile_pass),
    .layer_norm            (layer_norm),
    .weight_enable         (weight_enable),
    .weight_write          (weight_write),
    .weight_address        (weight_address),
    .saved_enable          (saved_enable),
    .saved_write           (saved_write),
    .saved_address         (saved_address),
    .statistics_enable     (statistics_enable),
    .statistics_write      (statistics_write),
    .statistics_address    (statistics_address),
    .statistics_word       (statistics_word),
    .operand_load          (operand_load),
    .broadcast_load        (broadcast_load),
    .broadcast_constants   (broadcast_constants),
    .holding_load          (holding_load),
    .saved_fold            (saved_fold),
    .busy                  (busy),
    .holding_full          (holding_full),
    .signature_update      (signature_update),
    .signature_fold        (signature_fold)
  );

  bpe_memories u_memories (
    .clk                 (core_clk),
    .scan_en             (scan_en),
    .load_data           (head_data),
    .weight_enable       (weight_enable),
    .weight_write        (weight_write),
    .weight_address      (weight_address),
    .saved_enable        (saved_enable),
    .saved_write         (saved_write),
    .saved_address       (saved_address),
    .statistics_enable   (statistics_enable),
    .statistics_write    (statistics_write),
    .statistics_address  (statistics_address),
    .statistics_word     (statistics_word),
    .operand_load        (operand_load),
    .broadcast_load      (broadcast_load),
    .broadcast_constants (broadcast_constants),
    .scale               (scale),
    .inverse_length      (inverse_length),
    .operand_data        (operand_data),
    .weight_data         (weight_data),
    .saved_fold          (saved_fold),
    .holding_load        (holding_load),
    .layer_norm          (layer_norm),
    .operand_scale       (operand_scale)
  );

  // ==========================================================================
  // Flow control
  // ==========================================================================

  bpe_flow_control u_flow_control (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .fifo_room (fifo_room),
    .advance   (advance),
    .enable    (enable)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Each tile's first scan chain starts at the top's scan input of its row
  // and the others follow its own scan outputs. The scan outputs of the top
  // are tied low here and connected when the chains are stitched.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    assign tile_scan_in[t]         = {tile_scan_out[t][4:0], scan_in[t]};
    assign tile_scan_out_unused[t] = tile_scan_out[t][5];

    bpe_tile u_tile (
      .clk        (core_clk),
      .rst_n      (core_reset_n),
      .scan_en    (scan_en),
      .scan_in    (tile_scan_in[t]),
      .scan_out   (tile_scan_out[t]),
      .grad_valid (tile_valid),
      .grad_ready (grad_ready[t]),
      .grad_data  (head_data[64*t +: 64]),
      .grad_last  (tile_last),
      .grad_pass  (tile_pass),
      .grad_mode  (mode),
      .opnd_valid (operand_valid),
      .opnd_ready (opnd_ready[t]),
      .opnd_data  (operand_data[64*t +: 64]),
      .opnd_scale (operand_scale[32*t +: 32]),
      .wt_valid   (tile_valid),
      .wt_ready   (wt_ready[t]),
      .wt_data    (weight_data),
      .res_valid  (res_valid[t]),
      .res_ready  (advance),
      .res_data   (res_data[64*t +: 64]),
      .res_keep   (res_keep[4*t +: 4]),
      .res_last   (res_last[t])
    );
  end

  assign scan_out = '0;

  // ==========================================================================
  // Results
  // ==========================================================================

  bpe_result_collect u_result_collect (
    .clk       (core_clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .enable    (enable),
    .res_valid (res_valid[0]),
    .res_data  (res_data),
    .res_keep  (res_keep),
    .res_last  (res_last[0]),
    .write     (collect_write),
    .data      (collect_data),
    .keep      (collect_keep),
    .last      (collect_last)
  );

  bpe_output_fifo #(
    .WIDTH (RESULT_WIDTH)
  ) u_output_fifo (
    .clk        (core_clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .write      (collect_write),
    .write_data ({collect_last, collect_keep, collect_data}),
    .not_empty  (fifo_not_empty),
    .read_data  (fifo_data),
    .read       (fifo_read),
    .room       (fifo_room)
  );

  bpe_output_stage u_output_stage (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .fifo_valid    (fifo_not_empty),
    .fifo_data     (fifo_data[64*TILES-1:0]),
    .fifo_keep     (fifo_data[64*TILES +: 4*TILES]),
    .fifo_last     (fifo_data[RESULT_WIDTH-1]),
    .fifo_read     (fifo_read),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // the tiles run in lockstep
  tiles_in_lockstep : assert property (@(posedge core_clk) disable iff (!core_reset_n || test_mode || scan_en)
    (res_valid == '0) || ((res_valid == '1) && ((res_last == '0) || (res_last == '1))));

  // every tile's west ready equals the top's enable
  ready_matches_enable : assert property (@(posedge core_clk) disable iff (!core_reset_n || test_mode || scan_en)
    (grad_ready == {TILES{enable}}) && (opnd_ready == {TILES{enable}}) && (wt_ready == {TILES{enable}}));

endmodule

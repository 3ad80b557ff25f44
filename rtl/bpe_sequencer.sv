// ============================================================================
// bpe_sequencer.sv
// Row groups, passes, memory access and row statistics
// ============================================================================

module bpe_sequencer
  import bpe_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             enable,

  // input slice
  input  logic             head_valid,
  input  logic [1:0]       head_dest,
  input  logic             head_last,
  input  logic             slice_holds_data,
  output logic             head_pop,

  // configuration
  input  logic [1:0]       mode,
  input  logic [8:0]       beats_per_row,
  input  logic             exercise,
  input  logic             configuration_written,

  // tile west links
  output logic             tile_valid,
  output logic             operand_valid,
  output logic             tile_last,
  output logic             tile_pass,
  output logic             layer_norm,

  // weight memories
  output logic             weight_enable,
  output logic             weight_write,
  output logic [7:0]       weight_address,

  // saved memories
  output logic             saved_enable,
  output logic             saved_write,
  output logic [7:0]       saved_address,

  // statistics memory
  output logic             statistics_enable,
  output logic             statistics_write,
  output logic [7:0]       statistics_address,
  input  logic [31:0]      statistics_word,

  // operand, weight and holding registers
  output logic             operand_load,
  output logic             broadcast_load,
  output logic             broadcast_constants,
  output logic [TILES-1:0] holding_load,
  input  logic [31:0]      saved_fold,

  // status and signature
  output logic             busy,
  output logic             holding_full,
  output logic             signature_update,
  output logic [31:0]      signature_fold
);

  localparam int GAP_WIDTH  = $clog2(PASS_GAP + 1);
  localparam int SLOT_WIDTH = $clog2(TILES);

  // beat kinds at the head of the slice
  logic                  head_data;
  logic                  weight_load;
  logic                  saved_load;
  logic                  statistics_load;

  // configuration
  logic                  matrix;
  logic                  saved_used;
  logic [7:0]            last_index;

  // row position
  logic [7:0]            beat_index;
  logic                  pass_two;
  logic [GAP_WIDTH-1:0]  gap_count;
  logic                  row_end;
  logic                  statistics_ready;
  logic                  consume;
  logic                  pass_one_end;

  // memory read ahead of the beats
  logic                  flush_pending;
  logic                  flush;
  logic                  fetched;
  logic                  staged;
  logic                  fetch;
  logic                  stage_fill;
  logic [7:0]            read_index;

  // load addresses
  logic [7:0]            weight_load_address;
  logic [7:0]            saved_load_address;
  logic [7:0]            statistics_load_address;

  // row statistics
  logic                  statistics_loading;
  logic                  pass_one_open;
  logic                  restart;
  logic [4:0]            group;
  logic [SLOT_WIDTH:0]   fill_count;
  logic                  exercise_read;
  logic                  read_ahead;
  logic                  landing;
  logic [SLOT_WIDTH-1:0] landing_slot;

  // signature
  logic                  fold_pending;
  logic [31:0]           saved_fold_held;

  // ==========================================================================
  // Beat kinds and configuration
  // ==========================================================================

  assign head_data       = head_valid & (head_dest == DEST_DATA);
  assign weight_load     = head_valid & (head_dest == DEST_WEIGHT);
  assign saved_load      = head_valid & (head_dest == DEST_SAVED);
  assign statistics_load = head_valid & (head_dest == DEST_STATISTICS);

  assign matrix     = mode == MODE_MATRIX;
  assign layer_norm = mode == MODE_LAYER_NORM;
  assign saved_used = ~matrix | exercise;
  assign last_index = 8'(beats_per_row - 9'd1);

  // ==========================================================================
  // Issue to the tiles
  // ==========================================================================

  // Layer-norm pass 1 waits for the eight row statistics of its group
  assign statistics_ready = ~layer_norm | pass_two | holding_full;
  assign row_end          = beat_index == last_index;

  assign tile_valid    = head_data & staged & (gap_count == '0) & statistics_ready & ~flush_pending;
  assign operand_valid = tile_valid & ~matrix;
  assign tile_last     = row_end;
  assign tile_pass     = pass_two;

  assign consume      = tile_valid & enable;
  assign pass_one_end = consume & row_end & ~matrix & ~pass_two;

  // Load beats write their memory at once and never wait for the enable
  assign head_pop = consume | weight_load | saved_load | statistics_load;

  // row position and pass gap
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= '0;
      pass_two   <= 1'b0;
      gap_count  <= '0;
    end else if (consume) begin
      if (row_end) begin
        beat_index <= '0;
        pass_two   <= pass_one_end;
      end else begin
        beat_index <= beat_index + 1'b1;
      end
      if (pass_one_end) begin
        gap_count <= GAP_WIDTH'(PASS_GAP);
      end
    end else if (enable & (gap_count != '0)) begin
      gap_count <= gap_count - 1'b1;
    end
  end

  assign busy = slice_holds_data | (beat_index != '0) | pass_two;

  // ==========================================================================
  // Weight and saved memories, read one beat ahead
  // ==========================================================================

  // The addresses of every pass run from 0 to the row's last beat, so the
  // memories are read ahead along that sequence. The macro output holds the
  // word after the staged one. A load or a configuration change empties both
  // stages, and reading restarts at the row position of the next beat.
  assign flush      = weight_load | saved_load | flush_pending;
  assign stage_fill = fetched & (~staged | consume);
  assign fetch      = (~fetched | stage_fill) & ~flush;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_pending <= 1'b0;
      fetched       <= 1'b0;
      staged        <= 1'b0;
      read_index    <= '0;
    end else begin
      flush_pending <= configuration_written;
      if (flush) begin
        fetched    <= 1'b0;
        staged     <= 1'b0;
        read_index <= beat_index;
      end else begin
        fetched <= 1'b1;
        staged  <= stage_fill | (staged & ~consume);
        if (fetch) begin
          read_index <= (read_index == last_index) ? '0 : read_index + 1'b1;
        end
      end
    end
  end

  assign weight_enable  = weight_load | (fetch & matrix);
  assign weight_write   = weight_load;
  assign weight_address = weight_load ? weight_load_address : read_index;

  assign saved_enable   = saved_load | (fetch & saved_used);
  assign saved_write    = saved_load;
  assign saved_address  = saved_load ? saved_load_address : read_index;

  assign operand_load        = stage_fill & saved_used;
  assign broadcast_load      = stage_fill;
  assign broadcast_constants = ~matrix;

  // ==========================================================================
  // Load addresses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      weight_load_address     <= '0;
      saved_load_address      <= '0;
      statistics_load_address <= '0;
    end else begin
      if (weight_load) begin
        weight_load_address <= head_last ? '0 : weight_load_address + 1'b1;
      end
      if (saved_load) begin
        saved_load_address <= head_last ? '0 : saved_load_address + 1'b1;
      end
      if (statistics_load) begin
        statistics_load_address <= head_last ? '0 : statistics_load_address + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Statistics memory and holding registers
  // ==========================================================================

  // One access per cycle: a load, a read for the signature, or a read ahead
  // of the next missing row statistic of the group
  assign exercise_read = consume & matrix & exercise;
  assign read_ahead    = ~fill_count[SLOT_WIDTH] & ~statistics_loading & ~statistics_load & ~exercise_read;

  assign statistics_enable  = statistics_load | exercise_read | read_ahead;
  assign statistics_write   = statistics_load;
  assign statistics_address = statistics_load ? statistics_load_address
                            : exercise_read   ? beat_index
                            :                   {group, fill_count[SLOT_WIDTH-1:0]};

  // A word read ahead lands in its holding register one cycle later, unless
  // a statistics load has emptied the registers in between
  for (genvar t = 0; t < TILES; t++) begin : g_holding
    assign holding_load[t] = landing & ~statistics_load & (landing_slot == t);
  end

  // A layer-norm pass 1 that has sent a beat has its group's row statistics
  // in the holding registers, since its first beat waited for them, and the
  // tiles latch them with its last beat. A statistics load in that time keeps
  // them and marks the restart, and the end of the pass then starts the next
  // group from the first row of the new contents instead of the next row.
  assign pass_one_open = layer_norm & ~pass_two & (beat_index != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      statistics_loading <= 1'b0;
      restart            <= 1'b0;
      group              <= '0;
      fill_count         <= '0;
      holding_full       <= 1'b0;
      landing            <= 1'b0;
    end else begin
      landing <= read_ahead;
      if (statistics_load) begin
        statistics_loading <= ~head_last;
        group              <= '0;
        if (pass_one_open) begin
          restart <= 1'b1;
        end else begin
          restart      <= 1'b0;
          fill_count   <= '0;
          holding_full <= 1'b0;
        end
      end else if (pass_one_end & layer_norm) begin
        restart      <= 1'b0;
        group        <= restart ? '0 : group + 1'b1;
        fill_count   <= '0;
        holding_full <= 1'b0;
      end else begin
        if (read_ahead) begin
          fill_count <= fill_count + 1'b1;
        end
        if (holding_load[TILES-1]) begin
          holding_full <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    landing_slot <= fill_count[SLOT_WIDTH-1:0];
  end

  // ==========================================================================
  // Signature
  // ==========================================================================

  // The statistics word of a beat arrives one cycle after its issue, so the
  // saved words of the beat are folded then as well
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fold_pending <= 1'b0;
    end else begin
      fold_pending <= exercise_read;
    end
  end

  always_ff @(posedge clk) begin
    if (exercise_read) begin
      saved_fold_held <= saved_fold;
    end
  end

  assign signature_update = fold_pending;
  assign signature_fold   = saved_fold_held ^ statistics_word;

endmodule

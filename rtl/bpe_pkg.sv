// ============================================================================
// bpe_pkg.sv
// Parameters shared by the tile and the top
// ============================================================================

package bpe_pkg;

  // sizes
  localparam int LANES        = 3;
  localparam int TILES        = 8;
  localparam int ELEMENTS     = 4;

  // lanes that form the byte products of pass 2's first stage
  localparam int SHARED_LANES = (LANES < 3) ? LANES : 3;

  // timing of a row
  localparam int TILE_LATENCY = 12;
  localparam int PASS_GAP     = 16;

  // beat kinds on the input stream
  localparam logic [1:0] DEST_DATA       = 2'd0;
  localparam logic [1:0] DEST_WEIGHT     = 2'd1;
  localparam logic [1:0] DEST_SAVED      = 2'd2;
  localparam logic [1:0] DEST_STATISTICS = 2'd3;

  // operations
  localparam logic [1:0] MODE_MATRIX     = 2'd0;
  localparam logic [1:0] MODE_SOFTMAX    = 2'd1;
  localparam logic [1:0] MODE_LAYER_NORM = 2'd2;

endpackage

// ----------------------------------------------------------------------------
// gas_pkg.sv : engine-wide parameters and field positions
// ----------------------------------------------------------------------------
package gas_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int NUM_TILES   = 8;
  localparam int XBAR_DEPTH  = 3;
  localparam int INDEX_BITS  = 9;
  localparam int VERTEX_BITS = 12;
  localparam int TILE_BITS   = 3;

  // ---------------------------------------------------------------------------
  // Edge word fields
  // ---------------------------------------------------------------------------
  localparam int EDGE_END_BIT  = 63;
  localparam int EDGE_HEAD_BIT = 62;
  localparam int EDGE_SRC_LSB  = 44;
  localparam int EDGE_DST_LSB  = 32;

  // ---------------------------------------------------------------------------
  // Tile commands
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_INIT    = 2'd0;
  localparam logic [1:0] OP_SCATTER = 2'd1;
  localparam logic [1:0] OP_APPLY   = 2'd2;
  localparam logic [1:0] OP_BIST    = 2'd3;

endpackage

// Shared sizes, field positions and register defaults
package frc_pkg;

  // tile geometry
  localparam int TILE_SIZE     = 32;
  localparam int WINDOW_SIZE   = 48;
  localparam int WINDOW_MARGIN = 8;
  localparam int BLOCK_SIZE    = 8;
  localparam int BLOCKS        = 16;
  localparam int MAX_COLUMNS   = 128;

  // lsi beats per tile
  localparam int SPECTRUM_BEATS = 136;
  localparam int TILE_BEATS     = 128;
  localparam int WINDOW_BEATS   = 288;
  localparam int TILE_ALL_BEATS = SPECTRUM_BEATS + TILE_BEATS + WINDOW_BEATS;

  // lsi kinds
  localparam logic [1:0] KIND_SPECTRUM = 2'd0;
  localparam logic [1:0] KIND_TILE     = 2'd1;
  localparam logic [1:0] KIND_WINDOW   = 2'd2;

  // packed lsi fifo word: {tlast, tuser} in spare lane bits
  localparam int LSI_TUSER_LSB = 122;
  localparam int LSI_TLAST_BIT = 126;
  localparam int LSI_FRAME_LSB = 25;

  // spo packet
  localparam int SPO_BEATS     = 272;
  localparam int SPO_TLAST_BIT = 63;
  localparam int SPO_SOF_BIT   = 24;
  localparam int SPO_FRAME_LSB = 25;

  // cand and vec words
  localparam int CAND_PER_TILE  = 64;
  localparam int CAND_FRAME_LSB = 24;
  localparam int CAND_SOF_BIT   = 27;
  localparam int VEC_COST_LSB   = 20;
  localparam int VEC_WEIGHT_LSB = 36;
  localparam int VEC_SOF_BIT    = 39;
  localparam logic [15:0] COST_NONE = 16'hFFFF;

  // tile information carried with each tile through the pipeline
  localparam int TILE_INFO_COLUMN_LSB = 0;
  localparam int TILE_INFO_FIRST_ROW  = 7;
  localparam int TILE_INFO_FRAME_START = 8;
  localparam int TILE_INFO_HALF       = 9;
  localparam int TILE_INFO_FRAME_LSB  = 10;
  localparam int TILE_INFO_W          = 13;

  // peak table entry
  localparam int PEAK_W = 34;

  // register defaults
  localparam logic [3:0] PEAK_RATIO_DEFAULT  = 4'd10;
  localparam logic [1:0] AGREE_TOL_DEFAULT   = 2'd1;
  localparam logic [3:0] BLEND_SHIFT_DEFAULT = 4'd8;
  localparam logic [5:0] PLL_MULT_DEFAULT    = 6'd44;
  localparam logic [15:0] CHIP_ID            = 16'hF2C7;
  localparam logic [3:0] RING_NODE_DEFAULT   = 4'h3;

endpackage

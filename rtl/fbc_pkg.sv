// ----------------------------------------------------------------------------
// fbc_pkg.sv : shared types and sizes of the compressor
// ----------------------------------------------------------------------------

package fbc_pkg;

  // Tile geometry
  localparam int BEAT_BITS   = 96;
  localparam int TILE_BEATS  = 8;
  localparam int TILE_BITS   = 768;
  localparam int WORD_BITS   = 128;
  localparam int TILE_WORDS  = 6;
  localparam int HEADER_BITS = 8;

  // Tile forms
  localparam logic [1:0] FORM_RESIDUAL = 2'd0;
  localparam logic [1:0] FORM_COPY     = 2'd1;
  localparam logic [1:0] FORM_RAW      = 2'd2;

  // Tile tag
  typedef struct packed {
    logic        bank;
    logic [11:0] column;
    logic [11:0] row;
    logic        first_col;
    logic        last_col;
    logic        last_row;
  } tile_tag_t;

endpackage

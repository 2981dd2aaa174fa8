// Constants shared by the top level and the equalizer tile.
package mlse_pkg;

  localparam int STATES = 8;                          // trellis states per tile
  localparam logic [63:0] GUARD = 64'h474847B7B8B747B7; // guard symbols, bit i = symbol i, 1 = +1
  localparam int DEC_LATENCY = 4;                     // dec_grant at the tile pin to first dec_valid
  localparam int RESET_STAGES = 4;                    // per-tile core reset pipeline
  localparam int SCAN_CHAINS = 8;                     // scan chains in each tile
  localparam int TILES = 16;

endpackage

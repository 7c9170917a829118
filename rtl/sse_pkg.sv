// ----------------------------------------------------------------------------
// sse_pkg.sv : sizes shared by the estimator's units
// ----------------------------------------------------------------------------

package sse_pkg;

  // Correlator lanes, the sizing parameter
  localparam int LANES = 8;

  // Input geometry
  localparam int ANGLES     = 8;
  localparam int PAIRS      = 16;
  localparam int PATCHES    = 16;
  localparam int STRIP_ROWS = 8;
  localparam int STRIP_COLS = 128;

  // Grid
  localparam int GRID_COLS     = 16;
  localparam int GRID_ROWS_MAX = 32;

endpackage

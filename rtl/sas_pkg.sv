// ===========================================================================
// sas_pkg.sv : shared constants of sas_beamformer
// ===========================================================================

package sas_pkg;

  // ---------------------------------------------------------------------------
  // Array and block sizes
  // ---------------------------------------------------------------------------
  localparam int COLUMNS          = 12;
  localparam int BEAMS            = 128;

  // ---------------------------------------------------------------------------
  // Pointers and windows
  // ---------------------------------------------------------------------------
  localparam int POINTER_BITS     = 9;
  localparam int WINDOW_LOOKAHEAD = 16;
  localparam int CLAMP_LIMIT      = 239;
  localparam int SETTLE_CYCLES    = 8;

  // ---------------------------------------------------------------------------
  // Carrier phase
  // ---------------------------------------------------------------------------
  // d carries 8 and K 12 fractional bits, so a shift of 12 leaves theta in
  // units of 1/256 of a carrier cycle.
  localparam int PHASE_SHIFT      = 12;

  // ---------------------------------------------------------------------------
  // Read network and egress
  // ---------------------------------------------------------------------------
  // A read presented in cycle t returns in cycle t + READ_LATENCY: channel
  // register, SRAM address latch, capture register at DOUT, return register.
  localparam int READ_LATENCY     = 4;
  localparam int FIFO_DEPTH       = 16;
  localparam int FIFO_INDEX_BITS  = 4;

endpackage

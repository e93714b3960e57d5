// ===========================================================================
// scan_shift_cells.v : clock gate models for the scan shift simulation
// ===========================================================================

// Yosys derives every other cell from Liberty, but drops these two because
// their function is a statetable.

module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE)
    if (!CLK)
      enable_latch = GATE;

  assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule

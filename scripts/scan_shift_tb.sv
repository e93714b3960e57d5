// ===========================================================================
// scan_shift_tb.sv : pseudo-random shift through every scan chain
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam int  MAX_CYCLES = 16384;
  localparam real PERIOD_NS  = 40.0;

  // ---------------------------------------------------------------------------
  // Shift mode
  // ---------------------------------------------------------------------------
  logic       clk_core     = 1'b0;
  logic       clk_sample   = 1'b0;
  logic       rst_core_n   = 1'b1;
  logic       rst_sample_n = 1'b1;
  logic       test_mode    = 1'b1;
  logic       scan_enable  = 1'b1;
  logic [7:0] scan_in      = '0;
  wire  [7:0] scan_out;

  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #(PERIOD_NS / 2) clk_sample = ~clk_sample;

  sas_beamformer dut (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .rst_core_n   (rst_core_n),
    .rst_sample_n (rst_sample_n),
    .sample_valid (1'b0),
    .sample_ready (),
    .sample_first (1'b0),
    .sample_data  (32'd0),
    .nav_valid    (1'b0),
    .nav_ready    (),
    .nav_first    (1'b0),
    .nav_last     (1'b0),
    .nav_data     (32'd0),
    .ref_valid    (1'b0),
    .ref_ready    (),
    .ref_first    (1'b0),
    .ref_data     (64'd0),
    .beam_valid   (),
    .beam_ready   (1'b0),
    .beam_data    (),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Patterns and results
  // ---------------------------------------------------------------------------
  int          length     [CHAINS];
  logic [31:0] lfsr       [CHAINS];
  logic        sent       [CHAINS][MAX_CYCLES];
  int          compared   [CHAINS];
  int          mismatches [CHAINS];
  int          first_bad  [CHAINS];
  logic        first_seen [CHAINS];

  int    argument;
  int    longest;
  int    cycles;
  int    failed;
  string result;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), argument)) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = argument;
      if (length[chain] > longest)
        longest = length[chain];
      lfsr[chain]       = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_seen[chain] = 1'b0;
    end
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d flops in the longest chain, the testbench holds %0d cycles", longest, MAX_CYCLES / 2);
      $fatal(1);
    end

    // Two idle cycles let the clock gate latches settle from X before the
    // first shift edge.
    repeat (2) @(negedge clk_core);

    // Shift and compare
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            mismatches[chain]++;
            if (!first_seen[chain]) begin
              first_seen[chain] = 1'b1;
              first_bad[chain]  = cycle;
            end
          end
        end
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
        lfsr[chain]        = {1'b0, lfsr[chain][31:1]} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      @(negedge clk_core);
    end

    // Verdict
    failed = 0;
    $display("%-6s %6s %9s %11s  %s", "chain", "flops", "compared", "mismatches", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      result = "pass";
      if (mismatches[chain] != 0) begin
        result = $sformatf("FAIL from shift cycle %0d", first_bad[chain]);
        failed++;
      end
      $display("%-6d %6d %9d %11d  %s", chain, length[chain], compared[chain], mismatches[chain], result);
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule

// ===========================================================================
// reset_xcheck_tb.sv : unknown control outputs after reset, idle ports
// ===========================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS   = 8.333;
  localparam real SAMPLE_PERIOD_NS = 25.0;
  localparam real SAMPLE_OFFSET_NS = 3.1;
  localparam int  RESET_CYCLES     = 8;
  localparam int  SETTLE_CYCLES    = 4;
  localparam int  IDLE_CYCLES      = 300;

  // ---------------------------------------------------------------------------
  // Clocks and idle inputs
  // ---------------------------------------------------------------------------
  logic clk_core     = 1'b0;
  logic clk_sample   = 1'b0;
  logic rst_core_n   = 1'b1;
  logic rst_sample_n = 1'b1;

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(SAMPLE_OFFSET_NS);
    forever #(SAMPLE_PERIOD_NS / 2) clk_sample = ~clk_sample;
  end

  // Payload inputs stay X while their valid is low, so that a control output
  // that reads them unqualified turns X as well.
  wire        sample_ready;
  wire        nav_ready;
  wire        ref_ready;
  wire        beam_valid;
  wire [63:0] beam_data;
  wire [7:0]  scan_out;

  sas_beamformer dut (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .rst_core_n   (rst_core_n),
    .rst_sample_n (rst_sample_n),
    .sample_valid (1'b0),
    .sample_ready (sample_ready),
    .sample_first (1'bx),
    .sample_data  (32'bx),
    .nav_valid    (1'b0),
    .nav_ready    (nav_ready),
    .nav_first    (1'bx),
    .nav_last     (1'bx),
    .nav_data     (32'bx),
    .ref_valid    (1'b0),
    .ref_ready    (ref_ready),
    .ref_first    (1'bx),
    .ref_data     (64'bx),
    .beam_valid   (beam_valid),
    .beam_ready   (1'b1),
    .beam_data    (beam_data),
    .test_mode    (1'b0),
    .scan_enable  (1'b0),
    .scan_in      (8'bx),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------
  localparam int OUTPUTS = 6;

  logic    checking = 1'b0;
  string   names       [OUTPUTS];
  string   clocks      [OUTPUTS];
  int      checked     [OUTPUTS];
  int      unknown     [OUTPUTS];
  realtime first_time  [OUTPUTS];

  initial begin
    names[0] = "sample_ready";
    names[1] = "scan_out[7]";
    names[2] = "nav_ready";
    names[3] = "ref_ready";
    names[4] = "beam_valid";
    names[5] = "scan_out[6:0]";
    for (int index = 0; index < OUTPUTS; index++) begin
      clocks[index]  = index < 2 ? "clk_sample" : "clk_core";
      checked[index] = 0;
      unknown[index] = 0;
    end
  end

  task automatic judge(input int index, input logic unknown_now);
    checked[index]++;
    if (unknown_now) begin
      if (unknown[index] == 0)
        first_time[index] = $realtime;
      unknown[index]++;
    end
  endtask

  always @(negedge clk_sample) begin
    if (checking) begin
      judge(0, $isunknown(sample_ready));
      judge(1, $isunknown(scan_out[7]));
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      judge(2, $isunknown(nav_ready));
      judge(3, $isunknown(ref_ready));
      judge(4, $isunknown(beam_valid));
      judge(5, $isunknown(scan_out[6:0]));
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int    failed;
  string result;

  initial begin
    // Assert ahead of the first clock edge. Held high for longer, the reset
    // synchronizers release on their own while the rest is still X.
    #0.5;
    rst_core_n   = 1'b0;
    rst_sample_n = 1'b0;

    repeat (SETTLE_CYCLES) @(posedge clk_sample);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_sample);

    // Release, away from both clock edges
    #2.9;
    rst_core_n   = 1'b1;
    rst_sample_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk_sample);
    checking = 1'b0;

    // Verdict
    failed = 0;
    $display("%-14s %-11s %7s %8s  %s", "output", "clock", "cycles", "unknown", "result");
    for (int index = 0; index < OUTPUTS; index++) begin
      result = "pass";
      if (unknown[index] != 0) begin
        result = $sformatf("FAIL first at %0.3f ns", first_time[index]);
        failed++;
      end else if (checked[index] == 0) begin
        result = "FAIL never checked";
        failed++;
      end
      $display("%-14s %-11s %7d %8d  %s", names[index], clocks[index], checked[index], unknown[index], result);
    end
    if (failed != 0) begin
      $display("RESET XCHECK FAIL: %0d of %0d outputs", failed, OUTPUTS);
      $fatal(1);
    end
    $display("RESET XCHECK PASS: %0d outputs", OUTPUTS);
    $finish;
  end

endmodule

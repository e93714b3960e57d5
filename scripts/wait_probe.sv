// ============================================================================
// wait_probe.sv : cycles of each correction wait in the sequencer
// ============================================================================

module wait_probe (
  input logic        clk,
  input logic [15:0] ping_number,
  input logic [15:0] next_sample,
  input logic [15:0] timeout,
  input logic        waiting,
  input logic        slot,
  input logic        correction_ready,
  input logic        timed_out,
  input logic        dispatch
);

  int cycle      = 0;
  int ready      = -1;
  int first_slot = -1;

  // Cycle 1 is the first with waiting high, as wait_count counts, and ready
  // stays -1 when beam 0 goes before the correction.
  always @(posedge clk) begin
    if (waiting) begin
      cycle = cycle + 1;
      if (correction_ready && ready < 0) begin
        ready = cycle;
      end
      if (slot && first_slot < 0) begin
        first_slot = cycle;
      end
      if (dispatch) begin
        $display("WAIT ping %04x sample %0d timeout %0d ready %0d first slot %0d dispatch %0d loads %s",
                 ping_number, next_sample, timeout, ready, first_slot, cycle,
                 timed_out ? "zero" : "correction");
      end
    end else begin
      cycle      = 0;
      ready      = -1;
      first_slot = -1;
    end
  end

endmodule

bind sequencer wait_probe probe (
  .clk              (clk),
  .ping_number      (ping_number),
  .next_sample      (next_sample),
  .timeout          (timeout),
  .waiting          (waiting),
  .slot             (slot),
  .correction_ready (correction_ready),
  .timed_out        (timed_out),
  .dispatch         (dispatch)
);

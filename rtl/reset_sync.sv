// ===========================================================================
// reset_sync.sv : asynchronous assert, synchronous release of a reset
// ===========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic release_first;
  logic release_second;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_first  <= 1'b0;
      release_second <= 1'b0;
    end else begin
      release_first  <= 1'b1;
      release_second <= release_first;
    end
  end

  // The port drives the reset directly in test mode so that the tester
  // controls every reset pin during scan.
  assign rst_out_n = test_mode ? rst_in_n : release_second;

endmodule

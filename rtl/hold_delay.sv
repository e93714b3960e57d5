// ===========================================================================
// hold_delay.sv : delay cells on SRAM inputs for hold
// ===========================================================================

module hold_delay #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_delay
    sg13g2_dlygate4sd3_1 delay_cell (
      .A (data_in[bit_index]),
      .X (data_out[bit_index])
    );
  end

endmodule

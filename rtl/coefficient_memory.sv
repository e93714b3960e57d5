// ===========================================================================
// coefficient_memory.sv : single-port 256x64 coefficient SRAM wrapper
// ===========================================================================

module coefficient_memory (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        test_mode
);

  // ---------------------------------------------------------------------------
  // Tie cells
  // ---------------------------------------------------------------------------
  // Every tie cell drives at most 8 macro pins, and neighbouring bits of a
  // bus share a cell.
  localparam int LOW_PINS   = 141;
  localparam int HIGH_PINS  = 65;
  localparam int LOW_CELLS  = (LOW_PINS + 7) / 8;
  localparam int HIGH_CELLS = (HIGH_PINS + 7) / 8;

  logic [LOW_CELLS-1:0]  tie_low;
  logic [HIGH_CELLS-1:0] tie_high;
  logic [LOW_PINS-1:0]   low;
  logic [HIGH_PINS-1:0]  high;

  for (genvar tie = 0; tie < LOW_CELLS; tie++) begin : g_tie_low
    sg13g2_tielo tie_cell (.L_LO(tie_low[tie]));
  end

  for (genvar tie = 0; tie < HIGH_CELLS; tie++) begin : g_tie_high
    sg13g2_tiehi tie_cell (.L_HI(tie_high[tie]));
  end

  for (genvar pin = 0; pin < LOW_PINS; pin++) begin : g_low
    assign low[pin] = tie_low[pin / 8];
  end

  for (genvar pin = 0; pin < HIGH_PINS; pin++) begin : g_high
    assign high[pin] = tie_high[pin / 8];
  end

  logic        bist_clk;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic [63:0] bist_data;
  logic [63:0] bist_mask;
  logic [63:0] mask;
  logic        delay_select;

  assign {bist_mask, bist_data, bist_address, bist_read, bist_write,
          bist_memory_enable, bist_enable, bist_clk} = low;

  assign {mask, delay_select} = high;

  // ---------------------------------------------------------------------------
  // Hold delay on the inputs
  // ---------------------------------------------------------------------------
  logic        memory_enable;
  logic        write;
  logic        read;
  logic [7:0]  memory_address;
  logic [63:0] memory_data;

  hold_delay #(.WIDTH(75)) input_delay (
    .data_in  ({enable & ~test_mode, write_enable, ~write_enable, address, write_data}),
    .data_out ({memory_enable, write, read, memory_address, memory_data})
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  logic [63:0] dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist memory (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (memory_address),
    .A_DIN       (memory_data),
    .A_DLY       (delay_select),
    .A_DOUT      (dout),
    .A_BM        (mask),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   (bist_mask)
  );

  // Capture straight from DOUT, because the read access leaves no room for
  // logic in front of this register.
  always_ff @(posedge clk) begin
    read_data <= dout;
  end

endmodule

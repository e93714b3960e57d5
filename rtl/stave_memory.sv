// ===========================================================================
// stave_memory.sv : two-port 512x32 stave SRAM wrapper
// ===========================================================================

module stave_memory (
  input  logic        clk_sample,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        clk_core,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        test_mode
);

  // ---------------------------------------------------------------------------
  // Tie cells
  // ---------------------------------------------------------------------------
  // Every tie cell drives at most 8 macro pins, and neighbouring bits of a
  // bus share a cell.
  localparam int LOW_PINS   = 190;
  localparam int HIGH_PINS  = 66;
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

  logic        a_read;
  logic        a_bist_clk;
  logic        a_bist_enable;
  logic        a_bist_memory_enable;
  logic        a_bist_write;
  logic        a_bist_read;
  logic [8:0]  a_bist_address;
  logic [31:0] a_bist_data;
  logic [31:0] a_bist_mask;
  logic        b_write;
  logic [31:0] b_data;
  logic        b_bist_clk;
  logic        b_bist_enable;
  logic        b_bist_memory_enable;
  logic        b_bist_write;
  logic        b_bist_read;
  logic [8:0]  b_bist_address;
  logic [31:0] b_bist_data;
  logic [31:0] b_bist_mask;
  logic [31:0] a_mask;
  logic [31:0] b_mask;
  logic        a_delay_select;
  logic        b_delay_select;

  assign {a_bist_mask, a_bist_data, a_bist_address, a_bist_read, a_bist_write,
          a_bist_memory_enable, a_bist_enable, a_bist_clk, a_read,
          b_bist_mask, b_bist_data, b_bist_address, b_bist_read, b_bist_write,
          b_bist_memory_enable, b_bist_enable, b_bist_clk, b_data, b_write} = low;

  assign {a_mask, b_mask, a_delay_select, b_delay_select} = high;

  // ---------------------------------------------------------------------------
  // Hold delay on the inputs
  // ---------------------------------------------------------------------------
  logic        a_memory_enable;
  logic        a_write;
  logic [8:0]  a_address;
  logic [31:0] a_data;
  logic        b_memory_enable;
  logic        b_read;
  logic [8:0]  b_address;

  hold_delay #(.WIDTH(43)) write_delay (
    .data_in  ({write_enable & ~test_mode, write_enable, write_address, write_data}),
    .data_out ({a_memory_enable, a_write, a_address, a_data})
  );

  hold_delay #(.WIDTH(11)) read_delay (
    .data_in  ({read_enable & ~test_mode, read_enable, read_address}),
    .data_out ({b_memory_enable, b_read, b_address})
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  logic [31:0] a_dout_unused;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist memory (
    .A_CLK       (clk_sample),
    .A_MEN       (a_memory_enable),
    .A_WEN       (a_write),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (a_data),
    .A_DLY       (a_delay_select),
    .A_DOUT      (a_dout_unused),
    .A_BM        (a_mask),
    .A_BIST_CLK  (a_bist_clk),
    .A_BIST_EN   (a_bist_enable),
    .A_BIST_MEN  (a_bist_memory_enable),
    .A_BIST_WEN  (a_bist_write),
    .A_BIST_REN  (a_bist_read),
    .A_BIST_ADDR (a_bist_address),
    .A_BIST_DIN  (a_bist_data),
    .A_BIST_BM   (a_bist_mask),
    .B_CLK       (clk_core),
    .B_MEN       (b_memory_enable),
    .B_WEN       (b_write),
    .B_REN       (b_read),
    .B_ADDR      (b_address),
    .B_DIN       (b_data),
    .B_DLY       (b_delay_select),
    .B_DOUT      (b_dout),
    .B_BM        (b_mask),
    .B_BIST_CLK  (b_bist_clk),
    .B_BIST_EN   (b_bist_enable),
    .B_BIST_MEN  (b_bist_memory_enable),
    .B_BIST_WEN  (b_bist_write),
    .B_BIST_REN  (b_bist_read),
    .B_BIST_ADDR (b_bist_address),
    .B_BIST_DIN  (b_bist_data),
    .B_BIST_BM   (b_bist_mask)
  );

  // Capture straight from DOUT, because the read access leaves no room for
  // logic in front of this register.
  always_ff @(posedge clk_core) begin
    read_data <= b_dout;
  end

endmodule

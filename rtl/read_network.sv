// ===========================================================================
// read_network.sv : stave memory read channels and return paths
// ===========================================================================

module read_network
  import sas_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   stave_counter,

  input  logic [LANES-1:0]             lane_read_enable,
  input  logic [LANES-1:0][8:0]        lane_read_address,
  output logic [LANES-1:0][31:0]       lane_read_data,

  input  logic                         correlator_read_enable,
  input  logic [8:0]                   correlator_read_address,
  output logic [31:0]                  correlator_read_data,

  output logic [COLUMNS-1:0]           stave_read_enable,
  output logic [COLUMNS-1:0][8:0]      stave_read_address,
  input  logic [COLUMNS-1:0][31:0]     stave_read_data
);

  // Requester LANES is the correlator.
  localparam int REQUESTERS = LANES + 1;

  // Counter distance from a request to its data at the capture register
  localparam int CAPTURE_DELAY = READ_LATENCY - 1;

  // ---------------------------------------------------------------------------
  // Counter decode
  // ---------------------------------------------------------------------------
  // Bit v is set in the cycle after the counter held v. Every owner and return
  // select is one of these bits. Copies kept per channel are merged by
  // synthesis, and the RTL comparison then cannot pair the survivors. The
  // decode clears on reset, so no column has an owner in the first cycle,
  // in which no requester can read.
  logic [COLUMNS-1:0] counter_decode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_decode <= '0;
    end else begin
      for (int value = 0; value < COLUMNS; value++) begin
        counter_decode[value] <= stave_counter == 4'(value);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Channel registers
  // ---------------------------------------------------------------------------
  // In counter cycle t lane k owns column (t - k) mod 12 and the correlator
  // owns column (t + 6) mod 12.
  logic [COLUMNS-1:0] column_conflict;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_channel
    logic [REQUESTERS-1:0] owner;
    logic [REQUESTERS-1:0] hit;
    logic [8:0]            address;

    // Owner of the column in this counter cycle
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        owner[lane] = counter_decode[(column + lane + COLUMNS - 1) % COLUMNS];
      end
      owner[LANES] = counter_decode[(column + 6 + COLUMNS - 1) % COLUMNS];
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        hit[lane] = lane_read_enable[lane] & owner[lane];
      end
      hit[LANES] = correlator_read_enable & owner[LANES];
    end

    always_comb begin
      address = {9{hit[LANES]}} & correlator_read_address;
      for (int lane = 0; lane < LANES; lane++) begin
        address = address | ({9{hit[lane]}} & lane_read_address[lane]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stave_read_enable[column]  <= 1'b0;
        stave_read_address[column] <= '0;
      end else begin
        stave_read_enable[column]  <= |hit;
        stave_read_address[column] <= address;
      end
    end

    // Port check
    logic [2:0] requests;

    always_comb begin
      requests = '0;
      for (int requester = 0; requester < REQUESTERS; requester++) begin
        requests = requests + 3'(hit[requester]);
      end
    end

    assign column_conflict[column] = requests > 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (column_conflict == '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Return registers
  // ---------------------------------------------------------------------------
  // Selects are decoded one cycle ahead, so the return mux sees registers.
  logic [REQUESTERS-1:0][31:0] return_data;

  for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_return
    localparam int OFFSET = (requester < LANES) ? requester : 6;

    logic [COLUMNS-1:0] select;

    always_comb begin
      for (int column = 0; column < COLUMNS; column++) begin
        select[column] = counter_decode[(column + OFFSET + CAPTURE_DELAY - 1) % COLUMNS];
      end
    end

    always_comb begin
      return_data[requester] = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        return_data[requester] = return_data[requester] | ({32{select[column]}} & stave_read_data[column]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_read_data       <= '0;
      correlator_read_data <= '0;
    end else begin
      lane_read_data       <= return_data[LANES-1:0];
      correlator_read_data <= return_data[LANES];
    end
  end

endmodule

// ===========================================================================
// configuration.sv : navigation packet parser and control registers
// ===========================================================================

module configuration (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        nav_valid,
  output logic        nav_ready,
  input  logic        nav_first,
  input  logic        nav_last,
  input  logic [31:0] nav_data,

  output logic [15:0] next_ping_number,
  output logic        next_micronavigation,
  output logic [15:0] next_previous_length,
  output logic [17:0] motion_offset,
  output logic [15:0] motion_slope,
  output logic [15:0] carrier_ratio,
  output logic [15:0] focus_offset,
  output logic [15:0] timeout,

  output logic        coefficient_write_request,
  output logic [7:0]  coefficient_write_address,
  output logic [63:0] coefficient_write_data,
  input  logic        coefficient_write_grant,

  output logic        status_request,
  output logic [15:0] malformed_packets,

  input  logic        sample_rst_core_n,
  input  logic [15:0] discarded_words_gray,
  output logic [15:0] discarded_sample_words
);

  localparam logic [7:0] TYPE_PING_HEADER  = 8'h01;
  localparam logic [7:0] TYPE_MOTION       = 8'h02;
  localparam logic [7:0] TYPE_COEFFICIENTS = 8'h03;
  localparam logic [7:0] TYPE_CONTROL      = 8'h04;
  localparam logic [7:0] TYPE_STATUS       = 8'h05;

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------
  logic port_open;
  logic transfer;

  assign nav_ready = port_open & ~coefficient_write_request;
  assign transfer  = nav_valid & nav_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------
  // Index 1 and 2 of a coefficient packet are the two halves of a word; the
  // index goes back to 1 after each pair. The type of a packet in progress is
  // kept one-hot, so later words decode from registers and not from nav_data.
  typedef struct packed {
    logic header;
    logic motion;
    logic coefficients;
    logic control;
    logic status;
  } packet_kind_t;

  logic         in_packet;
  packet_kind_t packet_kind;
  logic [1:0]   word_index;
  packet_kind_t first_kind;
  packet_kind_t word_kind;
  logic [1:0]   index;
  logic         known_type;
  logic [1:0]   final_index;

  assign first_kind.header       = nav_data[31:24] == TYPE_PING_HEADER;
  assign first_kind.motion       = nav_data[31:24] == TYPE_MOTION;
  assign first_kind.coefficients = nav_data[31:24] == TYPE_COEFFICIENTS;
  assign first_kind.control      = nav_data[31:24] == TYPE_CONTROL;
  assign first_kind.status       = nav_data[31:24] == TYPE_STATUS;

  assign word_kind  = nav_first ? first_kind : packet_kind;
  assign index      = nav_first ? 2'd0 : word_index + 2'd1;
  assign known_type = |word_kind;

  always_comb begin
    if (word_kind.header) begin
      final_index = 2'd1;
    end else if (word_kind.motion || word_kind.control) begin
      final_index = 2'd2;
    end else begin
      final_index = 2'd0;
    end
  end

  logic word_taken;
  logic continuing;
  logic coefficient_high;
  logic coefficient_low;
  logic cut_short;
  logic overlong;
  logic malformed;
  logic packet_continues;

  // Words outside a packet are dropped without a count.
  assign word_taken       = transfer & (nav_first | in_packet);
  assign continuing       = transfer & ~nav_first & in_packet;
  assign coefficient_high = continuing & packet_kind.coefficients & (word_index == 2'd0);
  assign coefficient_low  = continuing & packet_kind.coefficients & (word_index == 2'd1);
  assign cut_short        = nav_last & ~word_kind.coefficients & (index < final_index);
  assign overlong         = ~nav_first & ~word_kind.coefficients & (word_index == final_index);
  assign malformed        = word_taken & (~known_type | cut_short | overlong | (nav_last & word_kind.coefficients & (index != 2'd2)));
  assign packet_continues = word_taken & known_type & ~nav_last & ~overlong;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet   <= 1'b0;
      packet_kind <= '0;
      word_index  <= '0;
    end else if (transfer) begin
      if (nav_first) begin
        packet_kind <= first_kind;
      end
      in_packet <= packet_continues;
      if (coefficient_low) begin
        word_index <= 2'd0;
      end else begin
        word_index <= index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Malformed count
  // ---------------------------------------------------------------------------
  // A packet cut by nav_first counts here as well, once. Both events are
  // registered first to keep the counter off the port timing.
  logic interrupted;
  logic malformed_seen;
  logic interrupted_seen;

  assign interrupted = transfer & nav_first & in_packet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_seen    <= 1'b0;
      interrupted_seen  <= 1'b0;
      malformed_packets <= '0;
    end else begin
      malformed_seen    <= malformed;
      interrupted_seen  <= interrupted;
      malformed_packets <= malformed_packets + 16'(malformed_seen) + 16'(interrupted_seen);
    end
  end

  // ---------------------------------------------------------------------------
  // Fixed-length packets
  // ---------------------------------------------------------------------------
  // Only a status request can end on its first word. The others end on a
  // later word, whose kind and index are registers.
  logic [31:0] held_word;
  logic        header_complete;
  logic        motion_complete;
  logic        control_complete;
  logic        status_complete;

  assign header_complete  = continuing & packet_kind.header & nav_last & (word_index == 2'd0);
  assign motion_complete  = continuing & packet_kind.motion & nav_last & (word_index == 2'd1);
  assign control_complete = continuing & packet_kind.control & nav_last & (word_index == 2'd1);
  assign status_complete  = transfer & nav_first & nav_last & first_kind.status;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_word            <= '0;
      next_ping_number     <= '0;
      next_micronavigation <= 1'b0;
      next_previous_length <= '0;
      motion_offset        <= '0;
      motion_slope         <= '0;
      carrier_ratio        <= 16'd4096;
      focus_offset         <= 16'd64;
      timeout              <= 16'd16384;
      status_request       <= 1'b0;
    end else begin
      if (transfer && nav_first && first_kind.header) begin
        held_word <= nav_data;
      end else if (continuing && word_index == 2'd0 && !packet_kind.coefficients) begin
        held_word <= nav_data;
      end

      if (header_complete) begin
        next_ping_number     <= held_word[15:0];
        next_micronavigation <= held_word[16];
        next_previous_length <= nav_data[15:0];
      end

      if (motion_complete) begin
        motion_offset <= held_word[17:0];
        motion_slope  <= nav_data[15:0];
      end

      if (control_complete) begin
        carrier_ratio <= held_word[31:16];
        focus_offset  <= held_word[15:0];
        timeout       <= nav_data[31:16];
      end

      status_request <= status_complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient writes
  // ---------------------------------------------------------------------------
  // The port stays closed while a word waits, so the halves hold still until
  // the write slot has passed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_write_request <= 1'b0;
      coefficient_write_address <= '0;
      coefficient_write_data    <= '0;
    end else begin
      if (coefficient_low) begin
        coefficient_write_request <= 1'b1;
      end else if (coefficient_write_grant) begin
        coefficient_write_request <= 1'b0;
      end

      if (transfer && nav_first && first_kind.coefficients) begin
        coefficient_write_address <= nav_data[7:0];
      end else if (coefficient_write_grant) begin
        coefficient_write_address <= coefficient_write_address + 8'd1;
      end

      if (coefficient_high) begin
        coefficient_write_data[63:32] <= nav_data;
      end
      if (coefficient_low) begin
        coefficient_write_data[31:0] <= nav_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Discarded sample words
  // ---------------------------------------------------------------------------
  // The count belongs to the sample domain, so only the sample reset clears
  // it here. A core reset leaves it running, and the status packet in the
  // first cycle after that reset shows the count in force.
  logic [15:0] discarded_gray_synced;
  logic [15:0] discarded_binary;

  sync_2ff #(.WIDTH(16)) discarded_sync (
    .clk      (clk),
    .rst_n    (sample_rst_core_n),
    .data_in  (discarded_words_gray),
    .data_out (discarded_gray_synced)
  );

  always_comb begin
    for (int position = 0; position < 16; position++) begin
      discarded_binary[position] = ^(discarded_gray_synced >> position);
    end
  end

  always_ff @(posedge clk or negedge sample_rst_core_n) begin
    if (!sample_rst_core_n) begin
      discarded_sample_words <= '0;
    end else begin
      discarded_sample_words <= discarded_binary;
    end
  end

endmodule

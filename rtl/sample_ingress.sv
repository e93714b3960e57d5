// ===========================================================================
// sample_ingress.sv : sample stream, shading and stave memory writes
// ===========================================================================

module sample_ingress
  import sas_pkg::*;
(
  input  logic                    clk_sample,
  input  logic                    rst_n,
  input  logic                    core_reset_request,

  input  logic                    sample_valid,
  output logic                    sample_ready,
  input  logic                    sample_first,
  input  logic [31:0]             sample_data,

  output logic [COLUMNS-1:0]      stave_write_enable,
  output logic [8:0]              stave_write_address,
  output logic [31:0]             stave_write_data,

  output logic [POINTER_BITS-1:0] write_pointer_gray,
  output logic                    ping_request,
  output logic [15:0]             discarded_words_gray,
  input  logic [POINTER_BITS-1:0] completed_pointer_gray,
  input  logic                    ping_answer
);

  // The core in reset clears every pointer and toggle of the ingress and
  // holds them cleared until its request ends.
  logic flush;

  assign flush = core_reset_request;

  // ---------------------------------------------------------------------------
  // Crossings from the core
  // ---------------------------------------------------------------------------
  logic [POINTER_BITS-1:0] completed_gray_synced;
  logic                    ping_answer_synced;

  sync_2ff #(.WIDTH(POINTER_BITS)) completed_sync (
    .clk      (clk_sample),
    .rst_n    (rst_n),
    .data_in  (completed_pointer_gray),
    .data_out (completed_gray_synced)
  );

  sync_2ff #(.WIDTH(1)) answer_sync (
    .clk      (clk_sample),
    .rst_n    (rst_n),
    .data_in  (ping_answer),
    .data_out (ping_answer_synced)
  );

  // Gray to binary
  logic [POINTER_BITS-1:0] completed_binary;
  logic [POINTER_BITS-1:0] completed_pointer;

  always_comb begin
    completed_binary[POINTER_BITS-1] = completed_gray_synced[POINTER_BITS-1];
    for (int position = POINTER_BITS - 2; position >= 0; position--) begin
      completed_binary[position] = completed_binary[position+1] ^ completed_gray_synced[position];
    end
  end

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      completed_pointer <= '0;
    end else if (flush) begin
      completed_pointer <= '0;
    end else begin
      completed_pointer <= completed_binary;
    end
  end

  // Pointer settle
  logic [3:0] settle_count;
  logic       settled;

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 4'(SETTLE_CYCLES);
    end else if (flush) begin
      settle_count <= 4'(SETTLE_CYCLES);
    end else if (settle_count != 0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  assign settled = (settle_count == 0);

  // ---------------------------------------------------------------------------
  // Input skid buffer
  // ---------------------------------------------------------------------------
  logic        ready;
  logic        accept;
  logic        head_valid;
  logic        head_first;
  logic [31:0] head_data;
  logic        spare_valid;
  logic        spare_first;
  logic [31:0] spare_data;
  logic        head_pop;
  logic        head_free;
  logic        spare_valid_next;

  // A first word waits at the port until the ping start handshake has ended,
  // so the next ping header cannot be released before the core adopts it.
  // Ready is raised only for a word that was already held at the port in the
  // previous cycle, so it comes from a register: the 11.3 ns budgets on both
  // sides of the port leave no time for a path from sample_first.
  logic handshake_done;

  assign sample_ready     = ready & ~core_reset_request;
  assign accept           = sample_valid & sample_ready;
  assign head_free        = ~head_valid | head_pop;
  assign spare_valid_next = head_free ? 1'b0 : (spare_valid | accept);

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      ready       <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush) begin
      ready       <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready       <= ~spare_valid_next & sample_valid & ~accept & (~sample_first | handshake_done);
      head_valid  <= head_free ? (spare_valid | accept) : 1'b1;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk_sample) begin
    if (head_free) begin
      head_first <= spare_valid ? spare_first : sample_first;
      head_data  <= spare_valid ? spare_data : sample_data;
    end

    if (!head_free && accept) begin
      spare_first <= sample_first;
      spare_data  <= sample_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Word decision
  // ---------------------------------------------------------------------------
  logic [POINTER_BITS-1:0] sample_pointer;
  logic [4:0]              stave_index;
  logic                    discarding;
  logic                    handshake_started;
  logic [POINTER_BITS-1:0] window_distance;
  logic                    window_open;
  logic                    answer_arrived;
  logic                    cut_short;
  logic                    leave_discard;
  logic                    discard_word;
  logic                    start_handshake;
  logic                    write_word;

  logic port_first;
  logic buffer_empty;

  assign window_distance = sample_pointer - completed_pointer;
  assign window_open     = settled & (window_distance <= POINTER_BITS'(WINDOW_LOOKAHEAD));
  assign answer_arrived  = handshake_started & (ping_answer_synced == ping_request);
  assign handshake_done  = answer_arrived;
  assign port_first      = sample_valid & sample_first;
  assign buffer_empty    = ~head_valid & ~spare_valid;

  // Ping start at the port
  always_comb begin
    cut_short       = 1'b0;
    start_handshake = 1'b0;

    if (port_first && buffer_empty && !handshake_started) begin
      if (!discarding && stave_index != 0) begin
        cut_short = 1'b1;
      end else begin
        start_handshake = settled & (completed_pointer == sample_pointer);
      end
    end
  end

  // Buffered word
  always_comb begin
    leave_discard = 1'b0;
    discard_word  = 1'b0;
    write_word    = 1'b0;

    if (head_valid) begin
      if (head_first) begin
        leave_discard = discarding;
        write_word    = 1'b1;
      end else if (discarding) begin
        discard_word = 1'b1;
      end else begin
        write_word = window_open;
      end
    end
  end

  assign head_pop = discard_word | write_word;

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      sample_pointer    <= '0;
      stave_index       <= '0;
      discarding        <= 1'b1;
      handshake_started <= 1'b0;
      ping_request      <= 1'b0;
    end else if (flush) begin
      sample_pointer    <= '0;
      stave_index       <= '0;
      discarding        <= 1'b1;
      handshake_started <= 1'b0;
      ping_request      <= 1'b0;
    end else begin
      if (leave_discard) begin
        discarding <= 1'b0;
      end

      if (cut_short) begin
        stave_index <= '0;
      end else if (write_word) begin
        stave_index <= (stave_index == 5'd23) ? 5'd0 : stave_index + 1'b1;
      end

      if (write_word && stave_index == 5'd23) begin
        sample_pointer <= sample_pointer + 1'b1;
      end

      if (start_handshake) begin
        ping_request      <= ~ping_request;
        handshake_started <= 1'b1;
      end else if (accept && sample_first) begin
        handshake_started <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Discarded word count
  // ---------------------------------------------------------------------------
  // Words of a range sample cut short are added to a backlog that drains one
  // per cycle, so the Gray count never moves more than one step at a time.
  logic [4:0]  discard_backlog;
  logic [4:0]  discard_added;
  logic        discard_drained;
  logic [15:0] discarded_words;

  assign discard_added   = cut_short ? stave_index : 5'(discard_word);
  assign discard_drained = (discard_backlog != 0);

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      discard_backlog      <= '0;
      discarded_words      <= '0;
      discarded_words_gray <= '0;
    end else begin
      discard_backlog <= discard_backlog - 5'(discard_drained) + discard_added;

      if (discard_drained) begin
        discarded_words <= discarded_words + 1'b1;
      end

      discarded_words_gray <= discarded_words ^ (discarded_words >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Shading operands
  // ---------------------------------------------------------------------------
  logic                    operand_valid;
  logic                    operand_last;
  logic [3:0]              operand_column;
  logic [8:0]              operand_address;
  logic signed [15:0]      operand_i;
  logic signed [15:0]      operand_q;
  logic [11:0]             operand_weight;
  logic [3:0]              column;
  logic                    row;
  logic [11:0]             weight;

  assign row    = (stave_index >= 5'd12);
  assign column = row ? 4'(stave_index - 5'd12) : stave_index[3:0];

  // Taper by column
  always_comb begin
    case (column)
      4'd0, 4'd11: weight = 12'd392;
      4'd1, 4'd10: weight = 12'd879;
      4'd2, 4'd9:  weight = 12'd1724;
      4'd3, 4'd8:  weight = 12'd2699;
      4'd4, 4'd7:  weight = 12'd3543;
      default:     weight = 12'd4031;
    endcase
  end

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= write_word & ~flush;
    end
  end

  always_ff @(posedge clk_sample) begin
    if (write_word) begin
      operand_last    <= (stave_index == 5'd23);
      operand_column  <= column;
      operand_address <= {row, sample_pointer[7:0]};
      operand_i       <= head_data[31:16];
      operand_q       <= head_data[15:0];
      operand_weight  <= weight;
    end
  end

  // ---------------------------------------------------------------------------
  // Shading and write register
  // ---------------------------------------------------------------------------
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;
  logic               write_last;

  assign product_i = operand_i * $signed({1'b0, operand_weight});
  assign product_q = operand_q * $signed({1'b0, operand_weight});

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      stave_write_enable <= '0;
      write_last         <= 1'b0;
    end else if (flush) begin
      stave_write_enable <= '0;
      write_last         <= 1'b0;
    end else begin
      stave_write_enable <= operand_valid ? (COLUMNS'(1) << operand_column) : '0;
      write_last         <= operand_valid & operand_last;
    end
  end

  always_ff @(posedge clk_sample) begin
    if (operand_valid) begin
      stave_write_address <= operand_address;
      stave_write_data    <= {product_i[27:12], product_q[27:12]};
    end
  end

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------
  logic [POINTER_BITS-1:0] write_pointer;

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else if (flush) begin
      write_pointer      <= '0;
      write_pointer_gray <= '0;
    end else begin
      if (write_last) begin
        write_pointer <= write_pointer + 1'b1;
      end

      write_pointer_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

endmodule

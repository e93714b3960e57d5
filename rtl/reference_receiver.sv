// ===========================================================================
// reference_receiver.sv : reference stream, window judging and bank pair
// ===========================================================================

module reference_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic        ref_first,
  input  logic [63:0] ref_data,

  input  logic        ping_start,
  input  logic        flush,
  input  logic [15:0] ping_number,
  input  logic [10:0] reference_blocks,
  input  logic [15:0] current_block,

  output logic        bank_in_use,
  input  logic        bank_release,
  input  logic        bank_read_enable,
  input  logic [8:0]  bank_read_address,
  output logic [63:0] bank_read_data,

  output logic [15:0] discarded_windows,
  output logic [15:0] discarded_words
);

  localparam logic [8:0] LAST_WORD = 9'd479;

  typedef enum logic [1:0] {
    BANK_FREE,
    BANK_FILLING,
    BANK_FULL,
    BANK_IN_USE
  } bank_state_t;

  typedef enum logic [1:0] {
    WINDOW_NONE,
    WINDOW_FILL,
    WINDOW_SKIP
  } window_mode_t;

  // ---------------------------------------------------------------------------
  // Input skid buffer
  // ---------------------------------------------------------------------------
  logic        ready;
  logic        accept;
  logic        head_valid;
  logic        head_first;
  logic [63:0] head_data;
  logic        spare_valid;
  logic        spare_first;
  logic [63:0] spare_data;
  logic        head_pop;
  logic        head_free;
  logic        spare_valid_next;

  assign ref_ready        = ready;
  assign accept           = ref_valid & ready;
  assign head_free        = ~head_valid | head_pop;
  assign spare_valid_next = head_free ? 1'b0 : (spare_valid | accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready       <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      ready       <= ~spare_valid_next;
      head_valid  <= head_free ? (spare_valid | accept) : 1'b1;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_first <= spare_valid ? spare_first : ref_first;
      head_data  <= spare_valid ? spare_data : ref_data;
    end

    if (!head_free && accept) begin
      spare_first <= ref_first;
      spare_data  <= ref_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank occupancy
  // ---------------------------------------------------------------------------
  bank_state_t bank_state [2];
  logic [15:0] bank_block [2];
  logic [1:0]  bank_held;
  logic [1:0]  bank_stale;
  logic [1:0]  holds_current;
  logic [1:0]  holds_next;
  logic [1:0]  bank_taken;
  logic        bank_free;
  logic        free_bank;
  logic        used_bank;
  logic [15:0] next_block;
  logic [15:0] following_block;

  assign next_block = current_block + 1'b1;

  // A registered copy of next_block for judging headers, which only happens
  // while the correlator's block has not moved for a cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      following_block <= 16'd1;
    end else begin
      following_block <= next_block;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_status
    assign bank_held[bank]     = (bank_state[bank] != BANK_FREE);
    assign holds_current[bank] = bank_held[bank] & (bank_block[bank] == current_block);
    assign holds_next[bank]    = bank_held[bank] & (bank_block[bank] == following_block);
  end

  // A stale bank is freed one cycle after the correlator has passed it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_stale <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_stale[bank] <= bank_held[bank] & (bank_block[bank] < current_block);
      end
    end
  end

  // The expected block is the lowest at or after the correlator's own that no
  // bank holds, which is current_block plus 0, 1 or 2.
  logic [1:0] expected_select;

  assign expected_select[0] = ~(|holds_current);
  assign expected_select[1] = (|holds_current) & ~(|holds_next);

  assign bank_free   = (bank_state[0] == BANK_FREE) | (bank_state[1] == BANK_FREE);
  assign free_bank   = (bank_state[0] != BANK_FREE);
  assign used_bank   = (bank_state[1] == BANK_IN_USE);
  assign bank_in_use = ((bank_state[0] == BANK_IN_USE) & (bank_block[0] == current_block))
                     | ((bank_state[1] == BANK_IN_USE) & (bank_block[1] == current_block));

  // Take over a full bank for the current block
  always_comb begin
    bank_taken = 2'b00;
    if (bank_state[0] != BANK_IN_USE && bank_state[1] != BANK_IN_USE) begin
      if (bank_state[0] == BANK_FULL && bank_block[0] == current_block) begin
        bank_taken[0] = 1'b1;
      end else if (bank_state[1] == BANK_FULL && bank_block[1] == current_block) begin
        bank_taken[1] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window tracking and header judging
  // ---------------------------------------------------------------------------
  window_mode_t window_mode;
  logic [8:0]   word_count;
  logic         fill_bank;
  logic         ping_seen;
  logic         window_cancel;
  logic         filling;
  logic         skipping;
  logic         header;
  logic         sample_word;
  logic         end_window;
  logic         fill_word;
  logic         skip_word;
  logic         stray_word;
  logic         judge;
  logic         header_accept;
  logic         header_discard;
  logic         window_accepted;
  logic         window_discarded;
  logic         last_word;
  logic [15:0]  header_ping;
  logic [15:0]  header_block;
  logic [15:0]  ping_distance;
  logic         same_ping;
  logic         older_ping;
  logic         has_reference;

  // A window in progress is given up when its bank is freed under it
  assign window_cancel = (window_mode == WINDOW_FILL) & (ping_start | flush | bank_stale[fill_bank]);
  assign filling       = (window_mode == WINDOW_FILL) & ~window_cancel;
  assign skipping      = (window_mode == WINDOW_SKIP) | window_cancel;

  assign header      = head_valid & head_first;
  assign sample_word = head_valid & ~head_first;
  assign end_window  = header & (filling | skipping);
  assign fill_word   = sample_word & filling;
  assign skip_word   = sample_word & skipping;
  assign stray_word  = sample_word & (window_mode == WINDOW_NONE);
  assign last_word   = (word_count == LAST_WORD);

  assign header_ping   = head_data[31:16];
  assign header_block  = head_data[15:0];
  assign ping_distance = header_ping - ping_number;

  // Header comparisons are registered and used one cycle later. They are
  // fresh while the head word and the correlator's block have not moved since
  // they were taken, and a ping start is never judged.
  logic [2:0]  block_equal;
  logic [2:0]  block_below;
  logic        header_fresh;
  logic [15:0] compared_block;
  logic        expected_equal;
  logic        expected_below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      same_ping      <= 1'b0;
      older_ping     <= 1'b0;
      has_reference  <= 1'b0;
      block_equal    <= '0;
      block_below    <= '0;
      header_fresh   <= 1'b0;
      compared_block <= '0;
    end else begin
      same_ping      <= ping_distance == 16'd0;
      older_ping     <= ping_distance[15];
      has_reference  <= header_block < {5'd0, reference_blocks};
      block_equal[0] <= header_block == current_block;
      block_equal[1] <= header_block == next_block;
      block_equal[2] <= header_block == current_block + 16'd2;
      block_below[0] <= header_block < current_block;
      block_below[1] <= header_block < next_block;
      block_below[2] <= header_block < current_block + 16'd2;
      header_fresh   <= ~head_free;
      compared_block <= current_block;
    end
  end

  always_comb begin
    if (expected_select[0]) begin
      expected_equal = block_equal[0];
      expected_below = block_below[0];
    end else if (expected_select[1]) begin
      expected_equal = block_equal[1];
      expected_below = block_below[1];
    end else begin
      expected_equal = block_equal[2];
      expected_below = block_below[2];
    end
  end

  assign header_accept  = same_ping & has_reference & expected_equal & bank_free;
  assign header_discard = older_ping | (same_ping & (expected_below | ~has_reference));

  // Headers wait before the first ping, in a ping start cycle and during a flush
  assign judge            = header & header_fresh & (compared_block == current_block) & (window_mode == WINDOW_NONE) & ping_seen & ~ping_start & ~flush;
  assign window_accepted  = judge & header_accept;
  assign window_discarded = judge & header_discard;

  assign head_pop = fill_word | skip_word | stray_word | window_accepted | window_discarded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_mode <= WINDOW_NONE;
      word_count  <= '0;
      fill_bank   <= 1'b0;
      ping_seen   <= 1'b0;
    end else begin
      if (ping_start) begin
        ping_seen <= 1'b1;
      end

      if (end_window) begin
        window_mode <= WINDOW_NONE;
      end else if (window_accepted) begin
        window_mode <= WINDOW_FILL;
      end else if (window_discarded) begin
        window_mode <= WINDOW_SKIP;
      end else if ((fill_word || skip_word) && last_word) begin
        window_mode <= WINDOW_NONE;
      end else if (window_cancel) begin
        window_mode <= WINDOW_SKIP;
      end

      if (window_accepted || window_discarded) begin
        word_count <= '0;
      end else if (fill_word || skip_word) begin
        word_count <= word_count + 1'b1;
      end

      if (window_accepted) begin
        fill_bank <= free_bank;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank states
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_state[bank] <= BANK_FREE;
        bank_block[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (ping_start || flush || bank_stale[bank]) begin
          bank_state[bank] <= BANK_FREE;
        end else begin
          case (bank_state[bank])
            BANK_FREE: begin
              if (window_accepted && free_bank == 1'(bank)) begin
                bank_state[bank] <= BANK_FILLING;
                bank_block[bank] <= header_block;
              end
            end

            BANK_FILLING: begin
              if (fill_bank == 1'(bank)) begin
                if (end_window) begin
                  bank_state[bank] <= BANK_FREE;
                end else if (fill_word && last_word) begin
                  bank_state[bank] <= BANK_FULL;
                end
              end
            end

            BANK_FULL: begin
              if (bank_taken[bank]) begin
                bank_state[bank] <= BANK_IN_USE;
              end
            end

            default: begin
              if (bank_release) begin
                bank_state[bank] <= BANK_FREE;
              end
            end
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Discard counters
  // ---------------------------------------------------------------------------
  // A dropped window is counted one cycle later, which keeps the header
  // decision off the counter's carry chain.
  logic window_dropped;
  logic window_drop_seen;

  assign window_dropped = window_cancel | (end_window & filling) | window_discarded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_drop_seen  <= 1'b0;
      discarded_windows <= '0;
      discarded_words   <= '0;
    end else begin
      window_drop_seen <= window_dropped;
      if (window_drop_seen) begin
        discarded_windows <= discarded_windows + 1'b1;
      end

      if (stray_word) begin
        discarded_words <= discarded_words + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank memories
  // ---------------------------------------------------------------------------
  logic        memory_enable [2];
  logic        memory_write [2];
  logic [8:0]  memory_address [2];
  logic [63:0] memory_data;
  logic [63:0] memory_read_data [2];
  logic [1:0]  read_select;
  logic [3:0]  quarter_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        memory_enable[bank] <= 1'b0;
        memory_write[bank]  <= 1'b0;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        memory_enable[bank] <= (fill_word & (fill_bank == 1'(bank)))
                             | (bank_read_enable & (bank_state[bank] == BANK_IN_USE));
        memory_write[bank]  <= fill_word & (fill_bank == 1'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      memory_address[bank] <= (fill_word && fill_bank == 1'(bank)) ? word_count : bank_read_address;
    end

    if (fill_word) begin
      memory_data <= head_data;
    end

    read_select <= {read_select[0], used_bank};
  end

  // The bank select of the read data is held in four copies, one for each
  // 16-bit quarter, to keep its fanout off the correlator's products.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
    (* keep *)
    always_ff @(posedge clk) begin
      quarter_select[quarter] <= read_select[1];
    end

    logic [15:0] quarter_zero;
    logic [15:0] quarter_one;

    assign quarter_zero = memory_read_data[0][16*quarter +: 16];
    assign quarter_one  = memory_read_data[1][16*quarter +: 16];

    assign bank_read_data[16*quarter +: 16] = quarter_select[quarter] ? quarter_one : quarter_zero;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_memory
    reference_memory bank_memory (
      .clk          (clk),
      .enable       (memory_enable[bank]),
      .write_enable (memory_write[bank]),
      .address      (memory_address[bank]),
      .write_data   (memory_data),
      .read_data    (memory_read_data[bank]),
      .test_mode    (test_mode)
    );
  end

endmodule

// ===========================================================================
// correlator.sv : micronavigation block correlation and peak search
// ===========================================================================

module correlator
  import sas_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_enable,

  input  logic                    sample_reset_request,
  input  logic                    ping_start,
  input  logic [15:0]             ping_number,
  input  logic [10:0]             reference_blocks,
  input  logic                    ping_active,
  input  logic [POINTER_BITS-1:0] ping_base,
  input  logic [POINTER_BITS-1:0] write_pointer,
  input  logic                    pointer_valid,
  input  logic [3:0]              stave_counter,
  input  logic [15:0]             lane_block,
  input  logic                    correction_taken,

  input  logic                    ref_valid,
  output logic                    ref_ready,
  input  logic                    ref_first,
  input  logic [63:0]             ref_data,

  output logic                    correlator_read_enable,
  output logic [8:0]              correlator_read_address,
  input  logic [31:0]             correlator_read_data,

  output logic                    correction_valid,
  output logic [15:0]             correction_block,
  output logic [17:0]             correction_value,
  output logic [15:0]             discarded_windows,
  output logic [15:0]             discarded_words
);

  localparam int LAGS             = 17;
  localparam int WINDOW_SAMPLES   = 80;
  localparam int SAMPLE_WORDS     = 12;
  localparam int ACCUMULATOR_BITS = 26;

  // Bank reads return three cycles after the request: bank input register,
  // SRAM, capture register.
  localparam int BANK_LATENCY     = 3;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_FETCH,
    PHASE_COMPUTE,
    PHASE_DRAIN
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] column;
    logic [4:0] lag;
    logic       first_sample;
    logic       last_sample;
  } step_tag_t;

  // ---------------------------------------------------------------------------
  // Local flush
  // ---------------------------------------------------------------------------
  logic flush;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b1;
    end else begin
      flush <= sample_reset_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference banks
  // ---------------------------------------------------------------------------
  logic [15:0] block;
  logic        bank_in_use;
  logic        bank_release;
  logic        bank_read_enable;
  logic [8:0]  bank_read_address;
  logic [63:0] bank_read_data;

  reference_receiver receiver (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .ref_valid         (ref_valid),
    .ref_ready         (ref_ready),
    .ref_first         (ref_first),
    .ref_data          (ref_data),
    .ping_start        (ping_start),
    .flush             (flush),
    .ping_number       (ping_number),
    .reference_blocks  (reference_blocks),
    .current_block     (block),
    .bank_in_use       (bank_in_use),
    .bank_release      (bank_release),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .discarded_windows (discarded_windows),
    .discarded_words   (discarded_words)
  );

  // ---------------------------------------------------------------------------
  // Block and sample control
  // ---------------------------------------------------------------------------
  phase_t                  phase;
  logic                    running;
  logic [5:0]              sample_index;
  logic [POINTER_BITS-1:0] sample_pointer;
  logic [POINTER_BITS-1:0] written_distance;
  logic                    sample_readable;
  logic                    block_overtaken;
  logic                    abandon;
  logic                    start_fetch;
  logic                    fetch_complete;
  logic                    compute_complete;
  logic                    sample_done;
  logic                    block_done;
  step_tag_t               metric_tag;

  assign sample_pointer   = ping_base + {block[2:0], sample_index};
  assign written_distance = write_pointer - sample_pointer;
  assign sample_readable  = pointer_valid & (written_distance != 0) & (written_distance <= 9'd256);

  // The lanes have moved past this block, so its correction is no longer wanted
  assign block_overtaken = running & ping_active & ~ping_start & (lane_block > block);
  assign abandon         = flush | ping_start | block_overtaken;

  assign start_fetch  = (phase == PHASE_IDLE) & running & ping_active & bank_in_use & sample_readable;
  assign sample_done  = metric_tag.valid & (metric_tag.lag == 5'(LAGS - 1));
  assign block_done   = sample_done & metric_tag.last_sample;
  assign bank_release = block_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= PHASE_IDLE;
      running      <= 1'b0;
      block        <= '0;
      sample_index <= '0;
    end else if (abandon) begin
      phase        <= PHASE_IDLE;
      running      <= ~flush & (running | ping_start);
      block        <= (flush || ping_start) ? 16'd0 : lane_block;
      sample_index <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_fetch) begin
            phase <= PHASE_FETCH;
          end
        end

        PHASE_FETCH: begin
          if (fetch_complete) begin
            phase <= PHASE_COMPUTE;
          end
        end

        PHASE_COMPUTE: begin
          if (compute_complete) begin
            phase <= PHASE_DRAIN;
          end
        end

        default: begin
          if (sample_done) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase

      if (block_done) begin
        block <= block + 1'b1;
      end

      if (sample_done) begin
        sample_index <= sample_index + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Current sample fetch through the read slot
  // ---------------------------------------------------------------------------
  // Twelve words, row 0 then row 1, columns 0 to 5 in slot order
  logic [3:0]              slot_column_next;
  logic [3:1]              slot_column_upper;
  logic [3:0]              slot_column;
  logic                    fetch_row;
  logic [2:0]              fetch_column;
  logic                    requests_done;
  logic [3:0]              capture_count;
  logic [READ_LATENCY-1:0] request_delay;
  logic                    capture;

  // Column (t + 6) mod 12 of counter value t, decoded one cycle ahead. Bit 0
  // is counter bit 0, because the column has the parity of t. A separate flop
  // for it is merged into the counter bit by synthesis, and the survivor then
  // pairs with the wrong register in the RTL comparison.
  assign slot_column_next = (stave_counter >= 4'd5) ? stave_counter - 4'd5 : stave_counter + 4'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_column_upper <= 3'd3;
    end else begin
      slot_column_upper <= slot_column_next[3:1];
    end
  end

  assign slot_column = {slot_column_upper, stave_counter[0]};

  assign correlator_read_enable  = (phase == PHASE_FETCH) & ~requests_done & (slot_column == {1'b0, fetch_column});
  assign correlator_read_address = {fetch_row, sample_pointer[7:0]};

  assign capture        = request_delay[READ_LATENCY-1];
  assign fetch_complete = capture & (capture_count == 4'(SAMPLE_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_row     <= 1'b0;
      fetch_column  <= '0;
      requests_done <= 1'b0;
      capture_count <= '0;
      request_delay <= '0;
    end else if (abandon || start_fetch) begin
      fetch_row     <= 1'b0;
      fetch_column  <= '0;
      requests_done <= 1'b0;
      capture_count <= '0;
      request_delay <= '0;
    end else begin
      request_delay <= {request_delay[READ_LATENCY-2:0], correlator_read_enable};

      if (correlator_read_enable) begin
        if (fetch_column == 3'd5) begin
          fetch_column  <= '0;
          fetch_row     <= 1'b1;
          requests_done <= fetch_row;
        end else begin
          fetch_column <= fetch_column + 1'b1;
        end
      end

      if (capture) begin
        capture_count <= capture_count + 1'b1;
      end
    end
  end

  // Reduced current words, shifted in on their own gated clock
  logic        capture_clock;
  logic [15:0] current_word [SAMPLE_WORDS];

  clock_gate capture_gate (
    .clk         (clk),
    .enable      (capture),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    for (int word = 0; word < SAMPLE_WORDS - 1; word++) begin
      current_word[word] <= current_word[word+1];
    end
    current_word[SAMPLE_WORDS-1] <= {correlator_read_data[31:24], correlator_read_data[15:8]};
  end

  // ---------------------------------------------------------------------------
  // Reference reads, one word per lag and column
  // ---------------------------------------------------------------------------
  logic [4:0] lag_count;
  logic [2:0] column_count;
  logic [8:0] reference_address;
  step_tag_t  issue_tag;
  step_tag_t  reference_tag [BANK_LATENCY];

  assign compute_complete  = (phase == PHASE_COMPUTE) & (column_count == 3'd5) & (lag_count == 5'(LAGS - 1));
  assign bank_read_enable  = (phase == PHASE_COMPUTE);
  assign bank_read_address = reference_address;

  assign issue_tag.valid        = (phase == PHASE_COMPUTE);
  assign issue_tag.column       = column_count;
  assign issue_tag.lag          = lag_count;
  assign issue_tag.first_sample = (sample_index == 6'd0);
  assign issue_tag.last_sample  = (sample_index == 6'd63);

  // Lag index l reads entry sample_index + l of each column's 80-word window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_count         <= '0;
      column_count      <= '0;
      reference_address <= '0;
    end else if (phase != PHASE_COMPUTE) begin
      lag_count         <= '0;
      column_count      <= '0;
      reference_address <= {3'd0, sample_index};
    end else if (column_count == 3'd5) begin
      lag_count         <= lag_count + 1'b1;
      column_count      <= '0;
      reference_address <= reference_address - 9'(5 * WINDOW_SAMPLES - 1);
    end else begin
      column_count      <= column_count + 1'b1;
      reference_address <= reference_address + 9'(WINDOW_SAMPLES);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < BANK_LATENCY; stage++) begin
        reference_tag[stage] <= '0;
      end
    end else if (abandon) begin
      for (int stage = 0; stage < BANK_LATENCY; stage++) begin
        reference_tag[stage] <= '0;
      end
    end else begin
      reference_tag[0] <= issue_tag;
      for (int stage = 1; stage < BANK_LATENCY; stage++) begin
        reference_tag[stage] <= reference_tag[stage-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Complex products, both rows
  // ---------------------------------------------------------------------------
  logic              computing;
  logic              datapath_clock;
  step_tag_t         data_tag;
  logic signed [7:0] current_i [2];
  logic signed [7:0] current_q [2];
  logic signed [7:0] reference_i [2];
  logic signed [7:0] reference_q [2];

  assign computing = (phase == PHASE_COMPUTE) | (phase == PHASE_DRAIN);

  clock_gate datapath_gate (
    .clk         (clk),
    .enable      (computing),
    .scan_enable (scan_enable),
    .gated_clk   (datapath_clock)
  );

  assign data_tag = reference_tag[BANK_LATENCY-1];

  // The current words of a column are picked one stage before the reference
  // data arrive. They cannot move then, because captures end before compute.
  step_tag_t   select_tag;
  logic [3:0]  row_zero_word;
  logic [3:0]  row_one_word;
  logic [15:0] current_pair [2];

  assign select_tag    = reference_tag[BANK_LATENCY-2];
  assign row_zero_word = {1'b0, select_tag.column};
  assign row_one_word  = row_zero_word + 4'd6;

  always_ff @(posedge datapath_clock) begin
    current_pair[0] <= current_word[row_zero_word];
    current_pair[1] <= current_word[row_one_word];
  end

  assign current_i[0]   = current_pair[0][15:8];
  assign current_q[0]   = current_pair[0][7:0];
  assign current_i[1]   = current_pair[1][15:8];
  assign current_q[1]   = current_pair[1][7:0];
  assign reference_i[0] = bank_read_data[63:56];
  assign reference_q[0] = bank_read_data[47:40];
  assign reference_i[1] = bank_read_data[31:24];
  assign reference_q[1] = bank_read_data[15:8];

  step_tag_t          product_tag;
  logic signed [15:0] product_ii [2];
  logic signed [15:0] product_qq [2];
  logic signed [15:0] product_qi [2];
  logic signed [15:0] product_iq [2];

  always_ff @(posedge datapath_clock) begin
    for (int row = 0; row < 2; row++) begin
      product_ii[row] <= current_i[row] * reference_i[row];
      product_qq[row] <= current_q[row] * reference_q[row];
      product_qi[row] <= current_q[row] * reference_i[row];
      product_iq[row] <= current_i[row] * reference_q[row];
    end
  end

  // x * conj(y) summed over both rows
  step_tag_t          sum_tag;
  step_tag_t          rotate_tag;
  logic signed [17:0] sum_real;
  logic signed [17:0] sum_imaginary;

  always_ff @(posedge datapath_clock) begin
    sum_real      <= 18'(product_ii[0]) + 18'(product_qq[0]) + 18'(product_ii[1]) + 18'(product_qq[1]);
    sum_imaginary <= 18'(product_qi[0]) - 18'(product_iq[0]) + 18'(product_qi[1]) - 18'(product_iq[1]);
  end

  // ---------------------------------------------------------------------------
  // Sum over the six columns of one lag
  // ---------------------------------------------------------------------------
  logic signed [19:0] partial_real;
  logic signed [19:0] partial_imaginary;
  logic signed [19:0] lag_real;
  logic signed [19:0] lag_imaginary;
  logic               lag_end;

  assign lag_end       = sum_tag.valid & (sum_tag.column == 3'd5);
  assign lag_real      = partial_real + 20'(sum_real);
  assign lag_imaginary = partial_imaginary + 20'(sum_imaginary);

  always_ff @(posedge datapath_clock) begin
    if (sum_tag.valid) begin
      partial_real      <= (sum_tag.column == 3'd0) ? 20'(sum_real) : lag_real;
      partial_imaginary <= (sum_tag.column == 3'd0) ? 20'(sum_imaginary) : lag_imaginary;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_tag <= '0;
      sum_tag     <= '0;
      rotate_tag  <= '0;
      metric_tag  <= '0;
    end else if (abandon) begin
      product_tag <= '0;
      sum_tag     <= '0;
      rotate_tag  <= '0;
      metric_tag  <= '0;
    end else begin
      product_tag <= data_tag;
      sum_tag     <= product_tag;
      rotate_tag  <= lag_end ? sum_tag : '0;
      metric_tag  <= rotate_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Lag accumulators
  // ---------------------------------------------------------------------------
  // The 17 accumulators form a ring that turns once per lag, so the adder
  // only ever sees the head entry and the ring needs no read multiplexer.
  // A block's first sample writes every entry afresh, which also realigns
  // the ring after an abandoned block.
  logic                               accumulator_clock;
  logic signed [ACCUMULATOR_BITS-1:0] accumulator_real [LAGS];
  logic signed [ACCUMULATOR_BITS-1:0] accumulator_imaginary [LAGS];
  logic signed [ACCUMULATOR_BITS-1:0] base_real;
  logic signed [ACCUMULATOR_BITS-1:0] base_imaginary;

  clock_gate accumulator_gate (
    .clk         (clk),
    .enable      (lag_end),
    .scan_enable (scan_enable),
    .gated_clk   (accumulator_clock)
  );

  assign base_real      = sum_tag.first_sample ? '0 : accumulator_real[0];
  assign base_imaginary = sum_tag.first_sample ? '0 : accumulator_imaginary[0];

  always_ff @(posedge accumulator_clock) begin
    for (int lag = 0; lag < LAGS - 1; lag++) begin
      accumulator_real[lag]      <= accumulator_real[lag+1];
      accumulator_imaginary[lag] <= accumulator_imaginary[lag+1];
    end
    accumulator_real[LAGS-1]      <= base_real + ACCUMULATOR_BITS'(partial_real) + ACCUMULATOR_BITS'(sum_real);
    accumulator_imaginary[LAGS-1] <= base_imaginary + ACCUMULATOR_BITS'(partial_imaginary) + ACCUMULATOR_BITS'(sum_imaginary);
  end

  // ---------------------------------------------------------------------------
  // Peak search and pending correction
  // ---------------------------------------------------------------------------
  logic                        negative_real;
  logic                        negative_imaginary;
  logic [ACCUMULATOR_BITS-1:0] magnitude_real;
  logic [ACCUMULATOR_BITS-1:0] magnitude_imaginary;
  logic [ACCUMULATOR_BITS:0]   metric;
  logic [ACCUMULATOR_BITS:0]   best_metric;
  logic [4:0]                  best_lag;
  logic                        better;
  logic [4:0]                  peak_lag;
  logic [4:0]                  peak_offset;

  // |x| is x inverted plus one for a negative x, and both ones go into the
  // same sum, so the metric needs a single carry chain.
  assign negative_real       = accumulator_real[LAGS-1][ACCUMULATOR_BITS-1];
  assign negative_imaginary  = accumulator_imaginary[LAGS-1][ACCUMULATOR_BITS-1];
  assign magnitude_real      = accumulator_real[LAGS-1] ^ {ACCUMULATOR_BITS{negative_real}};
  assign magnitude_imaginary = accumulator_imaginary[LAGS-1] ^ {ACCUMULATOR_BITS{negative_imaginary}};

  always_ff @(posedge clk) begin
    if (rotate_tag.valid && rotate_tag.last_sample) begin
      metric <= {1'b0, magnitude_real} + {1'b0, magnitude_imaginary} + (ACCUMULATOR_BITS+1)'(negative_real) + (ACCUMULATOR_BITS+1)'(negative_imaginary);
    end
  end

  // Strictly greater, so the lower lag keeps a tie
  assign better      = (metric_tag.lag == 5'd0) | (metric > best_metric);
  assign peak_lag    = better ? metric_tag.lag : best_lag;
  assign peak_offset = peak_lag - 5'd8;

  always_ff @(posedge clk) begin
    if (metric_tag.valid && metric_tag.last_sample) begin
      best_metric <= better ? metric : best_metric;
      best_lag    <= peak_lag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
      correction_block <= '0;
      correction_value <= '0;
    end else if (flush || ping_start) begin
      correction_valid <= 1'b0;
    end else if (block_done) begin
      correction_valid <= 1'b1;
      correction_block <= block;
      correction_value <= {{5{peak_offset[4]}}, peak_offset, 8'd0};
    end else if (correction_taken) begin
      correction_valid <= 1'b0;
    end
  end

endmodule

// ===========================================================================
// delay_generator.sv : tap and phase recursion of one lane
// ===========================================================================

module delay_generator
  import sas_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        sample_reset_request,
  input  logic [3:0]  stave_counter,

  input  logic        dispatch_valid,
  input  logic [6:0]  dispatch_beam,
  input  logic [6:0]  dispatch_sample,
  input  logic        dispatch_ping_first,
  input  logic [7:0]  dispatch_pointer,
  input  logic [7:0]  dispatch_bound,
  input  logic [18:0] dispatch_offset,
  input  logic [15:0] dispatch_slope,

  input  logic        steering_valid,
  input  logic [33:0] steering_word,
  input  logic        scale_valid,
  input  logic [15:0] second_difference,
  input  logic [15:0] carrier_ratio,

  output logic        read_enable,
  output logic [8:0]  read_address,
  output logic        phase_valid,
  output logic        phase_first,
  output logic        phase_last,
  output logic [7:0]  phase,
  output logic [14:0] beam_tag
);

  // The recursion of a beam dispatched in cycle D loads at D + 11, so its
  // first tap is presented at D + 12, when the counter is back at LANE. The
  // load is decided one cycle earlier, at counter LANE + 9.
  localparam logic [3:0] LOAD_COUNT = 4'((LANE + 9) % COLUMNS);

  localparam int LAST_STAVE = COLUMNS - 1;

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
  // Clock gate
  // ---------------------------------------------------------------------------
  logic gated_clk;
  logic active;
  logic start_pending;
  logic running;
  logic copy_valid;
  logic product_valid;

  assign active = flush | dispatch_valid | start_pending | running | read_enable | copy_valid | product_valid | phase_valid;

  clock_gate generator_gate (
    .clk         (clk),
    .enable      (active),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Start values
  // ---------------------------------------------------------------------------
  logic [14:0]        start_tag;
  logic [7:0]         start_pointer;
  logic [7:0]         start_bound;
  logic signed [18:0] start_offset;
  logic signed [15:0] start_slope;
  logic signed [15:0] start_second_difference;
  logic signed [19:0] start_sum;
  logic signed [19:0] start_difference;
  logic [15:0]        start_delay;
  logic               load;

  logic signed [17:0] steering_delay;
  logic signed [15:0] steering_difference;
  logic [15:0]        start_limit;

  assign steering_delay      = steering_word[17:0];
  assign steering_difference = steering_word[33:18];
  assign start_limit         = {start_bound, 8'd0};

  // A load is high only while start_pending keeps the gate open.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      load                    <= 1'b0;
      start_pending           <= 1'b0;
      start_tag               <= '0;
      start_pointer           <= '0;
      start_bound             <= '0;
      start_offset            <= '0;
      start_slope             <= '0;
      start_second_difference <= '0;
      start_sum               <= '0;
      start_difference        <= '0;
      start_delay             <= '0;
    end else begin
      load <= ~flush & (dispatch_valid | start_pending) & (stave_counter == LOAD_COUNT);

      if (flush) begin
        start_pending <= 1'b0;
      end else if (dispatch_valid) begin
        start_pending <= 1'b1;
      end else if (load) begin
        start_pending <= 1'b0;
      end

      if (dispatch_valid) begin
        start_tag     <= {dispatch_ping_first, dispatch_sample, dispatch_beam};
        start_pointer <= dispatch_pointer;
        start_bound   <= dispatch_bound;
        start_offset  <= dispatch_offset;
        start_slope   <= dispatch_slope;
      end

      if (scale_valid) begin
        start_second_difference <= second_difference;
      end

      // D0 + M + E and S + M1
      if (steering_valid) begin
        start_sum        <= 20'(steering_delay) + 20'(start_offset);
        start_difference <= 20'(steering_difference) + 20'(start_slope);
      end

      // Start delay clamped to the tap window
      if (start_sum[19]) begin
        start_delay <= '0;
      end else if (start_sum > 20'(start_limit)) begin
        start_delay <= start_limit;
      end else begin
        start_delay <= start_sum[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Recursion
  // ---------------------------------------------------------------------------
  logic [15:0]        delay;
  logic signed [19:0] difference;
  logic signed [15:0] second;
  logic [15:0]        limit;
  logic [7:0]         pointer;
  logic [14:0]        tag;
  logic [3:0]         stave;

  // Both bounds are judged from the register outputs in parallel with the
  // sum. The upper one is the sign of d + e + ~256H, formed in carry-save.
  logic signed [20:0] delay_sum;
  logic [20:0]        bound_term;
  logic [20:0]        save_sum;
  logic [20:0]        save_carry;
  logic [20:0]        excess;
  logic [15:0]        delay_next;

  assign delay_sum  = 21'(delay) + 21'(difference);
  assign bound_term = ~21'(limit);
  assign save_sum   = 21'(delay) ^ 21'(difference) ^ bound_term;
  assign save_carry = (21'(delay) & 21'(difference)) | (21'(delay) & bound_term) | (21'(difference) & bound_term);
  assign excess     = save_sum + {save_carry[19:0], 1'b0};

  always_comb begin
    if (delay_sum[20]) begin
      delay_next = '0;
    end else if (!excess[20]) begin
      delay_next = limit;
    end else begin
      delay_next = delay_sum[15:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      stave      <= '0;
      delay      <= '0;
      difference <= '0;
      second     <= '0;
      limit      <= '0;
      pointer    <= '0;
      tag        <= '0;
    end else begin
      if (flush) begin
        running <= 1'b0;
      end else if (load) begin
        running <= 1'b1;
      end else if (stave == 4'(LAST_STAVE)) begin
        running <= 1'b0;
      end

      if (load) begin
        stave      <= '0;
        delay      <= start_delay;
        difference <= start_difference;
        second     <= start_second_difference;
        limit      <= start_limit;
        pointer    <= start_pointer;
        tag        <= start_tag;
      end else if (running) begin
        stave      <= stave + 4'd1;
        delay      <= delay_next;
        difference <= difference + 20'(second);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap and phase
  // ---------------------------------------------------------------------------
  // theta = (d * K) >> 12 takes two cycles, one for each byte of K. Only the
  // low PHASE_SHIFT + 8 bits of d * K reach theta.
  localparam int PRODUCT_BITS = PHASE_SHIFT + 8;

  logic [15:0]             phase_delay;
  logic [15:0]             phase_ratio;
  logic                    copy_first;
  logic                    copy_last;
  logic                    ratio_load;
  logic                    product_first;
  logic                    product_last;
  logic [PRODUCT_BITS-1:0] product_low;
  logic [PRODUCT_BITS-9:0] product_high;
  logic [PRODUCT_BITS-1:0] phase_product;

  assign phase_product = product_low + {product_high, 8'd0};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable   <= 1'b0;
      read_address  <= '0;
      copy_valid    <= 1'b0;
      copy_first    <= 1'b0;
      copy_last     <= 1'b0;
      phase_delay   <= '0;
      ratio_load    <= 1'b0;
      phase_ratio   <= '0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      product_low   <= '0;
      product_high  <= '0;
      phase_valid   <= 1'b0;
      phase_first   <= 1'b0;
      phase_last    <= 1'b0;
      phase         <= '0;
      beam_tag      <= '0;
    end else begin
      read_enable  <= running & ~flush;
      read_address <= {tag[6], pointer - delay[15:8]};
      copy_valid   <= running & ~flush;
      copy_first   <= stave == 4'd0;
      copy_last    <= stave == 4'(LAST_STAVE);
      phase_delay  <= delay;

      // K is taken at the first phase of a beam, so it follows the taps
      ratio_load <= load;
      if (ratio_load) begin
        phase_ratio <= carrier_ratio;
      end

      product_valid <= copy_valid & ~flush;
      product_first <= copy_first;
      product_last  <= copy_last;
      product_low   <= PRODUCT_BITS'(phase_delay) * PRODUCT_BITS'(phase_ratio[7:0]);
      product_high  <= (PRODUCT_BITS-8)'(phase_delay) * (PRODUCT_BITS-8)'(phase_ratio[15:8]);

      phase_valid <= product_valid & ~flush;
      phase_first <= product_first;
      phase_last  <= product_last;
      phase       <= phase_product[PRODUCT_BITS-1:PHASE_SHIFT];

      if (running && stave == 4'(LAST_STAVE)) begin
        beam_tag <= tag;
      end
    end
  end

endmodule

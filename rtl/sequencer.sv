// ===========================================================================
// sequencer.sv : ping state, beam dispatch and coefficient fetch
// ===========================================================================

module sequencer
  import sas_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    sample_reset_request,
  input  logic                    sample_rst_core_n,

  input  logic [POINTER_BITS-1:0] write_pointer_gray,
  input  logic                    ping_request,
  output logic [POINTER_BITS-1:0] completed_pointer_gray,
  output logic                    ping_answer,

  input  logic [15:0]             next_ping_number,
  input  logic                    next_micronavigation,
  input  logic [15:0]             next_previous_length,
  input  logic [17:0]             motion_offset,
  input  logic [15:0]             motion_slope,
  input  logic [15:0]             focus_offset,
  input  logic [15:0]             timeout,

  input  logic                    coefficient_write_request,
  input  logic [7:0]              coefficient_write_address,
  output logic                    coefficient_write_grant,
  output logic                    coefficient_enable,
  output logic                    coefficient_write_enable,
  output logic [7:0]              coefficient_address,
  input  logic [15:0]             curvature,

  output logic [3:0]              stave_counter,
  output logic [LANES-1:0]        dispatch_valid,
  output logic [6:0]              dispatch_beam,
  output logic [6:0]              dispatch_sample,
  output logic                    dispatch_ping_first,
  output logic [7:0]              dispatch_pointer,
  output logic [7:0]              dispatch_bound,
  output logic [18:0]             dispatch_offset,
  output logic [15:0]             dispatch_slope,
  output logic [LANES-1:0]        steering_valid,
  output logic [LANES-1:0]        scale_valid,
  output logic [15:0]             second_difference,

  input  logic                    sample_completed,
  input  logic                    beam_word_sent,
  input  logic                    beam_word_held,
  output logic                    abandon,
  output logic                    ping_start,

  output logic [15:0]             ping_number,
  output logic [10:0]             reference_blocks,
  output logic                    ping_active,
  output logic [POINTER_BITS-1:0] ping_base,
  output logic [POINTER_BITS-1:0] write_pointer,
  output logic                    pointer_valid,
  output logic [15:0]             lane_block,
  output logic                    correction_taken,
  input  logic                    correction_valid,
  input  logic [15:0]             correction_block,
  input  logic [17:0]             correction_value,

  output logic [15:0]             aborted_pings,
  output logic [15:0]             late_references,
  output logic [15:0]             blocks_without_reference,
  output logic [17:0]             applied_correction
);

  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  // ---------------------------------------------------------------------------
  // Stave counter
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stave_counter <= '0;
    end else if (stave_counter == 4'(COLUMNS - 1)) begin
      stave_counter <= '0;
    end else begin
      stave_counter <= stave_counter + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Flush and settle
  // ---------------------------------------------------------------------------
  // Every unit registers the synchronized request on its own, so all of them
  // flush in the same cycle without one net spanning the block. Synthesis
  // must not merge the copies.
  logic       flush;
  logic       flush_seen;
  logic [3:0] settle_count;
  logic       pointer_valid_next;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b1;
    end else begin
      flush <= sample_reset_request;
    end
  end

  assign abandon            = flush & ~flush_seen & ping_active;
  assign pointer_valid_next = ~flush & (settle_count <= 4'd1);

  // The sample domain's pointer and toggle are ignored for SETTLE_CYCLES after
  // any flush, until a cleared Gray value has passed the synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen    <= 1'b0;
      settle_count  <= 4'(SETTLE_CYCLES);
      pointer_valid <= 1'b0;
    end else begin
      flush_seen    <= flush;
      pointer_valid <= pointer_valid_next;
      if (flush) begin
        settle_count <= 4'(SETTLE_CYCLES);
      end else if (settle_count != 4'd0) begin
        settle_count <= settle_count - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Crossings from the ingress
  // ---------------------------------------------------------------------------
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    ping_request_synced;
  logic [POINTER_BITS-1:0] write_binary;

  sync_2ff #(.WIDTH(POINTER_BITS)) write_pointer_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (write_pointer_gray),
    .data_out (write_gray_synced)
  );

  sync_2ff #(.WIDTH(1)) ping_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ping_request),
    .data_out (ping_request_synced)
  );

  always_comb begin
    for (int position = 0; position < POINTER_BITS; position++) begin
      write_binary[position] = ^(write_gray_synced >> position);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (flush) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_binary;
    end
  end

  // ---------------------------------------------------------------------------
  // Ping state
  // ---------------------------------------------------------------------------
  logic                    start_now;
  logic                    no_reference;
  logic [POINTER_BITS-1:0] completed_pointer;

  // A sample reset clears the ingress's toggle at once, and the change can
  // pass its synchronizer before the flush request does. The hold takes the
  // reset straight from its pin, so no ping starts on the cleared toggle.
  logic start_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_hold <= 1'b1;
    end else begin
      start_hold <= ~sample_rst_core_n;
    end
  end

  assign start_now = pointer_valid & ~flush & ~start_hold & (ping_request_synced ^ ping_answer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_answer      <= 1'b0;
      ping_active      <= 1'b0;
      ping_start       <= 1'b0;
      no_reference     <= 1'b1;
      ping_base        <= '0;
      ping_number      <= '0;
      reference_blocks <= '0;
    end else begin
      ping_start <= start_now;
      if (flush) begin
        ping_answer  <= 1'b0;
        ping_active  <= 1'b0;
        no_reference <= 1'b1;
      end else if (start_now) begin
        ping_answer      <= ~ping_answer;
        ping_active      <= 1'b1;
        no_reference     <= 1'b0;
        ping_base        <= completed_pointer;
        ping_number      <= next_ping_number;
        reference_blocks <= (next_micronavigation && !no_reference) ? 11'(next_previous_length[15:6]) : 11'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch conditions
  // ---------------------------------------------------------------------------
  // Every condition is a register loaded one cycle ahead from the state that
  // the current cycle leaves behind, so a dispatch is a few gates deep. The
  // correction alone is compared in the cycle it is used, because it comes
  // from the correlator's registers.
  logic [15:0]             next_sample;
  logic [6:0]              next_beam;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [4:0]              outstanding;
  logic                    waiting;
  logic [15:0]             wait_count;

  logic                    slot;
  logic [LANE_BITS-1:0]    slot_lane;
  logic                    eligible;
  logic                    block_start;
  logic                    has_reference;
  logic [9:0]              finished_block;
  logic                    timed_out;
  logic                    correction_ready;
  logic                    dispatch;
  logic                    last_beam;
  logic                    sample_step;

  assign slot_lane        = stave_counter[LANE_BITS-1:0];
  assign correction_ready = correction_valid & (correction_block == 16'(finished_block));
  assign dispatch         = slot & eligible & (~has_reference | correction_ready | timed_out);
  assign last_beam        = next_beam == 7'(BEAMS - 1);
  assign sample_step      = dispatch & last_beam;

  // State left behind by this cycle, formed for a dispatch and for none, so
  // that the dispatch only selects between the two.
  logic                    ping_active_next;
  logic                    written_same;
  logic                    written_step;
  logic                    written_start;
  logic                    written_if_dispatch;
  logic                    written_if_idle;
  logic [4:0]              outstanding_up;
  logic [4:0]              outstanding_down;
  logic [4:0]              outstanding_if_dispatch;
  logic [4:0]              outstanding_if_idle;
  logic [4:0]              outstanding_next;
  logic                    eligible_if_dispatch;
  logic                    eligible_if_idle;
  logic                    block_ends;
  logic                    block_ends_referenced;

  assign ping_active_next = ~flush & (start_now | ping_active);
  assign written_same     = write_binary != next_pointer;
  assign written_step     = write_binary != next_pointer + POINTER_BITS'(1);
  assign written_start    = write_binary != completed_pointer;

  always_comb begin
    if (flush) begin
      written_if_dispatch = 1'b0;
      written_if_idle     = 1'b0;
    end else if (start_now) begin
      written_if_dispatch = written_start;
      written_if_idle     = written_start;
    end else begin
      written_if_dispatch = last_beam ? written_step : written_same;
      written_if_idle     = written_same;
    end
  end

  assign outstanding_up   = outstanding + 5'd1;
  assign outstanding_down = outstanding - 5'd1;

  always_comb begin
    if (flush) begin
      outstanding_if_dispatch = 5'(beam_word_held);
      outstanding_if_idle     = 5'(beam_word_held);
    end else if (beam_word_sent) begin
      outstanding_if_dispatch = outstanding;
      outstanding_if_idle     = outstanding_down;
    end else begin
      outstanding_if_dispatch = outstanding_up;
      outstanding_if_idle     = outstanding;
    end
  end

  assign outstanding_next     = dispatch ? outstanding_if_dispatch : outstanding_if_idle;
  assign eligible_if_dispatch = written_if_dispatch & ~outstanding_if_dispatch[4];
  assign eligible_if_idle     = written_if_idle & ~outstanding_if_idle[4];

  // The last beam of the last range sample of a block, so the next beam
  // starts block next_sample[15:6] + 1
  assign block_ends            = (next_sample[5:0] == 6'h3f) & (next_sample[15:6] != 10'h3ff);
  assign block_ends_referenced = block_ends & (11'(next_sample[15:6]) < reference_blocks);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot           <= 1'b1;
      eligible       <= 1'b0;
      block_start    <= 1'b0;
      has_reference  <= 1'b0;
      finished_block <= '0;
    end else begin
      slot     <= (stave_counter == 4'(COLUMNS - 1)) | (stave_counter < 4'(LANES - 1));
      eligible <= ~sample_reset_request & ping_active_next & pointer_valid_next & (dispatch ? eligible_if_dispatch : eligible_if_idle);

      if (flush || start_now) begin
        block_start   <= 1'b0;
        has_reference <= 1'b0;
      end else if (dispatch) begin
        block_start   <= last_beam & block_ends;
        has_reference <= last_beam & block_ends_referenced;
      end

      if (sample_step) begin
        finished_block <= next_sample[15:6];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Correction wait
  // ---------------------------------------------------------------------------
  // The wait starts in the first cycle in which the block's first beam could
  // go but for its correction, and then runs on regardless. The time-out is
  // judged one cycle ahead against the register's current value. A correction
  // that is ready before the time-out expires keeps it from expiring, because
  // beam 0 may wait for a lane slot after that cycle.
  logic [16:0] wait_count_step;

  assign wait_count_step = 17'(wait_count) + 17'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      wait_count <= '0;
      timed_out  <= 1'b0;
    end else if (flush || start_now || dispatch || !has_reference) begin
      waiting    <= 1'b0;
      wait_count <= '0;
      timed_out  <= 1'b0;
    end else if (waiting) begin
      if (!timed_out) begin
        wait_count <= wait_count_step[15:0];
      end
      timed_out <= timed_out | (~correction_ready & (wait_count_step >= 17'(timeout)));
    end else if (eligible && !correction_ready) begin
      waiting    <= 1'b1;
      wait_count <= 16'd1;
      timed_out  <= (timeout <= 16'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Focus scale
  // ---------------------------------------------------------------------------
  // F(n) is divided out ahead of beam 0 of range sample n, one quotient bit a
  // cycle, and is redone whenever n or R0 moves. The target is registered, so
  // a division starts one cycle after the move.
  logic [16:0] focus_target;
  logic [16:0] focus_divisor;
  logic [15:0] focus_scale;
  logic        divider_busy;
  logic [3:0]  divider_step;
  logic [16:0] divider_divisor;
  logic [17:0] divider_remainder;
  logic [15:0] divider_quotient;
  logic [18:0] remainder_doubled;
  logic [18:0] remainder_reduced;

  assign remainder_doubled = {divider_remainder, 1'b0};
  assign remainder_reduced = remainder_doubled - 19'(divider_divisor);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      focus_target <= '0;
    end else begin
      focus_target <= 17'(next_sample) + 17'(next_beam != 7'd0) + 17'(focus_offset);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      focus_divisor     <= '0;
      focus_scale       <= 16'hffff;
      divider_busy      <= 1'b0;
      divider_step      <= '0;
      divider_divisor   <= '0;
      divider_remainder <= '0;
      divider_quotient  <= '0;
    end else if (divider_busy) begin
      divider_step     <= divider_step + 4'd1;
      divider_quotient <= {divider_quotient[14:0], ~remainder_reduced[18]};
      if (!remainder_reduced[18]) begin
        divider_remainder <= remainder_reduced[17:0];
      end else begin
        divider_remainder <= remainder_doubled[17:0];
      end
      if (divider_step == 4'd15) begin
        divider_busy  <= 1'b0;
        focus_divisor <= divider_divisor;
        focus_scale   <= {divider_quotient[14:0], ~remainder_reduced[18]};
      end
    end else if (focus_target != focus_divisor) begin
      if (focus_target <= 17'd64) begin
        focus_divisor <= focus_target;
        focus_scale   <= 16'hffff;
      end else begin
        divider_busy      <= 1'b1;
        divider_step      <= '0;
        divider_divisor   <= focus_target;
        divider_remainder <= 18'd64;
        divider_quotient  <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beam dispatch
  // ---------------------------------------------------------------------------
  logic [17:0]            sample_offset;
  logic [15:0]            sample_scale;
  logic [LANES-1:0][15:0] lane_scale;
  logic [LANES-1:0][6:0]  fetch_beam;
  logic [LANES-1:0]       fetch_pending;
  logic                   steering_fetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_sample         <= '0;
      next_beam           <= '0;
      next_pointer        <= '0;
      dispatch_valid      <= '0;
      dispatch_beam       <= '0;
      dispatch_sample     <= '0;
      dispatch_ping_first <= 1'b0;
      dispatch_pointer    <= '0;
      dispatch_bound      <= '0;
      sample_offset       <= '0;
      dispatch_slope      <= '0;
      sample_scale        <= '0;
      lane_scale          <= '0;
      fetch_beam          <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        dispatch_valid[lane] <= dispatch & (slot_lane == LANE_BITS'(lane));
      end

      if (flush) begin
        next_sample  <= '0;
        next_beam    <= '0;
        next_pointer <= '0;
      end else if (start_now) begin
        next_sample  <= '0;
        next_beam    <= '0;
        next_pointer <= completed_pointer;
      end else if (dispatch) begin
        next_beam <= next_beam + 7'd1;
        if (last_beam) begin
          next_sample  <= next_sample + 16'd1;
          next_pointer <= next_pointer + 9'd1;
        end
      end

      if (dispatch) begin
        dispatch_beam       <= next_beam;
        dispatch_sample     <= next_sample[6:0];
        dispatch_ping_first <= next_sample == 16'd0;
        dispatch_pointer    <= next_pointer[7:0];
        dispatch_bound      <= (next_sample > 16'(CLAMP_LIMIT)) ? 8'(CLAMP_LIMIT) : next_sample[7:0];
        fetch_beam[slot_lane] <= next_beam;
        if (next_beam == 7'd0) begin
          sample_offset         <= motion_offset;
          dispatch_slope        <= motion_slope;
          sample_scale          <= focus_scale;
          lane_scale[slot_lane] <= focus_scale;
        end else begin
          lane_scale[slot_lane] <= sample_scale;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Applied correction
  // ---------------------------------------------------------------------------
  // The status counters add their events one cycle after the dispatch, so
  // the dispatch decision stays off their carry chains.
  logic signed [17:0] correction;
  logic               block_first;
  logic               count_without_reference;
  logic               count_late;

  assign block_first = dispatch & (next_beam == 7'd0) & block_start & ~start_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction              <= '0;
      lane_block              <= '0;
      correction_taken        <= 1'b0;
      count_without_reference <= 1'b0;
      count_late              <= 1'b0;
    end else begin
      correction_taken        <= 1'b0;
      count_without_reference <= block_first & ~has_reference;
      count_late              <= block_first & has_reference & timed_out;
      if (start_now) begin
        correction <= '0;
        lane_block <= '0;
      end else if (dispatch && next_beam == 7'd0) begin
        lane_block <= 16'(next_sample[15:6]);
        if (block_start) begin
          if (!has_reference || timed_out) begin
            correction <= '0;
          end else begin
            correction       <= correction_value;
            correction_taken <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_references          <= '0;
      blocks_without_reference <= '0;
    end else begin
      if (count_without_reference) begin
        blocks_without_reference <= blocks_without_reference + 16'd1;
      end
      if (count_late) begin
        late_references <= late_references + 16'd1;
      end
    end
  end

  assign applied_correction = correction;
  assign dispatch_offset    = 19'(signed'(sample_offset)) + 19'(correction);

  // ---------------------------------------------------------------------------
  // Coefficient port
  // ---------------------------------------------------------------------------
  // Lane k fetches its focus word at counter 2k + 1 and its steering word at
  // 2k + 2. Writes take the other cycles.
  logic                 fetch;
  logic [LANE_BITS-1:0] fetch_lane;
  logic [6:0]           fetch_address_beam;

  always_comb begin
    fetch              = 1'b0;
    steering_fetch     = 1'b0;
    fetch_lane         = '0;
    fetch_address_beam = fetch_beam[0];
    for (int lane = 0; lane < LANES; lane++) begin
      if (stave_counter == 4'(2 * lane)) begin
        if (lane == 0) begin
          fetch              = dispatch & (slot_lane == '0);
          fetch_address_beam = next_beam;
        end else begin
          fetch              = fetch_pending[lane];
          fetch_address_beam = fetch_beam[lane];
        end
        fetch_lane = LANE_BITS'(lane);
      end
      if (stave_counter == 4'(2 * lane + 1)) begin
        fetch              = fetch_pending[lane];
        steering_fetch     = 1'b1;
        fetch_lane         = LANE_BITS'(lane);
        fetch_address_beam = fetch_beam[lane];
      end
    end
  end

  assign coefficient_write_grant = coefficient_write_request & ~fetch;

  // Fetch tags follow the port register, the SRAM and the capture register.
  logic [LANES-1:0] focus_tag_port;
  logic [LANES-1:0] focus_tag_array;
  logic [LANES-1:0] focus_tag_data;
  logic [LANES-1:0] steering_tag_port;
  logic [LANES-1:0] steering_tag_array;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending            <= '0;
      coefficient_enable       <= 1'b0;
      coefficient_write_enable <= 1'b0;
      coefficient_address      <= '0;
      focus_tag_port           <= '0;
      focus_tag_array          <= '0;
      focus_tag_data           <= '0;
      steering_tag_port        <= '0;
      steering_tag_array       <= '0;
      steering_valid           <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (flush || (fetch && steering_fetch && fetch_lane == LANE_BITS'(lane))) begin
          fetch_pending[lane] <= 1'b0;
        end else if (dispatch && slot_lane == LANE_BITS'(lane)) begin
          fetch_pending[lane] <= 1'b1;
        end
        focus_tag_port[lane]    <= fetch & ~steering_fetch & (fetch_lane == LANE_BITS'(lane));
        steering_tag_port[lane] <= fetch & steering_fetch & (fetch_lane == LANE_BITS'(lane));
      end

      coefficient_enable       <= fetch | coefficient_write_request;
      coefficient_write_enable <= ~fetch & coefficient_write_request;
      if (fetch) begin
        coefficient_address <= {fetch_address_beam, ~steering_fetch};
      end else if (coefficient_write_request) begin
        coefficient_address <= coefficient_write_address;
      end

      focus_tag_array    <= focus_tag_port;
      focus_tag_data     <= focus_tag_array;
      steering_tag_array <= steering_tag_port;
      steering_valid     <= steering_tag_array;
    end
  end

  // ---------------------------------------------------------------------------
  // Second difference
  // ---------------------------------------------------------------------------
  // One multiplier serves every beam start: A = (C * F(n)) >>> 16. It takes two
  // cycles, one for each byte of F(n), which lane 3 can still afford before
  // its recursion loads.
  logic signed [15:0] scale_curvature;
  logic [15:0]        scale_focus;
  logic [LANES-1:0]   scale_tag;
  logic [LANES-1:0]   product_tag;
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;
  logic signed [31:0] scale_product;

  assign scale_product = (32'(product_high) <<< 8) + 32'(product_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_curvature   <= '0;
      scale_focus       <= '0;
      scale_tag         <= '0;
      product_tag       <= '0;
      product_low       <= '0;
      product_high      <= '0;
      scale_valid       <= '0;
      second_difference <= '0;
    end else begin
      scale_tag   <= focus_tag_data;
      product_tag <= scale_tag;
      scale_valid <= product_tag;
      if (|focus_tag_data) begin
        scale_curvature <= curvature;
        for (int lane = 0; lane < LANES; lane++) begin
          if (focus_tag_data[lane]) begin
            scale_focus <= lane_scale[lane];
          end
        end
      end
      product_low       <= scale_curvature * signed'({1'b0, scale_focus[7:0]});
      product_high      <= scale_curvature * signed'({1'b0, scale_focus[15:8]});
      second_difference <= scale_product[31:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Completed pointer and credit
  // ---------------------------------------------------------------------------
  logic [POINTER_BITS-1:0] completed_next;

  assign completed_next = flush ? '0 : completed_pointer + POINTER_BITS'(sample_completed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed_pointer      <= '0;
      completed_pointer_gray <= '0;
      outstanding            <= '0;
    end else begin
      completed_pointer      <= completed_next;
      completed_pointer_gray <= completed_next ^ (completed_next >> 1);
      outstanding            <= outstanding_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted_pings <= '0;
    end else if (abandon) begin
      aborted_pings <= aborted_pings + 16'd1;
    end
  end

endmodule

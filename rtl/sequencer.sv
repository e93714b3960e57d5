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
  output logic                    flush,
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
  // The sample domain's pointer and toggle are ignored for SETTLE_CYCLES after
  // any flush, until a cleared Gray value has passed the synchronizer.
  logic       flush_seen;
  logic [3:0] settle_count;

  assign flush         = sample_reset_request;
  assign abandon       = flush & ~flush_seen & ping_active;
  assign pointer_valid = settle_count == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_seen   <= 1'b0;
      settle_count <= 4'(SETTLE_CYCLES);
    end else begin
      flush_seen <= flush;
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

  assign start_now = pointer_valid & ~flush & (ping_request_synced ^ ping_answer);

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
  logic [15:0]             next_sample;
  logic [6:0]              next_beam;
  logic [POINTER_BITS-1:0] next_pointer;
  logic [4:0]              outstanding;
  logic                    waiting;
  logic [15:0]             wait_count;

  logic                    slot;
  logic [LANE_BITS-1:0]    slot_lane;
  logic                    sample_written;
  logic                    credit;
  logic                    block_start;
  logic [9:0]              previous_block;
  logic                    has_reference;
  logic                    correction_ready;
  logic                    timed_out;
  logic                    eligible;
  logic                    dispatch;
  logic                    last_beam;

  assign slot             = stave_counter < 4'(LANES);
  assign slot_lane        = stave_counter[LANE_BITS-1:0];
  assign sample_written   = write_pointer != next_pointer;
  assign credit           = outstanding < 5'(FIFO_DEPTH);
  assign block_start      = (next_beam == 7'd0) & (next_sample[5:0] == 6'd0) & (next_sample[15:6] != 10'd0);
  assign previous_block   = next_sample[15:6] - 10'd1;
  assign has_reference    = block_start & (11'(previous_block) < reference_blocks);
  assign correction_ready = correction_valid & (correction_block == 16'(previous_block));
  assign timed_out        = waiting & (wait_count >= timeout);
  assign eligible         = ping_active & ~flush & pointer_valid & sample_written & credit;
  assign dispatch         = slot & eligible & (~has_reference | correction_ready | timed_out);
  assign last_beam        = next_beam == 7'(BEAMS - 1);

  // ---------------------------------------------------------------------------
  // Correction wait
  // ---------------------------------------------------------------------------
  // The wait starts in the first cycle in which the block's first beam could
  // go but for its correction, and then runs on regardless.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting    <= 1'b0;
      wait_count <= '0;
    end else if (flush || start_now || dispatch || !has_reference) begin
      waiting    <= 1'b0;
      wait_count <= '0;
    end else if (waiting) begin
      if (wait_count < timeout) begin
        wait_count <= wait_count + 16'd1;
      end
    end else if (eligible && !correction_ready) begin
      waiting    <= 1'b1;
      wait_count <= 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Focus scale
  // ---------------------------------------------------------------------------
  // F(n) is divided out ahead of beam 0 of range sample n, one quotient bit a
  // cycle, and is redone whenever n or R0 moves.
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

  assign focus_target      = 17'(next_sample) + 17'(next_beam != 7'd0) + 17'(focus_offset);
  assign remainder_doubled = {divider_remainder, 1'b0};
  assign remainder_reduced = remainder_doubled - 19'(divider_divisor);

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
  logic signed [17:0] correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction               <= '0;
      lane_block               <= '0;
      correction_taken         <= 1'b0;
      late_references          <= '0;
      blocks_without_reference <= '0;
    end else begin
      correction_taken <= 1'b0;
      if (start_now) begin
        correction <= '0;
        lane_block <= '0;
      end else if (dispatch && next_beam == 7'd0) begin
        lane_block <= 16'(next_sample[15:6]);
        if (block_start) begin
          if (!has_reference) begin
            correction               <= '0;
            blocks_without_reference <= blocks_without_reference + 16'd1;
          end else if (timed_out) begin
            correction      <= '0;
            late_references <= late_references + 16'd1;
          end else begin
            correction       <= correction_value;
            correction_taken <= 1'b1;
          end
        end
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
  // One multiplier serves every beam start: A = (C * F(n)) >>> 16.
  logic signed [15:0] scale_curvature;
  logic [15:0]        scale_focus;
  logic [LANES-1:0]   scale_tag;
  logic signed [32:0] scale_product;

  assign scale_product = 33'(scale_curvature) * 33'(signed'({1'b0, scale_focus}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_curvature   <= '0;
      scale_focus       <= '0;
      scale_tag         <= '0;
      scale_valid       <= '0;
      second_difference <= '0;
    end else begin
      scale_tag   <= focus_tag_data;
      scale_valid <= scale_tag;
      if (|focus_tag_data) begin
        scale_curvature <= curvature;
        for (int lane = 0; lane < LANES; lane++) begin
          if (focus_tag_data[lane]) begin
            scale_focus <= lane_scale[lane];
          end
        end
      end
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
      if (flush) begin
        outstanding <= 5'(beam_word_held);
      end else begin
        outstanding <= outstanding + 5'(dispatch) - 5'(beam_word_sent);
      end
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

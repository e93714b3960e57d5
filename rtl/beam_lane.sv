// ===========================================================================
// beam_lane.sv : phase rotation and beam accumulation
// ===========================================================================

module beam_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        sample_reset_request,

  input  logic        phase_valid,
  input  logic        phase_first,
  input  logic        phase_last,
  input  logic [7:0]  phase,
  input  logic [14:0] beam_tag,
  input  logic [31:0] read_data,

  output logic        result_valid,
  output logic        result_ping_first,
  output logic [63:0] result_word
);

  // Stage flags: valid, first stave, last stave
  localparam int STAGES = 4;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;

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

  assign active = flush | phase_valid | (|stage_valid) | result_valid;

  clock_gate lane_gate (
    .clk         (clk),
    .enable      (active),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], phase_valid} & {STAGES{~flush}};
      stage_first <= {stage_first[STAGES-2:0], phase_first};
      stage_last  <= {stage_last[STAGES-2:0], phase_last};
    end
  end

  // ---------------------------------------------------------------------------
  // Sine and cosine
  // ---------------------------------------------------------------------------
  logic [6:0]  sine_index;
  logic [6:0]  cosine_index;
  logic [10:0] sine_value;
  logic [10:0] cosine_value;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  // Odd quadrants swap T(i) and T(64 - i)
  assign sine_index   = phase[6] ? 7'd64 - 7'(phase[5:0]) : 7'(phase[5:0]);
  assign cosine_index = phase[6] ? 7'(phase[5:0]) : 7'd64 - 7'(phase[5:0]);

  sine_table sine_lookup (
    .index (sine_index),
    .value (sine_value)
  );

  sine_table cosine_lookup (
    .index (cosine_index),
    .value (cosine_value)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_magnitude   <= '0;
      cosine_magnitude <= '0;
      sine_negative    <= 1'b0;
      cosine_negative  <= 1'b0;
      sine             <= '0;
      cosine           <= '0;
    end else begin
      sine_magnitude   <= sine_value;
      cosine_magnitude <= cosine_value;
      sine_negative    <= phase[7];
      cosine_negative  <= phase[7] ^ phase[6];
      sine             <= sine_negative ? -12'(sine_magnitude) : 12'(sine_magnitude);
      cosine           <= cosine_negative ? -12'(cosine_magnitude) : 12'(cosine_magnitude);
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation by exp(-j theta)
  // ---------------------------------------------------------------------------
  // Each product is kept as two halves, split at bit 6 of sin or cos, and the
  // four halves of y_i and of y_q are summed in the next stage. Both stages
  // then carry about half the depth of a whole multiply.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  sine_low;
  logic signed [5:0]  cosine_high;
  logic signed [6:0]  cosine_low;

  logic signed [21:0] i_cosine_high;
  logic signed [21:0] i_cosine_low;
  logic signed [21:0] q_sine_high;
  logic signed [21:0] q_sine_low;
  logic signed [21:0] q_cosine_high;
  logic signed [21:0] q_cosine_low;
  logic signed [21:0] i_sine_high;
  logic signed [21:0] i_sine_low;
  logic signed [27:0] rotated_i_sum;
  logic signed [27:0] rotated_q_sum;
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;

  assign sample_i    = read_data[31:16];
  assign sample_q    = read_data[15:0];
  assign sine_high   = sine[11:6];
  assign sine_low    = signed'({1'b0, sine[5:0]});
  assign cosine_high = cosine[11:6];
  assign cosine_low  = signed'({1'b0, cosine[5:0]});

  assign rotated_i_sum = (28'(i_cosine_high) <<< 6) + 28'(i_cosine_low) + (28'(q_sine_high) <<< 6) + 28'(q_sine_low);
  assign rotated_q_sum = (28'(q_cosine_high) <<< 6) + 28'(q_cosine_low) - (28'(i_sine_high) <<< 6) - 28'(i_sine_low);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      i_cosine_high <= '0;
      i_cosine_low  <= '0;
      q_sine_high   <= '0;
      q_sine_low    <= '0;
      q_cosine_high <= '0;
      q_cosine_low  <= '0;
      i_sine_high   <= '0;
      i_sine_low    <= '0;
      rotated_i     <= '0;
      rotated_q     <= '0;
    end else begin
      i_cosine_high <= sample_i * cosine_high;
      i_cosine_low  <= sample_i * cosine_low;
      q_sine_high   <= sample_q * sine_high;
      q_sine_low    <= sample_q * sine_low;
      q_cosine_high <= sample_q * cosine_high;
      q_cosine_low  <= sample_q * cosine_low;
      i_sine_high   <= sample_i * sine_high;
      i_sine_low    <= sample_i * sine_low;
      rotated_i     <= 17'(rotated_i_sum >>> 11);
      rotated_q     <= 17'(rotated_q_sum >>> 11);
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulation
  // ---------------------------------------------------------------------------
  logic signed [23:0] beam_i;
  logic signed [23:0] beam_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_i <= '0;
      beam_q <= '0;
    end else if (stage_valid[STAGES-1]) begin
      if (stage_first[STAGES-1]) begin
        beam_i <= 24'(rotated_i);
        beam_q <= 24'(rotated_q);
      end else begin
        beam_i <= beam_i + 24'(rotated_i);
        beam_q <= beam_q + 24'(rotated_q);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid[STAGES-1] & stage_last[STAGES-1] & ~flush;
    end
  end

  assign result_ping_first = beam_tag[14];
  assign result_word       = {2'b00, beam_tag[13:0], beam_i, beam_q};

endmodule

// ===========================================================================
// sas_beamformer.sv : sonar line beamformer front end, top level
// ===========================================================================

module sas_beamformer
  import sas_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        rst_core_n,
  input  logic        rst_sample_n,

  input  logic        sample_valid,
  output logic        sample_ready,
  input  logic        sample_first,
  input  logic [31:0] sample_data,

  input  logic        nav_valid,
  output logic        nav_ready,
  input  logic        nav_first,
  input  logic        nav_last,
  input  logic [31:0] nav_data,

  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic        ref_first,
  input  logic [63:0] ref_data,

  output logic        beam_valid,
  input  logic        beam_ready,
  output logic [63:0] beam_data,

  input  logic        test_mode,
  input  logic        scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after synthesis, which connects scan_in and scan_out.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_n;
  logic sample_rst_n;
  logic sample_reset_clear;
  logic core_reset_clear;
  logic sample_reset_request;
  logic core_reset_request;
  logic sample_rst_core_n;

  reset_sync core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync sample_reset (
    .clk       (clk_sample),
    .rst_in_n  (rst_sample_n),
    .test_mode (test_mode),
    .rst_out_n (sample_rst_n)
  );

  sync_2ff #(.WIDTH(1)) sample_reset_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .data_in  (rst_sample_n),
    .data_out (sample_reset_clear)
  );

  // The sample domain learns of a core reset as soon as its pin falls, so
  // that sample_ready drops at once. Only the release is synchronized. The
  // request is used as data, so it needs no test bypass, and without one no
  // path runs from rst_core_n through logic to sample_ready in shift.
  reset_sync core_reset_cross (
    .clk       (clk_sample),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_clear)
  );

  // The core flushes on the synchronized request above, in the same cycle in
  // every unit. Its ping start and discarded word count also take the sample
  // reset at once, because the reset clears the ingress's toggle and count
  // before the request can pass its synchronizer.
  reset_sync sample_reset_cross (
    .clk       (clk_core),
    .rst_in_n  (rst_sample_n),
    .test_mode (test_mode),
    .rst_out_n (sample_rst_core_n)
  );

  assign sample_reset_request = ~sample_reset_clear;
  assign core_reset_request   = ~core_reset_clear;

  // ---------------------------------------------------------------------------
  // Sample ingress and stave memories
  // ---------------------------------------------------------------------------
  logic [COLUMNS-1:0]      stave_write_enable;
  logic [8:0]              stave_write_address;
  logic [31:0]             stave_write_data;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic                    ping_request;
  logic [15:0]             discarded_words_gray;
  logic [POINTER_BITS-1:0] completed_pointer_gray;
  logic                    ping_answer;

  sample_ingress ingress (
    .clk_sample             (clk_sample),
    .rst_n                  (sample_rst_n),
    .core_reset_request     (core_reset_request),
    .sample_valid           (sample_valid),
    .sample_ready           (sample_ready),
    .sample_first           (sample_first),
    .sample_data            (sample_data),
    .stave_write_enable     (stave_write_enable),
    .stave_write_address    (stave_write_address),
    .stave_write_data       (stave_write_data),
    .write_pointer_gray     (write_pointer_gray),
    .ping_request           (ping_request),
    .discarded_words_gray   (discarded_words_gray),
    .completed_pointer_gray (completed_pointer_gray),
    .ping_answer            (ping_answer)
  );

  logic [COLUMNS-1:0]       stave_read_enable;
  logic [COLUMNS-1:0][8:0]  stave_read_address;
  logic [COLUMNS-1:0][31:0] stave_read_data;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_stave
    stave_memory memory (
      .clk_sample    (clk_sample),
      .write_enable  (stave_write_enable[column]),
      .write_address (stave_write_address),
      .write_data    (stave_write_data),
      .clk_core      (clk_core),
      .read_enable   (stave_read_enable[column]),
      .read_address  (stave_read_address[column]),
      .read_data     (stave_read_data[column]),
      .test_mode     (test_mode)
    );
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic [15:0] next_ping_number;
  logic        next_micronavigation;
  logic [15:0] next_previous_length;
  logic [17:0] motion_offset;
  logic [15:0] motion_slope;
  logic [15:0] carrier_ratio;
  logic [15:0] focus_offset;
  logic [15:0] timeout;
  logic        coefficient_write_request;
  logic [7:0]  coefficient_write_address;
  logic [63:0] coefficient_write_data;
  logic        coefficient_write_grant;
  logic        status_request;
  logic [15:0] malformed_packets;
  logic [15:0] discarded_sample_words;
  logic        pointer_valid;

  configuration config_unit (
    .clk                       (clk_core),
    .rst_n                     (core_rst_n),
    .nav_valid                 (nav_valid),
    .nav_ready                 (nav_ready),
    .nav_first                 (nav_first),
    .nav_last                  (nav_last),
    .nav_data                  (nav_data),
    .next_ping_number          (next_ping_number),
    .next_micronavigation      (next_micronavigation),
    .next_previous_length      (next_previous_length),
    .motion_offset             (motion_offset),
    .motion_slope              (motion_slope),
    .carrier_ratio             (carrier_ratio),
    .focus_offset              (focus_offset),
    .timeout                   (timeout),
    .coefficient_write_request (coefficient_write_request),
    .coefficient_write_address (coefficient_write_address),
    .coefficient_write_data    (coefficient_write_data),
    .coefficient_write_grant   (coefficient_write_grant),
    .status_request            (status_request),
    .malformed_packets         (malformed_packets),
    .sample_rst_core_n         (sample_rst_core_n),
    .discarded_words_gray      (discarded_words_gray),
    .discarded_sample_words    (discarded_sample_words)
  );

  // ---------------------------------------------------------------------------
  // Sequencer and coefficient memory
  // ---------------------------------------------------------------------------
  logic                    coefficient_enable;
  logic                    coefficient_write_enable;
  logic [7:0]              coefficient_address;
  logic [63:0]             coefficient_read_data;
  logic [3:0]              stave_counter;
  logic [LANES-1:0]        dispatch_valid;
  logic [6:0]              dispatch_beam;
  logic [6:0]              dispatch_sample;
  logic                    dispatch_ping_first;
  logic [7:0]              dispatch_pointer;
  logic [7:0]              dispatch_bound;
  logic [18:0]             dispatch_offset;
  logic [15:0]             dispatch_slope;
  logic [LANES-1:0]        steering_valid;
  logic [LANES-1:0]        scale_valid;
  logic [15:0]             second_difference;
  logic                    sample_completed;
  logic                    beam_word_sent;
  logic                    beam_word_held;
  logic                    abandon;
  logic                    ping_start;
  logic [15:0]             ping_number;
  logic [10:0]             reference_blocks;
  logic                    ping_active;
  logic [POINTER_BITS-1:0] ping_base;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [15:0]             lane_block;
  logic                    correction_taken;
  logic                    correction_valid;
  logic [15:0]             correction_block;
  logic [17:0]             correction_value;
  logic [15:0]             aborted_pings;
  logic [15:0]             late_references;
  logic [15:0]             blocks_without_reference;
  logic [17:0]             applied_correction;

  sequencer #(.LANES(LANES)) sequencer_unit (
    .clk                       (clk_core),
    .rst_n                     (core_rst_n),
    .sample_reset_request      (sample_reset_request),
    .sample_rst_core_n         (sample_rst_core_n),
    .write_pointer_gray        (write_pointer_gray),
    .ping_request              (ping_request),
    .completed_pointer_gray    (completed_pointer_gray),
    .ping_answer               (ping_answer),
    .next_ping_number          (next_ping_number),
    .next_micronavigation      (next_micronavigation),
    .next_previous_length      (next_previous_length),
    .motion_offset             (motion_offset),
    .motion_slope              (motion_slope),
    .focus_offset              (focus_offset),
    .timeout                   (timeout),
    .coefficient_write_request (coefficient_write_request),
    .coefficient_write_address (coefficient_write_address),
    .coefficient_write_grant   (coefficient_write_grant),
    .coefficient_enable        (coefficient_enable),
    .coefficient_write_enable  (coefficient_write_enable),
    .coefficient_address       (coefficient_address),
    .curvature                 (coefficient_read_data[15:0]),
    .stave_counter             (stave_counter),
    .dispatch_valid            (dispatch_valid),
    .dispatch_beam             (dispatch_beam),
    .dispatch_sample           (dispatch_sample),
    .dispatch_ping_first       (dispatch_ping_first),
    .dispatch_pointer          (dispatch_pointer),
    .dispatch_bound            (dispatch_bound),
    .dispatch_offset           (dispatch_offset),
    .dispatch_slope            (dispatch_slope),
    .steering_valid            (steering_valid),
    .scale_valid               (scale_valid),
    .second_difference         (second_difference),
    .sample_completed          (sample_completed),
    .beam_word_sent            (beam_word_sent),
    .beam_word_held            (beam_word_held),
    .abandon                   (abandon),
    .ping_start                (ping_start),
    .ping_number               (ping_number),
    .reference_blocks          (reference_blocks),
    .ping_active               (ping_active),
    .ping_base                 (ping_base),
    .write_pointer             (write_pointer),
    .pointer_valid             (pointer_valid),
    .lane_block                (lane_block),
    .correction_taken          (correction_taken),
    .correction_valid          (correction_valid),
    .correction_block          (correction_block),
    .correction_value          (correction_value),
    .aborted_pings             (aborted_pings),
    .late_references           (late_references),
    .blocks_without_reference  (blocks_without_reference),
    .applied_correction        (applied_correction)
  );

  coefficient_memory coefficients (
    .clk          (clk_core),
    .enable       (coefficient_enable),
    .write_enable (coefficient_write_enable),
    .address      (coefficient_address),
    .write_data   (coefficient_write_data),
    .read_data    (coefficient_read_data),
    .test_mode    (test_mode)
  );

  // ---------------------------------------------------------------------------
  // Delay generators and beam lanes
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]       lane_read_enable;
  logic [LANES-1:0][8:0]  lane_read_address;
  logic [LANES-1:0][31:0] lane_read_data;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0]       result_ping_first;
  logic [LANES-1:0][63:0] result_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        phase_valid;
    logic        phase_first;
    logic        phase_last;
    logic [7:0]  phase;
    logic [14:0] beam_tag;

    delay_generator #(.LANE(lane)) generator (
      .clk                  (clk_core),
      .rst_n                (core_rst_n),
      .scan_enable          (scan_enable),
      .sample_reset_request (sample_reset_request),
      .stave_counter        (stave_counter),
      .dispatch_valid       (dispatch_valid[lane]),
      .dispatch_beam        (dispatch_beam),
      .dispatch_sample      (dispatch_sample),
      .dispatch_ping_first  (dispatch_ping_first),
      .dispatch_pointer     (dispatch_pointer),
      .dispatch_bound       (dispatch_bound),
      .dispatch_offset      (dispatch_offset),
      .dispatch_slope       (dispatch_slope),
      .steering_valid       (steering_valid[lane]),
      .steering_word        (coefficient_read_data[33:0]),
      .scale_valid          (scale_valid[lane]),
      .second_difference    (second_difference),
      .carrier_ratio        (carrier_ratio),
      .read_enable          (lane_read_enable[lane]),
      .read_address         (lane_read_address[lane]),
      .phase_valid          (phase_valid),
      .phase_first          (phase_first),
      .phase_last           (phase_last),
      .phase                (phase),
      .beam_tag             (beam_tag)
    );

    beam_lane lane_unit (
      .clk                  (clk_core),
      .rst_n                (core_rst_n),
      .scan_enable          (scan_enable),
      .sample_reset_request (sample_reset_request),
      .phase_valid          (phase_valid),
      .phase_first          (phase_first),
      .phase_last           (phase_last),
      .phase                (phase),
      .beam_tag             (beam_tag),
      .read_data            (lane_read_data[lane]),
      .result_valid         (result_valid[lane]),
      .result_ping_first    (result_ping_first[lane]),
      .result_word          (result_word[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Read network and correlator
  // ---------------------------------------------------------------------------
  logic        correlator_read_enable;
  logic [8:0]  correlator_read_address;
  logic [31:0] correlator_read_data;
  logic [15:0] discarded_windows;
  logic [15:0] discarded_reference_words;

  read_network #(.LANES(LANES)) network (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .stave_counter           (stave_counter),
    .lane_read_enable        (lane_read_enable),
    .lane_read_address       (lane_read_address),
    .lane_read_data          (lane_read_data),
    .correlator_read_enable  (correlator_read_enable),
    .correlator_read_address (correlator_read_address),
    .correlator_read_data    (correlator_read_data),
    .stave_read_enable       (stave_read_enable),
    .stave_read_address      (stave_read_address),
    .stave_read_data         (stave_read_data)
  );

  correlator correlator_unit (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .test_mode               (test_mode),
    .scan_enable             (scan_enable),
    .sample_reset_request    (sample_reset_request),
    .ping_start              (ping_start),
    .ping_number             (ping_number),
    .reference_blocks        (reference_blocks),
    .ping_active             (ping_active),
    .ping_base               (ping_base),
    .write_pointer           (write_pointer),
    .pointer_valid           (pointer_valid),
    .stave_counter           (stave_counter),
    .lane_block              (lane_block),
    .correction_taken        (correction_taken),
    .ref_valid               (ref_valid),
    .ref_ready               (ref_ready),
    .ref_first               (ref_first),
    .ref_data                (ref_data),
    .correlator_read_enable  (correlator_read_enable),
    .correlator_read_address (correlator_read_address),
    .correlator_read_data    (correlator_read_data),
    .correction_valid        (correction_valid),
    .correction_block        (correction_block),
    .correction_value        (correction_value),
    .discarded_windows       (discarded_windows),
    .discarded_words         (discarded_reference_words)
  );

  // ---------------------------------------------------------------------------
  // Beam egress
  // ---------------------------------------------------------------------------
  beam_egress #(.LANES(LANES)) egress (
    .clk                       (clk_core),
    .rst_n                     (core_rst_n),
    .scan_enable               (scan_enable),
    .sample_reset_request      (sample_reset_request),
    .abandon                   (abandon),
    .ping_start                (ping_start),
    .result_valid              (result_valid),
    .result_ping_first         (result_ping_first),
    .result_word               (result_word),
    .status_request            (status_request),
    .ping_number               (ping_number),
    .aborted_pings             (aborted_pings),
    .discarded_sample_words    (discarded_sample_words),
    .discarded_windows         (discarded_windows),
    .discarded_reference_words (discarded_reference_words),
    .malformed_packets         (malformed_packets),
    .late_references           (late_references),
    .blocks_without_reference  (blocks_without_reference),
    .applied_correction        (applied_correction),
    .sample_completed          (sample_completed),
    .beam_word_sent            (beam_word_sent),
    .beam_word_held            (beam_word_held),
    .beam_valid                (beam_valid),
    .beam_ready                (beam_ready),
    .beam_data                 (beam_data)
  );

endmodule

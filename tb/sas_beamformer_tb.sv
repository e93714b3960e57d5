// ============================================================================
// sas_beamformer_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module sas_beamformer_tb;

  // ==========================================================================
  // Sizes and timing
  // ==========================================================================

  localparam int SAMPLE_DEPTH = 65536;
  localparam int NAV_DEPTH    = 16384;
  localparam int REF_DEPTH    = 32768;
  localparam int EXPECT_DEPTH = 262144;
  localparam int STATUS_DEPTH = 4096;
  localparam int CASE_LINES   = 11;

  localparam real SAMPLE_PERIOD_NS    = 25.0;
  localparam real SAMPLE_OFFSET_NS    = 5.3;
  localparam int  RESET_CORE_CYCLES   = 30;
  localparam int  RESET_SAMPLE_CYCLES = 12;
  localparam int  IDLE_LIMIT_CYCLES   = 80000;
  localparam int  DRAIN_CYCLES        = 400;
  localparam int  STALL_LONG_CYCLES   = 6000;
  localparam int  STALL_SHORT_CYCLES  = 2500;

  typedef enum int {PACE_STEADY, PACE_RANDOM, PACE_PHASES} pacing_t;
  typedef enum int {RESET_NONE, RESET_CORE, RESET_SAMPLE, RESET_TEST} reset_t;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        clk_core     = 1'b0;
  logic        clk_sample   = 1'b0;
  logic        rst_core_n   = 1'b1;
  logic        rst_sample_n = 1'b1;

  logic        sample_valid = 1'b0;
  wire         sample_ready;
  logic        sample_first = 1'b0;
  logic [31:0] sample_data  = '0;

  logic        nav_valid    = 1'b0;
  wire         nav_ready;
  logic        nav_first    = 1'b0;
  logic        nav_last     = 1'b0;
  logic [31:0] nav_data     = '0;

  logic        ref_valid    = 1'b0;
  wire         ref_ready;
  logic        ref_first    = 1'b0;
  logic [63:0] ref_data     = '0;

  wire         beam_valid;
  logic        beam_ready   = 1'b0;
  wire  [63:0] beam_data;

  logic        test_mode    = 1'b0;
  logic        scan_enable  = 1'b0;
  logic [7:0]  scan_in      = '0;
  wire  [7:0]  scan_out;

  sas_beamformer dut (
    .clk_core     (clk_core),
    .clk_sample   (clk_sample),
    .rst_core_n   (rst_core_n),
    .rst_sample_n (rst_sample_n),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready),
    .sample_first (sample_first),
    .sample_data  (sample_data),
    .nav_valid    (nav_valid),
    .nav_ready    (nav_ready),
    .nav_first    (nav_first),
    .nav_last     (nav_last),
    .nav_data     (nav_data),
    .ref_valid    (ref_valid),
    .ref_ready    (ref_ready),
    .ref_first    (ref_first),
    .ref_data     (ref_data),
    .beam_valid   (beam_valid),
    .beam_ready   (beam_ready),
    .beam_data    (beam_data),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0] case_param    [0:CASE_LINES-1];
  logic [51:0] sample_words  [0:SAMPLE_DEPTH-1];
  logic [81:0] nav_words     [0:NAV_DEPTH-1];
  logic [101:0] ref_words    [0:REF_DEPTH-1];
  logic [63:0] expect_words  [0:EXPECT_DEPTH-1];
  logic [63:0] status_words  [0:STATUS_DEPTH-1];
  logic [63:0] status_masks  [0:STATUS_DEPTH-1];

  string   test_name      = "";
  string   case_dir       = "";
  int      seed           = 1;
  int      release_delay  = 0;
  real     core_period_ns = 8.333;
  pacing_t pacing         = PACE_STEADY;
  reset_t  reset_kind     = RESET_NONE;
  logic    reset_on_first = 1'b0;
  logic    setup_done     = 1'b0;
  logic    failed         = 1'b0;

  int     sample_count        = 0;
  int     nav_count           = 0;
  int     ref_count           = 0;
  int     expect_count        = 0;
  int     status_count        = 0;
  int     expected_interval   = 0;
  int     model_lanes         = 0;
  int     expect_resume       = 0;
  int     sample_resume       = 0;
  int     nav_resume          = 0;
  int     ref_resume          = 0;
  int     status_before_reset = 0;
  int     reset_target        = 0;
  longint cycle_limit         = 0;

  longint core_cycle = 0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, core cycle %0d)", message, test_name, core_cycle);
      $finish;
    end
  endtask

  function automatic string case_file(input string name);
    return {case_dir, name};
  endfunction

  task automatic require_file(input string name);
    int handle;
    handle = $fopen(case_file(name), "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", case_file(name)));
    end
    else begin
      $fclose(handle);
    end
  endtask

  // xorshift32, so pacing does not depend on the simulator's generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    int requests;

    // run selection
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("release=%d", release_delay));
    if (release_delay < 0 || release_delay > 1000) begin
      fail($sformatf("release delay %0d out of range", release_delay));
    end
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (core_period_ns < 1.0) begin
      fail($sformatf("core period %f ns out of range", core_period_ns));
    end
    case (test_name)
      "stall_random": pacing = PACE_RANDOM;
      "phases":       pacing = PACE_PHASES;
      default:        pacing = PACE_STEADY;
    endcase
    case (test_name)
      "reset_core":   reset_kind = RESET_CORE;
      "nav_errors":   reset_kind = RESET_CORE;
      "reset_sample": reset_kind = RESET_SAMPLE;
      "lag_minus7":   reset_kind = RESET_TEST;
      default:        reset_kind = RESET_NONE;
    endcase
    reset_on_first = test_name == "nav_errors";

    // file loading
    case_dir = {"tests/cases/", test_name, "/"};
    require_file("case.hex");
    require_file("sample.hex");
    require_file("nav.hex");
    require_file("ref.hex");
    require_file("expect.hex");
    require_file("status.hex");
    require_file("status_mask.hex");
    for (int line = 0; line < CASE_LINES; line++) begin
      case_param[line] = 32'hffff_ffff;
    end
    $readmemh(case_file("case.hex"), case_param);
    for (int line = 0; line < CASE_LINES; line++) begin
      if (case_param[line] == 32'hffff_ffff) begin
        fail($sformatf("case.hex has no line %0d", line));
      end
    end
    sample_count      = int'(case_param[0]);
    nav_count         = int'(case_param[1]);
    ref_count         = int'(case_param[2]);
    expect_count      = int'(case_param[3]);
    status_count      = int'(case_param[4]);
    expected_interval = int'(case_param[5]);
    model_lanes       = int'(case_param[6]);
    expect_resume     = int'(case_param[7]);
    sample_resume     = int'(case_param[8]);
    nav_resume        = int'(case_param[9]);
    ref_resume        = int'(case_param[10]);
    if (sample_count > SAMPLE_DEPTH || nav_count > NAV_DEPTH || ref_count > REF_DEPTH
        || expect_count > EXPECT_DEPTH || status_count > STATUS_DEPTH) begin
      fail("case larger than the bench's arrays");
    end
    if (status_count % 4 != 0) begin
      fail("status.hex does not hold whole packets");
    end
    if (reset_kind != RESET_NONE && (expect_resume > expect_count || sample_resume > sample_count
        || nav_resume > nav_count || ref_resume > ref_count)) begin
      fail("reset indices beyond the case files");
    end
    if (sample_count > 0) $readmemh(case_file("sample.hex"), sample_words);
    if (nav_count > 0)    $readmemh(case_file("nav.hex"), nav_words);
    if (ref_count > 0)    $readmemh(case_file("ref.hex"), ref_words);
    if (expect_count > 0) $readmemh(case_file("expect.hex"), expect_words);
    if (status_count > 0) begin
      $readmemh(case_file("status.hex"), status_words);
      $readmemh(case_file("status_mask.hex"), status_masks);
    end

    // reset point and run length
    requests = 0;
    for (int index = 0; index < nav_resume && reset_kind != RESET_NONE; index++) begin
      if (nav_words[index][33] && nav_words[index][32] && nav_words[index][31:24] == 8'h05) begin
        requests++;
      end
    end
    status_before_reset = (4 * requests < status_count) ? 4 * requests : status_count;
    reset_target = expect_resume / 2;
    if (reset_kind == RESET_TEST) begin
      reset_target = expect_resume - 256;
    end
    cycle_limit = 64'd400000 + 64'd2500 * longint'(sample_count / 24 + expect_count / 128);

    setup_done = 1'b1;
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real core_high_ns   = 4.166;
  real core_low_ns    = 4.167;
  int  sample_stretch = 0;

  initial begin
    wait (setup_done);
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns  = core_period_ns - core_high_ns;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  // The phases run stretches a low phase by whole core periods, which keeps the
  // sample edge at the same point within the core cycle and moves it by cycles.
  initial begin
    wait (setup_done);
    #(SAMPLE_OFFSET_NS);
    forever begin
      clk_sample = 1'b1;
      #(SAMPLE_PERIOD_NS / 2.0) clk_sample = 1'b0;
      #(SAMPLE_PERIOD_NS / 2.0);
      if (sample_stretch > 0) begin
        #(sample_stretch * core_period_ns);
        sample_stretch = 0;
      end
    end
  end

  logic core_judging     = 1'b0;
  logic sample_judging   = 1'b0;
  logic stimulus_enabled = 1'b0;

  initial begin
    #1.0;
    rst_core_n   = 1'b0;
    rst_sample_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge clk_core);
        core_judging = 1'b1;
        repeat (RESET_CORE_CYCLES) @(posedge clk_core);
        #2.9 rst_core_n = 1'b1;
      end
      begin
        repeat (3) @(posedge clk_sample);
        sample_judging = 1'b1;
        repeat (RESET_SAMPLE_CYCLES) @(posedge clk_sample);
        #7.1 rst_sample_n = 1'b1;
      end
    join
    repeat (8) @(posedge clk_core);
    #1.0 stimulus_enabled = 1'b1;
  end

  // Ping in progress, for the cut-short mark
  logic [15:0] next_ping_number  = '0;
  logic [15:0] ping_number       = '0;
  int          ping_first_range  = 0;
  logic [15:0] reset_ping_number = '0;
  int          reset_ping_range  = 0;
  logic        header_open       = 1'b0;
  logic [15:0] header_number     = '0;
  logic        mark_seen         = 1'b0;

  // Mid-run reset: the ports of the domain in reset get their next segment at
  // once, the other domain's ports only once the reset has ended.
  logic reset_due       = 1'b0;
  logic reset_triggered = 1'b0;
  real  reset_delay_ns  = 1.37;
  logic reset_asserted  = 1'b0;
  logic reset_ended     = 1'b0;
  logic reset_held_word = 1'b0;

  initial begin
    wait (reset_triggered);
    #(reset_delay_ns);
    reset_asserted    = 1'b1;
    reset_held_word   = beam_valid === 1'b1 && beam_ready === 1'b0;
    reset_ping_number = ping_number;
    reset_ping_range  = ping_first_range;
    if (reset_kind == RESET_CORE) begin
      rst_core_n = 1'b0;
      repeat (RESET_CORE_CYCLES) @(posedge clk_core);
      #2.9 rst_core_n = 1'b1;
    end
    else if (reset_kind == RESET_TEST) begin
      // test_mode is static, so it changes only while both domains are in
      // reset. Both are then released as at the start of the run.
      rst_core_n   = 1'b0;
      rst_sample_n = 1'b0;
      @(posedge clk_core);
      #1.0 test_mode = 1'b1;
      fork
        begin
          repeat (RESET_CORE_CYCLES) @(posedge clk_core);
          #2.9 rst_core_n = 1'b1;
        end
        begin
          repeat (RESET_SAMPLE_CYCLES) @(posedge clk_sample);
          #7.1 rst_sample_n = 1'b1;
        end
      join
    end
    else begin
      rst_sample_n = 1'b0;
      repeat (RESET_SAMPLE_CYCLES) @(posedge clk_sample);
      #7.1 rst_sample_n = 1'b1;
    end
    reset_ended = 1'b1;
  end

  logic core_reset_event = 1'b0;

  always @(negedge rst_core_n) begin
    core_reset_event = 1'b1;
    next_ping_number = '0;
    header_open      = 1'b0;
  end

  // ==========================================================================
  // Shared bench state
  // ==========================================================================

  int     nav_accepted      = 0;
  int     first_accepted    = 0;
  int     completed_samples = 0;
  longint completed_cycle   = 0;
  longint last_progress     = 0;

  // ==========================================================================
  // Sample domain: sample driver and port checks
  // ==========================================================================

  int          sample_index     = 0;
  logic        sample_offering  = 1'b0;
  logic [51:0] sample_word      = '0;
  int          ping_position    = 0;
  int          ranges_written   = 0;
  int          last_words_sent  = 0;
  logic [31:0] sample_random    = 32'h1;
  logic [11:0] phases_seen      = '0;
  logic        phase_pending    = 1'b0;
  logic [11:0] start_phases     = '0;
  logic        start_pending    = 1'b0;
  int          starts_placed    = 0;
  logic        sample_pause     = 1'b0;
  logic [31:0] idle_random      = 32'h1;

  function automatic logic sample_gate_open();
    if (reset_kind == RESET_NONE || sample_index != sample_resume) return 1'b1;
    if (reset_kind == RESET_SAMPLE) return reset_asserted;
    if (reset_on_first) return reset_due;
    return reset_ended;
  endfunction

  // In nav_errors the core reset falls 1 ns after the sample edge that raises
  // sample_ready for the first word after line 8, so a port that still sees
  // the core as running takes that word at the next edge.
  always @(posedge clk_sample) begin
    if (reset_on_first && reset_due && !reset_triggered) begin
      #1.0;
      if (sample_valid && sample_ready === 1'b1 && sample_index == sample_resume) begin
        reset_delay_ns  = 0.0;
        reset_triggered = 1'b1;
      end
    end
  end

  function automatic logic is_range_end(input logic [51:0] word);
    return !word[32] && (ping_position % 24 == 23);
  endfunction

  initial begin
    wait (setup_done);
    sample_random = next_random(32'h9e37_79b9 ^ seed);
    idle_random   = next_random(32'h1656_67b1 ^ seed);
  end

  always @(posedge clk_sample) begin
    logic leftover;
    logic allowed;

    // reset and X checks
    if (sample_judging) begin
      if ($isunknown(sample_ready)) begin
        fail("sample_ready unknown after reset");
      end
      if (!rst_sample_n && sample_ready) begin
        fail("sample_ready high during sample reset");
      end
      if (!rst_core_n && sample_ready) begin
        fail("sample_ready high during core reset");
      end
    end

    // transfer
    if (sample_valid && sample_ready && stimulus_enabled) begin
      if (sample_first) begin
        // A ping start waits until the core has completed every written range
        // sample, and at most 16 beams can then be short of the beam port, so
        // only the last range sample may still lack its beam 127.
        if (!reset_asserted && first_accepted > 0 && completed_samples + 1 < ranges_written) begin
          fail($sformatf("sample_first taken with %0d range samples written but only %0d sent",
                         ranges_written, completed_samples));
        end
        first_accepted++;
        ping_position = 0;
        ping_number      = next_ping_number;
        ping_first_range = ranges_written;
      end
      if (phase_pending) begin
        phases_seen[core_cycle % 12] = 1'b1;
        phase_pending = 1'b0;
        last_words_sent++;
      end
      if (start_pending && sample_first) begin
        start_phases[core_cycle % 12] = 1'b1;
        start_pending = 1'b0;
      end
      // Each leftover word of a cut ping is followed by one idle cycle, so the
      // noise on sample_first reaches the ingress while it is discarding.
      sample_pause = reset_asserted && sample_index < sample_resume;
      ping_position++;
      if (ping_position % 24 == 0) begin
        ranges_written++;
      end
      sample_index++;
      sample_offering = 1'b0;
      last_progress = core_cycle;
    end

    // next word
    sample_random = next_random(sample_random);
    if (sample_pause) begin
      sample_pause = 1'b0;
    end
    else if (stimulus_enabled && !sample_offering && sample_index < sample_count
             && sample_gate_open()) begin
      sample_word = sample_words[sample_index];
      leftover = reset_asserted && sample_index < sample_resume;
      allowed = leftover || int'(sample_word[48:33]) <= nav_accepted;
      if (pacing == PACE_RANDOM && sample_random[2:0] < 3) begin
        allowed = 1'b0;
      end
      // A first word waits until the previous ping has left the beam port and
      // its completed pointer has had 12 core cycles to reach the ingress, so
      // the handshake starts as soon as the word is seen. The stretch then puts
      // ping start i on core cycle residue i mod 12.
      if (pacing == PACE_PHASES && sample_word[32] && allowed) begin
        if (completed_samples < ranges_written || core_cycle < completed_cycle + 12) begin
          allowed = 1'b0;
        end
        else begin
          sample_stretch = 12 + int'((24 + starts_placed % 12 - (core_cycle + 3) % 12) % 12);
          starts_placed++;
          start_pending = 1'b1;
        end
      end
      if (pacing == PACE_PHASES && is_range_end(sample_word)) begin
        if (completed_samples < last_words_sent) begin
          allowed = 1'b0;
        end
        else if (allowed) begin
          sample_stretch = int'((24 + last_words_sent % 12 - (core_cycle + 3) % 12) % 12);
          phase_pending = 1'b1;
        end
      end
      sample_offering = allowed;
    end
  end

  // Every input but valid carries noise while the port is idle, because only
  // a transfer may change the state behind a port.
  always @(negedge clk_sample) begin
    idle_random  = next_random(idle_random);
    sample_valid = sample_offering;
    sample_first = sample_offering ? sample_word[32] : idle_random[7];
    sample_data  = sample_offering ? sample_word[31:0] : next_random(idle_random ^ 32'h5bd1_e995);
  end

  // ==========================================================================
  // Core domain: navigation and reference drivers, beam checker
  // ==========================================================================

  int          nav_index        = 0;
  logic        nav_offering     = 1'b0;
  logic [81:0] nav_word         = '0;
  logic [31:0] nav_random       = 32'h1;

  int          ref_index        = 0;
  logic        ref_offering     = 1'b0;
  logic [101:0] ref_word        = '0;
  logic [31:0] ref_random       = 32'h1;
  logic        ref_restarted    = 1'b0;

  logic        ready_next       = 1'b0;
  logic [31:0] core_idle_random = 32'h1;
  logic [31:0] beam_random      = 32'h1;
  longint      stall_until      = 0;
  int          stalls_done      = 0;
  logic        reset_stalling   = 1'b0;
  longint      reset_stall_from = 0;
  longint      release_cycle    = 0;

  logic        post_phase       = 1'b0;
  int          pre_index        = 0;
  int          post_index       = 0;
  int          status_index     = 0;
  int          words_received   = 0;
  logic [6:0]  last_beam        = '0;
  logic        hold_pending     = 1'b0;
  logic [63:0] hold_data        = '0;

  logic        have_range       = 1'b0;
  logic [6:0]  last_range       = '0;
  int          ping_range       = 0;
  longint      last_range_cycle = 0;
  longint      largest_interval = 0;

  logic        finishing        = 1'b0;
  longint      finish_cycle     = 0;

  initial begin
    wait (setup_done);
    nav_random       = next_random(32'h85eb_ca6b ^ seed);
    ref_random       = next_random(32'hc2b2_ae35 ^ seed);
    beam_random      = next_random(32'h27d4_eb2f ^ seed);
    core_idle_random = next_random(32'hd6e8_feb8 ^ seed);
  end

  // Words of expect.hex received so far, for the wait fields of nav.hex
  function automatic int expect_received();
    return (reset_kind != RESET_NONE && !post_phase) ? pre_index : post_index;
  endfunction

  function automatic logic core_gate_open(input int index, input int resume);
    if (reset_kind == RESET_NONE || index != resume) return 1'b1;
    if (reset_kind == RESET_CORE) return reset_asserted;
    return reset_ended;
  endfunction

  // Beam and cut-short words against expect.hex
  task automatic check_stream_word(input logic [63:0] word);
    logic [63:0] expected;

    // The mark after a sample reset is line 7 of expect.hex
    if (reset_kind == RESET_SAMPLE && reset_asserted && !post_phase
        && (word[63:62] == 2'b10 || pre_index == expect_resume)) begin
      post_phase = 1'b1;
      post_index = expect_resume;
    end
    if (reset_kind != RESET_NONE && !post_phase) begin
      if (pre_index >= expect_resume) begin
        fail($sformatf("word %0d before the reset beyond the expected prefix: received %016h",
                       pre_index, word));
      end
      expected = expect_words[pre_index];
      if (word !== expected) begin
        fail($sformatf("word %0d before the reset: expected %016h received %016h",
                       pre_index, expected, word));
      end
      pre_index++;
    end
    else begin
      if (post_index >= expect_count) begin
        fail($sformatf("unexpected word %0d: received %016h", post_index, word));
      end
      expected = expect_words[post_index];
      if (word !== expected) begin
        fail($sformatf("word %0d: expected %016h received %016h", post_index, expected, word));
      end
      post_index++;
    end
    if (reset_kind == RESET_SAMPLE && word[63:62] == 2'b10) begin
      check_mark(word);
    end
  endtask

  // Ping and lowest range sample not completely sent
  task automatic check_mark(input logic [63:0] word);
    int sent;

    sent = completed_samples - reset_ping_range;
    if (sent < 0) begin
      sent = 0;
    end
    mark_seen = 1'b1;
    if (word[31:16] != reset_ping_number || word[15:0] != 16'(sent)) begin
      fail($sformatf("cut-short mark: expected ping %04h range sample %0d, received %016h",
                     reset_ping_number, sent, word));
    end
  endtask

  // A ping header counts only as exactly two words, the second on nav_last
  task automatic track_ping_header(input logic first, input logic last, input logic [31:0] data);
    if (first) begin
      header_open   = !last && data[31:24] == 8'h01;
      header_number = data[15:0];
    end
    else if (header_open) begin
      header_open = 1'b0;
      if (last) begin
        next_ping_number = header_number;
      end
    end
  endtask

  task automatic check_status_word(input logic [63:0] word);
    logic [63:0] expected;
    logic [63:0] mask;

    if (status_index >= status_count) begin
      fail($sformatf("unexpected status word %0d: received %016h", status_index, word));
    end
    expected = status_words[status_index];
    mask     = status_masks[status_index];
    if (word[61:60] != status_index[1:0] || ((word ^ expected) & mask) != 64'h0) begin
      fail($sformatf("status word %0d: expected %016h mask %016h received %016h",
                     status_index, expected, mask, word));
    end
    status_index++;
  endtask

  // Interval between the last beams of consecutive range samples of one ping
  task automatic measure_interval(input logic [63:0] word);
    logic [6:0] range;
    range = word[61:55];
    if (word[63:62] != 2'b00 || word[54:48] != 7'd127) return;
    if (have_range && range == last_range + 7'd1) begin
      ping_range++;
      if (ping_range >= 4 && core_cycle - last_range_cycle > largest_interval) begin
        largest_interval = core_cycle - last_range_cycle;
      end
    end
    else begin
      ping_range = 0;
    end
    have_range = 1'b1;
    last_range = range;
    last_range_cycle = core_cycle;
  endtask

  always @(posedge clk_core) begin
    logic allowed;

    core_cycle++;

    // port checks
    if (core_judging) begin
      if ($isunknown({beam_valid, nav_ready, ref_ready})) begin
        fail("beam_valid, nav_ready or ref_ready unknown after reset");
      end
      if (beam_valid && $isunknown(beam_data)) begin
        fail("beam_data unknown while beam_valid is high");
      end
      if (!rst_core_n && (nav_ready || ref_ready || beam_valid)) begin
        fail("nav_ready, ref_ready or beam_valid high during core reset");
      end
      if (hold_pending && !core_reset_event && (beam_valid !== 1'b1 || beam_data !== hold_data)) begin
        fail($sformatf("beam word changed before it was taken: held %016h, now valid %b data %016h",
                       hold_data, beam_valid, beam_data));
      end
      hold_pending = rst_core_n && beam_valid && !beam_ready;
      hold_data    = beam_data;
    end
    core_reset_event = !rst_core_n;

    // segment switch at a core reset
    if ((reset_kind == RESET_CORE || reset_kind == RESET_TEST) && reset_asserted && !post_phase) begin
      post_phase = 1'b1;
      post_index = expect_resume;
    end
    if (reset_asserted && !ref_restarted) begin
      if (reset_kind == RESET_CORE || reset_kind == RESET_TEST) begin
        ref_offering = 1'b0;
      end
      if (!ref_offering) begin
        if (ref_index < ref_resume) begin
          ref_index = ref_resume;
        end
        ref_restarted = 1'b1;
      end
    end

    // beam port
    if (beam_valid && beam_ready && core_judging && stimulus_enabled) begin
      words_received++;
      last_progress = core_cycle;
      if (beam_data[63:62] == 2'b01) begin
        check_status_word(beam_data);
      end
      else begin
        if (beam_data[63:62] == 2'b11) begin
          fail($sformatf("word of unknown type received: %016h", beam_data));
        end
        check_stream_word(beam_data);
        if (beam_data[63:62] == 2'b00) begin
          last_beam = beam_data[54:48];
          if (beam_data[54:48] == 7'd127) begin
            completed_samples++;
            completed_cycle = core_cycle;
          end
          if (!reset_asserted) begin
            measure_interval(beam_data);
          end
        end
      end
    end

    // navigation port
    if (nav_valid && nav_ready && stimulus_enabled) begin
      track_ping_header(nav_first, nav_last, nav_data);
      nav_accepted++;
      nav_index++;
      nav_offering = 1'b0;
      last_progress = core_cycle;
    end
    nav_random = next_random(nav_random);
    if (stimulus_enabled && !nav_offering && nav_index < nav_count
        && core_gate_open(nav_index, nav_resume)) begin
      nav_word = nav_words[nav_index];
      allowed = int'(nav_word[49:34]) <= first_accepted
                && int'(nav_word[69:52]) <= expect_received()
                && int'(nav_word[81:70]) <= status_index;
      if (pacing == PACE_RANDOM && nav_random[2:0] < 3) begin
        allowed = 1'b0;
      end
      nav_offering = allowed;
    end

    // reference port
    if (ref_valid && ref_ready && stimulus_enabled) begin
      ref_index++;
      ref_offering = 1'b0;
      last_progress = core_cycle;
    end
    ref_random = next_random(ref_random);
    if (stimulus_enabled && !ref_offering && ref_index < ref_count
        && (ref_index >= ref_resume || !reset_asserted)
        && core_gate_open(ref_index, ref_resume)) begin
      ref_word = ref_words[ref_index];
      allowed = int'(ref_word[80:65]) <= first_accepted
                && int'(ref_word[101:84]) <= expect_received();
      if (pacing == PACE_RANDOM && ref_random[2:0] < 3) begin
        allowed = 1'b0;
      end
      ref_offering = allowed;
    end

    // beam_ready pacing
    beam_random = next_random(beam_random);
    ready_next = stimulus_enabled;
    if (pacing == PACE_RANDOM) begin
      if (stalls_done == 0 && words_received >= 256) begin
        stall_until = core_cycle + STALL_LONG_CYCLES;
        stalls_done = 1;
      end
      if (stalls_done == 1 && words_received >= (expect_count * 2) / 3) begin
        stall_until = core_cycle + STALL_SHORT_CYCLES;
        stalls_done = 2;
      end
      ready_next = stimulus_enabled && core_cycle >= stall_until && beam_random[1:0] != 2'b00;
    end
    if (reset_stalling && !reset_ended) begin
      release_cycle = core_cycle + 1 + release_delay;
    end
    if (reset_stalling && core_cycle < release_cycle) begin
      ready_next = 1'b0;
    end

    // mid-run reset
    if (reset_kind != RESET_NONE && !reset_due && stimulus_enabled
        && nav_index >= nav_resume && status_index >= status_before_reset
        && (pre_index >= expect_resume
            || (pre_index >= reset_target && last_beam == 7'd30))) begin
      reset_due = 1'b1;
      if (reset_kind == RESET_SAMPLE) begin
        reset_stalling   = 1'b1;
        reset_stall_from = core_cycle;
      end
      else if (!reset_on_first) begin
        reset_triggered = 1'b1;
      end
    end

    // A sample reset falls on a held beam word, which must then survive it.
    // After 200 cycles without a word the reset goes ahead and the run fails.
    if (reset_stalling && !reset_triggered
        && ((beam_valid && !beam_ready) || core_cycle - reset_stall_from > 200)) begin
      reset_triggered = 1'b1;
    end

    // end of run and watchdog
    if (!finishing && sample_index >= sample_count && nav_index >= nav_count
        && ref_index >= ref_count && post_index >= expect_count && status_index >= status_count
        && (reset_kind == RESET_NONE || reset_ended)) begin
      finishing = 1'b1;
      finish_cycle = core_cycle + DRAIN_CYCLES;
    end
    if (finishing && core_cycle >= finish_cycle && !failed) begin
      finish_run();
    end
    if (stimulus_enabled && core_cycle - last_progress > IDLE_LIMIT_CYCLES) begin
      fail(progress_report("no transfer for too long"));
    end
    if (core_cycle > cycle_limit) begin
      fail(progress_report("run too long"));
    end
  end

  // Noise while idle, as on the sample port
  always @(negedge clk_core) begin
    logic [63:0] noise;

    core_idle_random = next_random(core_idle_random);
    noise = {core_idle_random, next_random(core_idle_random ^ 32'h94d0_49bb)};
    nav_valid  = nav_offering;
    nav_first  = nav_offering ? nav_word[33] : noise[3];
    nav_last   = nav_offering ? nav_word[32] : noise[11];
    nav_data   = nav_offering ? nav_word[31:0] : noise[63:32];
    ref_valid  = ref_offering;
    ref_first  = ref_offering ? ref_word[64] : noise[19];
    ref_data   = ref_offering ? ref_word[63:0] : noise;
    beam_ready = ready_next;
  end

  // ==========================================================================
  // End of run
  // ==========================================================================

  // Two calls, because Verilator takes a concatenated format for a value
  function automatic string progress_report(input string reason);
    string streams;
    streams = $sformatf("%s: sample %0d/%0d nav %0d/%0d ref %0d/%0d", reason, sample_index,
                        sample_count, nav_index, nav_count, ref_index, ref_count);
    return $sformatf("%s words %0d+%0d/%0d status %0d/%0d reset %b", streams, pre_index,
                     post_index, expect_count, status_index, status_count, reset_asserted);
  endfunction

  task automatic finish_run();
    int covered;

    if (reset_kind != RESET_NONE && !reset_asserted) begin
      fail("the reset was never applied");
    end
    if (reset_kind == RESET_SAMPLE && !reset_held_word) begin
      fail("the sample reset did not fall while a beam word was held");
    end
    if (reset_kind == RESET_SAMPLE && !mark_seen) begin
      fail("no cut-short mark after the sample reset");
    end
    if (pacing == PACE_PHASES) begin
      covered = $countones(phases_seen);
      $display("phases covered %0d of 12 (%0d range samples)", covered, last_words_sent);
      if (covered < 12 && covered < last_words_sent) begin
        fail("last sample words did not meet every core cycle phase");
      end
      covered = $countones(start_phases);
      $display("ping start phases covered %0d of 12 (%0d ping starts)", covered, starts_placed);
      if (covered < 12 && covered < starts_placed) begin
        fail("first words did not meet every core cycle phase");
      end
    end
    if (test_name == "workload") begin
      $display("FIGURE range_sample_cycles %0d", largest_interval);
      $display("FIGURE lanes %0d", model_lanes);
      if (expected_interval != 0 && largest_interval != longint'(expected_interval)) begin
        fail($sformatf("range-sample interval %0d cycles, model gives %0d",
                       largest_interval, expected_interval));
      end
    end
    if (!failed) begin
      $display("words %0d, status words %0d, core cycles %0d", words_received, status_index,
               core_cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

endmodule

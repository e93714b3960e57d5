// ===========================================================================
// beam_egress.sv : output FIFO, status packets and cut-short marks
// ===========================================================================

module beam_egress
  import sas_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic                   sample_reset_request,
  input  logic                   abandon,
  input  logic                   ping_start,

  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0]       result_ping_first,
  input  logic [LANES-1:0][63:0] result_word,

  input  logic                   status_request,
  input  logic [15:0]            ping_number,
  input  logic [15:0]            aborted_pings,
  input  logic [15:0]            discarded_sample_words,
  input  logic [15:0]            discarded_windows,
  input  logic [15:0]            discarded_reference_words,
  input  logic [15:0]            malformed_packets,
  input  logic [15:0]            late_references,
  input  logic [15:0]            blocks_without_reference,
  input  logic [17:0]            applied_correction,

  output logic                   sample_completed,
  output logic                   beam_word_sent,
  output logic                   beam_word_held,

  output logic                   beam_valid,
  input  logic                   beam_ready,
  output logic [63:0]            beam_data
);

  localparam int INDEX_BITS = FIFO_INDEX_BITS;
  localparam logic [6:0] LAST_BEAM = 7'(BEAMS - 1);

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
  // Lane results
  // ---------------------------------------------------------------------------
  // Lanes finish in dispatch order and never two in one cycle.
  logic        incoming;
  logic [64:0] incoming_entry;

  always_comb begin
    incoming       = 1'b0;
    incoming_entry = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      incoming       = incoming | result_valid[lane];
      incoming_entry = incoming_entry | ({65{result_valid[lane]}} & {result_ping_first[lane], result_word[lane]});
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------
  logic [INDEX_BITS-1:0]       write_index;
  logic [FIFO_DEPTH-1:0]       read_select;
  logic [INDEX_BITS:0]         fill;
  logic [INDEX_BITS:0]         fill_kept;
  logic [INDEX_BITS:0]         fill_taken;
  logic                        fill_nonzero;
  logic                        fifo_write;
  logic                        fifo_read;
  logic [FIFO_DEPTH-1:0][64:0] entry;
  logic [64:0]                 head;

  assign fifo_write   = incoming & ~flush;
  assign fill_kept    = fill + (INDEX_BITS+1)'(fifo_write);
  assign fill_taken   = fill_kept - (INDEX_BITS+1)'(1);
  assign fill_nonzero = fill != '0;

  // One-hot read select keeps the head mux shallow
  always_comb begin
    head = '0;
    for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
      head = head | ({65{read_select[slot]}} & entry[slot]);
    end
  end

  // Each entry has its own clock gate, so the storage needs no enables.
  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_entry
    logic        entry_clk;
    logic [64:0] stored;

    clock_gate entry_gate (
      .clk         (clk),
      .enable      (fifo_write & (write_index == INDEX_BITS'(slot))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= incoming_entry;
      end
    end

    assign entry[slot] = stored;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index      <= '0;
      read_select      <= FIFO_DEPTH'(1);
      fill             <= '0;
      sample_completed <= 1'b0;
    end else begin
      sample_completed <= fifo_write & (incoming_entry[54:48] == LAST_BEAM);
      if (flush) begin
        write_index <= '0;
        read_select <= FIFO_DEPTH'(1);
        fill        <= '0;
      end else begin
        write_index <= write_index + INDEX_BITS'(fifo_write);
        if (fifo_read) begin
          read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
        end
        fill <= fifo_read ? fill_taken : fill_kept;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status snapshot
  // ---------------------------------------------------------------------------
  // Words 1 to 3 keep the values of the cycle in which word 0 is loaded.
  logic [63:0] status_word_0;
  logic [63:0] status_now_1;
  logic [63:0] status_now_2;
  logic [63:0] status_now_3;
  logic [63:0] status_held_1;
  logic [63:0] status_held_2;
  logic [63:0] status_held_3;

  assign status_word_0 = {2'b01, 2'd0, 12'd0, ping_number, aborted_pings, discarded_sample_words};
  assign status_now_1  = {2'b01, 2'd1, 12'd0, discarded_windows, discarded_reference_words, malformed_packets};
  assign status_now_2  = {2'b01, 2'd2, 12'd0, late_references, blocks_without_reference, 16'd0};
  assign status_now_3  = {2'b01, 2'd3, 18'd0, applied_correction, 23'd0, 1'b0};

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // The next word is chosen from registers alone, so beam_ready only enables
  // the load of the output register and the FIFO read.
  logic        status_pending;
  logic [1:0]  status_index;
  logic        mark_pending;
  logic        boundary;
  logic        output_beam;
  logic        output_last;
  logic        output_ping_first;
  logic        sent_started;
  logic [15:0] sent_samples;
  logic        select_status_next;
  logic        select_mark;
  logic        select_status_first;
  logic        select_beam;
  logic        offer;
  logic [63:0] offer_data;
  logic        load;
  logic        load_status_first;
  logic        load_beam;
  logic        transfer;

  assign select_status_next  = status_index != 2'd0;
  assign select_mark         = ~select_status_next & mark_pending & ~beam_valid;
  assign select_status_first = ~select_status_next & ~mark_pending & status_pending & boundary;
  assign select_beam         = ~select_status_next & ~mark_pending & ~(status_pending & boundary) & fill_nonzero & ~flush;
  assign offer               = select_status_next | select_mark | select_status_first | select_beam;

  always_comb begin
    if (select_status_next) begin
      case (status_index)
        2'd1    : offer_data = status_held_1;
        2'd2    : offer_data = status_held_2;
        default : offer_data = status_held_3;
      endcase
    end else if (select_mark) begin
      offer_data = {2'b10, 30'd0, ping_number, sent_started ? sent_samples : 16'd0};
    end else if (select_status_first) begin
      offer_data = status_word_0;
    end else begin
      offer_data = head[63:0];
    end
  end

  assign load              = ~beam_valid | beam_ready;
  assign load_status_first = load & select_status_first;
  assign load_beam         = load & select_beam;
  assign fifo_read         = load_beam;
  assign transfer          = beam_valid & beam_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_valid        <= 1'b0;
      beam_data         <= '0;
      output_beam       <= 1'b0;
      output_last       <= 1'b0;
      output_ping_first <= 1'b0;
      status_index      <= '0;
    end else if (load) begin
      beam_valid  <= offer;
      output_beam <= select_beam;
      beam_data   <= offer ? offer_data : beam_data;
      if (select_beam) begin
        output_last       <= head[54:48] == LAST_BEAM;
        output_ping_first <= head[64];
      end
      if (select_status_next) begin
        status_index <= status_index + 2'd1;
      end else if (select_status_first) begin
        status_index <= 2'd1;
      end
    end
  end

  // Loaded in every cycle in which word 0 is on offer, so the last load is in
  // the cycle that sends it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_held_1 <= '0;
      status_held_2 <= '0;
      status_held_3 <= '0;
    end else if (select_status_first) begin
      status_held_1 <= status_now_1;
      status_held_2 <= status_now_2;
      status_held_3 <= status_now_3;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet order
  // ---------------------------------------------------------------------------
  // boundary is set while the next beam word is beam 0 of a range sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      mark_pending   <= 1'b0;
      boundary       <= 1'b1;
    end else begin
      if (load_status_first) begin
        status_pending <= 1'b0;
      end else if (status_request) begin
        status_pending <= 1'b1;
      end

      if (abandon) begin
        mark_pending <= 1'b1;
      end else if (select_mark) begin
        mark_pending <= 1'b0;
      end

      if (flush) begin
        boundary <= 1'b1;
      end else if (load_beam) begin
        boundary <= head[54:48] == LAST_BEAM;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Range samples sent
  // ---------------------------------------------------------------------------
  // The credit sees a transfer one cycle late, which keeps beam_ready off the
  // sequencer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_word_sent <= 1'b0;
      beam_word_held <= 1'b0;
    end else begin
      beam_word_sent <= transfer & output_beam;
      beam_word_held <= beam_valid & output_beam & ~beam_ready;
    end
  end

  // The count is kept one cycle behind, from registered transfer events, and
  // brought up to date for the mark. A transfer then reaches no carry chain.
  logic        sent_first;
  logic        sent_last;
  logic        ping_restarted;
  logic        started_kept;
  logic [15:0] samples_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_first     <= 1'b0;
      sent_last      <= 1'b0;
      ping_restarted <= 1'b0;
      started_kept   <= 1'b0;
      samples_kept   <= '0;
    end else begin
      sent_first     <= output_ping_first;
      sent_last      <= output_last;
      ping_restarted <= ping_start;
      started_kept   <= sent_started;
      samples_kept   <= sent_samples;
    end
  end

  always_comb begin
    sent_started = started_kept;
    sent_samples = samples_kept;
    if (ping_restarted) begin
      sent_started = 1'b0;
    end else if (beam_word_sent) begin
      if (sent_first) begin
        sent_started = 1'b1;
        sent_samples = 16'(sent_last);
      end else if (sent_last) begin
        sent_samples = samples_kept + 16'd1;
      end
    end
  end

endmodule

// Flit checker

module rxd_flit_check (
  input  logic       clk,
  input  logic       reset,

  // Pop stage
  input  logic       pop_first,
  input  logic [23:0] pop_header,
  input  logic       flit_abort,

  // A stage
  input  logic       beat_valid,
  input  logic       beat_first,
  input  logic       beat_last,
  input  logic       crc_zero,
  input  logic       buffer_overflow,
  input  logic       config_overflow,
  output logic [8:0] flit_seq,
  output logic       write_enable,

  // Decision
  output logic       decide_valid,
  output logic       accept,
  output logic       reject_q,

  // Replay retry timing
  input  logic       tick_level,
  input  logic [7:0] replay_retry,

  // Sideband requests
  output logic       ack_valid,
  output logic [8:0] ack_seq,
  output logic       peer_ack_valid,
  output logic [8:0] peer_ack_seq,
  output logic       replay_valid,
  output logic [8:0] replay_seq,

  // Status and counter events
  output logic [8:0] expected_seq,
  output logic       episode_open,
  output logic       event_accepted,
  output logic       event_crc_error,
  output logic       event_header_error,
  output logic       event_sequence_error,
  output logic       event_overflow,
  output logic       event_replay_request
);

  logic [8:0] header_seq;
  logic [8:0] header_ack;
  logic       header_ack_valid;
  logic       header_error;

  logic [8:0] expected_q;
  logic [8:0] expected_next_q;
  logic       match_current;
  logic       match_next;
  logic       seq_match;
  logic       overflow_now;

  logic       flit_write_q;
  logic       flit_seq_match_q;
  logic       flit_overflow_q;
  logic       flit_done;
  logic       flit_overflow;

  logic       decide_valid_q;
  logic       accept_q;
  logic       abort_q;
  logic       crc_ok_q;
  logic       header_error_q;
  logic       seq_match_q;
  logic       overflow_q;
  logic [8:0] check_ack_q;
  logic       check_ack_valid_q;

  logic       reject;
  logic       line_error;
  logic       reject_request;
  logic       sequence_error;
  logic       holdoff_done;
  logic       reject_silent_open;
  logic       retry_request;
  logic       request;

  logic       tick_previous_q;
  logic       tick_primed_q;
  logic       tick;
  logic       episode_open_q;
  logic [8:0] retry_count_q;

  logic       ack_valid_q;
  logic [8:0] ack_seq_q;
  logic       peer_ack_valid_q;
  logic [8:0] peer_ack_seq_q;
  logic       replay_valid_q;
  logic [8:0] replay_seq_q;
  logic       reject_delayed_q;

  // Capture the flit header with beat 0
  always_ff @(posedge clk) begin
    if (pop_first) begin
      header_seq <= pop_header[8:0];
      header_ack <= pop_header[17:9];
      header_ack_valid <= pop_header[18];
      header_error <= |pop_header[23:19];
    end
  end

  assign flit_seq = header_seq;

  // Compare against both outcomes of a decision in this cycle
  assign match_current = header_seq == expected_q;
  assign match_next = header_seq == expected_next_q;
  assign seq_match = accept_q ? match_next : match_current;

  // Enable writes of a flit that matched at beat 0 until it overflows
  assign write_enable = beat_valid & (beat_first ? seq_match : flit_write_q);
  assign overflow_now = write_enable & (buffer_overflow | config_overflow);

  // Track the flit in progress
  always_ff @(posedge clk) begin
    if (reset) begin
      flit_write_q <= 1'b0;
      flit_seq_match_q <= 1'b0;
      flit_overflow_q <= 1'b0;
    end else if (beat_valid) begin
      flit_write_q <= write_enable & ~overflow_now;
      flit_overflow_q <= (flit_overflow_q & ~beat_first) | overflow_now;
      if (beat_first) begin
        flit_seq_match_q <= seq_match;
      end
    end
  end

  assign flit_done = beat_valid & beat_last;
  assign flit_overflow = flit_overflow_q | overflow_now;

  // Load the check registers at the last beat or at an abort
  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid_q <= 1'b0;
      accept_q <= 1'b0;
      abort_q <= 1'b0;
      crc_ok_q <= 1'b0;
      header_error_q <= 1'b0;
      seq_match_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      decide_valid_q <= flit_abort | flit_done;
      accept_q <= ~flit_abort & flit_done & crc_zero & ~header_error & flit_seq_match_q & ~flit_overflow;
      if (flit_abort | flit_done) begin
        abort_q <= flit_abort;
        crc_ok_q <= crc_zero;
        header_error_q <= header_error;
        seq_match_q <= flit_seq_match_q;
        overflow_q <= flit_overflow;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flit_done) begin
      check_ack_q <= header_ack;
      check_ack_valid_q <= header_ack_valid;
    end
  end

  assign decide_valid = decide_valid_q;
  assign accept = accept_q;

  // Classify the decision
  assign reject = decide_valid_q & ~accept_q;
  assign line_error = abort_q | ~crc_ok_q | header_error_q | overflow_q;

  // Reject branch of the decision
  // A sequence error inside the holdoff opens the episode without a request, so that the retry sends one once the
  // holdoff ends. Without it a flit lost whole inside the holdoff would leave the link waiting for good.
  always_comb begin : reject_branch
    reject_request = 1'b0;
    reject_silent_open = 1'b0;
    sequence_error = 1'b0;
    if (reject) begin
      if (line_error) begin
        reject_request = ~episode_open_q;
      end else begin
        reject_request = ~episode_open_q & holdoff_done;
        reject_silent_open = ~episode_open_q & ~holdoff_done;
        sequence_error = 1'b1;
      end
    end
  end

  // Detect tick edges, priming after reset
  always_ff @(posedge clk) begin
    tick_previous_q <= tick_level;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_primed_q <= 1'b0;
    end else begin
      tick_primed_q <= 1'b1;
    end
  end

  assign tick = tick_primed_q & (tick_level ^ tick_previous_q);

  // Repeat a request after N + 1 tick edges without an accept
  assign holdoff_done = retry_count_q > {1'b0, replay_retry};
  assign retry_request = episode_open_q & holdoff_done & ~accept_q;
  assign request = reject_request | retry_request;

  // Update the replay episode
  always_ff @(posedge clk) begin
    if (reset) begin
      episode_open_q <= 1'b0;
      retry_count_q <= '1;
    end else if (request) begin
      episode_open_q <= 1'b1;
      retry_count_q <= '0;
    end else begin
      if (accept_q) begin
        episode_open_q <= 1'b0;
      end
      if (reject_silent_open) begin
        episode_open_q <= 1'b1;
      end
      if (tick & ~&retry_count_q) begin
        retry_count_q <= retry_count_q + 9'd1;
      end
    end
  end

  // Advance the expected sequence number
  always_ff @(posedge clk) begin
    if (reset) begin
      expected_q <= 9'd0;
      expected_next_q <= 9'd1;
    end else if (accept_q) begin
      expected_q <= expected_next_q;
      expected_next_q <= expected_next_q + 9'd1;
    end
  end

  // Register the sideband requests
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_valid_q <= 1'b0;
      peer_ack_valid_q <= 1'b0;
      replay_valid_q <= 1'b0;
      reject_delayed_q <= 1'b0;
    end else begin
      ack_valid_q <= accept_q;
      peer_ack_valid_q <= accept_q & check_ack_valid_q;
      replay_valid_q <= request;
      reject_delayed_q <= reject;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_q) begin
      ack_seq_q <= expected_q;
      peer_ack_seq_q <= check_ack_q;
    end
    if (request) begin
      replay_seq_q <= expected_q;
    end
  end

  assign ack_valid = ack_valid_q;
  assign ack_seq = ack_seq_q;
  assign peer_ack_valid = peer_ack_valid_q;
  assign peer_ack_seq = peer_ack_seq_q;
  assign replay_valid = replay_valid_q;
  assign replay_seq = replay_seq_q;
  assign reject_q = reject_delayed_q;

  // Status and counter events
  assign expected_seq = expected_q;
  assign episode_open = episode_open_q;
  assign event_accepted = accept_q;
  assign event_crc_error = decide_valid_q & ~abort_q & ~crc_ok_q;
  assign event_header_error = decide_valid_q & ~abort_q & crc_ok_q & header_error_q;
  assign event_sequence_error = sequence_error;
  assign event_overflow = decide_valid_q & ~abort_q & crc_ok_q & ~header_error_q & seq_match_q & overflow_q;
  assign event_replay_request = request;

endmodule

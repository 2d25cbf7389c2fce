// Bank allocator

module rxd_bank_alloc (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // A stage
  input  logic              beat_valid,
  input  logic [1:0]        seg_valid,
  input  logic [3:0]        seg_class,
  input  logic              write_enable,

  // Decision
  input  logic              decide_valid,
  input  logic              accept,
  input  logic              reject_q,

  // Reader heads before any speculative read, and the groups of the segments due at the reader
  input  logic [2:0][5:0]   head_row,
  input  logic [7:0]        due_group,
  input  logic [7:0]        later_group,
  output logic              overflow,

  // Allocation-result registers, segment A at index 0 and B at index 1
  output logic [1:0]        result_write,
  output logic [1:0][2:0]   result_group,
  output logic [1:0][5:0]   result_row,
  output logic [1:0][2:0]   result_position,
  output logic [7:0]        result_group_write,

  // Reader view
  output logic [2:0][7:0]   committed_count,
  output logic [2:0][7:0]   speculative_count,
  output logic [63:0][15:0] record_group,
  output logic [63:0][3:0]  record_length_next
);

  logic [2:0][5:0] first_row;

  logic [2:0]      queue_a;
  logic [2:0]      queue_b;
  logic            use_restart;
  logic            written;

  logic [2:0][5:0] speculative_row_q;
  logic [2:0][7:0] speculative_used_q;
  logic [2:0][3:0] speculative_position_q;
  logic [2:0][7:0] speculative_count_q;
  logic [2:0][5:0] committed_row_q;
  logic [2:0][7:0] committed_used_q;
  logic [2:0][3:0] committed_position_q;
  logic [2:0][7:0] committed_count_q;

  logic            continue_overflow;
  logic [1:0][2:0] continue_group;
  logic [1:0][5:0] continue_row;
  logic [1:0][2:0] continue_position;
  logic [1:0]      continue_open;
  logic            continue_short;
  logic [5:0]      continue_short_row;
  logic [3:0]      continue_short_length;
  logic [2:0][5:0] continue_next_row;
  logic [2:0][7:0] continue_next_used;
  logic [2:0][3:0] continue_next_position;
  logic [2:0][7:0] continue_next_count;

  logic            restart_overflow;
  logic [1:0][2:0] restart_group;
  logic [1:0][5:0] restart_row;
  logic [1:0][2:0] restart_position;
  logic [1:0]      restart_open;
  logic            restart_short;
  logic [5:0]      restart_short_row;
  logic [3:0]      restart_short_length;
  logic [2:0][5:0] restart_next_row;
  logic [2:0][7:0] restart_next_used;
  logic [2:0][3:0] restart_next_position;
  logic [2:0][7:0] restart_next_count;

  logic [1:0]      result_write_q;
  logic [1:0][2:0] result_group_q;
  logic [1:0][2:0] group_next;
  logic [7:0]      group_write_next;
  logic [7:0]      result_group_write_q;
  logic [1:0][5:0] result_row_q;
  logic [1:0][2:0] result_position_q;
  logic [1:0]      result_open_q;
  logic            result_short_q;
  logic [5:0]      result_short_row_q;
  logic [3:0]      result_short_length_q;

  assign first_row[0] = 6'd0;
  assign first_row[1] = 6'd16;
  assign first_row[2] = 6'd40;

  // Decode the queue of each segment, configuration segments aside
  for (genvar q = 0; q < 3; q++) begin : g_decode
    assign queue_a[q] = beat_valid & seg_valid[0] & (seg_class[1:0] == 2'(q));
    assign queue_b[q] = beat_valid & seg_valid[1] & (seg_class[3:2] == 2'(q));
  end

  // Continue from the speculative state
  rxd_alloc_candidate u_continue (
    .state_row      (speculative_row_q),
    .state_used     (speculative_used_q),
    .state_position (speculative_position_q),
    .state_count    (speculative_count_q),
    .queue_a        (queue_a),
    .queue_b        (queue_b),
    .head_row       (head_row),
    .recent         (result_group_write_q),
    .due            (due_group),
    .later          (later_group),
    .overflow       (continue_overflow),
    .group          (continue_group),
    .row            (continue_row),
    .position       (continue_position),
    .open_row       (continue_open),
    .short_close    (continue_short),
    .short_row      (continue_short_row),
    .short_length   (continue_short_length),
    .next_row       (continue_next_row),
    .next_used      (continue_next_used),
    .next_position  (continue_next_position),
    .next_count     (continue_next_count)
  );

  // Restart from the committed state
  rxd_alloc_candidate u_restart (
    .state_row      (committed_row_q),
    .state_used     (committed_used_q),
    .state_position (committed_position_q),
    .state_count    (committed_count_q),
    .queue_a        (queue_a),
    .queue_b        (queue_b),
    .head_row       (head_row),
    .recent         (result_group_write_q),
    .due            (due_group),
    .later          (later_group),
    .overflow       (restart_overflow),
    .group          (restart_group),
    .row            (restart_row),
    .position       (restart_position),
    .open_row       (restart_open),
    .short_close    (restart_short),
    .short_row      (restart_short_row),
    .short_length   (restart_short_length),
    .next_row       (restart_next_row),
    .next_used      (restart_next_used),
    .next_position  (restart_next_position),
    .next_count     (restart_next_count)
  );

  // Select the candidate by the decision, last
  // An overflow suppresses the whole beat and leaves the state as it was, since the flit is then rejected.
  assign use_restart = decide_valid & ~accept;
  assign overflow = write_enable & (use_restart ? restart_overflow : continue_overflow);
  assign written = write_enable & ~(use_restart ? restart_overflow : continue_overflow);

  // Speculative state
  always_ff @(posedge clk) begin
    if (reset) begin
      speculative_row_q <= first_row;
      speculative_used_q <= '0;
      speculative_position_q <= '0;
      speculative_count_q <= '0;
    end else if (written && use_restart) begin
      speculative_row_q <= restart_next_row;
      speculative_used_q <= restart_next_used;
      speculative_position_q <= restart_next_position;
      speculative_count_q <= restart_next_count;
    end else if (written) begin
      speculative_row_q <= continue_next_row;
      speculative_used_q <= continue_next_used;
      speculative_position_q <= continue_next_position;
      speculative_count_q <= continue_next_count;
    end else if (use_restart) begin
      speculative_row_q <= committed_row_q;
      speculative_used_q <= committed_used_q;
      speculative_position_q <= committed_position_q;
      speculative_count_q <= committed_count_q;
    end
  end

  // Committed state
  always_ff @(posedge clk) begin
    if (reset) begin
      committed_row_q <= first_row;
      committed_used_q <= '0;
      committed_position_q <= '0;
      committed_count_q <= '0;
    end else if (decide_valid && accept) begin
      committed_row_q <= speculative_row_q;
      committed_used_q <= speculative_used_q;
      committed_position_q <= speculative_position_q;
      committed_count_q <= speculative_count_q;
    end
  end

  assign committed_count = committed_count_q;
  assign speculative_count = speculative_count_q;

  // Decode the groups written, for the reader's blocked-group mask
  assign group_next = use_restart ? restart_group : continue_group;

  for (genvar g = 0; g < 8; g++) begin : g_group_write
    assign group_write_next[g] = written & ((|queue_a & (group_next[0] == 3'(g))) |
                                            (|queue_b & (group_next[1] == 3'(g))));
  end

  // Allocation-result registers
  always_ff @(posedge clk) begin
    if (reset) begin
      result_write_q <= 2'b00;
      result_group_write_q <= 8'd0;
      result_open_q <= 2'b00;
      result_short_q <= 1'b0;
    end else begin
      result_write_q <= {|queue_b, |queue_a} & {2{written}};
      result_group_write_q <= group_write_next;
      result_open_q <= (use_restart ? restart_open : continue_open) & {2{written}};
      result_short_q <= written & (use_restart ? restart_short : continue_short);
    end
  end

  always_ff @(posedge clk) begin
    result_group_q <= group_next;
    result_row_q <= use_restart ? restart_row : continue_row;
    result_position_q <= use_restart ? restart_position : continue_position;
    result_short_row_q <= use_restart ? restart_short_row : continue_short_row;
    result_short_length_q <= use_restart ? restart_short_length : continue_short_length;
  end

  assign result_write = result_write_q;
  assign result_group = result_group_q;
  assign result_row = result_row_q;
  assign result_position = result_position_q;
  assign result_group_write = result_group_write_q;

  // Row records, written one cycle after the allocation
  for (genvar r = 0; r < 64; r++) begin : g_row
    logic        hit_a;
    logic        hit_b;
    logic        open_hit;
    logic        short_hit;
    logic        rollback_hit;
    logic        row_clock;
    logic [15:0] group_q;
    logic [3:0]  length_q;
    logic [3:0]  length_next;

    assign hit_a = result_write_q[0] & (result_row_q[0] == 6'(r));
    assign hit_b = result_write_q[1] & (result_row_q[1] == 6'(r));

    // Gate the group record of the row
    rxd_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (hit_a | hit_b),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    // Store the group of each written position
    always_ff @(posedge row_clock) begin
      for (int p = 0; p < 8; p++) begin
        if (hit_b && result_position_q[1] == 3'(p)) begin
          group_q[2*p +: 2] <= result_group_q[1][1:0];
        end else if (hit_a && result_position_q[0] == 3'(p)) begin
          group_q[2*p +: 2] <= result_group_q[0][1:0];
        end
      end
    end

    assign record_group[r] = group_q;

    // Keep the row length, 8 while the row is open
    // A rejected flit reopens the committed rows, so their lengths return to 8 with the registered reject.
    assign open_hit = (result_open_q[0] & (result_row_q[0] == 6'(r))) | (result_open_q[1] & (result_row_q[1] == 6'(r)));
    assign short_hit = result_short_q & (result_short_row_q == 6'(r));
    assign rollback_hit = reject_q & ((committed_row_q[0] == 6'(r)) | (committed_row_q[1] == 6'(r)) | (committed_row_q[2] == 6'(r)));

    // Give the reader the length of the next cycle, which it looks up one cycle ahead
    always_comb begin
      length_next = length_q;
      if (reset) begin
        length_next = 4'd8;
      end else if (short_hit) begin
        length_next = result_short_length_q;
      end else if (open_hit || rollback_hit) begin
        length_next = 4'd8;
      end
    end

    always_ff @(posedge clk) begin
      length_q <= length_next;
    end

    assign record_length_next[r] = length_next;
  end

endmodule

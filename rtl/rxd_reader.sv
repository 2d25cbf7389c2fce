// Reader

module rxd_reader (
  input  logic              clk,
  input  logic              reset,

  // Decision, and a decision due in the next cycle
  input  logic              decide_next,
  input  logic              decide_valid,
  input  logic              accept,
  input  logic              reject_q,

  // Groups written in the SRAM cycle of this cycle's reads
  input  logic [7:0]        write_set,

  // Allocator view, with the record writes and lengths of the next edge
  input  logic [2:0][7:0]   committed_count,
  input  logic [2:0][7:0]   speculative_count,
  input  logic [63:0][15:0] record_group,
  input  logic [63:0][3:0]  record_length_next,
  input  logic [1:0]        result_write,
  input  logic [1:0][2:0]   result_group,
  input  logic [1:0][5:0]   result_row,
  input  logic [1:0][2:0]   result_position,
  output logic [2:0][5:0]   head_row,

  // Output FIFO entries freed
  input  logic [1:0]        port_release,

  // Reads per group and column
  output logic [7:0]        group_read,
  output logic [1:0][5:0]   column_row,
  output logic [1:0]        column_read,
  output logic [1:0]        column_speculative,
  output logic [1:0][1:0]   column_queue,
  output logic [1:0][7:0]   column_count,

  // Groups of each queue's next two readable segments and of the four after them, for the allocator's order
  output logic [7:0]        due_group,
  output logic [7:0]        later_group
);

  localparam int HEAD = 0;
  localparam int AFTER_ONE = 1;
  localparam int AFTER_TWO = 2;
  localparam int ROLLBACK = 3;

  // Head pointer and the view of its two segments
  typedef struct packed {
    logic [5:0] row;
    logic [3:0] position;
    logic [7:0] count;
    logic [5:0] following;
    logic       first_in_row;
    logic       second_in_row;
    logic       second_at_start;
    logic [1:0] first_group;
    logic [1:0] second_group;
    logic       first_exists;
    logic       second_exists;
    logic       third_exists;
    logic       first_committed;
    logic       second_committed;
    logic       third_committed;
  } place_t;

  logic [2:0][5:0]  first_row;
  logic [2:0][5:0]  first_following;

  // Head as corrected for a rollback, with its segments looked up one cycle ahead
  // The head's column has a register of its own, apart from the count, so that the arbitration sees a small load.
  logic [2:0][5:0]  head_row_q;
  logic [2:0][3:0]  head_position_q;
  logic [2:0][7:0]  head_count_q;
  logic [2:0]       head_in_column_zero_q;
  logic [2:0][5:0]  following_row_q;
  logic [2:0]       first_in_row_q;
  logic [2:0]       second_in_row_q;
  logic [2:0]       second_at_start_q;
  logic [2:0][1:0]  first_group_q;
  logic [2:0][1:0]  second_group_q;
  logic [2:0]       first_exists_q;
  logic [2:0]       second_exists_q;
  logic [2:0]       third_exists_q;
  logic [2:0]       first_speculative_q;
  logic [2:0]       second_speculative_q;
  logic [2:0]       committed_one_q;
  logic [2:0]       committed_two_q;
  logic [2:0]       committed_three_q;

  logic [2:0][5:0]  rollback_row_q;
  logic [2:0][3:0]  rollback_position_q;
  logic [2:0][7:0]  rollback_count_q;
  logic [1:0]       round_robin_q;
  logic [1:0][2:0]  fill_q;
  logic [1:0][2:0]  speculative_fill_q;
  logic [1:0]       room_held_q;
  logic [1:0]       room_released_q;
  logic [1:0]       speculative_room_q;
  logic [2:0]       hold_q;
  logic             accept_q;
  logic             decision_window_q;

  logic [1:0]       committed_waiting;
  logic [2:0]       first_column;
  logic [2:0][5:0]  first_row_address;
  logic [2:0][5:0]  second_row_address;
  logic [2:0]       first_blocked;
  logic [2:0]       second_blocked;
  logic [2:0]       first_ready;
  logic [2:0]       second_ready;

  logic [1:0][2:0]  fill_current;
  logic [1:0][2:0]  speculative_fill_current;
  logic [1:0][2:0]  fill_next;
  logic [1:0][2:0]  speculative_fill_next;
  logic [1:0][2:0]  fill_kept;
  logic [1:0]       fill_grows;
  logic [1:0]       room_held_next;
  logic [1:0]       room_released_next;
  logic [1:0]       room;
  logic [1:0]       speculative_room;

  logic [2:0]       issue_first;
  logic [2:0]       issue_second;
  logic             issue_any;
  logic [1:0]       winner;
  logic [2:0][1:0]  turn;
  logic [2:0][2:0]  ranks_over;
  logic [2:0][2:0]  committed_depth;
  logic [2:0][2:0]  readable_depth;
  logic [2:0]       chosen;
  logic [2:0]       filler;
  logic [2:0]       older_q;
  logic [2:0][7:0]  older_left_q;
  logic [2:0][7:0]  older_left_next;
  logic [1:0][1:0]  column_group;
  logic [1:0]       column_speculative_issue;
  logic [2:0]       speculative_issue;

  logic [2:0][15:0] head_record;
  logic [2:0][3:0]  head_length;
  logic [2:0][15:0] following_record;
  logic [2:0][3:0]  following_length;
  logic [2:0][3:0]  after_following_start;

  logic             reject_next;
  logic             accept_next;
  logic [2:0][7:0]  readable_ahead;
  logic [2:0][7:0]  committed_ahead;
  logic [2:0][7:0]  readable_rollback;
  logic [2:0][7:0]  committed_rollback;

  logic [2:0][3:0][5:0]  candidate_row;
  logic [2:0][3:0][3:0]  candidate_position;
  logic [2:0][3:0][7:0]  candidate_count;
  logic [2:0][3:0][5:0]  candidate_following;
  logic [2:0][3:0][15:0] candidate_record;
  logic [2:0][3:0][3:0]  candidate_length;
  logic [2:0][3:0][3:0]  candidate_start;
  place_t [2:0][3:0]     candidate;
  logic [2:0][2:0][1:0]  committed_pick;
  logic [2:0][2:0][1:0]  head_pick;
  place_t [2:0][2:0]     head_after;
  place_t [2:0][2:0]     rollback_after;
  place_t [2:0]          head_next;
  place_t [2:0]          rollback_next;
  logic [2:0]            hold_next;
  logic [7:0]            due_next;
  logic [7:0]            due_q;
  logic [2:0][3:0][1:0]  beyond_group;
  logic [7:0]            later_next;
  logic [7:0]            later_q;

  assign first_row[0] = 6'd0;
  assign first_row[1] = 6'd16;
  assign first_row[2] = 6'd40;
  assign first_following[0] = 6'd1;
  assign first_following[1] = 6'd17;
  assign first_following[2] = 6'd41;

  // Step to the next row within the queue's range
  function automatic logic [5:0] row_after(input logic [5:0] current, input int queue);
    logic [5:0] result;
    result = current + 6'd1;
    if (queue == 0 && current == 6'd15) begin
      result = 6'd0;
    end
    if (queue == 1 && current == 6'd39) begin
      result = 6'd16;
    end
    if (queue == 2 && current == 6'd63) begin
      result = 6'd40;
    end
    return result;
  endfunction

  // Test whether a row belongs to a queue
  function automatic logic row_in_queue(input int row, input int queue);
    logic result;
    if (queue == 0) begin
      result = row < 16;
    end else if (queue == 1) begin
      result = row >= 16 && row < 40;
    end else begin
      result = row >= 40;
    end
    return result;
  endfunction

  // Apply the group records written at the next edge
  function automatic logic [15:0] record_after_write(
    input logic [15:0]      record,
    input logic [5:0]       row,
    input logic [1:0]       write,
    input logic [1:0][2:0]  group,
    input logic [1:0][5:0]  write_row,
    input logic [1:0][2:0]  position
  );
    logic [15:0] result;
    result = record;
    for (int p = 0; p < 8; p++) begin
      if (write[1] && write_row[1] == row && position[1] == 3'(p)) begin
        result[2*p +: 2] = group[1][1:0];
      end else if (write[0] && write_row[0] == row && position[0] == 3'(p)) begin
        result[2*p +: 2] = group[0][1:0];
      end
    end
    return result;
  endfunction

  // Give the allocator the committed heads, since speculative reads can still roll back
  assign head_row = rollback_row_q;

  // Give the allocator the groups of the segments due, decoded from the lookahead into a register of their own
  always_comb begin
    due_next = '0;
    for (int q = 0; q < 3; q++) begin
      if (head_next[q].first_exists) begin
        due_next[{head_next[q].count[0], head_next[q].first_group}] = 1'b1;
      end
      if (head_next[q].second_exists) begin
        due_next[{~head_next[q].count[0], head_next[q].second_group}] = 1'b1;
      end
    end
  end

  // Give it as well the groups of the segments that can be third and fourth from the head in the next cycle
  // A queue reads up to two segments in a cycle, so those can be due in the next cycle, when the allocator's write of
  // this cycle reaches its SRAM cycle.
  always_comb begin
    later_next = '0;
    for (int q = 0; q < 3; q++) begin
      for (int j = 0; j < 4; j++) begin
        if (readable_ahead[q] > 8'(j + 2)) begin
          later_next[{head_count_q[q][0] ^ j[0], beyond_group[q][j]}] = 1'b1;
        end
      end
    end
  end

  assign due_group = due_q;
  assign later_group = later_q;

  // Place the two head segments
  for (genvar q = 0; q < 3; q++) begin : g_head
    assign first_column[q] = ~head_in_column_zero_q[q];
    assign first_row_address[q] = first_in_row_q[q] ? head_row_q[q] : following_row_q[q];
    assign second_row_address[q] = second_in_row_q[q] ? head_row_q[q] : following_row_q[q];
  end

  // Find committed segments not yet read, per column
  // A speculative read waits until no queue has one on its column, so that speculative entries stay the youngest of
  // their port and a reject can drop them from the tail.
  for (genvar p = 0; p < 2; p++) begin : g_waiting
    assign committed_waiting[p] = |(committed_two_q | (committed_one_q & (p[0] ? first_column : ~first_column)));
  end

  // Block groups written in the same SRAM cycle
  for (genvar q = 0; q < 3; q++) begin : g_blocked
    assign first_blocked[q] = write_set[{first_column[q], first_group_q[q]}] |
                              (first_speculative_q[q] & (committed_waiting[first_column[q]] |
                                                         ~speculative_room[first_column[q]]));
    assign second_blocked[q] = write_set[{~first_column[q], second_group_q[q]}] |
                               (second_speculative_q[q] & (committed_waiting[~first_column[q]] |
                                                           ~speculative_room[~first_column[q]]));
    assign first_ready[q] = first_exists_q[q] & ~first_blocked[q] & room[first_column[q]];
    assign second_ready[q] = second_exists_q[q] & ~second_blocked[q] & room[~first_column[q]];
  end

  // Find room in each output FIFO, from flags registered for both outcomes of the release
  for (genvar p = 0; p < 2; p++) begin : g_room
    assign room[p] = port_release[p] ? room_released_q[p] : room_held_q[p];
  end

  // Find room for a speculative read in each port's store
  // A speculative entry is never loaded into the output register, so a port's speculative reads in flight and
  // entries held must fit the four entries of its store. A registered decision clears them all. A read issued in the
  // decision cycle reaches the store two cycles after the decision is registered, as a committed entry or not at all,
  // so the limit is lifted in the decision cycle and the cycle after it.
  for (genvar p = 0; p < 2; p++) begin : g_speculative_room
    assign speculative_room[p] = speculative_room_q[p] | decision_window_q;
  end

  // Rank the queues by older flits, then by the committed and the readable segments left up to three, then round robin
  // Serving the queue with the most segments left first keeps its later segments clear of the writes that can
  // block them, since no other queue can take its place in its column.
  for (genvar q = 0; q < 3; q++) begin : g_turn
    assign turn[q] = (2'(q) >= round_robin_q) ? 2'(q) - round_robin_q : 2'(q) + 2'd3 - round_robin_q;
    assign committed_depth[q] = {committed_three_q[q], committed_two_q[q], committed_one_q[q]};
    assign readable_depth[q] = {third_exists_q[q], second_exists_q[q], first_exists_q[q]};
  end

  for (genvar a = 0; a < 3; a++) begin : g_rank
    for (genvar b = 0; b < 3; b++) begin : g_over
      logic committed_deeper;
      logic readable_deeper;

      // Compare the depths as thermometer codes
      assign committed_deeper = |(committed_depth[a] & ~committed_depth[b]);
      assign readable_deeper = |(readable_depth[a] & ~readable_depth[b]);
      assign ranks_over[a][b] = (a != b) &&
                                ((older_q[a] && !older_q[b]) ||
                                 (older_q[a] == older_q[b] &&
                                  (committed_deeper ||
                                   (committed_depth[a] == committed_depth[b] &&
                                    (readable_deeper ||
                                     (readable_depth[a] == readable_depth[b] && turn[a] < turn[b]))))));
    end
  end

  // Let the first ready queue by rank lead, and give the column that it leaves to the next by rank
  for (genvar l = 0; l < 3; l++) begin : g_lead
    always_comb begin
      chosen[l] = first_ready[l];
      filler[l] = first_ready[l];
      for (int o = 0; o < 3; o++) begin
        if (o != l && first_ready[o] && ranks_over[o][l]) begin
          chosen[l] = 1'b0;
        end
        if (o != l && first_ready[o] && ranks_over[o][l] && first_column[o] == first_column[l]) begin
          filler[l] = 1'b0;
        end
      end
    end
  end

  // Issue the leader's reads, and the filler's when the leader leaves a column
  always_comb begin
    winner = 2'd0;
    issue_first = '0;
    issue_second = '0;
    for (int l = 0; l < 3; l++) begin
      if (chosen[l]) begin
        winner = 2'(l);
        issue_first[l] = 1'b1;
        issue_second[l] = second_ready[l];
      end
    end
    for (int l = 0; l < 3; l++) begin
      if (filler[l] && !chosen[l] && !(|(chosen & second_ready))) begin
        for (int o = 0; o < 3; o++) begin
          if (chosen[o] && first_column[o] != first_column[l]) begin
            issue_first[l] = 1'b1;
          end
        end
      end
    end
    issue_any = |chosen;
  end

  // Drive the reads of each column
  always_comb begin
    column_read = '0;
    column_speculative = '0;
    column_queue = '0;
    column_count = '0;
    column_row = '0;
    column_group = '0;
    for (int q = 0; q < 3; q++) begin
      if (issue_first[q]) begin
        column_read[first_column[q]] = 1'b1;
        column_speculative[first_column[q]] = first_speculative_q[q];
        column_queue[first_column[q]] = 2'(q);
        column_count[first_column[q]] = head_count_q[q];
        column_row[first_column[q]] = first_row_address[q];
        column_group[first_column[q]] = first_group_q[q];
      end
      if (issue_second[q]) begin
        column_read[~first_column[q]] = 1'b1;
        column_speculative[~first_column[q]] = second_speculative_q[q];
        column_queue[~first_column[q]] = 2'(q);
        column_count[~first_column[q]] = head_count_q[q] + 8'd1;
        column_row[~first_column[q]] = second_row_address[q];
        column_group[~first_column[q]] = second_group_q[q];
      end
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_group_read
    assign group_read[g] = column_read[g / 4] & (column_group[g / 4] == 2'(g % 4));
  end

  // Look up the records of the rows that the head can reach at the next edge
  always_comb begin
    head_record = '0;
    head_length = '0;
    following_record = '0;
    following_length = '0;
    after_following_start = '0;
    for (int q = 0; q < 3; q++) begin
      for (int r = 0; r < 64; r++) begin
        if (row_in_queue(r, q) && head_row_q[q] == 6'(r)) begin
          head_record[q] = head_record[q] | record_group[r];
          head_length[q] = head_length[q] | record_length_next[r];
        end
        if (row_in_queue(r, q) && following_row_q[q] == 6'(r)) begin
          following_record[q] = following_record[q] | record_group[r];
          following_length[q] = following_length[q] | record_length_next[r];
        end
        if (row_in_queue(r, q) && row_after(following_row_q[q], q) == 6'(r)) begin
          after_following_start[q] = after_following_start[q] | record_group[r][3:0];
        end
      end
    end
  end

  // Form the four places where the head can stand at the next edge
  for (genvar q = 0; q < 3; q++) begin : g_candidate
    logic [5:0]  following_next;
    logic [5:0]  rollback_following;
    logic [15:0] head_written;
    logic [15:0] following_written;
    logic [3:0]  after_following_written;

    assign following_next = row_after(following_row_q[q], q);
    assign rollback_following = row_after(rollback_row_q[q], q);

    // Apply the group writes of the next edge to every record looked up
    assign head_written = record_after_write(head_record[q], head_row_q[q], result_write, result_group,
                                             result_row, result_position);
    assign following_written = record_after_write(following_record[q], following_row_q[q], result_write,
                                                  result_group, result_row, result_position);
    assign after_following_written = 4'(record_after_write({12'd0, after_following_start[q]}, following_next,
                                                           result_write, result_group, result_row, result_position));

    // Stay at the head
    assign candidate_row[q][HEAD] = head_row_q[q];
    assign candidate_position[q][HEAD] = head_position_q[q];
    assign candidate_count[q][HEAD] = head_count_q[q];
    assign candidate_following[q][HEAD] = following_row_q[q];
    assign candidate_record[q][HEAD] = head_written;
    assign candidate_length[q][HEAD] = head_length[q];
    assign candidate_start[q][HEAD] = following_written[3:0];

    // Step over one segment
    assign candidate_row[q][AFTER_ONE] = first_in_row_q[q] ? head_row_q[q] : following_row_q[q];
    assign candidate_position[q][AFTER_ONE] = first_in_row_q[q] ? head_position_q[q] + 4'd1 : 4'd1;
    assign candidate_count[q][AFTER_ONE] = head_count_q[q] + 8'd1;
    assign candidate_following[q][AFTER_ONE] = first_in_row_q[q] ? following_row_q[q] : following_next;
    assign candidate_record[q][AFTER_ONE] = first_in_row_q[q] ? head_written : following_written;
    assign candidate_length[q][AFTER_ONE] = first_in_row_q[q] ? head_length[q] : following_length[q];
    assign candidate_start[q][AFTER_ONE] = first_in_row_q[q] ? following_written[3:0] : after_following_written;

    // Step over two segments
    assign candidate_row[q][AFTER_TWO] = second_in_row_q[q] ? head_row_q[q] : following_row_q[q];
    assign candidate_position[q][AFTER_TWO] = second_in_row_q[q] ? head_position_q[q] + 4'd2 :
                                              second_at_start_q[q] ? 4'd1 : 4'd2;
    assign candidate_count[q][AFTER_TWO] = head_count_q[q] + 8'd2;
    assign candidate_following[q][AFTER_TWO] = second_in_row_q[q] ? following_row_q[q] : following_next;
    assign candidate_record[q][AFTER_TWO] = second_in_row_q[q] ? head_written : following_written;
    assign candidate_length[q][AFTER_TWO] = second_in_row_q[q] ? head_length[q] : following_length[q];
    assign candidate_start[q][AFTER_TWO] = second_in_row_q[q] ? following_written[3:0] : after_following_written;

    // Return to the committed head, without its records
    // Speculative reads follow all committed ones, so the committed head of a queue that rolls back has read every
    // committed segment and has none readable in its first cycle. The lookup there is needed only from the next cycle
    // on, when it is the head's own.
    assign candidate_row[q][ROLLBACK] = rollback_row_q[q];
    assign candidate_position[q][ROLLBACK] = rollback_position_q[q];
    assign candidate_count[q][ROLLBACK] = rollback_count_q[q];
    assign candidate_following[q][ROLLBACK] = rollback_following;
    assign candidate_record[q][ROLLBACK] = '0;
    assign candidate_length[q][ROLLBACK] = 4'd8;
    assign candidate_start[q][ROLLBACK] = '0;

    // Locate the segments two to five places beyond the head, for the allocator's order only
    // A row holds at least six segments, so they lie in the head's row or in the first six places of the next. These
    // are the third and fourth segments after none, one or two reads, so the reads issued select nothing here.
    for (genvar j = 0; j < 4; j++) begin : g_beyond
      logic [3:0] position;
      logic [3:0] start;

      assign position = head_position_q[q] + 4'(j + 2);
      assign start = position - head_length[q];
      assign beyond_group[q][j] = (position < head_length[q]) ? head_written[2*position[2:0] +: 2] :
                                                                 following_written[2*start[2:0] +: 2];
    end

    // Locate the first two segments from each place, and count what is readable and committed beyond it
    for (genvar k = 0; k < 4; k++) begin : g_place
      logic [3:0] second_position;
      logic [7:0] readable_left;
      logic [7:0] committed_left;
      logic [7:0] step;

      assign candidate[q][k].row = candidate_row[q][k];
      assign candidate[q][k].position = candidate_position[q][k];
      assign candidate[q][k].count = candidate_count[q][k];
      assign candidate[q][k].following = candidate_following[q][k];

      assign second_position = candidate_position[q][k] + 4'd1;
      assign candidate[q][k].first_in_row = candidate_position[q][k] < candidate_length[q][k];
      assign candidate[q][k].second_in_row = second_position < candidate_length[q][k];
      assign candidate[q][k].second_at_start = second_position == candidate_length[q][k];
      assign candidate[q][k].first_group = candidate[q][k].first_in_row ?
                                           candidate_record[q][k][2*candidate_position[q][k][2:0] +: 2] :
                                           candidate_start[q][k][1:0];
      assign candidate[q][k].second_group = candidate[q][k].second_in_row ?
                                            candidate_record[q][k][2*second_position[2:0] +: 2] :
                                            candidate[q][k].second_at_start ? candidate_start[q][k][1:0] :
                                            candidate_start[q][k][3:2];

      // Compare the counts beyond the head with the step to this place, rather than subtract at every place
      assign step = (k == ROLLBACK) ? 8'd0 : 8'(k);
      assign readable_left = (k == ROLLBACK) ? readable_rollback[q] : readable_ahead[q];
      assign committed_left = (k == ROLLBACK) ? committed_rollback[q] : committed_ahead[q];
      assign candidate[q][k].first_exists = readable_left != step;
      assign candidate[q][k].second_exists = (readable_left != step) && (readable_left != step + 8'd1);
      assign candidate[q][k].third_exists = (readable_left != step) && (readable_left != step + 8'd1) &&
                                            (readable_left != step + 8'd2);
      assign candidate[q][k].first_committed = committed_left != step;
      assign candidate[q][k].second_committed = (committed_left != step) && (committed_left != step + 8'd1);
      assign candidate[q][k].third_committed = (committed_left != step) && (committed_left != step + 8'd1) &&
                                               (committed_left != step + 8'd2);
    end
  end

  // Count the segments beyond the head and the committed head in the next cycle
  // A registered reject falls back to the committed count, and a slot allocated in cycle c-1 is readable from c+1.
  // Both counts are subtracted before the decision, which then only selects.
  assign reject_next = decide_valid & ~accept;
  assign accept_next = decide_valid & accept;

  for (genvar q = 0; q < 3; q++) begin : g_count_next
    logic [7:0] speculative_ahead;
    logic [7:0] committed_kept_ahead;
    logic [7:0] speculative_rollback;
    logic [7:0] committed_kept_rollback;

    assign speculative_ahead = speculative_count[q] - head_count_q[q];
    assign committed_kept_ahead = committed_count[q] - head_count_q[q];
    assign speculative_rollback = speculative_count[q] - rollback_count_q[q];
    assign committed_kept_rollback = committed_count[q] - rollback_count_q[q];
    assign readable_ahead[q] = reject_next ? committed_kept_ahead : speculative_ahead;
    assign committed_ahead[q] = accept_next ? speculative_ahead : committed_kept_ahead;
    assign readable_rollback[q] = reject_next ? committed_kept_rollback : speculative_rollback;
    assign committed_rollback[q] = accept_next ? speculative_rollback : committed_kept_rollback;
  end

  // Choose the place of each head for none, one or two reads, before the reads are known
  // A rejected decision moves the head to the committed head, which follows only committed reads.
  for (genvar q = 0; q < 3; q++) begin : g_pick
    assign committed_pick[q][0] = 2'(HEAD);
    assign committed_pick[q][1] = !first_speculative_q[q] ? 2'(AFTER_ONE) : 2'(HEAD);
    assign committed_pick[q][2] = !second_speculative_q[q] ? 2'(AFTER_TWO) :
                                  !first_speculative_q[q] ? 2'(AFTER_ONE) : 2'(HEAD);

    for (genvar n = 0; n < 3; n++) begin : g_reads
      assign head_pick[q][n] = !reject_next ? 2'(n) : hold_q[q] ? 2'(ROLLBACK) : committed_pick[q][n];
      assign head_after[q][n] = candidate[q][head_pick[q][n]];
      assign rollback_after[q][n] = candidate[q][committed_pick[q][n]];
    end
  end

  // Select by the reads issued, last
  for (genvar q = 0; q < 3; q++) begin : g_select
    assign head_next[q] = (issue_first[q] && issue_second[q]) ? head_after[q][2] :
                          issue_first[q] ? head_after[q][1] : head_after[q][0];
    assign rollback_next[q] = (issue_first[q] && issue_second[q]) ? rollback_after[q][2] :
                              issue_first[q] ? rollback_after[q][1] : rollback_after[q][0];
  end

  // Hold the committed head while speculative reads are outstanding, until the decision is registered
  for (genvar q = 0; q < 3; q++) begin : g_hold
    assign speculative_issue[q] = (issue_first[q] & first_speculative_q[q]) |
                                  (issue_second[q] & second_speculative_q[q]);
    assign hold_next[q] = (hold_q[q] | speculative_issue[q]) & ~accept & ~decide_valid;
  end

  // Count the unread segments of flits older than the last one accepted
  // At an accept they are the committed segments beyond the committed head. A speculative read of a queue follows all
  // of its committed ones, so a read past the count only saturates it. The counts after none, one and two reads are
  // formed first, and the reads issued only select.
  for (genvar q = 0; q < 3; q++) begin : g_older
    logic [7:0]      older_base;
    logic [2:0][7:0] older_after;

    assign older_base = accept_next ? committed_count[q] - rollback_count_q[q] : older_left_q[q];
    assign older_after[0] = older_base;
    assign older_after[1] = (older_base > 8'd1) ? older_base - 8'd1 : 8'd0;
    assign older_after[2] = (older_base > 8'd2) ? older_base - 8'd2 : 8'd0;
    assign older_left_next[q] = (issue_first[q] && issue_second[q]) ? older_after[2] :
                                issue_first[q] ? older_after[1] : older_after[0];
  end

  // Heads, lookahead and round robin pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      head_row_q <= first_row;
      head_position_q <= '0;
      head_count_q <= '0;
      head_in_column_zero_q <= '1;
      following_row_q <= first_following;
      first_in_row_q <= '1;
      second_in_row_q <= '1;
      second_at_start_q <= '0;
      first_group_q <= '0;
      second_group_q <= '0;
      first_exists_q <= '0;
      second_exists_q <= '0;
      third_exists_q <= '0;
      first_speculative_q <= '1;
      second_speculative_q <= '1;
      committed_one_q <= '0;
      committed_two_q <= '0;
      committed_three_q <= '0;
      rollback_row_q <= first_row;
      rollback_position_q <= '0;
      rollback_count_q <= '0;
      hold_q <= '0;
      older_left_q <= '0;
      older_q <= '0;
      accept_q <= 1'b0;
      decision_window_q <= 1'b0;
      round_robin_q <= 2'd0;
      due_q <= '0;
      later_q <= '0;
    end else begin
      for (int q = 0; q < 3; q++) begin
        head_row_q[q] <= head_next[q].row;
        head_position_q[q] <= head_next[q].position;
        head_count_q[q] <= head_next[q].count;
        head_in_column_zero_q[q] <= ~head_next[q].count[0];
        following_row_q[q] <= head_next[q].following;
        first_in_row_q[q] <= head_next[q].first_in_row;
        second_in_row_q[q] <= head_next[q].second_in_row;
        second_at_start_q[q] <= head_next[q].second_at_start;
        first_group_q[q] <= head_next[q].first_group;
        second_group_q[q] <= head_next[q].second_group;
        first_exists_q[q] <= head_next[q].first_exists;
        second_exists_q[q] <= head_next[q].second_exists;
        third_exists_q[q] <= head_next[q].third_exists;
        first_speculative_q[q] <= hold_next[q] | ~head_next[q].first_committed;
        second_speculative_q[q] <= hold_next[q] | ~head_next[q].second_committed;
        committed_one_q[q] <= ~hold_next[q] & head_next[q].first_committed;
        committed_two_q[q] <= ~hold_next[q] & head_next[q].second_committed;
        committed_three_q[q] <= ~hold_next[q] & head_next[q].third_committed;
        if (!hold_q[q]) begin
          rollback_row_q[q] <= rollback_next[q].row;
          rollback_position_q[q] <= rollback_next[q].position;
          rollback_count_q[q] <= rollback_next[q].count;
        end
      end
      hold_q <= hold_next;
      older_left_q <= older_left_next;
      for (int q = 0; q < 3; q++) begin
        older_q[q] <= older_left_next[q] != 8'd0;
      end
      accept_q <= accept;
      decision_window_q <= decide_next | decide_valid;
      due_q <= due_next;
      later_q <= later_next;
      if (issue_any) begin
        round_robin_q <= (winner == 2'd2) ? 2'd0 : winner + 2'd1;
      end
    end
  end

  // Count reads in flight and entries held per port, dropping speculative ones on a reject
  assign column_speculative_issue = column_read & column_speculative;

  for (genvar p = 0; p < 2; p++) begin : g_fill
    assign fill_current[p] = fill_q[p] - {2'd0, port_release[p]} - (reject_q ? speculative_fill_q[p] : 3'd0);
    assign speculative_fill_current[p] = (accept_q | reject_q) ? 3'd0 : speculative_fill_q[p];
    assign fill_next[p] = fill_current[p] + {2'd0, column_read[p]};
    assign speculative_fill_next[p] = speculative_fill_current[p] + {2'd0, column_speculative_issue[p]};
  end

  // Find the room of the next cycle for both outcomes of its release
  // The fill kept after a reject is formed before this cycle's reads are known, which then only select.
  for (genvar p = 0; p < 2; p++) begin : g_room_next
    logic [2:0] kept_grown;
    logic       held;
    logic       held_grown;
    logic       released;
    logic       released_grown;

    assign fill_kept[p] = fill_current[p] - (reject_next ? speculative_fill_current[p] : 3'd0);
    assign kept_grown = fill_kept[p] + 3'd1;
    assign held = fill_kept[p] < 3'd5;
    assign held_grown = kept_grown < 3'd5;
    assign released = fill_kept[p] - 3'd1 < 3'd5;
    assign released_grown = fill_kept[p] < 3'd5;
    assign fill_grows[p] = column_read[p] & ~(column_speculative[p] & reject_next);
    assign room_held_next[p] = fill_grows[p] ? held_grown : held;
    assign room_released_next[p] = fill_grows[p] ? released_grown : released;
  end

  // Register the room of the next cycle for both outcomes of its release
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q <= '0;
      speculative_fill_q <= '0;
      room_held_q <= 2'b11;
      room_released_q <= 2'b00;
      speculative_room_q <= 2'b11;
    end else begin
      fill_q <= fill_next;
      speculative_fill_q <= speculative_fill_next;
      room_held_q <= room_held_next;
      room_released_q <= room_released_next;
      for (int p = 0; p < 2; p++) begin
        speculative_room_q[p] <= speculative_fill_next[p] < 3'd4;
      end
    end
  end

endmodule

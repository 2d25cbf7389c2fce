// Reader

module rxd_reader (
  input  logic              clk,
  input  logic              reset,

  // Decision
  input  logic              accept,
  input  logic              reject_q,

  // Groups written in the SRAM cycle of this cycle's reads
  input  logic [7:0]        write_set,

  // Allocator view
  input  logic [2:0][7:0]   committed_count,
  input  logic [2:0][7:0]   speculative_count,
  input  logic [63:0][15:0] record_group,
  input  logic [63:0][3:0]  record_length,
  output logic [2:0][5:0]   head_row,

  // Output FIFO entries freed
  input  logic [1:0]        port_release,

  // Reads per group and column
  output logic [7:0]        group_read,
  output logic [1:0][5:0]   column_row,
  output logic [1:0]        column_read,
  output logic [1:0]        column_speculative,
  output logic [1:0][1:0]   column_queue,
  output logic [1:0][7:0]   column_count
);

  logic [2:0][5:0]  first_row;

  logic [2:0][5:0]  head_row_q;
  logic [2:0][3:0]  head_position_q;
  logic [2:0][7:0]  head_count_q;
  logic [2:0][5:0]  rollback_row_q;
  logic [2:0][3:0]  rollback_position_q;
  logic [2:0][7:0]  rollback_count_q;
  logic [1:0]       round_robin_q;
  logic [1:0][2:0]  fill_q;
  logic [1:0][2:0]  speculative_fill_q;
  logic [2:0]       ahead_q;
  logic             accept_q;
  logic [2:0][7:0]  readable_q;

  logic [2:0][5:0]  current_row;
  logic [2:0][3:0]  current_position;
  logic [2:0][7:0]  current_count;
  logic [2:0][5:0]  following_row;
  logic [2:0][15:0] row_record;
  logic [2:0][3:0]  row_length;
  logic [2:0][3:0]  following_record;
  logic [63:0][3:0] record_start;

  logic [2:0][7:0]  readable_count;
  logic [2:0][7:0]  committed_available;
  logic [2:0][7:0]  readable_available;
  logic [2:0]       hold;
  logic [2:0]       committed_one;
  logic [2:0]       committed_two;
  logic [1:0]       committed_waiting;
  logic [2:0]       speculative_issue;
  logic [2:0]       first_exists;
  logic [2:0]       second_exists;
  logic [2:0]       first_speculative;
  logic [2:0]       second_speculative;
  logic [2:0]       first_in_row;
  logic [2:0]       second_in_row;
  logic [2:0]       second_at_start;
  logic [2:0][1:0]  first_group;
  logic [2:0][1:0]  second_group;
  logic [2:0][5:0]  first_row_address;
  logic [2:0][5:0]  second_row_address;
  logic [2:0][3:0]  first_position_index;
  logic [2:0][3:0]  second_position_index;
  logic [2:0]       first_column;
  logic [2:0]       first_blocked;
  logic [2:0]       second_blocked;
  logic [2:0]       first_ready;
  logic [2:0]       second_ready;

  logic [1:0][2:0]  fill_current;
  logic [1:0][2:0]  speculative_fill_current;
  logic [1:0]       room;

  logic [2:0]       issue_first;
  logic [2:0]       issue_second;
  logic             issue_any;
  logic [1:0]       winner;
  logic [1:0]       column_taken;
  logic [1:0][1:0]  column_group;

  logic [2:0][5:0]  after_one_row;
  logic [2:0][3:0]  after_one_position;
  logic [2:0][5:0]  after_two_row;
  logic [2:0][3:0]  after_two_position;
  logic [2:0][5:0]  head_row_next;
  logic [2:0][3:0]  head_position_next;
  logic [2:0][7:0]  head_count_next;
  logic [2:0][5:0]  rollback_row_next;
  logic [2:0][3:0]  rollback_position_next;
  logic [2:0][7:0]  rollback_count_next;
  logic [1:0]       column_speculative_issue;

  assign first_row[0] = 6'd0;
  assign first_row[1] = 6'd16;
  assign first_row[2] = 6'd40;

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

  // Roll the heads back after a rejected decision
  assign current_row = reject_q ? rollback_row_q : head_row_q;
  assign current_position = reject_q ? rollback_position_q : head_position_q;
  assign current_count = reject_q ? rollback_count_q : head_count_q;

  // Give the allocator the committed heads, since speculative reads can still roll back
  assign head_row = rollback_row_q;

  // Delay the speculative count to the slots already written
  // A read issued in cycle c reaches the SRAM at edge c+2, and a slot allocated in cycle c-1 is written only then.
  always_ff @(posedge clk) begin
    if (reset) begin
      readable_q <= '0;
      accept_q <= 1'b0;
    end else begin
      readable_q <= speculative_count;
      accept_q <= accept;
    end
  end

  // Fall back to the committed count while a rejected flit rolls back
  assign readable_count = reject_q ? committed_count : readable_q;

  // Look up the head row's record and the start of the row after it
  for (genvar r = 0; r < 64; r++) begin : g_record_start
    assign record_start[r] = record_group[r][3:0];
  end

  always_comb begin
    row_record = '0;
    row_length = '0;
    following_record = '0;
    for (int q = 0; q < 3; q++) begin
      following_row[q] = row_after(current_row[q], q);
      for (int r = 0; r < 64; r++) begin
        if (row_in_queue(r, q) && current_row[q] == 6'(r)) begin
          row_record[q] = row_record[q] | record_group[r];
          row_length[q] = row_length[q] | record_length[r];
        end
        if (row_in_queue(r, q) && following_row[q] == 6'(r)) begin
          following_record[q] = following_record[q] | record_start[r];
        end
      end
    end
  end

  // Locate the head segment and the one after it
  // While speculative reads are outstanding the head is past the committed count, and every read is speculative.
  for (genvar q = 0; q < 3; q++) begin : g_queue
    assign committed_available[q] = committed_count[q] - current_count[q];
    assign readable_available[q] = readable_count[q] - current_count[q];
    assign first_speculative[q] = hold[q] | (committed_available[q] == 8'd0);
    assign second_speculative[q] = hold[q] | (committed_available[q] < 8'd2);
    assign first_exists[q] = readable_available[q] != 8'd0;
    assign second_exists[q] = readable_available[q] > 8'd1;

    assign first_position_index[q] = current_position[q];
    assign second_position_index[q] = current_position[q] + 4'd1;
    assign first_in_row[q] = first_position_index[q] < row_length[q];
    assign second_in_row[q] = second_position_index[q] < row_length[q];
    assign second_at_start[q] = second_position_index[q] == row_length[q];

    assign first_group[q] = first_in_row[q] ? row_record[q][2*first_position_index[q][2:0] +: 2] : following_record[q][1:0];
    assign first_row_address[q] = first_in_row[q] ? current_row[q] : following_row[q];
    assign second_group[q] = second_in_row[q] ? row_record[q][2*second_position_index[q][2:0] +: 2] :
                             second_at_start[q] ? following_record[q][1:0] : following_record[q][3:2];
    assign second_row_address[q] = second_in_row[q] ? current_row[q] : following_row[q];
    assign first_column[q] = current_count[q][0];

    // Track the head after one or two reads
    assign after_one_row[q] = first_in_row[q] ? current_row[q] : following_row[q];
    assign after_one_position[q] = first_in_row[q] ? second_position_index[q] : 4'd1;
    assign after_two_row[q] = second_in_row[q] ? current_row[q] : following_row[q];
    assign after_two_position[q] = second_in_row[q] ? current_position[q] + 4'd2 : second_at_start[q] ? 4'd1 : 4'd2;
  end

  // Find committed segments not yet read, per column
  // A speculative read waits until no queue has one on its column, so that speculative entries stay the youngest of
  // their port and a reject can drop them from the tail.
  for (genvar q = 0; q < 3; q++) begin : g_committed
    assign committed_one[q] = ~hold[q] & (committed_available[q] != 8'd0);
    assign committed_two[q] = ~hold[q] & (committed_available[q] > 8'd1);
  end

  for (genvar p = 0; p < 2; p++) begin : g_waiting
    assign committed_waiting[p] = |(committed_two | (committed_one & (p[0] ? first_column : ~first_column)));
  end

  // Block groups written in the same SRAM cycle
  for (genvar q = 0; q < 3; q++) begin : g_blocked
    assign first_blocked[q] = write_set[{first_column[q], first_group[q]}] |
                              (first_speculative[q] & committed_waiting[first_column[q]]);
    assign second_blocked[q] = write_set[{~first_column[q], second_group[q]}] |
                               (second_speculative[q] & committed_waiting[~first_column[q]]);
    assign first_ready[q] = first_exists[q] & ~first_blocked[q] & room[first_column[q]];
    assign second_ready[q] = second_exists[q] & ~second_blocked[q] & room[~first_column[q]];
  end

  // Count reads in flight and entries held per port, dropping speculative ones on a reject
  for (genvar p = 0; p < 2; p++) begin : g_room
    assign fill_current[p] = fill_q[p] - {2'd0, port_release[p]} - (reject_q ? speculative_fill_q[p] : 3'd0);
    assign speculative_fill_current[p] = (accept_q | reject_q) ? 3'd0 : speculative_fill_q[p];
    assign room[p] = fill_current[p] < 3'd5;
  end

  // Arbitrate round robin over the queues
  always_comb begin
    issue_first = '0;
    issue_second = '0;
    issue_any = 1'b0;
    winner = round_robin_q;
    column_taken = '0;
    for (int i = 0; i < 3; i++) begin
      logic [2:0] sum;
      logic [1:0] q;
      sum = {1'b0, round_robin_q} + 3'(i);
      q = (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
      if (!issue_any && first_ready[q]) begin
        issue_any = 1'b1;
        winner = q;
        issue_first[q] = 1'b1;
        column_taken[first_column[q]] = 1'b1;
        if (second_ready[q]) begin
          issue_second[q] = 1'b1;
          column_taken[~first_column[q]] = 1'b1;
        end
      end else if (issue_any && first_ready[q] && !column_taken[first_column[q]]) begin
        issue_first[q] = 1'b1;
        column_taken[first_column[q]] = 1'b1;
      end
    end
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
        column_speculative[first_column[q]] = first_speculative[q];
        column_queue[first_column[q]] = 2'(q);
        column_count[first_column[q]] = current_count[q];
        column_row[first_column[q]] = first_row_address[q];
        column_group[first_column[q]] = first_group[q];
      end
      if (issue_second[q]) begin
        column_read[~first_column[q]] = 1'b1;
        column_speculative[~first_column[q]] = second_speculative[q];
        column_queue[~first_column[q]] = 2'(q);
        column_count[~first_column[q]] = current_count[q] + 8'd1;
        column_row[~first_column[q]] = second_row_address[q];
        column_group[~first_column[q]] = second_group[q];
      end
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_group_read
    assign group_read[g] = column_read[g / 4] & (column_group[g / 4] == 2'(g % 4));
  end

  // Advance the heads, and keep the heads after committed reads only
  // Speculative reads are always the youngest, so the committed head holds while any is outstanding.
  for (genvar q = 0; q < 3; q++) begin : g_ahead
    assign hold[q] = ahead_q[q] & ~accept_q & ~reject_q;
    assign speculative_issue[q] = (issue_first[q] & first_speculative[q]) | (issue_second[q] & second_speculative[q]);
  end

  always_comb begin
    for (int q = 0; q < 3; q++) begin
      head_row_next[q] = current_row[q];
      head_position_next[q] = current_position[q];
      head_count_next[q] = current_count[q];
      if (issue_first[q] && issue_second[q]) begin
        head_row_next[q] = after_two_row[q];
        head_position_next[q] = after_two_position[q];
        head_count_next[q] = current_count[q] + 8'd2;
      end else if (issue_first[q]) begin
        head_row_next[q] = after_one_row[q];
        head_position_next[q] = after_one_position[q];
        head_count_next[q] = current_count[q] + 8'd1;
      end
      rollback_row_next[q] = current_row[q];
      rollback_position_next[q] = current_position[q];
      rollback_count_next[q] = current_count[q];
      if (hold[q]) begin
        rollback_row_next[q] = rollback_row_q[q];
        rollback_position_next[q] = rollback_position_q[q];
        rollback_count_next[q] = rollback_count_q[q];
      end else if (issue_second[q] && !second_speculative[q]) begin
        rollback_row_next[q] = after_two_row[q];
        rollback_position_next[q] = after_two_position[q];
        rollback_count_next[q] = current_count[q] + 8'd2;
      end else if (issue_first[q] && !first_speculative[q]) begin
        rollback_row_next[q] = after_one_row[q];
        rollback_position_next[q] = after_one_position[q];
        rollback_count_next[q] = current_count[q] + 8'd1;
      end
    end
  end

  // Heads and round robin pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      head_row_q <= first_row;
      head_position_q <= '0;
      head_count_q <= '0;
      rollback_row_q <= first_row;
      rollback_position_q <= '0;
      rollback_count_q <= '0;
      ahead_q <= '0;
      round_robin_q <= 2'd0;
    end else begin
      ahead_q <= hold | speculative_issue;
      head_row_q <= head_row_next;
      head_position_q <= head_position_next;
      head_count_q <= head_count_next;
      rollback_row_q <= rollback_row_next;
      rollback_position_q <= rollback_position_next;
      rollback_count_q <= rollback_count_next;
      if (issue_any) begin
        round_robin_q <= (winner == 2'd2) ? 2'd0 : winner + 2'd1;
      end
    end
  end

  // Output FIFO fill per port
  assign column_speculative_issue = column_read & column_speculative;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q <= '0;
      speculative_fill_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        fill_q[p] <= fill_current[p] + {2'd0, column_read[p]};
        speculative_fill_q[p] <= speculative_fill_current[p] + {2'd0, column_speculative_issue[p]};
      end
    end
  end

endmodule

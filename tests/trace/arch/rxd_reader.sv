// Reader, architectural form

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

  // Output FIFO entries per port, and those besides the output register
  localparam int FIFO_ENTRIES = 5;
  localparam int STORE_ENTRIES = 4;

  // Head and committed head per queue
  logic [2:0][5:0] head_row_q;
  logic [2:0][3:0] head_position_q;
  logic [2:0][7:0] head_count_q;
  logic [2:0][5:0] committed_row_q;
  logic [2:0][3:0] committed_position_q;
  logic [2:0][7:0] committed_head_q;
  logic [2:0]      outstanding_q;
  logic [2:0][5:0] previous_row_q;
  logic [2:0][3:0] previous_position_q;
  logic [2:0][7:0] previous_count_q;

  // Counts, lengths, rank and fill
  logic [2:0][7:0]  readable_q;
  logic             accept_q;
  logic [63:0][3:0] length_q;
  logic [2:0][7:0]  older_left_q;
  logic [1:0]       round_robin_q;
  logic [1:0][2:0]  fill_q;
  logic [1:0][2:0]  speculative_fill_q;

  logic [2:0][5:0]  row_now;
  logic [2:0][3:0]  position_now;
  logic [2:0][7:0]  count_now;
  logic [2:0][7:0]  readable_count;
  logic [2:0]       hold;
  logic [2:0][7:0]  readable_left;
  logic [2:0][7:0]  committed_left;

  logic [2:0][1:0][5:0] segment_row;
  logic [2:0][1:0][3:0] segment_position;
  logic [2:0][1:0][1:0] segment_group;
  logic [2:0][1:0]      segment_column;
  logic [2:0][1:0]      segment_exists;
  logic [2:0][1:0]      segment_speculative;
  logic [2:0][1:0]      segment_ready;

  logic [1:0]       committed_waiting;
  logic [1:0][2:0]  fill_now;
  logic [1:0][2:0]  speculative_fill_now;
  logic [1:0]       room;
  logic [1:0]       speculative_room;

  logic [2:0][6:0]  rank_key;
  logic [2:0][1:0]  rank_order;
  logic [2:0][1:0]  reads;
  logic [2:0][1:0]  committed_reads;
  logic             issue_any;
  logic [1:0]       leader;

  // Step to the next row within the queue's range
  function automatic logic [5:0] row_after(input logic [5:0] row, input int queue);
    logic [5:0] result;
    result = row + 6'd1;
    if (queue == 0 && row == 6'd15) begin
      result = 6'd0;
    end
    if (queue == 1 && row == 6'd39) begin
      result = 6'd16;
    end
    if (queue == 2 && row == 6'd63) begin
      result = 6'd40;
    end
    return result;
  endfunction

  // Limit a count to three
  function automatic logic [1:0] up_to_three(input logic [7:0] count);
    return (count > 8'd3) ? 2'd3 : count[1:0];
  endfunction

  // Keep the row lengths as the allocator holds them in this cycle
  always_ff @(posedge clk) begin
    length_q <= record_length_next;
  end

  // Give the allocator the committed heads
  assign head_row = committed_row_q;

  // Return each head to its committed head in the cycle after a reject
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      row_now[q] = reject_q ? committed_row_q[q] : head_row_q[q];
      position_now[q] = reject_q ? committed_position_q[q] : head_position_q[q];
      count_now[q] = reject_q ? committed_head_q[q] : head_count_q[q];
    end
  end

  // Count the readable and committed segments from the head on
  // A queue with speculative reads outstanding has read every committed segment, until the decision is registered.
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      readable_count[q] = reject_q ? committed_count[q] : readable_q[q];
      hold[q] = outstanding_q[q] & ~accept_q & ~reject_q;
      readable_left[q] = readable_count[q] - count_now[q];
      committed_left[q] = hold[q] ? 8'd0 : committed_count[q] - count_now[q];
    end
  end

  // Locate the head segment and the one after it
  // A head may rest at the end of its row, and a segment past the row's length is in the next row.
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      for (int s = 0; s < 2; s++) begin
        logic [4:0] place;
        place = 5'(position_now[q]) + 5'(s);
        if (place < 5'(length_q[row_now[q]])) begin
          segment_row[q][s] = row_now[q];
          segment_position[q][s] = place[3:0];
        end else begin
          segment_row[q][s] = row_after(row_now[q], q);
          segment_position[q][s] = 4'(place - 5'(length_q[row_now[q]]));
        end
        segment_group[q][s] = record_group[segment_row[q][s]][2*segment_position[q][s][2:0] +: 2];
        segment_column[q][s] = count_now[q][0] ^ s[0];
        segment_exists[q][s] = readable_left[q] > 8'(s);
        segment_speculative[q][s] = committed_left[q] <= 8'(s);
      end
    end
  end

  // Give the allocator the groups of the segments that the heads can read
  always_comb begin
    due_group = 8'd0;
    for (int q = 0; q < 3; q++) begin
      for (int s = 0; s < 2; s++) begin
        if (segment_exists[q][s]) begin
          due_group[{segment_column[q][s], segment_group[q][s]}] = 1'b1;
        end
      end
    end
  end

  // Give it the groups of the segments two to five places beyond each head as it stood in the cycle before
  // A queue reads up to two segments in a cycle, so these hold its third and fourth segments in this cycle.
  always_comb begin
    later_group = 8'd0;
    for (int q = 0; q < 3; q++) begin
      for (int j = 2; j < 6; j++) begin
        logic [4:0] place;
        logic [5:0] row;
        logic [3:0] position;
        place = 5'(previous_position_q[q]) + 5'(j);
        if (place < 5'(length_q[previous_row_q[q]])) begin
          row = previous_row_q[q];
          position = place[3:0];
        end else begin
          row = row_after(previous_row_q[q], q);
          position = 4'(place - 5'(length_q[previous_row_q[q]]));
        end
        if (8'(readable_count[q] - previous_count_q[q]) > 8'(j)) begin
          later_group[{previous_count_q[q][0] ^ j[0], record_group[row][2*position[2:0] +: 2]}] = 1'b1;
        end
      end
    end
  end

  // Keep each head as it stood in the cycle before
  always_ff @(posedge clk) begin
    if (reset) begin
      previous_row_q <= {6'd40, 6'd16, 6'd0};
      previous_position_q <= '0;
      previous_count_q <= '0;
    end else begin
      previous_row_q <= row_now;
      previous_position_q <= position_now;
      previous_count_q <= count_now;
    end
  end

  // Find the columns on which a committed segment is still unread
  always_comb begin
    committed_waiting = 2'b00;
    for (int q = 0; q < 3; q++) begin
      for (int s = 0; s < 2; s++) begin
        if (committed_left[q] > 8'(s)) begin
          committed_waiting[segment_column[q][s]] = 1'b1;
        end
      end
    end
  end

  // Find the room in each output FIFO
  // A speculative entry is never loaded into the output register, so the speculative reads of a port must fit its
  // store until the decision is registered. A read issued in the decision cycle arrives after that.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      fill_now[p] = fill_q[p] - 3'(port_release[p]) - (reject_q ? speculative_fill_q[p] : 3'd0);
      speculative_fill_now[p] = (accept_q || reject_q) ? 3'd0 : speculative_fill_q[p];
      room[p] = fill_now[p] < 3'(FIFO_ENTRIES);
      speculative_room[p] = decide_valid || speculative_fill_now[p] < 3'(STORE_ENTRIES);
    end
  end

  // Decide which segments could be read in this cycle
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      for (int s = 0; s < 2; s++) begin
        logic column;
        logic blocked;
        column = segment_column[q][s];
        blocked = write_set[{column, segment_group[q][s]}] |
                  (segment_speculative[q][s] & (committed_waiting[column] | ~speculative_room[column]));
        segment_ready[q][s] = segment_exists[q][s] & ~blocked & room[column];
      end
    end
  end

  // Rank the queues by older flit, committed segments, readable segments, then round robin
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      logic [1:0] turn;
      turn = 2'((q + 3 - int'(round_robin_q)) % 3);
      rank_key[q] = {older_left_q[q] != 8'd0, up_to_three(committed_left[q]), up_to_three(readable_left[q]),
                     2'd2 - turn};
    end
    for (int q = 0; q < 3; q++) begin
      int place;
      place = 0;
      for (int o = 0; o < 3; o++) begin
        if (rank_key[o] > rank_key[q]) begin
          place++;
        end
      end
      rank_order[place] = 2'(q);
    end
  end

  // Let the first ready queue by rank lead, and give a column that it leaves to the next by rank due there
  always_comb begin
    logic [1:0] taken;
    reads = '0;
    taken = 2'b00;
    issue_any = 1'b0;
    leader = 2'd0;
    for (int i = 0; i < 3; i++) begin
      logic [1:0] q;
      q = rank_order[i];
      if (!issue_any && segment_ready[q][0]) begin
        issue_any = 1'b1;
        leader = q;
        reads[q] = segment_ready[q][1] ? 2'd2 : 2'd1;
        taken[segment_column[q][0]] = 1'b1;
        taken[segment_column[q][1]] = segment_ready[q][1];
      end else if (issue_any && segment_ready[q][0] && !taken[segment_column[q][0]]) begin
        reads[q] = 2'd1;
        taken[segment_column[q][0]] = 1'b1;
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
    group_read = '0;
    for (int q = 0; q < 3; q++) begin
      for (int s = 0; s < 2; s++) begin
        if (reads[q] > 2'(s)) begin
          column_read[segment_column[q][s]] = 1'b1;
          column_speculative[segment_column[q][s]] = segment_speculative[q][s];
          column_queue[segment_column[q][s]] = 2'(q);
          column_count[segment_column[q][s]] = count_now[q] + 8'(s);
          column_row[segment_column[q][s]] = segment_row[q][s];
          group_read[{segment_column[q][s], segment_group[q][s]}] = 1'b1;
        end
      end
    end
  end

  // Count the committed reads among them
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      committed_reads[q] = 2'd0;
      for (int s = 0; s < 2; s++) begin
        if (reads[q] > 2'(s) && !segment_speculative[q][s]) begin
          committed_reads[q] = 2'(s + 1);
        end
      end
    end
  end

  // Advance the heads past their reads, and the committed heads past the committed reads
  always_ff @(posedge clk) begin
    if (reset) begin
      head_row_q <= {6'd40, 6'd16, 6'd0};
      head_position_q <= '0;
      head_count_q <= '0;
      committed_row_q <= {6'd40, 6'd16, 6'd0};
      committed_position_q <= '0;
      committed_head_q <= '0;
      outstanding_q <= '0;
    end else begin
      for (int q = 0; q < 3; q++) begin
        head_row_q[q] <= row_now[q];
        head_position_q[q] <= position_now[q];
        head_count_q[q] <= count_now[q] + 8'(reads[q]);
        if (reads[q] != 2'd0) begin
          head_row_q[q] <= segment_row[q][reads[q] - 2'd1];
          head_position_q[q] <= segment_position[q][reads[q] - 2'd1] + 4'd1;
        end
        if (!hold[q]) begin
          committed_row_q[q] <= row_now[q];
          committed_position_q[q] <= position_now[q];
          committed_head_q[q] <= count_now[q] + 8'(committed_reads[q]);
          if (committed_reads[q] != 2'd0) begin
            committed_row_q[q] <= segment_row[q][committed_reads[q] - 2'd1];
            committed_position_q[q] <= segment_position[q][committed_reads[q] - 2'd1] + 4'd1;
          end
        end
        outstanding_q[q] <= hold[q] | (reads[q] != committed_reads[q]);
      end
    end
  end

  // Delay the speculative count to the slots already written
  always_ff @(posedge clk) begin
    if (reset) begin
      readable_q <= '0;
      accept_q <= 1'b0;
    end else begin
      readable_q <= speculative_count;
      accept_q <= accept;
    end
  end

  // Count the unread segments of flits older than the last one accepted
  always_ff @(posedge clk) begin
    if (reset) begin
      older_left_q <= '0;
    end else begin
      for (int q = 0; q < 3; q++) begin
        logic [7:0] older;
        older = (decide_valid && accept) ? committed_count[q] - committed_head_q[q] : older_left_q[q];
        older_left_q[q] <= (older > 8'(reads[q])) ? older - 8'(reads[q]) : 8'd0;
      end
    end
  end

  // Let the queue after this cycle's leader come first among equals
  always_ff @(posedge clk) begin
    if (reset) begin
      round_robin_q <= 2'd0;
    end else if (issue_any) begin
      round_robin_q <= (leader == 2'd2) ? 2'd0 : leader + 2'd1;
    end
  end

  // Count reads in flight and entries held per port
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_q <= '0;
      speculative_fill_q <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        fill_q[p] <= fill_now[p] + 3'(column_read[p]);
        speculative_fill_q[p] <= speculative_fill_now[p] + 3'(column_read[p] & column_speculative[p]);
      end
    end
  end

endmodule

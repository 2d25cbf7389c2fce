// Allocation of one beat

module rxd_alloc_candidate (
  // Queue state before the beat
  input  logic [2:0][5:0] state_row,
  input  logic [2:0][7:0] state_used,
  input  logic [2:0][3:0] state_position,
  input  logic [2:0][7:0] state_count,

  // Queue of each segment, one-hot, zero when absent
  input  logic [2:0]      queue_a,
  input  logic [2:0]      queue_b,

  // Reader heads
  input  logic [2:0][5:0] head_row,

  // Groups taken by the beat of the cycle before
  input  logic [7:0]      recent,
  // Groups of the reader's next two segments per queue
  input  logic [7:0]      due,
  // Groups of the two segments after those per queue
  input  logic [7:0]      later,

  // Picks
  output logic            overflow,
  output logic [1:0][2:0] group,
  output logic [1:0][5:0] row,
  output logic [1:0][2:0] position,

  // Row lengths to rewrite
  output logic [1:0]      open_row,
  output logic            short_close,
  output logic [5:0]      short_row,
  output logic [3:0]      short_length,

  // Queue state after the beat
  output logic [2:0][5:0] next_row,
  output logic [2:0][7:0] next_used,
  output logic [2:0][3:0] next_position,
  output logic [2:0][7:0] next_count
);

  logic [2:0][5:0] row_after;
  logic [2:0]      wraps;
  logic [2:0]      column;
  logic [2:0][3:0] due_free;
  logic [2:0][3:0] other_free;
  logic [2:0]      due_full;
  logic [2:0]      other_full;
  logic [2:0][3:0] lone_free;
  logic [2:0][3:0] lone_pick;
  logic [2:0]      lone_single;
  logic [2:0][1:0][3:0] column_first;
  logic [2:0][1:0][3:0] column_next;
  logic [2:0][1:0][3:0][3:0] ahead;
  logic [2:0][1:0][3:0] renew_first;
  logic [2:0][1:0][3:0] renew_next;
  logic [2:0][3:0] lone_first;
  logic [2:0][3:0] lone_next;
  logic [2:0][3:0] renew_due_first;
  logic [2:0][3:0] renew_due_next;
  logic [2:0]      same_open;
  logic [2:0][3:0] same_pick;

  logic [2:0][2:0]      pair_valid;
  logic [2:0][2:0][3:0] pair_a_pick;
  logic [2:0][2:0][3:0] pair_b_pick;
  logic [2:0][2:0]      pair_short;

  logic [2:0]      a_solo;
  logic [2:0]      b_solo;
  logic [2:0]      both;
  logic            a_present;

  logic [3:0]      a_pick;
  logic            a_column;
  logic            a_open;
  logic [5:0]      a_row;
  logic [3:0]      a_position;
  logic [3:0]      b_pick;
  logic            b_column;
  logic            b_move;
  logic            b_after_open;
  logic            b_short;
  logic [5:0]      b_row;
  logic [3:0]      b_position;
  logic [5:0]      b_state_row;
  logic [3:0]      b_state_position;
  logic [7:0]      a_bit;
  logic [7:0]      b_bit;

  // Find the lowest set bit of a column mask
  function automatic logic [3:0] lowest(input logic [3:0] mask);
    return mask & ~(mask - 4'd1);
  endfunction

  // Select the row of a one-hot queue
  function automatic logic [5:0] select_row(input logic [2:0] queue, input logic [2:0][5:0] rows);
    return (queue[0] ? rows[0] : 6'd0) | (queue[1] ? rows[1] : 6'd0) | (queue[2] ? rows[2] : 6'd0);
  endfunction

  // Take the first free group of a column in its order
  function automatic logic [3:0] first_in_order(input logic [3:0] free, input logic [3:0][3:0] order_ahead);
    logic [3:0] result;
    for (int g = 0; g < 4; g++) begin
      result[g] = free[g] & ((free & order_ahead[g]) == 4'd0);
    end
    return result;
  endfunction

  // Take the second free group of a column in its order
  function automatic logic [3:0] second_in_order(input logic [3:0] free, input logic [3:0][3:0] order_ahead);
    logic [3:0] result;
    logic [3:0] earlier;
    for (int g = 0; g < 4; g++) begin
      earlier = free & order_ahead[g];
      result[g] = free[g] & (earlier != 4'd0) & ((earlier & (earlier - 4'd1)) == 4'd0);
    end
    return result;
  endfunction

  // Encode a one-hot group within its column
  function automatic logic [1:0] encode(input logic [3:1] one_hot);
    return {one_hot[3] | one_hot[2], one_hot[3] | one_hot[1]};
  endfunction

  // Order the groups of each column from registers alone
  // Fresh groups come first, then those taken in the cycle before, then those of the third and fourth segments due at
  // the reader, and those of the first two come last. A read waits while its group is written, so a write to the group
  // of a due segment would hold that segment and, through the order of its queue's reads, the next one. The order is
  // formed apart from the free sets, which then only select.
  for (genvar c = 0; c < 2; c++) begin : g_order
    logic [3:0][1:0] tier;

    for (genvar g = 0; g < 4; g++) begin : g_tier
      assign tier[g] = due[4*c + g] ? 2'd3 : later[4*c + g] ? 2'd2 : recent[4*c + g] ? 2'd1 : 2'd0;
    end

    // Break ties from group q of the column for queue q
    // With one tie order for all queues, the rows of every queue would leave the same group for last, and a row's
    // last segment, which has no choice, would land on the group where another queue's last segment waits.
    for (genvar q = 0; q < 3; q++) begin : g_rotate
      for (genvar g = 0; g < 4; g++) begin : g_group
        for (genvar h = 0; h < 4; h++) begin : g_ahead
          localparam int RANK_G = (g + 4 - q) % 4;
          localparam int RANK_H = (h + 4 - q) % 4;
          assign ahead[q][c][g][h] = (tier[h] < tier[g]) || (tier[h] == tier[g] && RANK_H < RANK_G);
        end
      end

      assign renew_first[q][c] = first_in_order(4'hF, ahead[q][c]);
      assign renew_next[q][c] = second_in_order(4'hF, ahead[q][c]);
    end
  end

  // Derive each queue's candidate picks from its state alone
  for (genvar q = 0; q < 3; q++) begin : g_queue
    localparam logic [5:0] FIRST = (q == 0) ? 6'd0 : (q == 1) ? 6'd16 : 6'd40;
    localparam logic [5:0] LAST = (q == 0) ? 6'd15 : (q == 1) ? 6'd39 : 6'd63;

    assign row_after[q] = (state_row[q] == LAST) ? FIRST : state_row[q] + 6'd1;
    assign wraps[q] = row_after[q] == head_row[q];

    assign column[q] = state_count[q][0];
    assign due_free[q] = column[q] ? ~state_used[q][7:4] : ~state_used[q][3:0];
    assign other_free[q] = column[q] ? ~state_used[q][3:0] : ~state_used[q][7:4];
    assign due_full[q] = due_free[q] == 4'd0;
    assign other_full[q] = other_free[q] == 4'd0;

    // Pick for a segment alone in its queue's column
    assign lone_free[q] = due_full[q] ? 4'hF : due_free[q];
    assign lone_pick[q] = lowest(lone_free[q]);
    assign lone_single[q] = (lone_free[q] & ~lone_pick[q]) == 4'd0;

    // Order the free groups of both columns, then select the due column last
    // The order only moves a segment within its column. The row, the short close and the overflow depend on the
    // number of free groups alone, so that logic keeps the plain lowest group above and its timing.
    // A full column opens a new row, which takes the order of a row with every group free.
    for (genvar c = 0; c < 2; c++) begin : g_column
      logic [3:0] used;

      assign used = state_used[q][4*c +: 4];
      assign column_first[q][c] = (used == 4'hF) ? renew_first[q][c] : first_in_order(~used, ahead[q][c]);
      assign column_next[q][c] = (used == 4'hF) ? renew_next[q][c] : second_in_order(~used, ahead[q][c]);
    end

    assign lone_first[q] = column[q] ? column_first[q][1] : column_first[q][0];
    assign lone_next[q] = column[q] ? column_next[q][1] : column_next[q][0];
    assign renew_due_first[q] = column[q] ? renew_first[q][1] : renew_first[q][0];
    assign renew_due_next[q] = column[q] ? renew_next[q][1] : renew_next[q][0];

    // Pick for segment B after A of the same queue
    // When A opens a row, B takes the other column of the new row.
    assign same_open[q] = ~due_full[q] & other_full[q];
    assign same_pick[q] = due_full[q] ? (column[q] ? renew_first[q][0] : renew_first[q][1]) :
                          (column[q] ? column_first[q][0] : column_first[q][1]);
  end

  // Share one column between two queues, for every ordered pair
  // B keeps its last free group, and its row closes one slot short when both rows have a single free group there.
  // The close follows from the free counts alone, whichever groups are left, so the order cannot change a row.
  for (genvar i = 0; i < 3; i++) begin : g_pair_a
    for (genvar j = 0; j < 3; j++) begin : g_pair_b
      logic conflict;
      logic same_first;
      logic a_avoid;
      logic b_second;

      assign conflict = (i != j) && (column[i] == column[j]);
      assign pair_short[i][j] = conflict & lone_single[i] & lone_single[j];
      assign same_first = lone_first[i] == lone_first[j];
      assign a_avoid = conflict & ~lone_single[i] & lone_single[j] & same_first;
      assign b_second = conflict & ~lone_single[j] & same_first;
      assign pair_valid[i][j] = queue_a[i] & queue_b[j] & (i != j);
      assign pair_a_pick[i][j] = a_avoid ? lone_next[i] : lone_first[i];
      assign pair_b_pick[i][j] = pair_short[i][j] ? ((renew_due_first[j] == lone_first[i]) ? renew_due_next[j] :
                                                                                           renew_due_first[j]) :
                                 b_second ? lone_next[j] : lone_first[j];
    end
  end

  // Classify the beat
  assign a_present = |queue_a;
  assign both = queue_a & queue_b;
  assign a_solo = (|(queue_b & ~queue_a)) ? 3'b000 : queue_a;
  assign b_solo = a_present ? 3'b000 : queue_b;

  // Select the picks of segment A
  always_comb begin
    a_pick = '0;
    for (int q = 0; q < 3; q++) begin
      if (a_solo[q]) begin
        a_pick = a_pick | lone_first[q];
      end
      for (int j = 0; j < 3; j++) begin
        if (pair_valid[q][j]) begin
          a_pick = a_pick | pair_a_pick[q][j];
        end
      end
    end
  end

  assign a_column = |(queue_a & column);
  assign a_open = |(queue_a & due_full);
  assign a_row = a_open ? select_row(queue_a, row_after) : select_row(queue_a, state_row);
  assign a_position = a_open ? 4'd0 : ((queue_a[0] ? state_position[0] : '0) |
                                       (queue_a[1] ? state_position[1] : '0) |
                                       (queue_a[2] ? state_position[2] : '0));

  // Select the picks of segment B
  always_comb begin
    b_pick = '0;
    b_short = 1'b0;
    for (int q = 0; q < 3; q++) begin
      if (b_solo[q]) begin
        b_pick = b_pick | lone_first[q];
      end
      if (both[q]) begin
        b_pick = b_pick | same_pick[q];
      end
      for (int i = 0; i < 3; i++) begin
        if (pair_valid[i][q]) begin
          b_pick = b_pick | pair_b_pick[i][q];
          b_short = b_short | pair_short[i][q];
        end
      end
    end
  end

  assign b_column = |(queue_b & (column ^ both));
  assign b_after_open = |(both & due_full);
  assign b_move = (|both ? |(both & same_open) : |(queue_b & due_full)) | b_short;
  assign b_state_row = select_row(queue_b, state_row);
  assign b_state_position = (queue_b[0] ? state_position[0] : '0) |
                            (queue_b[1] ? state_position[1] : '0) |
                            (queue_b[2] ? state_position[2] : '0);
  assign b_row = (b_move | b_after_open) ? select_row(queue_b, row_after) : b_state_row;
  assign b_position = b_after_open ? 4'd1 :
                      b_move ? 4'd0 :
                      |both ? b_state_position + 4'd1 : b_state_position;

  // Report picks
  assign a_bit = a_column ? {a_pick, 4'd0} : {4'd0, a_pick};
  assign b_bit = b_column ? {b_pick, 4'd0} : {4'd0, b_pick};
  assign overflow = (a_open & |(queue_a & wraps)) | (b_move & |(queue_b & wraps));
  assign group[0] = {a_column, encode(a_pick[3:1])};
  assign group[1] = {b_column, encode(b_pick[3:1])};
  assign row[0] = a_row;
  assign row[1] = b_row;
  assign position[0] = a_position[2:0];
  assign position[1] = b_position[2:0];

  // Report row lengths to rewrite
  assign open_row[0] = a_open;
  assign open_row[1] = b_move;
  assign short_close = b_short;
  assign short_row = b_state_row;
  assign short_length = b_state_position;

  // Update queue state, assuming the beat is written
  always_comb begin
    for (int q = 0; q < 3; q++) begin
      next_row[q] = state_row[q];
      next_used[q] = state_used[q];
      next_position[q] = state_position[q];
      next_count[q] = state_count[q] + 8'(queue_a[q]) + 8'(queue_b[q]);
      if (queue_a[q]) begin
        next_row[q] = a_row;
        next_used[q] = (a_open ? 8'd0 : state_used[q]) | a_bit;
        next_position[q] = a_position + 4'd1;
      end
      if (queue_b[q]) begin
        next_row[q] = b_row;
        next_used[q] = b_move ? b_bit : (queue_a[q] ? next_used[q] : state_used[q]) | b_bit;
        next_position[q] = b_position + 4'd1;
      end
    end
  end

endmodule

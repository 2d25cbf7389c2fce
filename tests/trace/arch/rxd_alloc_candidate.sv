// Allocation of one beat, architectural form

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

  // Take the first group of a free set in the allocator's order
  // Groups that are neither taken by the beat of the cycle before nor due at the reader come first, then those taken
  // before, then those of the third and fourth segments due, then those of the first two. Within a tier queue q
  // starts from group q of the column and wraps round.
  function automatic logic [1:0] first_free(input logic [3:0] free, input logic [3:0] taken_before,
                                            input logic [3:0] later_here, input logic [3:0] due_here,
                                            input int queue);
    logic [1:0] result;
    logic       found;
    result = 2'd0;
    found = 1'b0;
    for (int tier = 0; tier < 4; tier++) begin
      for (int i = 0; i < 4; i++) begin
        int g;
        int group_tier;
        g = (i + queue) % 4;
        group_tier = due_here[g] ? 3 : later_here[g] ? 2 : taken_before[g] ? 1 : 0;
        if (!found && free[g] && group_tier == tier) begin
          result = 2'(g);
          found = 1'b1;
        end
      end
    end
    return result;
  endfunction

  // Count the groups of a free set
  function automatic int free_groups(input logic [3:0] free);
    return int'(free[0]) + int'(free[1]) + int'(free[2]) + int'(free[3]);
  endfunction

  always_comb begin
    int         a_queue;
    int         b_queue;
    logic       a_valid;
    logic       b_valid;
    logic       shared;
    logic       a_column;
    logic       b_column;
    logic [3:0] a_free;
    logic [3:0] b_free;
    logic [1:0] a_group;
    logic [1:0] b_group;
    logic [5:0] a_row;
    logic [5:0] b_row;
    logic [3:0] a_position;
    logic [3:0] b_position;
    logic [3:0] a_taken_before;
    logic [3:0] b_taken_before;
    logic [3:0] a_due;
    logic [3:0] b_due;
    logic [3:0] a_later;
    logic [3:0] b_later;
    logic       a_single;

    next_row = state_row;
    next_used = state_used;
    next_position = state_position;
    next_count = state_count;
    overflow = 1'b0;
    open_row = 2'b00;
    short_close = 1'b0;
    short_row = '0;
    short_length = '0;

    a_valid = |queue_a;
    b_valid = |queue_b;
    a_queue = queue_a[2] ? 2 : queue_a[1] ? 1 : 0;
    b_queue = queue_b[2] ? 2 : queue_b[1] ? 1 : 0;
    a_column = state_count[a_queue][0];
    b_column = (a_valid && a_queue == b_queue) ? ~a_column : state_count[b_queue][0];
    shared = a_valid && b_valid && a_queue != b_queue && a_column == b_column;
    a_taken_before = recent[4*a_column +: 4];
    b_taken_before = recent[4*b_column +: 4];
    a_due = due[4*a_column +: 4];
    b_due = due[4*b_column +: 4];
    a_later = later[4*a_column +: 4];
    b_later = later[4*b_column +: 4];

    // Open A's next row when its due column is full
    if (a_valid && state_used[a_queue][4*a_column +: 4] == 4'hF) begin
      next_row[a_queue] = row_after(state_row[a_queue], a_queue);
      next_used[a_queue] = 8'd0;
      next_position[a_queue] = 4'd0;
      open_row[0] = 1'b1;
      overflow = next_row[a_queue] == head_row[a_queue];
    end
    a_row = next_row[a_queue];
    a_position = next_position[a_queue];
    a_free = ~next_used[a_queue][4*a_column +: 4];
    a_single = free_groups(a_free) == 1;

    // Find B's free set in a column shared with another queue, a full column counting as a new row
    b_free = (state_used[b_queue][4*b_column +: 4] == 4'hF) ? 4'hF : ~state_used[b_queue][4*b_column +: 4];

    // Pick A's group, avoiding B's only free group when A has another
    a_group = first_free(a_free, a_taken_before, a_later, a_due, a_queue);
    if (shared && free_groups(b_free) == 1 && (a_free & ~b_free) != 4'd0) begin
      a_group = first_free(a_free & ~b_free, a_taken_before, a_later, a_due, a_queue);
    end

    // Take A's slot
    if (a_valid) begin
      next_used[a_queue][{a_column, a_group}] = 1'b1;
      next_position[a_queue] = a_position + 4'd1;
      next_count[a_queue] = next_count[a_queue] + 8'd1;
    end

    // Open B's next row when its due column is full
    if (b_valid && next_used[b_queue][4*b_column +: 4] == 4'hF) begin
      next_row[b_queue] = row_after(next_row[b_queue], b_queue);
      next_used[b_queue] = 8'd0;
      next_position[b_queue] = 4'd0;
      open_row[1] = 1'b1;
      overflow = overflow | (next_row[b_queue] == head_row[b_queue]);
    end
    b_row = next_row[b_queue];
    b_position = next_position[b_queue];
    b_free = ~next_used[b_queue][4*b_column +: 4];

    // Pick B's group, closing B's row short when both rows had a single free group, whichever groups they were
    b_group = first_free(b_free, b_taken_before, b_later, b_due, b_queue);
    if (shared && free_groups(b_free) >= 2) begin
      b_group = first_free(b_free & ~(4'd1 << a_group), b_taken_before, b_later, b_due, b_queue);
    end else if (shared && a_single) begin
      short_close = 1'b1;
      short_row = b_row;
      short_length = b_position;
      next_row[b_queue] = row_after(b_row, b_queue);
      next_used[b_queue] = 8'd0;
      next_position[b_queue] = 4'd0;
      open_row[1] = 1'b1;
      overflow = overflow | (next_row[b_queue] == head_row[b_queue]);
      b_row = next_row[b_queue];
      b_position = 4'd0;
      b_group = first_free(~(4'd1 << a_group), b_taken_before, b_later, b_due, b_queue);
    end

    // Take B's slot
    if (b_valid) begin
      next_used[b_queue][{b_column, b_group}] = 1'b1;
      next_position[b_queue] = b_position + 4'd1;
      next_count[b_queue] = next_count[b_queue] + 8'd1;
    end

    group[0] = {a_column, a_group};
    group[1] = {b_column, b_group};
    row[0] = a_row;
    row[1] = b_row;
    position[0] = a_position[2:0];
    position[1] = b_position[2:0];
  end

endmodule

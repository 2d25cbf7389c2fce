// Lane deskew and destripe

module rxd_deskew
  import rxd_pkg::*;
#(
  parameter int DESKEW_DEPTH = 2
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // Lanes
  input  logic [LANES-1:0][LANE_WIDTH-1:0]  lane_data,
  input  logic [LANES-1:0]                  lane_valid,
  input  logic [LANES-1:0]                  lane_marker,

  // Pop stage
  output logic                              pop_valid,
  output logic                              pop_first,
  output logic [BEAT_WIDTH-1:0]             pop_data,
  output logic                              flit_abort,

  // A stage
  output logic                              beat_valid,
  output logic                              beat_first,
  output logic                              beat_last,
  output logic [2:0]                        beat_index,
  output logic [BEAT_WIDTH-1:0]             beat_data,

  // Status and counter events
  output logic                              aligned,
  output logic                              event_alignment_loss,
  output logic                              event_framing_error
);

  localparam int POINTER_WIDTH = DESKEW_DEPTH > 1 ? $clog2(DESKEW_DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DESKEW_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DESKEW_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DESKEW_DEPTH);

  // Lane registers
  logic [LANES-1:0][LANE_WIDTH-1:0] lane_data_q;
  logic [LANES-1:0]                 lane_valid_q;
  logic [LANES-1:0]                 lane_marker_q;

  // Lane FIFOs
  logic [LANES-1:0][DESKEW_DEPTH-1:0][LANE_WIDTH-1:0] fifo_data;
  logic [LANES-1:0][DESKEW_DEPTH-1:0]                 fifo_marker;
  logic [LANES-1:0][POINTER_WIDTH-1:0]                write_pointer_q;
  logic [LANES-1:0][POINTER_WIDTH-1:0]                read_pointer_q;
  logic [LANES-1:0][COUNT_WIDTH-1:0]                  count_q;

  logic [LANES-1:0][LANE_WIDTH-1:0] head_data;
  logic [LANES-1:0]                 head_marker;
  logic [LANES-1:0]                 head_valid;
  logic [LANES-1:0]                 head_from_fifo;
  logic [LANES-1:0]                 lane_pop;
  logic [LANES-1:0]                 lane_push;
  logic [LANES-1:0]                 lane_overflow;

  // Alignment state
  logic       aligned_q;
  logic [2:0] pop_index_q;
  logic       all_heads;
  logic       all_markers;
  logic       no_markers;
  logic       in_flit;
  logic       any_overflow;
  logic       marker_mismatch;
  logic       alignment_loss;
  logic       framing_restart;
  logic       framing_drop;
  logic       flush;
  logic       pop_beat;
  logic [2:0] pop_index;

  // A stage
  logic                  beat_valid_q;
  logic                  beat_first_q;
  logic                  beat_last_q;
  logic [2:0]            beat_index_q;
  logic [BEAT_WIDTH-1:0] beat_data_q;
  logic                  beat_clk;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    advance = pointer == LAST_ENTRY ? '0 : pointer + 1'b1;
  endfunction

  // Load the lane registers from the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid_q <= '0;
      lane_marker_q <= '0;
    end else begin
      lane_valid_q <= lane_valid;
      lane_marker_q <= lane_marker & lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_data_q <= lane_data;
  end

  // Select each lane's head: oldest FIFO word, else the lane register
  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    assign head_from_fifo[lane] = count_q[lane] != '0;
    assign head_valid[lane] = head_from_fifo[lane] | lane_valid_q[lane];

    always_comb begin
      head_data[lane] = lane_data_q[lane];
      head_marker[lane] = lane_marker_q[lane];
      for (int i = 0; i < DESKEW_DEPTH; i++) begin
        if (head_from_fifo[lane] && read_pointer_q[lane] == POINTER_WIDTH'(i)) begin
          head_data[lane] = fifo_data[lane][i];
          head_marker[lane] = fifo_marker[lane][i];
        end
      end
    end
  end

  // Decide the pop from the four heads
  assign all_heads = &head_valid;
  assign all_markers = &(head_valid & head_marker);
  assign no_markers = ~|(head_valid & head_marker);
  assign marker_mismatch = all_heads & ~all_markers & ~no_markers;
  assign in_flit = aligned_q & (pop_index_q != 3'd0);

  always_comb begin
    if (!aligned_q) begin
      lane_pop = all_markers ? '1 : head_valid & ~head_marker;
    end else begin
      lane_pop = all_heads ? '1 : '0;
    end
  end

  // Push an unpopped lane word, and detect overflow
  for (genvar lane = 0; lane < LANES; lane++) begin : g_push
    assign lane_push[lane] = lane_valid_q[lane] & ~(lane_pop[lane] & ~head_from_fifo[lane]);
    assign lane_overflow[lane] = lane_push[lane] & (count_q[lane] == FULL_COUNT)
                                 & ~(lane_pop[lane] & head_from_fifo[lane]);
  end

  assign any_overflow = |lane_overflow;

  // Classify the alignment events
  assign alignment_loss = aligned_q & (marker_mismatch | any_overflow);
  assign framing_restart = aligned_q & all_markers & (pop_index_q != 3'd0);
  assign framing_drop = aligned_q & all_heads & no_markers & (pop_index_q == 3'd0);
  assign flush = alignment_loss | (~aligned_q & any_overflow);
  assign flit_abort = in_flit & (alignment_loss | framing_restart);

  assign pop_beat = all_markers | (aligned_q & all_heads & no_markers & (pop_index_q != 3'd0));
  assign pop_index = all_markers ? 3'd0 : pop_index_q;

  // Update the alignment state
  always_ff @(posedge clk) begin
    if (reset) begin
      aligned_q <= 1'b0;
      pop_index_q <= 3'd0;
    end else if (alignment_loss) begin
      aligned_q <= 1'b0;
      pop_index_q <= 3'd0;
    end else if (pop_beat) begin
      aligned_q <= 1'b1;
      pop_index_q <= pop_index == 3'd4 ? 3'd0 : pop_index + 3'd1;
    end
  end

  // Update the FIFO pointers, flushing on a loss
  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo
    logic fifo_pop;

    assign fifo_pop = lane_pop[lane] & head_from_fifo[lane];

    always_ff @(posedge clk) begin
      if (reset || flush) begin
        write_pointer_q[lane] <= '0;
        read_pointer_q[lane] <= '0;
        count_q[lane] <= '0;
      end else begin
        if (lane_push[lane]) begin
          write_pointer_q[lane] <= advance(write_pointer_q[lane]);
        end
        if (fifo_pop) begin
          read_pointer_q[lane] <= advance(read_pointer_q[lane]);
        end
        if (lane_push[lane] && !fifo_pop) begin
          count_q[lane] <= count_q[lane] + 1'b1;
        end else if (fifo_pop && !lane_push[lane]) begin
          count_q[lane] <= count_q[lane] - 1'b1;
        end
      end
    end

    // Write one entry through its own clock gate. The enable ignores a flush to keep it short, which is
    // harmless because the flush empties the FIFO in the same edge.
    for (genvar i = 0; i < DESKEW_DEPTH; i++) begin : g_entry
      logic                  entry_clk;
      logic [LANE_WIDTH-1:0] entry_data_q;
      logic                  entry_marker_q;

      rxd_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (lane_push[lane] && write_pointer_q[lane] == POINTER_WIDTH'(i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data_q <= lane_data_q[lane];
        entry_marker_q <= lane_marker_q[lane];
      end

      assign fifo_data[lane][i] = entry_data_q;
      assign fifo_marker[lane][i] = entry_marker_q;
    end
  end

  // Destripe: beat word w comes from lane w mod 4, lane word w div 4
  for (genvar w = 0; w < BEAT_WIDTH / 32; w++) begin : g_destripe
    assign pop_data[32 * w +: 32] = head_data[w % LANES][32 * (w / LANES) +: 32];
  end

  assign pop_valid = pop_beat;
  assign pop_first = pop_valid & all_markers;

  // Register the aligned beat
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
      beat_first_q <= 1'b0;
      beat_last_q <= 1'b0;
      beat_index_q <= 3'd0;
    end else begin
      beat_valid_q <= pop_valid;
      beat_first_q <= pop_first;
      beat_last_q <= pop_valid & (pop_index == 3'd4);
      beat_index_q <= pop_index;
    end
  end

  rxd_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (pop_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q <= pop_data;
  end

  assign beat_valid = beat_valid_q;
  assign beat_first = beat_first_q;
  assign beat_last = beat_last_q;
  assign beat_index = beat_index_q;
  assign beat_data = beat_data_q;

  // Status and counter events
  assign aligned = aligned_q;
  assign event_alignment_loss = alignment_loss;
  assign event_framing_error = framing_restart | framing_drop;

endmodule

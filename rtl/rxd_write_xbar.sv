// Write crossbar

module rxd_write_xbar (
  input  logic              clk,
  input  logic              scan_en,

  // A stage
  input  logic              beat_valid,
  input  logic [2:0]        beat_index,
  input  logic [1023:0]     beat_data,
  input  logic [8:0]        flit_seq,

  // Allocation-result registers
  input  logic [1:0]        result_write,
  input  logic [1:0][2:0]   result_group,
  input  logic [1:0][5:0]   result_row,

  // Per-group writes, registered in the groups
  output logic [7:0]        group_write,
  output logic [7:0][5:0]   group_row,
  output logic [7:0]        group_select,

  // Segment registers beside the groups' write registers
  output logic [511:0]      segment_a,
  output logic [511:0]      segment_b,
  output logic [12:0]       tag_a,
  output logic [12:0]       tag_b
);

  logic         first_clock;
  logic         second_clock;
  logic [511:0] first_a_q;
  logic [511:0] first_b_q;
  logic [12:0]  first_tag_a_q;
  logic [12:0]  first_tag_b_q;

  // Steer each segment to its group
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic hit_a;
    logic hit_b;

    assign hit_a = result_write[0] & (result_group[0] == 3'(g));
    assign hit_b = result_write[1] & (result_group[1] == 3'(g));
    assign group_write[g] = hit_a | hit_b;
    assign group_row[g] = hit_b ? result_row[1] : result_row[0];
    assign group_select[g] = hit_b;
  end

  // Load the first segment registers with every beat
  rxd_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_a_q <= beat_data[511:0];
    first_b_q <= beat_data[1023:512];
    first_tag_a_q <= {flit_seq, beat_index, 1'b0};
    first_tag_b_q <= {flit_seq, beat_index, 1'b1};
  end

  // Move the segments on with their group writes
  rxd_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (|result_write),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    segment_a <= first_a_q;
    segment_b <= first_b_q;
    tag_a <= first_tag_a_q;
    tag_b <= first_tag_b_q;
  end

endmodule

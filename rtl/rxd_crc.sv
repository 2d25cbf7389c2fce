// Flit CRC-32

module rxd_crc
  import rxd_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  // Pop stage, destriped beat
  input  logic                  pop_valid,
  input  logic [BEAT_WIDTH-1:0] pop_data,

  // A stage
  input  logic                  beat_valid,
  input  logic                  beat_first,
  output logic                  crc_zero
);

  // Advance the register by one zero bit, most significant bit first
  function automatic logic [31:0] crc_step(input logic [31:0] value);
    crc_step = {value[30:0], 1'b0} ^ (value[31] ? CRC_POLYNOMIAL : 32'd0);
  endfunction

  // Row o of one lane's matrix: which lane bits flip register bit o after the beat
  function automatic logic [LANE_WIDTH-1:0] lane_row(input int lane, input logic [4:0] o);
    logic [31:0] column;
    int beat_bit;
    lane_row = '0;
    column = CRC_POLYNOMIAL;
    for (int p = BEAT_WIDTH - 1; p >= 0; p--) begin
      beat_bit = 8 * (p / 8) + 7 - (p % 8);
      if ((beat_bit / 32) % LANES == lane) begin
        lane_row[32 * (beat_bit / 128) + (beat_bit % 32)] = column[o];
      end
      column = crc_step(column);
    end
  endfunction

  // Row o of the state matrix: which register bits flip bit o after a beat of zeros
  function automatic logic [31:0] state_row(input logic [4:0] o);
    logic [31:0] column;
    column = 32'd1;
    for (int p = 0; p < BEAT_WIDTH; p++) begin
      column = crc_step(column);
    end
    for (int k = 0; k < 32; k++) begin
      state_row[k] = column[o];
      column = crc_step(column);
    end
  endfunction

  logic [LANES-1:0][31:0] term;
  logic [LANES-1:0][31:0] term_q;
  logic                   term_clk;
  logic [31:0]            state_q;
  logic [31:0]            state_in;
  logic [31:0]            state_next;
  logic [31:0]            term_sum;

  // Compute the lane terms in the pop stage
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LANE_WIDTH-1:0] lane_word;

    for (genvar u = 0; u < LANE_WIDTH / 32; u++) begin : g_word
      assign lane_word[32 * u +: 32] = pop_data[32 * (4 * u + lane) +: 32];
    end

    for (genvar o = 0; o < 32; o++) begin : g_bit
      localparam logic [LANE_WIDTH-1:0] ROW = lane_row(lane, 5'(o));
      assign term[lane][o] = ^(lane_word & ROW);
    end
  end

  // Register the lane terms with the A stage
  rxd_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (pop_valid),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_q <= term;
  end

  // Update the register over the beat
  assign state_in = beat_first ? CRC_INITIAL : state_q;
  assign term_sum = term_q[0] ^ term_q[1] ^ term_q[2] ^ term_q[3];

  for (genvar o = 0; o < 32; o++) begin : g_state
    localparam logic [31:0] ROW = state_row(5'(o));
    assign state_next[o] = ^(state_in & ROW) ^ term_sum[o];
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      state_q <= state_next;
    end
  end

  // Compare the residue after the last beat
  assign crc_zero = state_next == 32'd0;

endmodule

// Segment parser and configuration staging

module rxd_parser
  import rxd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // A stage
  input  logic                  beat_valid,
  input  logic [BEAT_WIDTH-1:0] beat_data,
  input  logic                  write_enable,
  output logic [1:0]            seg_valid,
  output logic [3:0]            seg_class,
  output logic                  config_overflow,

  // Decision
  input  logic                  decide_valid,
  input  logic                  accept,

  // Committed entry to execute
  output logic                  exec_valid,
  output logic                  exec_write,
  output logic [7:0]            exec_addr,
  output logic [31:0]           exec_data
);

  localparam int ENTRIES = 4;
  localparam int ENTRY_WIDTH = 41;

  logic [1:0]                  config_segment;
  logic [1:0][ENTRY_WIDTH-1:0] segment_entry;
  logic [1:0]                  config_count;

  logic [2:0] head_q;
  logic [2:0] commit_q;
  logic [2:0] speculative_q;
  logic       restart;
  logic [2:0] base;
  logic [2:0] used_continue;
  logic [2:0] used_restart;
  logic       overflow_continue;
  logic       overflow_restart;
  logic       stage;
  logic [1:0] slot_a;
  logic [1:0] slot_b;

  logic [ENTRIES-1:0][ENTRY_WIDTH-1:0] entry;
  logic [ENTRY_WIDTH-1:0]              head_entry;

  // Decode the segment headers
  for (genvar s = 0; s < 2; s++) begin : g_segment
    localparam int BASE = s * SEGMENT_WIDTH;

    assign seg_valid[s] = beat_valid & beat_data[BASE + 7];
    assign seg_class[2 * s +: 2] = beat_data[BASE +: 2];
    assign config_segment[s] = seg_valid[s] & (beat_data[BASE +: 2] == CLASS_CONFIG);

    // Gather write flag, address and data of a configuration segment
    assign segment_entry[s] = {beat_data[BASE + 64], beat_data[BASE + 72 +: 8], beat_data[BASE + 96 +: 32]};
  end

  assign config_count = {1'b0, config_segment[0]} + {1'b0, config_segment[1]};

  // Stage from the continue or the restart end of the staging
  assign restart = decide_valid & ~accept;
  assign base = restart ? commit_q : speculative_q;
  assign used_continue = speculative_q - head_q;
  assign used_restart = commit_q - head_q;
  assign overflow_continue = ({1'b0, used_continue} + {2'b0, config_count}) > 4'(ENTRIES);
  assign overflow_restart = ({1'b0, used_restart} + {2'b0, config_count}) > 4'(ENTRIES);
  assign config_overflow = write_enable & (restart ? overflow_restart : overflow_continue);
  assign stage = write_enable & ~config_overflow;

  assign slot_a = base[1:0];
  assign slot_b = base[1:0] + {1'b0, config_segment[0]};

  // Update the staging pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= 3'd0;
      commit_q <= 3'd0;
      speculative_q <= 3'd0;
    end else begin
      speculative_q <= stage ? base + {1'b0, config_count} : base;
      if (decide_valid && accept) begin
        commit_q <= speculative_q;
      end
      if (exec_valid) begin
        head_q <= head_q + 3'd1;
      end
    end
  end

  // Write each entry through its own clock gate
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic take_a;
    logic take_b;
    logic entry_clk;

    assign take_a = config_segment[0] & (slot_a == 2'(i));
    assign take_b = config_segment[1] & (slot_b == 2'(i));

    rxd_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (stage & (take_a | take_b)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_WIDTH-1:0] entry_data_q;

    always_ff @(posedge entry_clk) begin
      entry_data_q <= take_a ? segment_entry[0] : segment_entry[1];
    end

    assign entry[i] = entry_data_q;
  end

  // Present the oldest committed entry
  assign exec_valid = head_q != commit_q;
  assign head_entry = entry[head_q[1:0]];
  assign exec_write = head_entry[40];
  assign exec_addr = head_entry[39:32];
  assign exec_data = head_entry[31:0];

endmodule

// Allium-RXD receive demultiplexer

module allium_rxd
  import rxd_pkg::*;
#(
  parameter int DESKEW_DEPTH = 1
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tmr_clk,
  input  logic         tmr_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  // Lanes
  input  logic [255:0] lane0_data,
  input  logic         lane0_valid,
  input  logic         lane0_marker,
  input  logic [255:0] lane1_data,
  input  logic         lane1_valid,
  input  logic         lane1_marker,
  input  logic [255:0] lane2_data,
  input  logic         lane2_valid,
  input  logic         lane2_marker,
  input  logic [255:0] lane3_data,
  input  logic         lane3_valid,
  input  logic         lane3_marker,

  // Segment ports
  output logic         seg0_valid,
  input  logic         seg0_ready,
  output logic [511:0] seg0_data,
  output logic [22:0]  seg0_tag,
  output logic         seg1_valid,
  input  logic         seg1_ready,
  output logic [511:0] seg1_data,
  output logic [22:0]  seg1_tag,

  // Sideband
  output logic         sb_ack_valid,
  output logic [8:0]   sb_ack_seq,
  output logic         sb_peer_ack_valid,
  output logic [8:0]   sb_peer_ack_seq,
  output logic         sb_replay_valid,
  output logic [8:0]   sb_replay_seq,
  output logic [1:0]   sb_credit_req,
  output logic [1:0]   sb_credit_rsp,
  output logic [1:0]   sb_credit_wdata,
  output logic         sb_credit_cfg,
  output logic         sb_cfg_valid,
  output logic         sb_cfg_write,
  output logic [7:0]   sb_cfg_addr,
  output logic [31:0]  sb_cfg_data,
  output logic         sb_cfg_error
);

  // Resets
  logic reset;
  logic tmr_reset;

  // Lanes
  logic [LANES-1:0][LANE_WIDTH-1:0] lane_data;
  logic [LANES-1:0]                 lane_valid;
  logic [LANES-1:0]                 lane_marker;

  // Pop stage
  logic                  pop_valid;
  logic                  pop_first;
  logic [BEAT_WIDTH-1:0] pop_data;
  logic                  flit_abort;

  // A stage
  logic                  beat_valid;
  logic                  beat_first;
  logic                  beat_last;
  logic [2:0]            beat_index;
  logic [BEAT_WIDTH-1:0] beat_data;
  logic                  crc_zero;
  logic [1:0]            seg_valid;
  logic [3:0]            seg_class;
  logic [8:0]            flit_seq;
  logic                  write_enable;
  logic                  buffer_overflow;
  logic                  config_overflow;

  // Decision
  logic decide_valid;
  logic accept;
  logic reject_q;

  // Sideband requests
  logic       ack_valid;
  logic [8:0] ack_seq;
  logic       peer_ack_valid;
  logic [8:0] peer_ack_seq;
  logic       replay_valid;
  logic [8:0] replay_seq;
  logic [5:0] credit_return;

  // Configuration
  logic        exec_valid;
  logic        exec_write;
  logic [7:0]  exec_addr;
  logic [31:0] exec_data;
  logic        reply_valid;
  logic        reply_write;
  logic [7:0]  reply_addr;
  logic [31:0] reply_data;
  logic        reply_error;
  logic [7:0]  replay_retry;

  // Status and counter events
  logic [8:0] expected_seq;
  logic       episode_open;
  logic       aligned;
  logic       event_accepted;
  logic       event_crc_error;
  logic       event_header_error;
  logic       event_sequence_error;
  logic       event_overflow;
  logic       event_alignment_loss;
  logic       event_framing_error;
  logic       event_replay_request;

  // Timer tick
  logic tick_toggle;
  logic tick_level;

  // Allocator candidates and reader view
  logic [2:0][5:0]   head_row;
  logic [7:0]        due_group;
  logic [7:0]        later_group;
  logic              decide_next;
  logic [1:0]        result_write;
  logic [1:0][2:0]   result_group;
  logic [1:0][5:0]   result_row;
  logic [1:0][2:0]   result_position;
  logic [7:0]        result_group_write;
  logic [2:0][7:0]   committed_count;
  logic [2:0][7:0]   speculative_count;
  logic [63:0][15:0] record_group;
  logic [63:0][3:0]  record_length_next;

  // Bank groups
  logic [7:0]        group_write;
  logic [7:0][5:0]   group_row;
  logic [7:0]        group_select;
  logic [511:0]      segment_a;
  logic [511:0]      segment_b;
  logic [12:0]       tag_a;
  logic [12:0]       tag_b;
  logic [7:0]        group_read;
  logic [7:0][511:0] group_data;
  logic [7:0][12:0]  group_tag;

  // Reads
  logic [1:0][5:0] column_row;
  logic [1:0]      column_read;
  logic [1:0]      column_speculative;
  logic [1:0][1:0] column_queue;
  logic [1:0][7:0] column_count;
  logic [1:0]      port_release;

  // Reset synchronizers
  rxd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  rxd_reset_sync u_timer_reset (
    .clk       (tmr_clk),
    .rst_n     (tmr_rst_n),
    .scan_mode (scan_mode),
    .reset     (tmr_reset)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 16'd0;

  // Lane deskew
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_marker = {lane3_marker, lane2_marker, lane1_marker, lane0_marker};

  rxd_deskew #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .lane_data            (lane_data),
    .lane_valid           (lane_valid),
    .lane_marker          (lane_marker),
    .pop_valid            (pop_valid),
    .pop_first            (pop_first),
    .pop_data             (pop_data),
    .flit_abort           (flit_abort),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .beat_index           (beat_index),
    .beat_data            (beat_data),
    .aligned              (aligned),
    .event_alignment_loss (event_alignment_loss),
    .event_framing_error  (event_framing_error)
  );

  // CRC
  rxd_crc u_crc (
    .clk        (clk),
    .scan_en    (scan_en),
    .pop_valid  (pop_valid),
    .pop_data   (pop_data),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .crc_zero   (crc_zero)
  );

  // Flit checker
  rxd_flit_check u_flit_check (
    .clk                  (clk),
    .reset                (reset),
    .pop_first            (pop_first),
    .pop_header           (pop_data[31:8]),
    .flit_abort           (flit_abort),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_last            (beat_last),
    .crc_zero             (crc_zero),
    .buffer_overflow      (buffer_overflow),
    .config_overflow      (config_overflow),
    .flit_seq             (flit_seq),
    .write_enable         (write_enable),
    .decide_valid         (decide_valid),
    .accept               (accept),
    .reject_q             (reject_q),
    .tick_level           (tick_level),
    .replay_retry         (replay_retry),
    .ack_valid            (ack_valid),
    .ack_seq              (ack_seq),
    .peer_ack_valid       (peer_ack_valid),
    .peer_ack_seq         (peer_ack_seq),
    .replay_valid         (replay_valid),
    .replay_seq           (replay_seq),
    .expected_seq         (expected_seq),
    .episode_open         (episode_open),
    .event_accepted       (event_accepted),
    .event_crc_error      (event_crc_error),
    .event_header_error   (event_header_error),
    .event_sequence_error (event_sequence_error),
    .event_overflow       (event_overflow),
    .event_replay_request (event_replay_request)
  );

  // Parser and configuration staging
  rxd_parser u_parser (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .write_enable    (write_enable),
    .seg_valid       (seg_valid),
    .seg_class       (seg_class),
    .config_overflow (config_overflow),
    .decide_valid    (decide_valid),
    .accept          (accept),
    .exec_valid      (exec_valid),
    .exec_write      (exec_write),
    .exec_addr       (exec_addr),
    .exec_data       (exec_data)
  );

  // Bank allocator
  rxd_bank_alloc u_bank_alloc (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .seg_valid          (seg_valid),
    .seg_class          (seg_class),
    .write_enable       (write_enable),
    .decide_valid       (decide_valid),
    .accept             (accept),
    .reject_q           (reject_q),
    .head_row           (head_row),
    .due_group          (due_group),
    .later_group        (later_group),
    .overflow           (buffer_overflow),
    .result_write       (result_write),
    .result_group       (result_group),
    .result_row         (result_row),
    .result_position    (result_position),
    .result_group_write (result_group_write),
    .committed_count    (committed_count),
    .speculative_count  (speculative_count),
    .record_group       (record_group),
    .record_length_next (record_length_next)
  );

  // Write crossbar
  rxd_write_xbar u_write_xbar (
    .clk            (clk),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .flit_seq       (flit_seq),
    .result_write   (result_write),
    .result_group   (result_group),
    .result_row     (result_row),
    .group_write    (group_write),
    .group_row      (group_row),
    .group_select   (group_select),
    .segment_a      (segment_a),
    .segment_b      (segment_b),
    .tag_a          (tag_a),
    .tag_b          (tag_b)
  );

  // Bank groups, column g / 4
  // Each group ORs its read onto the output of the group north of it, and group 4p drives port p.
  for (genvar g = 0; g < 8; g++) begin : g_group
    logic [511:0] chain_data;
    logic [12:0]  chain_tag;

    if (g % 4 == 3) begin : g_top
      assign chain_data = 512'd0;
      assign chain_tag = 13'd0;
    end else begin : g_below
      assign chain_data = group_data[g + 1];
      assign chain_tag = group_tag[g + 1];
    end

    rxd_bank_group #(
      .CHAINED (g % 4 != 3)
    ) u_bank_group (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .write        (group_write[g]),
      .write_row    (group_row[g]),
      .write_select (group_select[g]),
      .segment_a    (segment_a),
      .segment_b    (segment_b),
      .tag_a        (tag_a),
      .tag_b        (tag_b),
      .read         (group_read[g]),
      .read_row     (column_row[g / 4]),
      .chain_data   (chain_data),
      .chain_tag    (chain_tag),
      .read_data    (group_data[g]),
      .read_tag     (group_tag[g])
    );
  end

  // Reader
  // The flit checker decides in the cycle after a flit's last beat or abort at the A stage.
  assign decide_next = flit_abort | (beat_valid & beat_last);

  rxd_reader u_reader (
    .clk                (clk),
    .reset              (reset),
    .decide_next        (decide_next),
    .decide_valid       (decide_valid),
    .accept             (accept),
    .reject_q           (reject_q),
    .write_set          (result_group_write),
    .committed_count    (committed_count),
    .speculative_count  (speculative_count),
    .record_group       (record_group),
    .record_length_next (record_length_next),
    .result_write       (result_write),
    .result_group       (result_group),
    .result_row         (result_row),
    .result_position    (result_position),
    .head_row           (head_row),
    .port_release       (port_release),
    .group_read         (group_read),
    .column_row         (column_row),
    .column_read        (column_read),
    .column_speculative (column_speculative),
    .column_queue       (column_queue),
    .column_count       (column_count),
    .due_group          (due_group),
    .later_group        (later_group)
  );

  // Read crossbar and segment ports
  rxd_read_xbar u_read_xbar (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .column_data        ({group_data[4], group_data[0]}),
    .column_tag         ({group_tag[4], group_tag[0]}),
    .column_read        (column_read),
    .column_speculative (column_speculative),
    .column_queue       (column_queue),
    .column_count       (column_count),
    .accept             (accept),
    .reject_q           (reject_q),
    .seg0_valid         (seg0_valid),
    .seg0_ready         (seg0_ready),
    .seg0_data          (seg0_data),
    .seg0_tag           (seg0_tag),
    .seg1_valid         (seg1_valid),
    .seg1_ready         (seg1_ready),
    .seg1_data          (seg1_data),
    .seg1_tag           (seg1_tag),
    .port_release       (port_release),
    .credit_return      (credit_return)
  );

  // Configuration registers
  rxd_regs u_regs (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .exec_valid           (exec_valid),
    .exec_write           (exec_write),
    .exec_addr            (exec_addr),
    .exec_data            (exec_data),
    .expected_seq         (expected_seq),
    .aligned              (aligned),
    .episode_open         (episode_open),
    .event_accepted       (event_accepted),
    .event_crc_error      (event_crc_error),
    .event_header_error   (event_header_error),
    .event_sequence_error (event_sequence_error),
    .event_overflow       (event_overflow),
    .event_alignment_loss (event_alignment_loss),
    .event_framing_error  (event_framing_error),
    .event_replay_request (event_replay_request),
    .replay_retry         (replay_retry),
    .reply_valid          (reply_valid),
    .reply_write          (reply_write),
    .reply_addr           (reply_addr),
    .reply_data           (reply_data),
    .reply_error          (reply_error)
  );

  // Sideband
  rxd_sideband u_sideband (
    .clk               (clk),
    .reset             (reset),
    .ack_valid         (ack_valid),
    .ack_seq           (ack_seq),
    .peer_ack_valid    (peer_ack_valid),
    .peer_ack_seq      (peer_ack_seq),
    .replay_valid      (replay_valid),
    .replay_seq        (replay_seq),
    .credit_return     (credit_return),
    .reply_valid       (reply_valid),
    .reply_write       (reply_write),
    .reply_addr        (reply_addr),
    .reply_data        (reply_data),
    .reply_error       (reply_error),
    .sb_ack_valid      (sb_ack_valid),
    .sb_ack_seq        (sb_ack_seq),
    .sb_peer_ack_valid (sb_peer_ack_valid),
    .sb_peer_ack_seq   (sb_peer_ack_seq),
    .sb_replay_valid   (sb_replay_valid),
    .sb_replay_seq     (sb_replay_seq),
    .sb_credit_req     (sb_credit_req),
    .sb_credit_rsp     (sb_credit_rsp),
    .sb_credit_wdata   (sb_credit_wdata),
    .sb_credit_cfg     (sb_credit_cfg),
    .sb_cfg_valid      (sb_cfg_valid),
    .sb_cfg_write      (sb_cfg_write),
    .sb_cfg_addr       (sb_cfg_addr),
    .sb_cfg_data       (sb_cfg_data),
    .sb_cfg_error      (sb_cfg_error)
  );

  // Link timer and tick crossing
  rxd_timer u_timer (
    .tmr_clk     (tmr_clk),
    .tmr_reset   (tmr_reset),
    .tick_toggle (tick_toggle)
  );

  rxd_sync u_tick_sync (
    .clk      (clk),
    .data_in  (tick_toggle),
    .data_out (tick_level)
  );

endmodule

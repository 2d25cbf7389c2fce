// Allium-RXD top-level testbench

`timescale 1ns / 1ps

module allium_rxd_tb;
  import rxd_ref_pkg::*;
  import rxd_tb_pkg::*;

  // ports
  logic         clk;
  logic         rst_n;
  logic         tmr_clk;
  logic         tmr_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic [255:0] lane_data [4];
  logic         lane_valid [4];
  logic         lane_marker [4];
  wire          seg_valid [2];
  logic         seg_ready [2];
  wire  [511:0] seg_data [2];
  wire  [22:0]  seg_tag [2];
  wire          sb_ack_valid;
  wire  [8:0]   sb_ack_seq;
  wire          sb_peer_ack_valid;
  wire  [8:0]   sb_peer_ack_seq;
  wire          sb_replay_valid;
  wire  [8:0]   sb_replay_seq;
  wire  [1:0]   sb_credit_req;
  wire  [1:0]   sb_credit_rsp;
  wire  [1:0]   sb_credit_wdata;
  wire          sb_credit_cfg;
  wire          sb_cfg_valid;
  wire          sb_cfg_write;
  wire  [7:0]   sb_cfg_addr;
  wire  [31:0]  sb_cfg_data;
  wire          sb_cfg_error;

  allium_rxd dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .tmr_clk           (tmr_clk),
    .tmr_rst_n         (tmr_rst_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .lane0_data        (lane_data[0]),
    .lane0_valid       (lane_valid[0]),
    .lane0_marker      (lane_marker[0]),
    .lane1_data        (lane_data[1]),
    .lane1_valid       (lane_valid[1]),
    .lane1_marker      (lane_marker[1]),
    .lane2_data        (lane_data[2]),
    .lane2_valid       (lane_valid[2]),
    .lane2_marker      (lane_marker[2]),
    .lane3_data        (lane_data[3]),
    .lane3_valid       (lane_valid[3]),
    .lane3_marker      (lane_marker[3]),
    .seg0_valid        (seg_valid[0]),
    .seg0_ready        (seg_ready[0]),
    .seg0_data         (seg_data[0]),
    .seg0_tag          (seg_tag[0]),
    .seg1_valid        (seg_valid[1]),
    .seg1_ready        (seg_ready[1]),
    .seg1_data         (seg_data[1]),
    .seg1_tag          (seg_tag[1]),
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

  // run state
  string          test_name;
  int             seed;
  real            period_ns;
  int             cycle;
  int             cycle_limit;
  int             bench_errors;
  int             last_request_cycle;
  bit             recording;
  bit             stopped;
  rxd_reference   refmodel;
  rxd_partner     partner;
  rxd_switch_core core;

  // resets and lane faults requested by the runs
  int             core_reset_left;
  int             tmr_reset_left;
  int             reset_release;
  bit             block_was_reset;
  int             garbage_from;
  int             garbage_until;
  int             garbage_marker_cycle;
  rxd_flit        access_flit;
  bit             access_pending;

  // transfers and sideband events of one case
  bit             watching;
  int             watch_cycle [$];
  int             watch_port [$];
  logic [22:0]    watch_tag [$];
  int             watch_ack_cycle [$];
  int             watch_ack_seq [$];
  int             watch_replay_cycle [$];
  int             watch_replay_seq [$];

  // measurements
  bit             counting;
  int             window_segments;
  int             progress_every;
  event           cycle_done;

  // Clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    tmr_clk = 1'b0;
    #0.3;
    forever #3.2 tmr_clk = ~tmr_clk;
  end

  initial cycle = -1;

  always @(posedge clk) cycle <= cycle + 1;

  // Timer reset, driven from the timer clock
  always @(negedge tmr_clk) begin
    if (tmr_reset_left > 0) begin
      tmr_rst_n <= 1'b0;
      tmr_reset_left <= tmr_reset_left - 1;
    end else begin
      tmr_rst_n <= 1'b1;
    end
  end

  function void bench_error(string text);
    bench_errors++;
    $display("BENCH ERROR %s cycle %0d: %s", test_name, cycle, text);
  endfunction

  // One cycle: sample the outputs, answer ready, drive the lanes, feed the model
  always @(negedge clk) begin
    if (!stopped && cycle >= 0) engine();
    ->cycle_done;
  end

  task automatic engine();
    port_record_t   r;
    logic [1:0]     ready;
    logic [1:0]     valid;
    logic [1:0][22:0] tags;
    logic [1:0]     moved;
    lane_word_t [3:0] pins;

    // outputs of this cycle
    r = '0;
    valid = {seg_valid[1], seg_valid[0]};
    tags = {seg_tag[1], seg_tag[0]};
    r.seg_valid = valid;
    r.seg_data = {seg_data[1], seg_data[0]};
    r.seg_tag = tags;
    r.ack_valid = sb_ack_valid;
    r.ack_seq = sb_ack_seq;
    r.peer_valid = sb_peer_ack_valid;
    r.peer_seq = sb_peer_ack_seq;
    r.replay_valid = sb_replay_valid;
    r.replay_seq = sb_replay_seq;
    if (sb_replay_valid) last_request_cycle = cycle;
    r.credit_req = sb_credit_req;
    r.credit_rsp = sb_credit_rsp;
    r.credit_wdata = sb_credit_wdata;
    r.credit_cfg = sb_credit_cfg;
    r.cfg_valid = sb_cfg_valid;
    r.cfg_write = sb_cfg_write;
    r.cfg_addr = sb_cfg_addr;
    r.cfg_data = sb_cfg_data;
    r.cfg_error = sb_cfg_error;

    // core reset pin for this cycle
    if (core_reset_left > 0) begin
      if (rst_n) begin
        partner.link_reset(cycle);
        core.reset();
      end
      rst_n = 1'b0;
      core_reset_left--;
      if (core_reset_left == 0) begin
        reset_release = cycle + 1;
        block_was_reset = 1'b1;

        // an access in the first cycle after the reset ends, after a marker word that must be ignored
        if (access_pending) begin
          partner.directed.push_back(access_flit);
          partner.next_allowed = reset_release + RESET_END_DELAY;
          partner.rate_acc = partner.rate_den;
          garbage_marker_cycle = reset_release + RESET_END_DELAY - 1;
          access_pending = 0;
        end
      end
    end else begin
      rst_n = 1'b1;
    end

    // switch core
    ready = core.ready(valid, tags);
    if (cycle >= garbage_from && cycle < garbage_until) ready = 2'($urandom);
    seg_ready[0] = ready[0];
    seg_ready[1] = ready[1];
    moved = valid & ready;
    core.transferred(moved, tags);

    // forget segments taken while the reset pin is low, since the block can still transfer up to its reset edge
    if (!rst_n) core.reset();
    if (counting) window_segments += int'(moved[0]) + int'(moved[1]);
    if (watching) begin
      for (int p = 0; p < 2; p++) begin
        if (moved[p]) begin
          watch_cycle.push_back(cycle);
          watch_port.push_back(p);
          watch_tag.push_back(tags[p]);
        end
      end
      if (sb_ack_valid) begin
        watch_ack_cycle.push_back(cycle);
        watch_ack_seq.push_back(int'(sb_ack_seq));
      end
      if (sb_replay_valid) begin
        watch_replay_cycle.push_back(cycle);
        watch_replay_seq.push_back(int'(sb_replay_seq));
      end
    end

    // partner sees the sideband and drives the lanes
    // Before the block's first core reset its sideband comes from a random state (test resets), and a link
    // partner acts on none of it: a replay request read there once rewound the partner to a negative sequence.
    if (block_was_reset && rst_n && cycle >= reset_release + RESET_END_DELAY) begin
      partner.observe(cycle, sb_ack_valid, sb_ack_seq, sb_replay_valid, sb_replay_seq, sb_credit_req, sb_credit_rsp,
                      sb_credit_wdata, sb_credit_cfg);
    end
    partner.enabled = rst_n && cycle >= reset_release + RESET_END_DELAY;
    partner.drive(cycle, pins);
    if ((cycle >= garbage_from && cycle < garbage_until) || garbage_marker_cycle == cycle) begin
      for (int l = 0; l < 4; l++) begin
        pins[l].valid = garbage_marker_cycle == cycle ? 1'b1 : 1'($urandom);
        pins[l].marker = garbage_marker_cycle == cycle ? 1'b1 : 1'($urandom);
        pins[l].data = {8{$urandom}};
      end
    end
    for (int l = 0; l < 4; l++) begin
      lane_valid[l] = pins[l].valid;
      lane_marker[l] = pins[l].marker;
      lane_data[l] = pins[l].data;
    end

    // model
    r.rst_n = rst_n;
    r.tmr_rst_n = tmr_rst_n;
    r.lane = pins;
    r.ready = ready;
    if (recording) refmodel.record(cycle, r);

    // progress and watchdog
    if (progress_every > 0 && cycle % progress_every == 0 && cycle > 0) begin
      $display("cycle %0d: %0d flits accepted, %0d rejected, %0d segments delivered, %0d mismatches", cycle,
               refmodel.accepted_flits, refmodel.rejected_flits, refmodel.delivered_total, refmodel.errors);
    end
    if (cycle >= cycle_limit) begin
      bench_error($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      report();
    end
    if (refmodel.errors >= refmodel.max_errors) begin
      bench_error("too many mismatches");
      report();
    end
  endtask

  // Run tasks
  task automatic wait_cycles(int n);
    repeat (n) @(cycle_done);
  endtask

  // rst_n low from the next cycle on, with random lanes and ready until the reset ends
  task automatic core_reset(int length);
    core_reset_left = length;
    garbage_from = cycle + 2;
    garbage_until = cycle + 1 + length + RESET_END_DELAY;
    while (core_reset_left > 0) @(cycle_done);
    $display("cycle %0d: core reset of %0d cycles released", cycle, length);
  endtask

  task automatic timer_reset(int length);
    tmr_reset_left = length;
    @(posedge tmr_clk);
    while (tmr_reset_left > 0) @(posedge tmr_clk);
    $display("cycle %0d: timer reset of %0d timer cycles released", cycle, length);
  endtask

  // wait until the partner has sent everything and the model has seen every segment leave
  task automatic wait_drained(int limit);
    int start;
    start = cycle;
    while (!(partner.idle() && partner.all_acked() && refmodel.pending_segments() == 0 &&
             refmodel.config_queue.size() == 0 && refmodel.processed >= cycle - rxd_reference::LAG - 1)) begin
      @(cycle_done);
      if (cycle - start > limit) begin
        bench_error($sformatf("not drained after %0d cycles: partner idle %0d, acked %0d of %0d, %0d segments and %0d replies pending",
                              limit, partner.idle(), partner.acked, partner.next_seq, refmodel.pending_segments(),
                              refmodel.config_queue.size()));
        return;
      end
    end
    wait_cycles(rxd_reference::LAG + 4);
  endtask

  task automatic wait_partner_idle(int limit);
    int start;
    start = cycle;
    while (!partner.idle()) begin
      @(cycle_done);
      if (cycle - start > limit) begin
        bench_error("partner did not finish sending");
        return;
      end
    end
  endtask

  function rxd_flit flit_of(string classes);
    rxd_flit f;
    f = new();
    f.set_classes(classes);
    return f;
  endfunction

  localparam string CLASS_LETTERS = "RSWC";

  function automatic int class_total(string classes, int cls);
    int n;
    n = 0;
    for (int s = 0; s < classes.len(); s++) begin
      if (classes[s] == CLASS_LETTERS[cls]) n++;
    end
    return n;
  endfunction

  // segments of a flit on one port, given each queue's next count parity
  function automatic int port_share(int parity [3], string classes, int port);
    int n;
    n = 0;
    for (int q = 0; q < 3; q++) begin
      for (int k = 0; k < class_total(classes, q); k++) begin
        if ((parity[q] + k) % 2 == port) n++;
      end
    end
    return n;
  endfunction

  // Classes of ten segments, in random order, with the most on one port: segment k of a queue leaves on port k mod 2,
  // so two queues whose next count is on that port take odd numbers of segments and the third an even number
  function automatic string port_heavy_classes(int parity [3], int port);
    int queues [$];
    int sizes [3];
    byte letters [$];
    string text;
    for (int q = 0; q < 3; q++) begin
      if (parity[q] == port) queues.push_back(q);
    end
    queues.shuffle();
    if (queues.size() >= 2) begin
      sizes[queues[0]] = 2 * $urandom_range(4, 0) + 1;
      sizes[queues[1]] = 2 * $urandom_range((9 - sizes[queues[0]]) / 2, 0) + 1;
      sizes[3 - queues[0] - queues[1]] = 10 - sizes[queues[0]] - sizes[queues[1]];
    end else begin
      sizes[0] = 2 * $urandom_range(5, 0);
      sizes[1] = 2 * $urandom_range(5 - sizes[0] / 2, 0);
      sizes[2] = 10 - sizes[0] - sizes[1];
    end
    for (int q = 0; q < 3; q++) begin
      repeat (sizes[q]) letters.push_back(CLASS_LETTERS[q]);
    end
    letters.shuffle();
    text = "";
    foreach (letters[s]) text = {text, string'(letters[s])};
    return text;
  endfunction

  // A back-to-back pair that puts 6 and 5 segments on one port, the most that the queue counts allow
  function automatic void heavy_pair(output string first, output string second, output int port);
    int parity [3];
    int share;
    for (int q = 0; q < 3; q++) parity[q] = partner.credits_spent[q] % 2;
    port = parity[0] + parity[1] + parity[2] >= 2 ? 1 : 0;
    first = port_heavy_classes(parity, port);
    share = port_share(parity, first, port);
    for (int q = 0; q < 3; q++) parity[q] = (parity[q] + class_total(first, q)) % 2;
    second = port_heavy_classes(parity, port);
    share += port_share(parity, second, port);
    if (share != 11) bench_error($sformatf("pair %s %s puts %0d segments on port %0d", first, second, share, port));
  endfunction

  task automatic send(string classes);
    partner.directed.push_back(flit_of(classes));
  endtask

  // one class digit per segment, segment 0 first, F for an invalid segment
  function string classes_of_code(logic [39:0] code);
    string text;
    text = "";
    for (int s = 0; s < 10; s++) begin
      case (code[4*(9-s) +: 4])
        4'h0: text = {text, "R"};
        4'h1: text = {text, "S"};
        4'h2: text = {text, "W"};
        4'h3: text = {text, "C"};
        default: text = {text, "-"};
      endcase
    end
    return text;
  endfunction

  task automatic send_case_file(string path);
    logic [39:0] codes [64];
    for (int i = 0; i < 64; i++) codes[i] = '1;
    $readmemh(path, codes);
    if (codes[0] === '1 || ^codes[0] === 1'bx) begin
      bench_error($sformatf("case file %s missing or empty", path));
      return;
    end
    for (int i = 0; i < 64; i++) begin
      if (codes[i] !== '1) send(classes_of_code(codes[i]));
    end
  endtask

  // configuration accesses, four to a flit
  task automatic send_config(int count, bit write [], int address [], logic [31:0] data []);
    int i;
    i = 0;
    while (i < count) begin
      rxd_flit f;
      f = flit_of("RSWRSWRSWR");
      for (int s = 0; s < 4 && i < count; s++) begin
        f.set_config(2 * s + 1, write[i], 8'(address[i]), data[i]);
        i++;
      end
      partner.directed.push_back(f);
    end
  endtask

  task automatic write_register(int address, logic [31:0] value);
    bit w [] = '{1};
    int a [] = '{0};
    logic [31:0] d [] = '{0};
    a[0] = address;
    d[0] = value;
    send_config(1, w, a, d);
  endtask

  // read every status register and counter through configuration segments
  task automatic read_counters();
    bit w [];
    int a [];
    logic [31:0] d [];
    w = new[10];
    a = new[10];
    d = new[10];
    for (int i = 0; i < 10; i++) begin
      w[i] = 0;
      a[i] = REG_STATUS + i;
      d[i] = 0;
    end
    send_config(10, w, a, d);
  endtask

  task automatic wait_reset_done();
    while (cycle < reset_release + RESET_END_DELAY || core_reset_left > 0) @(cycle_done);
  endtask

  // End of a run: drain, final checks, verdict
  task automatic finish_run();
    partner.auto_flits = 0;
    core.hold[0] = 0;
    core.hold[1] = 0;
    core.bubble_percent = 0;
    wait_drained(20000);
    read_counters();
    wait_drained(2000);
    stopped = 1;
    refmodel.flush_all();
    refmodel.final_checks(cycle);
    if (partner.obey_credits) begin
      for (int c = 0; c < 4; c++) begin
        if (partner.credits[c] != CREDITS[c]) begin
          bench_error($sformatf("class %0d credits do not balance: %0d held after the drain, %0d expected (%0d spent, %0d returned)",
                                c, partner.credits[c], CREDITS[c], partner.credits_spent[c], partner.credits_back[c]));
        end
      end
    end
    report();
  endtask

  function string revision_name();
    if (REVISION_B) return "B";
    return "base";
  endfunction

  function void report();
    $display("run %s: %0d flits accepted, %0d rejected, %0d segments delivered, %0d replay requests (%0d repeated), %0d outcomes read off the ports",
             test_name, refmodel.accepted_flits, refmodel.rejected_flits, refmodel.delivered_total, refmodel.requests_seen,
             refmodel.retries_seen, refmodel.maybe_resolved);
    $display("run %s: partner sent %0d flits (%0d new, %0d resent), saw %0d requests, rewound %0d times", test_name,
             partner.flits_sent, partner.new_flits, partner.resent_flits, partner.requests_seen, partner.rewinds);
    $display("run %s: model counters ACCEPTED %0d CRC %0d HEADER %0d SEQUENCE %0d OVERFLOWS %0d ALIGNMENT %0d FRAMING %0d REPLAY %0d DUPLICATES %0d",
             test_name, refmodel.total[REG_ACCEPTED], refmodel.total[REG_CRC_ERRORS], refmodel.total[REG_HEADER_ERRORS],
             refmodel.total[REG_SEQUENCE_ERRORS], refmodel.total[REG_OVERFLOWS], refmodel.total[REG_ALIGNMENT_LOSSES],
             refmodel.total[REG_FRAMING_ERRORS], refmodel.total[REG_REPLAY_REQUESTS], refmodel.total[REG_DUPLICATES]);
    if (refmodel.credit_mismatches > 0) $display("run %s: %0d cycles with credit mismatches", test_name, refmodel.credit_mismatches);
    if (refmodel.errors > 0 || refmodel.credit_mismatches > 0 || bench_errors > 0) begin
      $display("BENCH FAIL %s: %0d mismatches, %0d cycles with credit mismatches, %0d bench errors", test_name, refmodel.errors,
               refmodel.credit_mismatches, bench_errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // Runs
  task automatic run_workload();
    int window;
    int figure;
    partner.rate_num = 25;
    partner.rate_den = 32;
    partner.auto_kind = KIND_LINE;
    partner.auto_flits = 1000000;
    wait_reset_done();
    wait_cycles(640);
    window = 12800;
    $display("cycle %0d: workload window of %0d cycles starts", cycle, window);
    window_segments = 0;
    counting = 1;
    wait_cycles(window);
    counting = 0;
    figure = window_segments * 1000 / window;
    $display("cycle %0d: %0d segments in the window", cycle, window_segments);
    $display("FIGURE segments_per_kcycle %0d", figure);
    if (figure < 1560) bench_error($sformatf("segments_per_kcycle %0d below 1560", figure));
  endtask

  localparam int PAIRS = 200;

  task automatic run_latency();
    string isolated [16] = '{"RRRSSSWWW-", "RRRSSSWWW-", "WWWWWWWWWW", "RRRRRRRRRR", "SSSSSSSSSS", "RRRRRRSSSS",
                             "SSWWWWWWWS", "RSWRSWRSWR", "RRRSSSWWWC", "R-S-W-R-S-", "-W-W-W-W-W", "RRRRRWWWWW",
                             "CRRRRRSSSS", "WRWRWRWRWR", "RRRSSSWWW-", "SSSWWWRRRW"};
    partner.gap = 40;
    wait_reset_done();
    foreach (isolated[i]) begin
      send(isolated[i]);
      wait_partner_idle(200);
      wait_cycles(40);
    end

    // back-to-back pairs
    for (int i = 0; i < 8; i++) begin
      partner.gap = 0;
      case (i)
        0: begin send("RRRSSSWWW-"); send("RRRSSSWWW-"); end
        1: begin send("WWWWWWWWWW"); send("WWWWWWWWWW"); end
        2: begin send("RRRRRRSSSS"); send("SSWWWWWWWS"); end
        3: begin send("RSWRSWRSWR"); send("WRSWRSWRSW"); end
        4: begin send("RRRRRRRRRR"); send("SSSSSSSSSS"); end
        5: begin send("SSSWWWRRR-"); send("WWWRRRSSS-"); end
        6: begin send("RRRSSSWWWC"); send("CWWWRRRSSS"); end
        default: begin send("RRRRRRRRRR"); send("RRRRRRRRRR"); end
      endcase
      wait_partner_idle(200);
      partner.gap = 40;
      wait_cycles(40);
    end
    // back-to-back pairs that put 6 and 5 segments on one port, which is the most that the queue counts allow
    $display("cycle %0d: %0d back-to-back pairs with 11 of 20 segments on one port", cycle, PAIRS);
    for (int i = 0; i < PAIRS; i++) begin
      int port;
      string first;
      string second;
      heavy_pair(first, second, port);
      if ($test$plusargs("trace")) $display("cycle %0d: pair %s %s, 11 segments on port %0d", cycle, first, second, port);
      partner.gap = 0;
      send(first);
      send(second);
      wait_partner_idle(200);
      partner.gap = 40;
      wait_cycles(40);
    end
    counted_pair();
    gap_pairs();
    latency_figures();
  endtask

  task automatic run_gap_pairs();
    wait_reset_done();
    gap_pairs();
    latency_figures();
  endtask

  function automatic void latency_figures();
    $display("FIGURE ack_latency_cycles %0d", refmodel.ack_latency_max);
    $display("FIGURE segment_latency_cycles %0d", refmodel.segment_latency_max);
    $display("largest segment latency: %s", refmodel.segment_latency_where);
    if (refmodel.ack_latency_max > ACK_LATENCY_LIMIT) bench_error($sformatf("ack latency %0d above %0d", refmodel.ack_latency_max, ACK_LATENCY_LIMIT));
    if (refmodel.segment_latency_max > SEGMENT_LATENCY_LIMIT) begin
      bench_error($sformatf("segment latency %0d above %0d", refmodel.segment_latency_max, SEGMENT_LATENCY_LIMIT));
    end
  endfunction

  task automatic run_back_to_back();
    rxd_flit f;
    partner.min_interval = 5;
    partner.round_trip = 15;
    wait_reset_done();

    // allocation case from reset
    $display("cycle %0d: allocation case from reset", cycle);
    send_case_file("tests/cases/r4_allocation.mem");
    wait_drained(1000);

    // flits every five cycles with rejections between accepts
    $display("cycle %0d: flits every five cycles with rejections", cycle);
    partner.auto_kind = KIND_LINE;
    for (int round = 0; round < 12; round++) begin
      partner.auto_flits = 12;
      partner.plan_error(ERROR_NONE, 0);
      partner.plan_error(round % 3 == 0 ? ERROR_HEADER : ERROR_CRC, 0);
      wait_partner_idle(2000);
    end
    wait_drained(2000);

    // a rejected flit followed back to back by its good copy: the restart write meets the rejected flit's reads
    $display("cycle %0d: rejected flits followed by good copies", cycle);
    for (int round = 0; round < 10; round++) begin
      f = flit_of(round % 2 ? "WWWWWWWWWW" : "RSWRSWRSWR");
      f.seq = partner.next_seq & 511;
      partner.inject_flit(f.copy(), ERROR_CRC, 0);
      partner.directed.push_back(f);
      partner.auto_flits = 6;
      wait_partner_idle(2000);
    end
    partner.auto_flits = 40;
    wait_partner_idle(2000);
  endtask

  task automatic run_replay();
    partner.rate_num = 25;
    partner.rate_den = 32;
    partner.round_trip = 20;
    partner.auto_kind = KIND_LINE;
    wait_reset_done();

    // corrupted flits against a partner that rewinds, three flits round trip
    $display("cycle %0d: corrupted flits with a rewinding partner", cycle);
    for (int i = 0; i < 10; i++) begin
      partner.auto_flits = 8;
      for (int k = 0; k < $urandom_range(5, 0); k++) partner.plan_error(ERROR_NONE, 0);
      partner.plan_error(i % 4 == 3 ? ERROR_HEADER : ERROR_CRC, 0);
      if (i % 3 == 1) begin
        partner.plan_error(ERROR_CRC, 0);
      end
      wait_partner_idle(3000);
    end
    wait_drained(3000);

    // a partner that acts on an old request after the accept
    $display("cycle %0d: old request acted on after the accept", cycle);
    for (int i = 0; i < 3; i++) begin
      partner.stale_delay = 40;
      partner.auto_flits = 10;
      partner.plan_error(ERROR_NONE, 0);
      partner.plan_error(ERROR_CRC, 0);
      wait_partner_idle(3000);
      wait_drained(3000);
    end

    // a retry interval longer than the round trip from here on
    write_register(REG_CONTROL, 1);
    wait_drained(1000);

    // a flit lost whole inside the holdoff: the next flits open the episode silently, and only the retry can recover,
    // so the partner's own ack timeout is off and its window fills
    $display("cycle %0d: flit lost whole inside the holdoff, REPLAY_RETRY 1", cycle);
    partner.ack_timeout = 0;
    partner.auto_flits = 4;
    partner.plan_error(ERROR_NONE, 0);
    partner.plan_error(ERROR_CRC, 0);
    wait_drained(3000);
    partner.plan_error(ERROR_NO_MARKER, 0);
    partner.auto_flits = partner.max_unacked + 12;
    wait_partner_idle(6000);
    wait_drained(6000);
    partner.ack_timeout = 2500;

    // a lost request whose retry the partner acts on twice, the second time after the accept ended the episode
    $display("cycle %0d: retried request acted on again after the episode, REPLAY_RETRY 1", cycle);
    for (int i = 0; i < 2; i++) begin
      partner.ignore_requests = 1;
      partner.stale_delay = 50 + 30 * i;
      partner.auto_flits = 16;
      partner.plan_error(ERROR_NONE, 0);
      partner.plan_error(ERROR_CRC, 0);
      wait_partner_idle(6000);
      wait_drained(6000);
    end

    // a lost request: the retry repeats it after N+1 tick edges
    $display("cycle %0d: lost requests and retries, REPLAY_RETRY 0", cycle);
    write_register(REG_CONTROL, 0);
    wait_drained(1000);
    for (int i = 0; i < 2; i++) begin
      partner.ignore_requests = 1;
      partner.auto_flits = 6;
      partner.plan_error(ERROR_NONE, 0);
      partner.plan_error(ERROR_CRC, 0);
      wait_partner_idle(4000);
      wait_drained(4000);
    end
    partner.ignore_requests = 2;
    partner.auto_flits = 4;
    partner.plan_error(ERROR_CRC, 0);
    wait_partner_idle(6000);
    wait_drained(6000);
  endtask

  // Send flits 64, 65 and 1 before E, and one inside the window with a header error, all with a good CRC.
  // Each is a copy of the flit first sent with its number while the partner still holds that flit.
  task automatic send_window_edges();
    int distances [4];
    int kinds [4];
    int seq;
    string note;
    rxd_flit f;
    distances = '{DUP_WINDOW, DUP_WINDOW + 1, 1, $urandom_range(DUP_WINDOW, 1)};
    kinds = '{ERROR_NONE, ERROR_NONE, ERROR_NONE, ERROR_HEADER};
    for (int i = 0; i < 4; i++) begin
      seq = partner.next_seq - distances[i];
      if (partner.history.exists(seq)) begin
        f = partner.history[seq].copy();
      end else begin
        f = flit_of("RSWRSWRSWR");
        f.seq = seq & 511;
      end
      note = kinds[i] == ERROR_HEADER ? " with a header error" : "";
      $display("cycle %0d: seq %0d, %0d before E %0d%s", cycle, seq & 511, distances[i], partner.next_seq & 511, note);
      partner.inject_flit(f, kinds[i], 0);
      partner.auto_flits = 2;
      wait_drained(3000);
    end
  endtask

  task automatic run_sequence();
    rxd_flit f;
    int base;
    partner.rate_num = 1;
    partner.rate_den = 1;
    partner.min_interval = 5;
    partner.round_trip = 20;
    partner.auto_kind = KIND_MIXED;
    wait_reset_done();

    // out-of-order flits, no episode open and retry_count saturated from reset
    $display("cycle %0d: out-of-order flits", cycle);
    partner.auto_flits = 6;
    wait_drained(2000);
    for (int i = 0; i < 3; i++) begin
      f = flit_of("RSWRSWRSWR");
      f.seq = (partner.next_seq + 2 + i) & 511;
      partner.inject_flit(f, ERROR_NONE, 0);
      partner.auto_flits = 5;
      wait_drained(3000);
    end

    // window edges with E below 64, so the window wraps past 0
    $display("cycle %0d: duplicate window edges across sequence number 0", cycle);
    send_window_edges();
    read_counters();
    wait_drained(2000);

    // duplicates of accepted flits, with good and bad CRC
    $display("cycle %0d: duplicates", cycle);
    for (int i = 0; i < 6; i++) begin
      base = partner.next_seq;
      f = partner.history[base - 1 - (i * 3) % (base - 3)].copy();
      partner.inject_flit(f, i % 2 ? ERROR_CRC : ERROR_NONE, 0);
      f = partner.history[base - 3].copy();
      partner.inject_flit(f, ERROR_NONE, 0);
      partner.auto_flits = 4;
      wait_drained(3000);
    end

    // holdoff: sequence errors right after a request send none
    $display("cycle %0d: holdoff after a request", cycle);
    for (int i = 0; i < 3; i++) begin
      partner.stale_delay = 30;
      partner.auto_flits = 8;
      partner.plan_error(ERROR_NONE, 0);
      partner.plan_error(ERROR_CRC, 0);
      wait_partner_idle(3000);
      wait_drained(3000);
    end

    // many duplicates: the revision B counter saturates at 255
    $display("cycle %0d: 270 duplicates", cycle);
    base = partner.next_seq < 60 ? partner.next_seq : 60;
    for (int i = 0; i < 270; i++) begin
      f = partner.history[partner.next_seq - 1 - (i % base)].copy();
      partner.inject_flit(f, ERROR_NONE, 0);
    end
    wait_partner_idle(3000);
    partner.auto_flits = 4;
    wait_drained(3000);

    // window edges again, on copies of accepted flits
    $display("cycle %0d: duplicate window edges on accepted flits", cycle);
    send_window_edges();
    read_counters();
    wait_drained(2000);

    // a sequence error long after the last request sends one
    $display("cycle %0d: holdoff expiry with REPLAY_RETRY 0", cycle);
    write_register(REG_CONTROL, 0);
    wait_drained(1000);
    wait_cycles(2200);
    f = flit_of("RSWRSWRSWR");
    f.seq = (partner.next_seq + 3) & 511;
    partner.inject_flit(f, ERROR_NONE, 0);
    partner.auto_flits = 5;
    wait_drained(3000);
  endtask

  // REPLAY_RETRY at its largest, 255: the retry count must run past 256 tick edges and stay there, so a sequence
  // error HOLDOFF_TICKS tick edges after the last request sends a request at once. This run takes about 270,000 cycles.
  localparam int HOLDOFF_TICKS = 264;

  task automatic run_long_holdoff();
    rxd_flit f;
    int idle_end;
    partner.rate_num = 25;
    partner.rate_den = 32;
    partner.round_trip = 20;
    partner.auto_kind = KIND_LINE;
    wait_reset_done();

    // one request at the largest interval, answered by the partner's resend
    $display("cycle %0d: REPLAY_RETRY 255, a request for a CRC error", cycle);
    write_register(REG_CONTROL, 255);
    wait_drained(1000);
    last_request_cycle = -1;
    partner.auto_flits = 4;
    partner.plan_error(ERROR_NONE, 0);
    partner.plan_error(ERROR_CRC, 0);
    wait_partner_idle(3000);
    wait_drained(3000);
    if (last_request_cycle < 0) begin
      bench_error("no replay request for the CRC error");
      return;
    end

    // wait idle past 256 tick edges since that request
    idle_end = last_request_cycle + HOLDOFF_TICKS * refmodel.tick_period;
    $display("cycle %0d: request seen in cycle %0d, idle until cycle %0d, %0d tick edges after it", cycle,
             last_request_cycle, idle_end, HOLDOFF_TICKS);
    progress_every = 50000;
    while (cycle < idle_end) @(cycle_done);
    progress_every = 2000;

    // a sequence error with no episode open sends its request at once
    $display("cycle %0d: out-of-order flit with the holdoff long passed", cycle);
    last_request_cycle = -1;
    f = flit_of("RSWRSWRSWR");
    f.seq = (partner.next_seq + 3) & 511;
    partner.inject_flit(f, ERROR_NONE, 0);
    wait_drained(3000);
    if (last_request_cycle < 0) bench_error("no replay request for the out-of-order flit");
    partner.auto_flits = 5;
    wait_drained(3000);
  endtask

  task automatic run_alignment();
    int skews [8][4] = '{'{0, 0, 0, 0}, '{1, 0, 0, 0}, '{0, 1, 0, 0}, '{0, 0, 1, 1}, '{1, 1, 0, 0}, '{0, 0, 0, 1},
                         '{1, 1, 1, 0}, '{1, 0, 1, 1}};
    partner.rate_num = 25;
    partner.rate_den = 32;
    partner.round_trip = 20;
    partner.auto_kind = KIND_MIXED;
    wait_reset_done();

    // lane skew within the deskew depth
    for (int k = 0; k < 8; k++) begin
      wait_drained(3000);
      partner.skew = skews[k];
      $display("cycle %0d: lane skew %0d %0d %0d %0d", cycle, skews[k][0], skews[k][1], skews[k][2], skews[k][3]);
      partner.auto_flits = 10;
      wait_partner_idle(3000);
    end

    // alignment losses and framing errors inside flits
    for (int k = 0; k < 15; k++) begin
      wait_drained(6000);
      partner.skew = skews[k % 8];
      partner.gap = 2;
      partner.auto_flits = 6;
      for (int i = 0; i < 2; i++) partner.plan_error(ERROR_NONE, 0);
      case (k % 5)
        0: begin
          $display("cycle %0d: marker on one lane inside a flit", cycle);
          partner.plan_error(ERROR_MARKER_LANE, 2);
        end
        1: begin
          $display("cycle %0d: marker inside a flit", cycle);
          partner.plan_error(ERROR_TRUNCATE, 1 + k % 4);
        end
        2: begin
          $display("cycle %0d: lane stall past the deskew depth", cycle);
          partner.rate_num = 1;
          partner.rate_den = 1;
          partner.plan_error(ERROR_STALL, DESKEW_DEPTH + 1);
        end
        3: begin
          $display("cycle %0d: flit without markers", cycle);
          partner.plan_error(ERROR_NO_MARKER, 0);
        end
        default: begin
          $display("cycle %0d: lane skew past the deskew depth while hunting", cycle);
          partner.plan_error(ERROR_MARKER_LANE, 1);
          partner.auto_flits = 3;
          wait_partner_idle(3000);
          partner.skew[k % 4] = DESKEW_DEPTH + 1;
          partner.auto_flits = 2;
          wait_partner_idle(3000);
          wait_cycles(20);
          partner.skew = '{0, 0, 0, 0};
          partner.auto_flits = 4;
        end
      endcase
      wait_partner_idle(3000);
      partner.gap = 0;
      partner.rate_num = 25;
      partner.rate_den = 32;
      wait_drained(6000);
      read_counters();
    end
    wait_drained(3000);
    partner.skew = '{0, 0, 0, 0};

    // idle cycles inside flits, each case from a core reset
    next_case();
    idle_cycle_cases();
  endtask

  task automatic run_ports();
    partner.rate_num = 25;
    partner.rate_den = 32;
    partner.auto_kind = KIND_LINE;
    wait_reset_done();

    // one-cycle bubbles on both ports
    $display("cycle %0d: ready bubbles on both ports", cycle);
    core.mode = rxd_switch_core::MODE_BUBBLES;
    core.bubble_percent = 15;
    partner.auto_flits = 150;
    wait_partner_idle(4000);

    // long holds on each port in turn
    for (int p = 0; p < 2; p++) begin
      $display("cycle %0d: port %0d held not ready", cycle, p);
      core.bubble_percent = 0;
      core.hold[p] = 1;
      partner.auto_flits = 60;
      wait_cycles(600);
      core.hold[p] = 0;
      wait_partner_idle(4000);
    end

    // both ports held until the credits run out
    $display("cycle %0d: both ports held", cycle);
    core.hold[0] = 1;
    core.hold[1] = 1;
    partner.auto_flits = 80;
    wait_cycles(700);
    core.hold[0] = 0;
    core.hold[1] = 0;
    wait_partner_idle(4000);

    // a flit of one queue with stalls
    core.bubble_percent = 30;
    send("WWWWWWWWWW");
    send("RRRRRRRRRR");
    wait_drained(3000);
    core.bubble_percent = 0;

    check_equal_rank();
  endtask

  // Three queues of equal rank lead in turn. A queue that fills the column left by the leader may lead next, so it can
  // leave twice in a row on a port, but never three times while all three queues hold more than EQUAL_RANK_MARGIN
  // segments. The margin covers the three segments that the rank counts and the ten entries of the two output FIFOs,
  // whose reads were issued earlier.
  localparam int EQUAL_RANK_FLITS = 9;
  localparam int EQUAL_RANK_MARGIN = 13;

  task automatic check_equal_rank();
    string patterns [3] = '{"RSWRSWRSWR", "SWRSWRSWRS", "WRSWRSWRSW"};
    int left [3];
    int last_queue [2];
    int run_length [2];
    int longest;
    int seen [2];
    int checked;
    string text [2];

    // fill all three queues with both ports held, then decide every flit
    $display("cycle %0d: three queues of equal rank", cycle);
    core.hold[0] = 1;
    core.hold[1] = 1;
    for (int i = 0; i < EQUAL_RANK_FLITS; i++) send(patterns[i % 3]);
    wait_partner_idle(3000);
    wait_cycles(60);
    if (!partner.all_acked()) bench_error("flits of the equal-rank case not all acked before the ports were released");
    for (int q = 0; q < 3; q++) left[q] = EQUAL_RANK_FLITS * 10 / 3;

    // drain with both ports ready and log the queue of every segment
    core.order_port.delete();
    core.order_queue.delete();
    core.logging = 1;
    core.hold[0] = 0;
    core.hold[1] = 0;
    wait_drained(3000);
    core.logging = 0;

    // skip what the output FIFOs held at the release, then find the longest run of one queue on a port
    longest = 0;
    checked = 0;
    for (int p = 0; p < 2; p++) begin
      last_queue[p] = -1;
      run_length[p] = 0;
      seen[p] = 0;
      text[p] = "";
    end
    foreach (core.order_queue[i]) begin
      int p;
      int q;
      p = core.order_port[i];
      q = core.order_queue[i];
      text[p] = {text[p], string'(CLASS_LETTERS[q])};
      seen[p]++;
      if (seen[p] > 5 && left[0] > EQUAL_RANK_MARGIN && left[1] > EQUAL_RANK_MARGIN && left[2] > EQUAL_RANK_MARGIN) begin
        run_length[p] = (q == last_queue[p]) ? run_length[p] + 1 : 1;
        if (run_length[p] > longest) longest = run_length[p];
        checked++;
      end
      last_queue[p] = q;
      if (q < 3) left[q]--;
    end
    $display("cycle %0d: port 0 took %s", cycle, text[0]);
    $display("cycle %0d: port 1 took %s", cycle, text[1]);
    $display("cycle %0d: %0d segments checked, longest run of one queue on a port %0d", cycle, checked, longest);
    if (checked == 0) bench_error("no segment left while the three queues had equal rank");
    if (longest > 2) bench_error($sformatf("one queue left %0d times in a row on a port among queues of equal rank", longest));
  endtask

  task automatic run_merge();
    partner.rate_num = 25;
    partner.rate_den = 32;
    partner.auto_kind = KIND_LINE;
    core.mode = rxd_switch_core::MODE_MERGE;
    core.bubble_percent = 10;
    wait_reset_done();
    partner.auto_flits = 350;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(300);
      core.hold[i % 2] = 1;
      wait_cycles(80);
      core.hold[i % 2] = 0;
    end
    wait_partner_idle(6000);
  endtask

  task automatic run_overflow();
    rxd_flit f;
    string beats;
    int overflows;
    wait_reset_done();

    // a request row opened right after its full predecessor was read, from reset
    $display("cycle %0d: request row opened after a full row was read", cycle);
    send("RRRRRRRRSS");
    wait_drained(1000);
    send("RSSSSSSSSS");
    wait_drained(1000);
    read_counters();
    wait_drained(1000);
    core_reset(4);

    // rows of six at full credit use, nothing read
    $display("cycle %0d: rows of six at full credit use with both ports held", cycle);
    core.hold[0] = 1;
    core.hold[1] = 1;
    send_case_file("tests/cases/rows_of_six.mem");
    wait_partner_idle(3000);
    wait_cycles(60);
    if (partner.credits[CLASS_REQUEST] != 0) bench_error($sformatf("%0d request credits left", partner.credits[CLASS_REQUEST]));

    // a corrupted flit of random classes on the full buffer
    $display("cycle %0d: corrupted flits of random classes", cycle);
    for (int i = 0; i < 4; i++) begin
      f = flit_of("RRRRRRRRRR");
      f.seq = partner.next_seq & 511;
      partner.inject_flit(f, ERROR_CLASSES, 0);
      wait_partner_idle(500);
      wait_cycles(40);
    end
    core.hold[0] = 0;
    core.hold[1] = 0;
    wait_drained(3000);

    // an accepted flit with four configuration segments and its copy back to back
    $display("cycle %0d: configuration flit and its copy back to back", cycle);
    partner.min_interval = 5;
    partner.rate_num = 1;
    partner.rate_den = 1;
    for (int i = 0; i < 3; i++) begin
      f = flit_of("RCSCWCRC--");
      f.set_config(1, 0, REG_ID, 0);
      f.set_config(3, 1, REG_SCRATCH, $urandom);
      f.set_config(5, 0, REG_SCRATCH, 0);
      f.set_config(7, 0, REG_ACCEPTED, 0);
      partner.directed.push_back(f);
      wait_partner_idle(500);
      f = partner.history[partner.next_seq - 1].copy();
      partner.inject_flit(f, ERROR_NONE, 0);
      f = partner.history[partner.next_seq - 1].copy();
      partner.inject_flit(f, ERROR_CRC, 0);
      wait_drained(2000);
    end

    // queue overflow against a partner that ignores its credits
    $display("cycle %0d: queue overflow with credits ignored", cycle);
    partner.obey_credits = 0;
    partner.ack_timeout = 150;
    partner.auto_kind = KIND_REQUEST;
    partner.rate_num = 25;
    partner.rate_den = 32;
    core.hold[0] = 1;
    core.hold[1] = 1;
    partner.auto_flits = 20;
    wait_cycles(500);
    core.hold[0] = 0;
    core.hold[1] = 0;
    wait_drained(5000);
    partner.ack_timeout = 2500;
    partner.obey_credits = 1;
    partner.auto_kind = KIND_LINE;

    // The reader's request head rests at the end of row 0, closed short with seven, while port 1 holds segment 7.
    // Rows 1 to 14 then close with six and row 15 opens, so a corrupted flit of requests wraps round to row 0.
    $display("cycle %0d: request row closed short at the reader's head, then reopened by a corrupted flit", cycle);
    core_reset(4);
    send("RRRRRRR-SS");
    wait_drained(1000);
    core.hold[1] = 1;
    send("WWWWWWWWWW");
    beats = "SSSSS-SR";
    repeat (14) beats = {beats, "RRRRR-SSSSSSS-SR"};
    while (beats.len() % 10 != 0) beats = {beats, "-"};
    for (int i = 0; i < beats.len(); i += 10) send(beats.substr(i, i + 9));
    wait_partner_idle(3000);
    wait_cycles(60);
    for (int i = 0; i < 2; i++) begin
      f = flit_of("RRRRRRRRRR");
      f.seq = partner.next_seq & 511;
      partner.inject_flit(f, ERROR_CRC, 0);
      wait_partner_idle(500);
      wait_cycles(40);
    end
    send("RRRRR-----");
    wait_partner_idle(500);
    wait_cycles(40);
    core.hold[1] = 0;
    wait_drained(5000);

    // write-data rows closed short with seven and six, then a rejected flit rolls back while none of them is read
    $display("cycle %0d: write-data rows closed short, then a rollback before they are read", cycle);
    core_reset(4);
    core.hold[0] = 1;
    core.hold[1] = 1;
    beats = "WWWWWWW-SSSSSSS-SW";
    repeat (8) beats = {beats, "WWWWW-SSSSSSS-SW"};
    while (beats.len() % 10 != 0) beats = {beats, "-"};
    for (int i = 0; i < beats.len(); i += 10) send(beats.substr(i, i + 9));
    wait_partner_idle(3000);
    wait_cycles(40);
    f = flit_of("WSWSWSWSWS");
    f.seq = partner.next_seq & 511;
    partner.inject_flit(f, ERROR_CRC, 0);
    wait_partner_idle(500);
    wait_cycles(40);
    core.hold[0] = 0;
    core.hold[1] = 0;
    wait_drained(5000);

    // The last request row before the head row closes short at a beat (S, R) whose rows have single free groups in
    // column 0. With the groups of the cycle before passed over, lowest first, those groups differ, so a row that
    // closed only on the same group would have kept the request and accepted the flit. The row closes whichever
    // groups are left, and the flit overflows.
    $display("cycle %0d: request row closed short on different groups before the head row", cycle);
    core_reset(4);
    wait_reset_done();
    partner.rate_num = 1;
    partner.rate_den = 1;
    partner.min_interval = 0;
    partner.gap = 0;

    // close request row 0 with seven and deliver requests 0 to 13
    send("RRRRRRR-SS");
    send("SSSSS-SRRR");
    send("RRRR------");
    wait_drained(1000);

    // hold both ports while requests 14 to 23 fill the output FIFOs, so that the head sits in row 3 (requests 23 to 30)
    core.hold[0] = 1;
    core.hold[1] = 1;
    partner.obey_credits = 0;
    partner.ack_timeout = 150;
    overflows = refmodel.total[REG_OVERFLOWS];
    repeat (13) send("RRRRRRRRRR");
    send("SS-S-SRRRR");
    send("RRSSSR----");
    wait_partner_idle(500);
    wait_cycles(60);
    if (refmodel.total[REG_OVERFLOWS] == overflows) begin
      bench_error("the request row closed short before the head row did not overflow");
    end
    core.hold[0] = 0;
    core.hold[1] = 0;
    wait_drained(5000);
    partner.ack_timeout = 2500;
    partner.obey_credits = 1;
  endtask

  task automatic run_registers();
    bit w [];
    int a [];
    logic [31:0] d [];
    rxd_flit f;
    partner.round_trip = 20;
    partner.gap = 20;
    wait_reset_done();

    // every mapped and some unmapped addresses, reads and writes
    $display("cycle %0d: register reads and writes", cycle);
    w = '{0, 0, 0, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 0, 0, 0, 1, 0, 1, 0, 1, 0, 1};
    a = '{REG_ID, REG_CONTROL, REG_SCRATCH, REG_STATUS, REG_CONTROL, REG_CONTROL, REG_SCRATCH, REG_SCRATCH, REG_SCRATCH,
          REG_SCRATCH, REG_ID, REG_ID, REG_STATUS, REG_DUPLICATES, REG_DUPLICATES, 8'h0D, 8'h10, 8'h7F, 8'h80, 8'hFF,
          8'hFF, REG_CONTROL, REG_CONTROL, REG_ACCEPTED};
    d = '{0, 0, 0, 0, 32'h12345678, 0, 32'hFFFFFFFF, 0, 32'h0, 0, 32'h1, 0, 32'h7FF, 32'h5, 0, 0, 0, 32'h1, 0, 32'hA5A5A5A5,
          0, 32'h3, 0, 0};
    send_config(w.size(), w, a, d);
    wait_drained(2000);

    // make every counter count, then read, clear and read again
    $display("cycle %0d: errors of every kind", cycle);
    partner.plan_error(ERROR_CRC, 0);
    partner.auto_flits = 4;
    wait_drained(2000);
    partner.plan_error(ERROR_HEADER, 0);
    partner.auto_flits = 4;
    wait_drained(2000);
    f = flit_of("RSWRSWRSWR");
    f.seq = (partner.next_seq + 5) & 511;
    partner.inject_flit(f, ERROR_NONE, 0);
    partner.auto_flits = 4;
    wait_drained(2000);
    partner.plan_error(ERROR_MARKER_LANE, 3);
    partner.auto_flits = 4;
    wait_drained(2000);
    partner.plan_error(ERROR_TRUNCATE, 2);
    partner.auto_flits = 4;
    wait_drained(2000);
    f = flit_of("WWWWWWWWWW");
    f.seq = partner.next_seq & 511;
    partner.inject_flit(f, ERROR_CLASSES, 0);
    partner.auto_flits = 4;
    wait_drained(2000);
    read_counters();
    wait_drained(2000);
    w = new[10];
    a = new[10];
    d = new[10];
    for (int i = 0; i < 10; i++) begin
      w[i] = 1;
      a[i] = REG_ACCEPTED + (i % 9);
      d[i] = $urandom;
    end
    send_config(10, w, a, d);
    wait_drained(2000);
    read_counters();
    wait_drained(2000);

    // a clear that meets an increment: the clear executes in the cycle that an aborted flit is counted
    $display("cycle %0d: clears against increments", cycle);
    partner.gap = 0;
    partner.rate_num = 1;
    partner.rate_den = 1;
    for (int i = 1; i <= 4; i++) begin
      f = flit_of("RSWRSWRSWR");
      f.set_config(1, 1, REG_ACCEPTED, 0);
      f.set_config(3, 1, REG_REPLAY_REQUESTS, 0);
      f.set_config(5, 1, REG_CRC_ERRORS, 0);
      f.set_config(7, 1, REG_REPLAY_REQUESTS, 0);
      partner.directed.push_back(f);
      partner.plan_error(ERROR_NONE, 0);
      partner.plan_error(ERROR_TRUNCATE, i);
      partner.auto_flits = 2;
      wait_drained(2000);
      read_counters();
      wait_drained(2000);
    end

    // Delay the aborting beat 0 by 1 to 3 cycles, so that REPLAY_REQUESTS counts at edges 1 to 3 after its last clear
    $display("cycle %0d: increments after a clear", cycle);
    for (int late = 1; late <= 3; late++) begin
      f = flit_of("RSWRSWRSWR");
      f.set_config(1, 1, REG_ACCEPTED, 0);
      f.set_config(3, 1, REG_REPLAY_REQUESTS, 0);
      f.set_config(5, 1, REG_CRC_ERRORS, 0);
      f.set_config(7, 1, REG_REPLAY_REQUESTS, 0);
      partner.directed.push_back(f);
      partner.plan_error(ERROR_NONE, 0);
      partner.plan_spaced(ERROR_TRUNCATE, 4, '0, late);
      partner.auto_flits = 2;
      wait_drained(2000);
      read_counters();
      wait_drained(2000);
    end

    // Read the abort's counters around the edges that count it. After one and after three beats a read executes in
    // the cycle that ends at such an edge, so it returns the value before the increment.
    $display("cycle %0d: reads against increments", cycle);
    for (int i = 1; i <= 4; i++) begin
      f = flit_of("RSWRSWRSWR");
      f.set_config(1, 0, REG_REPLAY_REQUESTS, 0);
      f.set_config(3, 0, REG_FRAMING_ERRORS, 0);
      f.set_config(5, 0, REG_REPLAY_REQUESTS, 0);
      f.set_config(7, 0, REG_FRAMING_ERRORS, 0);
      partner.directed.push_back(f);
      partner.plan_error(ERROR_NONE, 0);
      partner.plan_error(ERROR_TRUNCATE, i);
      partner.auto_flits = 2;
      wait_drained(2000);
    end

    // configuration reads among line-rate traffic with idle cycles inside flits
    $display("cycle %0d: configuration reads among traffic", cycle);
    partner.gap = 0;
    partner.rate_num = 25;
    partner.rate_den = 32;
    partner.idle_percent = 30;
    partner.idle_most = 3;
    partner.auto_kind = KIND_MIXED;
    partner.auto_flits = 120;
    wait_partner_idle(3000);
    partner.idle_percent = 0;
  endtask

  task automatic run_resets();
    rxd_flit f;
    int phase;
    partner.rate_num = 25;
    partner.rate_den = 32;
    partner.round_trip = 20;
    partner.auto_kind = KIND_MIXED;

    // random start: both resets together at their minimum lengths after random inputs
    wait_reset_done();
    $display("cycle %0d: traffic after a reset from a random start", cycle);
    partner.auto_flits = 30;
    wait_partner_idle(2000);

    // core reset alone in mid-traffic, then an access in the first cycle after it
    for (int i = 0; i < 2; i++) begin
      partner.auto_flits = 1000;
      wait_cycles(150 + 37 * i);
      $display("cycle %0d: core reset alone in mid-traffic", cycle);
      partner.auto_flits = 0;
      access_flit = flit_of("RRRSSSWWWC");
      access_flit.set_config(9, 0, REG_ACCEPTED, 0);
      access_pending = 1;
      core_reset(4);
      partner.auto_flits = 40;
      wait_partner_idle(2000);
    end

    // timer reset alone in mid-traffic, with a retry after it
    $display("cycle %0d: timer reset alone in mid-traffic", cycle);
    partner.auto_flits = 1000;
    wait_cycles(100);
    timer_reset(4);
    wait_cycles(100);
    partner.auto_flits = 0;
    wait_drained(2000);
    write_register(REG_CONTROL, 0);
    wait_drained(1000);
    partner.ignore_requests = 1;
    partner.plan_error(ERROR_CRC, 0);
    partner.auto_flits = 3;
    wait_partner_idle(4000);
    wait_drained(4000);

    // both resets together, released in either order
    for (int i = 0; i < 2; i++) begin
      partner.auto_flits = 1000;
      wait_cycles(120);
      $display("cycle %0d: both resets together", cycle);
      partner.auto_flits = 0;
      access_flit = flit_of("WWWWWWWWWC");
      access_flit.set_config(9, 0, REG_STATUS, 0);
      access_pending = 1;
      fork
        core_reset(4 + 6 * i);
        timer_reset(4 + 2 * (1 - i));
      join
      partner.auto_flits = 20;
      wait_partner_idle(2000);
    end

    // core resets in each cycle of a tick crossing, each followed by a retry
    wait_drained(2000);
    write_register(REG_CONTROL, 0);
    wait_drained(1000);
    partner.ignore_requests = 1;
    partner.plan_error(ERROR_CRC, 0);
    partner.auto_flits = 2;
    wait_drained(4000);
    for (int j = 0; j < 4; j++) begin
      phase = refmodel.phase_lo + 1;
      while (phase - 10 + j < cycle + 2) phase += refmodel.tick_period;
      while (cycle < phase - 10 + j) @(cycle_done);
      $display("cycle %0d: core reset %0d cycles before a tick point at %0d (phase known %0d)", cycle, phase - cycle, phase,
               refmodel.retry_seen);
      core_reset(4);
      write_register(REG_CONTROL, 0);
      wait_drained(1000);
      partner.ignore_requests = 1;
      partner.plan_error(ERROR_CRC, 0);
      partner.auto_flits = 2;
      wait_drained(4000);
    end

    // timer resets around a toggle of the tick bit
    for (int j = 0; j < 2; j++) begin
      phase = refmodel.phase_lo + 1;
      while (phase - 20 - 7 * j < cycle + 2) phase += refmodel.tick_period;
      while (cycle < phase - 20 - 7 * j) @(cycle_done);
      $display("cycle %0d: timer reset %0d cycles before a tick point", cycle, phase - cycle);
      timer_reset(4);
      partner.auto_flits = 20;
      wait_drained(4000);
    end
  endtask

  // Idle cycles inside flits and late decisions. Segment 6 is the only response, so segments 0, 2, 4, 6 and 7 of the
  // flit are due on port 0 in beats 0 to 3. With three or more idle cycles before the last beat, all five of their
  // speculative reads can be issued before the decision.
  localparam string LATE_CLASSES = "RRRRRRSRRR";

  string          case_name;
  bit             case_timing;
  int             case_origin;
  int             case_total [REGISTERS];

  function automatic idle_t idle_of(int before_1, int before_2, int before_3, int before_4);
    idle_t idle;
    idle = '0;
    idle[1] = 8'(before_1);
    idle[2] = 8'(before_2);
    idle[3] = 8'(before_3);
    idle[4] = 8'(before_4);
    return idle;
  endfunction

  // Watch the ports and the model's counters for one case
  task automatic case_start(string name, bit timing);
    case_name = name;
    case_timing = timing;
    watch_cycle.delete();
    watch_port.delete();
    watch_tag.delete();
    watch_ack_cycle.delete();
    watch_ack_seq.delete();
    watch_replay_cycle.delete();
    watch_replay_seq.delete();
    partner.watched.delete();
    partner.watching = 1;
    watching = 1;
    for (int r = 0; r < REGISTERS; r++) case_total[r] = refmodel.total[r];
    $display("cycle %0d: case %s", cycle, name);
  endtask

  // Drain, then check the case against the partner's flits since the last core reset
  task automatic case_end();
    wait_drained(8000);
    watching = 0;
    partner.watching = 0;
    case_origin = partner.watched.size() > 0 ? partner.watched[0].beat_cycle[0] : cycle;
    print_case();
    check_case_segments();
    check_case_acks();
  endtask

  function automatic string tag_text(logic [22:0] tag);
    return $sformatf("%s%0d(%0d)", string'(CLASS_LETTERS[int'(tag[22:21]) % 4]), int'(tag[20:13]), int'(tag[12:4]));
  endfunction

  // Print every flit, sideband event and segment of the case, in cycles from the first beat 0
  function automatic void print_case();
    string text;
    foreach (partner.watched[i]) begin
      rxd_transmission t;
      t = partner.watched[i];
      text = "";
      for (int b = 0; b < t.beats; b++) text = {text, $sformatf(" %0d", t.beat_cycle[b] - case_origin)};
      if (t.note.len() > 0) $display("case %s: seq %0d, %s, beats in cycles%s", case_name, t.seq, t.note, text);
      else $display("case %s: seq %0d beats in cycles%s", case_name, t.seq, text);
    end
    text = "";
    foreach (watch_ack_cycle[i]) text = {text, $sformatf(" %0d@%0d", watch_ack_seq[i], watch_ack_cycle[i] - case_origin)};
    if (text.len() == 0) text = " none";
    $display("case %s: acks%s", case_name, text);
    text = "";
    foreach (watch_replay_cycle[i]) text = {text, $sformatf(" %0d@%0d", watch_replay_seq[i], watch_replay_cycle[i] - case_origin)};
    if (text.len() == 0) text = " none";
    $display("case %s: replay requests%s", case_name, text);
    for (int p = 0; p < 2; p++) begin
      int shown;
      shown = 0;
      text = "";
      foreach (watch_cycle[i]) begin
        if (watch_port[i] == p && shown < 24) begin
          text = {text, " ", tag_text(watch_tag[i]), $sformatf("@%0d", watch_cycle[i] - case_origin)};
          shown++;
        end
      end
      if (text.len() == 0) text = " none";
      if (shown >= 24) text = {text, " and more"};
      $display("case %s: seg%0d%s", case_name, p, text);
    end
  endfunction

  // Every segment of the accepted flits leaves once, on port k mod 2, in count order per queue, and nothing else leaves
  function automatic void check_case_segments();
    int count [3];
    logic [22:0] expected [$];
    logic [22:0] seen [$];
    int seen_cycle [$];
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 3; q++) begin
        count = '{0, 0, 0};
        expected.delete();
        for (int n = 0; n < partner.next_seq; n++) begin
          rxd_flit f;
          if (!partner.history.exists(n)) begin
            bench_error($sformatf("case %s: flit %0d not in the partner's history", case_name, n));
            return;
          end
          f = partner.history[n];
          for (int s = 0; s < 10; s++) begin
            if (f.seg_valid[s] && f.seg_class[s] != CLASS_CONFIG) begin
              if (f.seg_class[s] == q && count[q] % 2 == p) expected.push_back({2'(q), 8'(count[q]), 9'(f.seq), 4'(s)});
              count[f.seg_class[s]]++;
            end
          end
        end
        seen.delete();
        seen_cycle.delete();
        foreach (watch_cycle[i]) begin
          if (watch_port[i] == p && int'(watch_tag[i][22:21]) == q) begin
            seen.push_back(watch_tag[i]);
            seen_cycle.push_back(watch_cycle[i]);
          end
        end
        for (int i = 0; i < seen.size() || i < expected.size(); i++) begin
          if (i >= seen.size()) begin
            bench_error($sformatf("case %s: seg%0d never carried %s index %0d", case_name, p, tag_text(expected[i]),
                                  int'(expected[i][3:0])));
            break;
          end else if (i >= expected.size()) begin
            bench_error($sformatf("case %s: seg%0d carried %s index %0d in cycle %0d after its last expected segment", case_name,
                                  p, tag_text(seen[i]), int'(seen[i][3:0]), seen_cycle[i] - case_origin));
            break;
          end else if (seen[i] != expected[i]) begin
            bench_error($sformatf("case %s: seg%0d carried %s index %0d in cycle %0d, expected %s index %0d", case_name, p,
                                  tag_text(seen[i]), int'(seen[i][3:0]), seen_cycle[i] - case_origin, tag_text(expected[i]),
                                  int'(expected[i][3:0])));
            break;
          end
        end
      end
    end
  endfunction

  // One ack per accepted flit, in order. With timing, the ack comes ACK_CYCLE cycles after the accepted copy's last
  // beat and its segments at most SEGMENT_LATENCY_LIMIT cycles after it.
  function automatic void check_case_acks();
    int next;
    int last_beat;
    next = 0;
    foreach (watch_ack_cycle[i]) begin
      // a revision B duplicate repeats the last ack
      if (REVISION_B && next > 0 && watch_ack_seq[i] == ((next - 1) & 511)) continue;
      if (watch_ack_seq[i] != (next & 511)) begin
        bench_error($sformatf("case %s: ack of %0d in cycle %0d, expected ack of %0d", case_name, watch_ack_seq[i],
                              watch_ack_cycle[i] - case_origin, next & 511));
        return;
      end
      if (case_timing) begin
        last_beat = -1;
        foreach (partner.watched[k]) begin
          rxd_transmission t;
          t = partner.watched[k];
          if (t.seq == next && t.beats == 5 && t.beat_cycle[4] >= 0 && t.beat_cycle[4] < watch_ack_cycle[i]) last_beat = t.beat_cycle[4];
        end
        if (watch_ack_cycle[i] != last_beat + ACK_CYCLE) begin
          bench_error($sformatf("case %s: ack of %0d in cycle %0d, expected in cycle %0d", case_name, next,
                                watch_ack_cycle[i] - case_origin, last_beat + ACK_CYCLE - case_origin));
        end
        foreach (watch_cycle[k]) begin
          if (int'(watch_tag[k][12:4]) == (next & 511) && watch_cycle[k] > last_beat + SEGMENT_LATENCY_LIMIT) begin
            bench_error($sformatf("case %s: seg%0d carried %s in cycle %0d, %0d cycles after its last beat", case_name,
                                  watch_port[k], tag_text(watch_tag[k]), watch_cycle[k] - case_origin,
                                  watch_cycle[k] - last_beat));
          end
        end
      end
      next++;
    end
    if (next != partner.next_seq) begin
      bench_error($sformatf("case %s: %0d flits acked, %0d expected", case_name, next, partner.next_seq));
    end
  endfunction

  // the case's replay requests: the first in cycle at, none when at is negative, and no other
  function automatic void expect_replay(int at, int seq);
    if (at < 0) begin
      if (watch_replay_cycle.size() != 0) bench_error($sformatf("case %s: %0d replay requests, none expected", case_name,
                                                                watch_replay_cycle.size()));
      return;
    end
    if (watch_replay_cycle.size() != 1) begin
      bench_error($sformatf("case %s: %0d replay requests, one expected", case_name, watch_replay_cycle.size()));
    end
    if (watch_replay_cycle.size() > 0 && (watch_replay_cycle[0] != at || watch_replay_seq[0] != seq)) begin
      bench_error($sformatf("case %s: replay request for %0d in cycle %0d, expected for %0d in cycle %0d", case_name,
                            watch_replay_seq[0], watch_replay_cycle[0] - case_origin, seq, at - case_origin));
    end
  endfunction

  // the model's count of one register over the case, against the figure that the specification gives
  function automatic void expect_counted(string what, int address, int value);
    if (refmodel.total[address] - case_total[address] != value) begin
      bench_error($sformatf("case %s: model counted %0d %s, expected %0d", case_name,
                            refmodel.total[address] - case_total[address], what, value));
    end
  endfunction

  function automatic void expect_line_counts(int crc, int header, int alignment, int framing);
    expect_counted("CRC errors", REG_CRC_ERRORS, crc);
    expect_counted("header errors", REG_HEADER_ERRORS, header);
    expect_counted("alignment losses", REG_ALIGNMENT_LOSSES, alignment);
    expect_counted("framing errors", REG_FRAMING_ERRORS, framing);
    expect_counted("overflows", REG_OVERFLOWS, 0);
  endfunction

  // beats of one transmission spaced as planned
  function automatic void expect_spacing(rxd_transmission t, idle_t idle);
    for (int b = 1; b < t.beats; b++) begin
      if (t.beat_cycle[b] - t.beat_cycle[b - 1] != 1 + int'(idle[b])) begin
        bench_error($sformatf("case %s: beat %0d of seq %0d in cycle %0d, %0d idle cycles after beat %0d planned", case_name, b,
                              t.seq, t.beat_cycle[b] - case_origin, idle[b], b - 1));
      end
    end
  endfunction

  task automatic next_case();
    read_counters();
    wait_drained(2000);
    core_reset(4);
    wait_reset_done();
  endtask

  // Case A: an accepted flit whose last beat comes late
  task automatic late_accept(string name, idle_t idle);
    case_start(name, 1);
    partner.plan_spaced(ERROR_NONE, 0, idle, 0);
    send(LATE_CLASSES);
    case_end();
    if (partner.watched.size() != 1) bench_error($sformatf("case %s: %0d flits sent, 1 planned", name, partner.watched.size()));
    else expect_spacing(partner.watched[0], idle);
    expect_replay(-1, 0);
    expect_line_counts(0, 0, 0, 0);
    expect_counted("accepted flits", REG_ACCEPTED, 1);
    next_case();
  endtask

  // Case B: four beats of a flit, a pause, then beat 0 of a good flit of the same sequence number aborts it
  task automatic late_abort(string name, idle_t idle, int pause);
    rxd_flit f;
    case_start(name, 1);
    partner.ignore_requests = 1;
    f = flit_of(LATE_CLASSES);
    f.seq = partner.next_seq & 511;
    void'(partner.inject_spaced(f, ERROR_TRUNCATE, 4, idle, pause));
    send("RRRRRRRRRR");
    case_end();
    if (partner.watched.size() != 2) begin
      bench_error($sformatf("case %s: %0d flits sent, 2 planned", name, partner.watched.size()));
      return;
    end
    expect_spacing(partner.watched[0], idle);
    expect_replay(partner.watched[1].beat_cycle[0] + 4, 0);
    expect_line_counts(0, 0, 0, 1);
    expect_counted("accepted flits", REG_ACCEPTED, 1);
    next_case();
  endtask

  // A late last beat with a CRC or header error, followed by the good copy
  task automatic late_reject(string name, int kind, int late, int pause);
    rxd_flit f;
    idle_t idle;
    case_start(name, 1);
    partner.ignore_requests = 1;
    idle = idle_of(0, 0, 0, late);
    f = flit_of(LATE_CLASSES);
    f.seq = partner.next_seq & 511;
    void'(partner.inject_spaced(f.copy(), kind, 0, idle, pause));
    partner.directed.push_back(f);
    case_end();
    if (partner.watched.size() != 2) begin
      bench_error($sformatf("case %s: %0d flits sent, 2 planned", name, partner.watched.size()));
      return;
    end
    expect_spacing(partner.watched[0], idle);
    expect_replay(partner.watched[0].beat_cycle[4] + ACK_CYCLE, 0);
    expect_line_counts(kind == ERROR_CRC, kind == ERROR_HEADER, 0, 0);
    expect_counted("accepted flits", REG_ACCEPTED, 1);
    next_case();
  endtask

  // One lane loses a word of a flit and the lanes pause. The next flit's beat 0 meets the lost word's lane ahead of the
  // others, an alignment loss aborts the short flit and flushes that beat 0 with the lane registers, the rest of that
  // flit is dropped while hunting, and the flit after it is found again. It and later flits are sequence errors
  // until the partner resends from the replay request.
  task automatic late_alignment_loss(string name, int beat, int pause);
    int sent;
    case_start(name, 1);
    partner.plan_spaced(ERROR_DROP_WORD, beat, '0, pause);
    send(LATE_CLASSES);
    send("RSWRSWRSWR");
    send("WWWWWSSSSS");
    send("RRRRRRRRRR");
    case_end();
    sent = partner.watched.size();
    if (sent < 6) begin
      bench_error($sformatf("case %s: %0d flits sent, at least 6 expected", name, sent));
      return;
    end
    $display("case %s: word of beat %0d dropped on lane %0d, beat 0 of seq %0d %0d cycles after the short flit", name, beat,
             partner.watched[0].drop_lane, partner.watched[1].seq, partner.watched[1].beat_cycle[0] - partner.watched[0].beat_cycle[4]);
    expect_replay(partner.watched[1].beat_cycle[0] + 4, 0);
    expect_line_counts(0, 0, 1, 0);
    expect_counted("accepted flits", REG_ACCEPTED, 4);
    expect_counted("sequence errors", REG_SEQUENCE_ERRORS, sent - 6);
    expect_counted("replay requests", REG_REPLAY_REQUESTS, 1);
    next_case();
  endtask

  task automatic idle_cycle_cases();
    int skews [3][4] = '{'{0, 0, 0, 0}, '{1, 0, 1, 0}, '{0, 1, 1, 1}};
    int kinds [6] = '{ERROR_NONE, ERROR_CRC, ERROR_HEADER, ERROR_TRUNCATE, ERROR_DROP_WORD, ERROR_NONE};
    partner.rate_num = 1;
    partner.rate_den = 1;
    partner.round_trip = 24;
    wait_reset_done();

    // accepted flits with idle cycles between their beats
    late_accept("A", idle_of(0, 0, 0, 3));
    late_accept("A, last beat two cycles late", idle_of(0, 1, 0, 2));
    late_accept("A, an idle cycle before every beat", idle_of(1, 1, 1, 1));
    late_accept("A, last beat four cycles late", idle_of(1, 0, 0, 4));
    late_accept("A, last beat ten cycles late", idle_of(0, 0, 0, 10));

    // a flit aborted by the next beat 0 after a pause
    late_abort("B", '0, 4);
    late_abort("B, idle cycles inside the short flit", idle_of(1, 0, 2, 0), 6);

    // CRC and header errors decided late
    for (int late = 2; late <= 4; late++) begin
      late_reject($sformatf("CRC error, last beat %0d cycles late", late), ERROR_CRC, late, late - 2);
      late_reject($sformatf("header error, last beat %0d cycles late", late), ERROR_HEADER, late, 4 - late);
    end

    // a lost word, a pause, and an alignment loss at the next beat 0
    late_alignment_loss("alignment loss after a pause", 4, 5);
    late_alignment_loss("alignment loss after a pause, word of beat 2", 2, 3);
    late_alignment_loss("alignment loss after a pause, word of beat 1", 1, 9);

    // random idle cycles inside flits, with lane skew and faults
    case_start("random idle cycles", 0);
    partner.auto_kind = KIND_MIXED;
    partner.idle_percent = 40;
    partner.idle_most = 5;
    for (int batch = 0; batch < 3; batch++) begin
      wait_drained(8000);
      partner.skew = skews[batch];
      partner.gap = batch;
      $display("cycle %0d: random idle cycles, lane skew %0d %0d %0d %0d, gap %0d", cycle, skews[batch][0], skews[batch][1],
               skews[batch][2], skews[batch][3], batch);
      for (int i = 0; i < 16; i++) begin
        int kind;
        kind = kinds[$urandom_range(5, 0)];
        partner.plan_spaced(kind, $urandom_range(4, 1), '0, $urandom_range(4, 0));
      end
      partner.auto_flits = 16;
      wait_partner_idle(8000);
    end
    case_end();
    partner.idle_percent = 0;
    partner.gap = 0;
    partner.skew = '{0, 0, 0, 0};
  endtask

  // Three isolated flits leave the queue counts at 5 requests, 9 responses and 13 write data. The pair after them meets
  // the bound only when the allocator passes over the groups due at the reader, and takes 13 cycles without it.
  localparam string COUNT_FLITS [3] = '{"WWWRS-WRWS", "WRSWSRSW-S", "WSS-RSWWWW"};
  localparam string COUNT_PAIR [2] = '{"WSSSSSSSSR", "SWSRRRRWWR"};

  task automatic counted_pair();
    int counts [3];
    int largest;
    int segments;
    string where;
    wait_drained(2000);
    core_reset(4);
    wait_reset_done();

    // check the counts that the case relies on
    for (int q = 0; q < 3; q++) begin
      counts[q] = 0;
      foreach (COUNT_FLITS[i]) counts[q] += class_total(COUNT_FLITS[i], q);
    end
    if (counts[0] != 5 || counts[1] != 9 || counts[2] != 13) begin
      bench_error($sformatf("counted pair: queue counts %0d %0d %0d, 5 9 13 planned", counts[0], counts[1], counts[2]));
    end

    // send the isolated flits, then the pair back to back
    case_start("pair after queue counts 5, 9 and 13", 1);
    partner.gap = 60;
    foreach (COUNT_FLITS[i]) send(COUNT_FLITS[i]);
    wait_partner_idle(400);
    partner.gap = 0;
    send(COUNT_PAIR[0]);
    send(COUNT_PAIR[1]);
    wait_partner_idle(200);
    partner.gap = 40;
    case_end();
    if (partner.watched.size() != 5) begin
      bench_error($sformatf("counted pair: %0d flits sent, 5 planned", partner.watched.size()));
      return;
    end
    for (int i = 1; i < 5; i++) begin
      int idle;
      idle = partner.watched[i].beat_cycle[0] - partner.watched[i - 1].beat_cycle[4] - 1;
      if (idle != (i == 4 ? 0 : 60)) bench_error($sformatf("counted pair: %0d idle cycles before seq %0d", idle, i));
    end

    // report the pair's own figure
    largest = watched_latency(3, where, segments);
    $display("case %s: largest segment latency of seq 3 and 4 is %0d cycles, %s", case_name, largest, where);
    if (largest > SEGMENT_LATENCY_LIMIT) begin
      bench_error($sformatf("counted pair: segment latency %0d above %0d", largest, SEGMENT_LATENCY_LIMIT));
    end
  endtask

  // Largest latency of the segments of one watched flit, in cycles from its last beat
  function automatic int flit_latency(rxd_transmission t, output string where, output int segments, output int at);
    int largest;
    largest = -1;
    segments = 0;
    at = -1;
    where = "no segment seen";
    foreach (watch_cycle[k]) begin
      if (int'(watch_tag[k][12:4]) != (t.seq & 511)) continue;
      segments++;
      if (watch_cycle[k] - t.beat_cycle[4] > largest) begin
        largest = watch_cycle[k] - t.beat_cycle[4];
        at = watch_cycle[k];
        where = $sformatf("%s index %0d on seg%0d", tag_text(watch_tag[k]), int'(watch_tag[k][3:0]), watch_port[k]);
      end
    end
    return largest;
  endfunction

  // Largest latency of the segments of the watched flits from seq first on, in cycles from each flit's last beat
  function automatic int watched_latency(int first, output string where, output int segments);
    int largest;
    largest = -1;
    segments = 0;
    where = "no segment seen";
    foreach (partner.watched[i]) begin
      int latency;
      int count;
      int at;
      string text;
      if (partner.watched[i].seq < first) continue;
      latency = flit_latency(partner.watched[i], text, count, at);
      segments += count;
      if (latency > largest) begin
        largest = latency;
        where = text;
      end
    end
    return largest;
  endfunction

  // Two isolated flits leave the queue counts at 4 requests, 0 responses and 4 write data. The first flit of the pair
  // after them has idle cycles between its beats, so port 0's output FIFO is full at its decision, and its responses 6
  // and 7 wait for room in the only free groups of their rows, which the second flit needs.
  localparam string GAP_FLITS [2] = '{"WRR--WRWR-", "W---------"};
  localparam string GAP_PAIR [2] = '{"SWSSSRSSSS", "SSWRSWRWRS"};

  task automatic gap_pair(string name, idle_t idle);
    int counts [3];
    int origin;
    wait_drained(2000);
    core_reset(4);
    wait_reset_done();

    // check the counts that the case relies on
    for (int q = 0; q < 3; q++) begin
      counts[q] = 0;
      foreach (GAP_FLITS[i]) counts[q] += class_total(GAP_FLITS[i], q);
    end
    if (counts[0] != 4 || counts[1] != 0 || counts[2] != 4) begin
      bench_error($sformatf("gap pair: queue counts %0d %0d %0d, 4 0 4 planned", counts[0], counts[1], counts[2]));
    end

    // send the isolated flits, then the pair back to back with idle cycles inside its first flit
    case_start(name, 1);
    partner.gap = 40;
    foreach (GAP_FLITS[i]) send(GAP_FLITS[i]);
    wait_partner_idle(400);
    partner.gap = 0;
    partner.plan_spaced(ERROR_NONE, 0, idle, 0);
    send(GAP_PAIR[0]);
    send(GAP_PAIR[1]);
    wait_partner_idle(200);
    partner.gap = 40;
    case_end();
    if (partner.watched.size() != 4) begin
      bench_error($sformatf("gap pair: %0d flits sent, 4 planned", partner.watched.size()));
      return;
    end
    for (int i = 1; i < 4; i++) begin
      int gap;
      gap = partner.watched[i].beat_cycle[0] - partner.watched[i - 1].beat_cycle[4] - 1;
      if (gap != (i == 3 ? 0 : 40)) bench_error($sformatf("gap pair: %0d idle cycles before seq %0d", gap, i));
    end
    expect_spacing(partner.watched[2], idle);
    expect_spacing(partner.watched[3], '0);

    // report each flit of the pair, in cycles from beat 0 of its first flit
    origin = partner.watched[2].beat_cycle[0];
    for (int i = 2; i < 4; i++) begin
      int largest;
      int segments;
      int at;
      string where;
      largest = flit_latency(partner.watched[i], where, segments, at);
      $display("case %s: seq %0d, last beat in cycle %0d, largest segment latency %0d cycles, %s in cycle %0d", case_name, i,
               partner.watched[i].beat_cycle[4] - origin, largest, where, at - origin);
      if (segments != 10) bench_error($sformatf("gap pair: %0d of 10 segments of seq %0d left", segments, i));
      if (largest > SEGMENT_LATENCY_LIMIT) begin
        bench_error($sformatf("gap pair: seq %0d segment latency %0d above %0d", i, largest, SEGMENT_LATENCY_LIMIT));
      end
    end
  endtask

  task automatic gap_pairs();
    gap_pair("pair with an idle cycle after beat 0", idle_of(1, 0, 0, 0));
    gap_pair("pair with 2 idle cycles after beat 0", idle_of(2, 0, 0, 0));
    gap_pair("pair with 3 idle cycles after beat 0", idle_of(3, 0, 0, 0));
    gap_pair("pair with 4 idle cycles after beat 0", idle_of(4, 0, 0, 0));
    gap_pair("pair with 8 idle cycles after beat 0", idle_of(8, 0, 0, 0));
    gap_pair("pair with 3 idle cycles before beat 2", idle_of(0, 3, 0, 0));
  endtask

  // Back-to-back pairs after random isolated flits, outside CI
  // A pair above the latency bound is listed and counted in the histogram, but it is not a bench error, because
  // make latency-pairs judges the histograms of all its seeds.
  localparam string ISOLATED_LETTERS = "RSW-";

  function automatic string random_classes();
    string text;
    text = "";
    for (int s = 0; s < 10; s++) text = {text, string'(ISOLATED_LETTERS[$urandom_range(3, 0)])};
    return text;
  endfunction

  task automatic run_pairs();
    int pairs;
    int histogram [int];
    int late;
    int worst;
    if (!$value$plusargs("pairs=%d", pairs)) pairs = 1000;
    progress_every = 0;
    late = 0;
    worst = 0;
    partner.gap = 40;
    wait_reset_done();
    $display("cycle %0d: %0d back-to-back pairs with 11 of 20 segments on one port, each after 0 to 3 isolated flits", cycle,
             pairs);
    for (int i = 0; i < pairs; i++) begin
      int port;
      int latency;
      int segments;
      int gap_beat;
      int gap_cycles;
      idle_t idle;
      string first;
      string second;
      string where;

      // send isolated flits of random classes
      repeat ($urandom_range(3, 0)) begin
        send(random_classes());
        wait_partner_idle(200);
        wait_cycles(40);
      end

      // send the pair and watch its segments leave
      heavy_pair(first, second, port);
      gap_beat = 0;
      gap_cycles = 0;
      idle = '0;
      if ($urandom_range(9, 0) < 3) begin
        gap_beat = $urandom_range(3, 1);
        gap_cycles = $urandom_range(3, 1);
        idle[gap_beat] = 8'(gap_cycles);
      end
      watch_cycle.delete();
      watch_port.delete();
      watch_tag.delete();
      partner.watched.delete();
      partner.watching = 1;
      watching = 1;
      partner.gap = 0;
      if (gap_cycles > 0) partner.plan_spaced(ERROR_NONE, 0, idle, 0);
      send(first);
      send(second);
      wait_partner_idle(200);
      partner.gap = 40;
      wait_cycles(40);
      watching = 0;
      partner.watching = 0;

      // check the pair's spacing and segments, then count its latency
      if (partner.watched.size() != 2 || partner.watched[1].beat_cycle[0] != partner.watched[0].beat_cycle[4] + 1) begin
        bench_error($sformatf("pair %0d (%s %s) was not sent back to back", i, first, second));
        continue;
      end
      case_name = $sformatf("pair %0d", i);
      expect_spacing(partner.watched[0], idle);
      latency = watched_latency(partner.watched[0].seq, where, segments);
      if (segments != 20) bench_error($sformatf("pair %0d (%s %s): %0d of 20 segments left", i, first, second, segments));
      if (histogram.exists(latency)) histogram[latency]++;
      else histogram[latency] = 1;
      if (latency > worst) worst = latency;
      if (latency > SEGMENT_LATENCY_LIMIT) begin
        late++;
        $display("LATE pair %0d %s %s: %0d cycles, %s, port %0d heavy", i, first, second, latency, where, port);
        if (gap_cycles > 0) $display("pair %0d: %0d idle cycles before beat %0d of its first flit", i, gap_cycles, gap_beat);
      end
      if ((i + 1) % 1000 == 0) $display("cycle %0d: %0d pairs, worst %0d cycles, %0d above %0d", cycle, i + 1, worst, late,
                                         SEGMENT_LATENCY_LIMIT);
    end

    // print the histogram
    foreach (histogram[cycles]) $display("HISTOGRAM pair_latency_cycles %0d %0d", cycles, histogram[cycles]);
    $display("pairs: %0d pairs, worst %0d cycles, %0d above %0d", pairs, worst, late, SEGMENT_LATENCY_LIMIT);
  endtask

  // Main
  initial begin
    stopped = 0;
    recording = 1;
    bench_errors = 0;
    last_request_cycle = -1;
    counting = 0;
    watching = 0;
    window_segments = 0;
    progress_every = 2000;
    garbage_until = 0;
    garbage_marker_cycle = -1;
    garbage_from = 0;
    access_pending = 0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int l = 0; l < 4; l++) begin
      lane_data[l] = '0;
      lane_valid[l] = 1'b0;
      lane_marker[l] = 1'b0;
    end
    seg_ready[0] = 1'b0;
    seg_ready[1] = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    refmodel = new(test_name, period_ns > 0.0 ? period_ns : 1.0);
    partner = new();
    core = new();
    cycle_limit = test_name == "long_holdoff" ? 300000 : 40000;

    // allow 250 cycles for each pair of the pairs run
    if (test_name == "pairs") begin
      int pairs;
      if (!$value$plusargs("pairs=%d", pairs)) pairs = 1000;
      cycle_limit = 40000 + 250 * pairs;
    end

    // reset at time 0, or random inputs first
    if (test_name == "resets") begin
      rst_n = 1'b1;
      tmr_rst_n = 1'b1;
      core_reset_left = 0;
      tmr_reset_left = 0;
      reset_release = 0;
      garbage_until = 60;
    end else begin
      rst_n = 1'b0;
      tmr_rst_n = 1'b0;
      core_reset_left = 12;
      tmr_reset_left = 4;
      reset_release = 12;
    end
    $display("run %s seed %0d, clk period %0.3f ns, revision %s, deskew depth %0d", test_name, seed, period_ns,
             revision_name(), DESKEW_DEPTH);
    if (test_name == "resets") begin
      wait_cycles(50);
      $display("cycle %0d: both resets from a random start", cycle);
      fork
        core_reset(4);
        timer_reset(4);
      join
    end
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "gap_pairs": run_gap_pairs();
      "back_to_back": run_back_to_back();
      "replay": run_replay();
      "sequence": run_sequence();
      "alignment": run_alignment();
      "ports": run_ports();
      "merge": run_merge();
      "overflow": run_overflow();
      "registers": run_registers();
      "resets": run_resets();
      "long_holdoff": run_long_holdoff();
      "pairs": run_pairs();
      default: bench_error({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

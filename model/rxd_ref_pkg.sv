// Allium-RXD reference model

package rxd_ref_pkg;

`ifdef RXD_REVB
  localparam bit REVISION_B = 1'b1;
`else
  localparam bit REVISION_B = 1'b0;
`endif

  // sizes
  localparam int DESKEW_DEPTH = 1;
  localparam int CONFIG_ENTRIES = 4;
  localparam int PORT_ENTRIES = 5;
  localparam int QUEUE_ROWS [3] = '{16, 24, 24};
  localparam int CREDITS [4] = '{90, 138, 138, 4};
  localparam int DUP_WINDOW = 64;

  // timing from the last beat on the pins (cycle 0) and around resets
  localparam int ACK_CYCLE = 5;
  localparam int ACK_LATENCY_LIMIT = 8;
  localparam int SEGMENT_LATENCY_LIMIT = 11;
  localparam int CREDIT_DELAY = 3;
  localparam int RESET_EDGE_DELAY = 3;
  localparam int RESET_END_DELAY = 4;

  // timer
  localparam int TICK_DIVIDER = 160;
  localparam real TMR_PERIOD_NS = 6.4;

  // register map
  localparam logic [31:0] ID_VALUE = 32'h41525844;
  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_SCRATCH = 8'h02;
  localparam int REG_STATUS = 8'h03;
  localparam int REG_ACCEPTED = 8'h04;
  localparam int REG_CRC_ERRORS = 8'h05;
  localparam int REG_HEADER_ERRORS = 8'h06;
  localparam int REG_SEQUENCE_ERRORS = 8'h07;
  localparam int REG_OVERFLOWS = 8'h08;
  localparam int REG_ALIGNMENT_LOSSES = 8'h09;
  localparam int REG_FRAMING_ERRORS = 8'h0A;
  localparam int REG_REPLAY_REQUESTS = 8'h0B;
  localparam int REG_DUPLICATES = 8'h0C;
  localparam int REGISTERS = 13;

  // classes
  localparam int CLASS_REQUEST = 0;
  localparam int CLASS_RESPONSE = 1;
  localparam int CLASS_WDATA = 2;
  localparam int CLASS_CONFIG = 3;

  typedef logic [5119:0] flit_bits_t;
  typedef logic [1023:0] beat_t;
  typedef logic [511:0] segment_t;

  typedef struct packed {
    logic         valid;
    logic         marker;
    logic [255:0] data;
  } lane_word_t;

  // one cycle at the ports
  typedef struct packed {
    logic              rst_n;
    logic              tmr_rst_n;
    lane_word_t [3:0]  lane;
    logic [1:0]        ready;
    logic [1:0]        seg_valid;
    logic [1:0][511:0] seg_data;
    logic [1:0][22:0]  seg_tag;
    logic              ack_valid;
    logic [8:0]        ack_seq;
    logic              peer_valid;
    logic [8:0]        peer_seq;
    logic              replay_valid;
    logic [8:0]        replay_seq;
    logic [1:0]        credit_req;
    logic [1:0]        credit_rsp;
    logic [1:0]        credit_wdata;
    logic              credit_cfg;
    logic              cfg_valid;
    logic              cfg_write;
    logic [7:0]        cfg_addr;
    logic [31:0]       cfg_data;
    logic              cfg_error;
  } port_record_t;

  // CRC-32, most significant bit first
  function automatic logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {data, 24'h0};
    for (int i = 0; i < 8; i++) begin
      value = value[31] ? ((value << 1) ^ 32'h04C11DB7) : (value << 1);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc_bytes(flit_bits_t bits, int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int f = 0; f < count; f++) begin
      crc = crc_byte(crc, bits[8*f +: 8]);
    end
    return crc;
  endfunction

  // residue after all 640 bytes is 0 for a good flit
  function automatic bit crc_good(flit_bits_t bits);
    return crc_bytes(bits, 640) == 32'h0;
  endfunction

  function automatic flit_bits_t crc_insert(flit_bits_t bits);
    logic [31:0] crc;
    crc = crc_bytes(bits, 636);
    bits[8*636 +: 8] = crc[31:24];
    bits[8*637 +: 8] = crc[23:16];
    bits[8*638 +: 8] = crc[15:8];
    bits[8*639 +: 8] = crc[7:0];
    return bits;
  endfunction

  // destripe and stripe
  function automatic logic [255:0] lane_word_of(beat_t beat, int lane);
    logic [255:0] word;
    for (int w = 0; w < 8; w++) begin
      word[32*w +: 32] = beat[32*(4*w + lane) +: 32];
    end
    return word;
  endfunction

  function automatic beat_t beat_of(logic [3:0][255:0] words);
    beat_t beat;
    for (int w = 0; w < 32; w++) begin
      beat[32*w +: 32] = words[w % 4][32*(w / 4) +: 32];
    end
    return beat;
  endfunction

  function automatic int popcount4(logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  function automatic int lowest4(logic [3:0] value);
    for (int i = 0; i < 4; i++) begin
      if (value[i]) return i;
    end
    return -1;
  endfunction

  // Flit builder
  class rxd_flit;
    int          seq;
    logic [8:0]  ack;
    bit          ack_valid;
    logic [4:0]  header_reserved;
    bit          seg_valid [10];
    int          seg_class [10];
    bit          cfg_write [10];
    logic [7:0]  cfg_addr [10];
    logic [31:0] cfg_data [10];
    flit_bits_t  payload;
    flit_bits_t  bits;

    function new();
      seq = 0;
      ack = 9'($urandom);
      ack_valid = $urandom_range(1, 0) == 1;
      header_reserved = 0;
      for (int s = 0; s < 10; s++) begin
        seg_valid[s] = 1;
        seg_class[s] = CLASS_REQUEST;
        cfg_write[s] = 0;
        cfg_addr[s] = 0;
        cfg_data[s] = 0;
      end
      for (int w = 0; w < 160; w++) begin
        payload[32*w +: 32] = $urandom;
      end
    endfunction

    // classes from a string such as "RRSSWW-C..", '-' for an invalid segment
    function void set_classes(string text);
      for (int s = 0; s < 10; s++) begin
        byte c;
        c = (s < text.len()) ? text[s] : "-";
        seg_valid[s] = (c != "-");
        case (c)
          "R": seg_class[s] = CLASS_REQUEST;
          "S": seg_class[s] = CLASS_RESPONSE;
          "W": seg_class[s] = CLASS_WDATA;
          "C": seg_class[s] = CLASS_CONFIG;
          default: seg_class[s] = $urandom_range(3, 0);
        endcase
      end
    endfunction

    function void set_config(int s, bit write, logic [7:0] addr, logic [31:0] data);
      seg_valid[s] = 1;
      seg_class[s] = CLASS_CONFIG;
      cfg_write[s] = write;
      cfg_addr[s] = addr;
      cfg_data[s] = data;
    endfunction

    function int class_count(int cls);
      int n;
      n = 0;
      for (int s = 0; s < 10; s++) begin
        if (seg_valid[s] && seg_class[s] == cls) n++;
      end
      return n;
    endfunction

    function string classes_text();
      string text;
      text = "";
      for (int s = 0; s < 10; s++) begin
        if (!seg_valid[s]) text = {text, "-"};
        else if (seg_class[s] == CLASS_REQUEST) text = {text, "R"};
        else if (seg_class[s] == CLASS_RESPONSE) text = {text, "S"};
        else if (seg_class[s] == CLASS_WDATA) text = {text, "W"};
        else text = {text, "C"};
      end
      return text;
    endfunction

    function rxd_flit copy();
      rxd_flit other;
      other = new();
      other.seq = seq;
      other.ack = ack;
      other.ack_valid = ack_valid;
      other.header_reserved = header_reserved;
      other.seg_valid = seg_valid;
      other.seg_class = seg_class;
      other.cfg_write = cfg_write;
      other.cfg_addr = cfg_addr;
      other.cfg_data = cfg_data;
      other.payload = payload;
      other.bits = bits;
      return other;
    endfunction

    // headers, configuration fields and CRC over the random payload
    function flit_bits_t build();
      logic [23:0] header;
      bits = payload;
      for (int s = 0; s < 10; s++) begin
        bits[512*s + 7] = seg_valid[s];
        bits[512*s +: 2] = 2'(seg_class[s]);
        if (seg_valid[s] && seg_class[s] == CLASS_CONFIG) begin
          bits[512*s + 64] = cfg_write[s];
          bits[512*s + 72 +: 8] = cfg_addr[s];
          bits[512*s + 96 +: 32] = cfg_data[s];
        end
      end
      header = {header_reserved, ack_valid, ack, 9'(seq)};
      bits[8 +: 24] = header;
      bits = crc_insert(bits);
      return bits;
    endfunction
  endclass

  // Allocator state of the three queues
  typedef struct packed {
    logic [2:0][5:0]  open_row;
    logic [2:0][7:0]  used;
    logic [2:0][31:0] count;
  } alloc_state_t;

  typedef struct packed {
    logic [511:0] data;
    logic [22:0]  tag;
    int           last_beat_cycle;
  } segment_expect_t;

  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] data;
    int          exec_cycle;
  } config_expect_t;

  typedef struct packed {
    logic       ack;
    logic       duplicate;
    logic [8:0] ack_seq;
    logic       peer;
    logic [8:0] peer_seq;
    logic       replay;
    logic [8:0] replay_seq;
  } sideband_event_t;

  // effect kinds
  localparam int EFFECT_COUNTER = 0;
  localparam int EFFECT_E = 1;
  localparam int EFFECT_EPISODE = 2;
  localparam int EFFECT_ALIGNED = 3;

  typedef struct packed {
    int at;
    int kind;
    int index;
    int value;
  } effect_t;

  // Reference model and scoreboard, fed with the ports cycle by cycle
  class rxd_reference;
    localparam int RING = 64;
    localparam int LAG = 10;
    localparam int SNAP = 128;
    localparam int SLOP = 6;

    // bookkeeping
    int          errors;
    int          credit_mismatches;
    int          max_errors;
    string       run_name;
    port_record_t ring [RING];
    int          recorded;
    int          processed;

    // reset tracking
    bit          armed;
    bit          rst_low;
    int          reset_fall;
    int          reset_rise;
    bit          tmr_low;

    // deskew
    lane_word_t  lane_reg [4];
    // queues kept in arrays are ring buffers, because Verilator misorders queues reached through an array
    lane_word_t  lane_fifo [4][8];
    int          lane_count [4];
    bit          aligned;
    int          beat_expected;

    // flit in progress
    bit          flit_active;
    int          flit_beats;
    flit_bits_t  flit_data;
    bit          flit_write;
    bit          flit_seq_match;
    bit          flit_dup_window;
    logic [8:0]  flit_seq;
    int          flit_config_count;
    bit          flit_overflow_certain;
    bit          flit_overflow_maybe;
    alloc_state_t flit_alloc;
    int          flit_seg_count [10];
    config_expect_t flit_config [$];

    // link state as the pipeline sees it
    int          e_pipe;
    bit          episode_pipe;
    int          last_request_pipe;
    alloc_state_t committed;
    int          seg_row [3][256];
    int          recent_cycle;
    logic [7:0]  recent_groups;
    logic [7:0]  beat_recent;
    logic [7:0]  beat_groups;
    int          config_exec_last;
    int          config_exec_cycles [$];

    // link state at the ports
    int          e_out;
    bit          episode_out;
    bit          aligned_out;
    int          last_request_out;
    int          retry_lo;
    int          retry_hi;
    int          counters [REGISTERS];
    int          cleared_edge [REGISTERS];
    int          total [REGISTERS];
    logic [31:0] control;
    logic [31:0] scratch;
    int          snapshot [SNAP][REGISTERS];
    effect_t     effects [$];

    // expectations
    sideband_event_t sideband_expect [int];
    segment_expect_t segment_ring [6][256];
    int          segment_head [6];
    int          segment_tail [6];
    config_expect_t  config_queue [$];
    int          credit_expect [int];
    int          delivered [3][2];
    int          delivered_total;
    int          delivered_class [3];
    int          credits_returned [4];
    int          stall_valid [2];
    logic [511:0] stall_data [2];
    logic [22:0] stall_tag [2];

    // ticks
    int          tick_period;
    bit          phase_valid;
    int          phase_lo;
    int          phase_hi;
    int          phase_from;
    bit          old_phase_valid;
    int          old_phase_lo;
    int          old_phase_hi;
    int          old_phase_to;
    int          optional_lo [$];
    int          optional_hi [$];
    bit          retry_seen;

    // statistics
    int          accepted_flits;
    int          rejected_flits;
    int          requests_seen;
    int          retries_seen;
    int          ack_latency_max;
    int          segment_latency_max;
    string       segment_latency_where;
    int          maybe_resolved;
    bit          trace;

    function new(string name, real period_ns);
      run_name = name;
      errors = 0;
      credit_mismatches = 0;
      max_errors = 20;
      recorded = 0;
      processed = 0;
      armed = 0;
      rst_low = 0;
      tmr_low = 0;
      reset_fall = -100;
      reset_rise = -100;
      tick_period = int'(TICK_DIVIDER * TMR_PERIOD_NS / period_ns);
      phase_valid = 0;
      old_phase_valid = 0;
      retry_seen = 0;
      accepted_flits = 0;
      rejected_flits = 0;
      requests_seen = 0;
      retries_seen = 0;
      ack_latency_max = 0;
      segment_latency_max = 0;
      maybe_resolved = 0;
      trace = $test$plusargs("trace");
      for (int i = 0; i < SNAP; i++) begin
        for (int r = 0; r < REGISTERS; r++) snapshot[i][r] = 0;
      end
      for (int r = 0; r < REGISTERS; r++) total[r] = 0;
      core_reset_state();
    endfunction

    function void mismatch(int cycle, string text);
      errors++;
      if (errors <= max_errors) begin
        $display("MISMATCH %s cycle %0d: %s", run_name, cycle, text);
      end
    endfunction

    // Reset every core-side state of the model
    function void core_reset_state();
      for (int l = 0; l < 4; l++) begin
        lane_reg[l] = '0;
        lane_count[l] = 0;
      end
      aligned = 0;
      beat_expected = 0;
      flit_active = 0;
      e_pipe = 0;
      episode_pipe = 0;
      last_request_pipe = -1000000;
      committed = '0;
      for (int q = 0; q < 3; q++) begin
        for (int i = 0; i < 256; i++) seg_row[q][i] = -1;
      end
      recent_cycle = -1000000;
      recent_groups = '0;
      config_exec_last = -1000;
      config_exec_cycles.delete();
      e_out = 0;
      episode_out = 0;
      aligned_out = 0;
      last_request_out = -1000000;
      retry_lo = 0;
      retry_hi = 0;
      for (int r = 0; r < REGISTERS; r++) begin
        counters[r] = 0;
        cleared_edge[r] = -1000000;
      end
      control = 32'd3;
      scratch = 32'd0;
      effects.delete();
      sideband_expect.delete();
      for (int i = 0; i < 6; i++) begin
        segment_head[i] = 0;
        segment_tail[i] = 0;
      end
      config_queue.delete();
      credit_expect.delete();
      for (int q = 0; q < 3; q++) begin
        delivered[q][0] = 0;
        delivered[q][1] = 0;
        delivered_class[q] = 0;
        credits_returned[q] = 0;
      end
      stall_valid[0] = 0;
      stall_valid[1] = 0;
    endfunction

    // Record one cycle and process the cycle LAG behind it
    function void record(int cycle, port_record_t r);
      ring[cycle % RING] = r;
      recorded = cycle + 1;
      while (processed <= cycle - LAG) begin
        step(processed);
        processed++;
      end
    endfunction

    // Process the cycles still held back, with idle ports assumed beyond the last one
    function void flush_all();
      while (processed < recorded) begin
        step(processed);
        processed++;
      end
    endfunction

    function bit peek_ok(int cycle);
      return cycle < recorded && cycle > recorded - RING;
    endfunction

    function port_record_t peek(int cycle);
      return ring[cycle % RING];
    endfunction

    // One cycle of the model
    function void step(int t);
      port_record_t r;
      r = ring[t % RING];
      track_timer(t, r);

      // core reset pin
      if (!r.rst_n && !rst_low) begin
        rst_low = 1;
        reset_fall = t;
      end
      if (r.rst_n && rst_low) begin
        rst_low = 0;
        reset_rise = t;
      end
      if (t == reset_fall + RESET_EDGE_DELAY) begin
        core_reset_state();
        armed = 1;
      end
      if (!armed) return;

      apply_effects(t);
      execute_writes(t);
      check_outputs(t, r);
      take_snapshot(t);

      // lanes are ignored from the reset until it ends
      if (t >= reset_fall + 1 && (rst_low || t < reset_rise + RESET_END_DELAY)) return;
      pipeline(t, r);
    endfunction

    // Timer reset and tick phases
    function void track_timer(int t, port_record_t r);
      if (!r.tmr_rst_n && !tmr_low) begin
        tmr_low = 1;
        if (phase_valid) begin
          old_phase_valid = 1;
          old_phase_lo = phase_lo;
          old_phase_hi = phase_hi;
          old_phase_to = t - SLOP;
        end
        phase_valid = 0;
        optional_lo.push_back(t - SLOP);
        optional_hi.push_back(t + 50);
      end
      if (r.tmr_rst_n && tmr_low) begin
        tmr_low = 0;
        phase_valid = 1;
        phase_lo = t + tick_period - 10;
        phase_hi = t + tick_period + 60;
        phase_from = t;
        retry_seen = 0;
      end
    endfunction

    // candidate intervals of retry-visible tick points overlapping [from, to]
    function void tick_candidates(int from, int to, ref int lo [$], ref int hi [$], ref bit optional [$]);
      lo.delete();
      hi.delete();
      optional.delete();
      if (old_phase_valid) begin
        for (int i = 0; old_phase_lo + i * tick_period <= old_phase_to && old_phase_lo + i * tick_period <= to; i++) begin
          if (old_phase_hi + i * tick_period >= from) begin
            lo.push_back(old_phase_lo + i * tick_period);
            hi.push_back(old_phase_hi + i * tick_period);
            optional.push_back(old_phase_hi + i * tick_period > old_phase_to);
          end
        end
      end
      for (int k = 0; k < optional_lo.size(); k++) begin
        if (optional_hi[k] >= from && optional_lo[k] <= to) begin
          lo.push_back(optional_lo[k]);
          hi.push_back(optional_hi[k]);
          optional.push_back(1);
        end
      end
      if (phase_valid) begin
        for (int i = 0; phase_lo + i * tick_period <= to; i++) begin
          if (phase_hi + i * tick_period >= from) begin
            lo.push_back(phase_lo + i * tick_period);
            hi.push_back(phase_hi + i * tick_period);
            optional.push_back(0);
          end
        end
      end
    endfunction

    // tick edges between a request seen at a and a point seen at b: least and most
    function void count_ticks(int a, int b, output int least, output int most);
      int lo [$];
      int hi [$];
      bit optional [$];
      tick_candidates(a - SLOP, b + SLOP, lo, hi, optional);
      least = 0;
      most = 0;
      for (int i = 0; i < lo.size(); i++) begin
        if (!optional[i] && lo[i] > a + SLOP && hi[i] < b - SLOP) least++;
        if (hi[i] >= a - SLOP && lo[i] <= b + SLOP) most++;
      end
    endfunction

    // window in which the retry after a request seen at q is visible
    function void retry_window(int q, int n, bit on_tick, output int lo_out, output int hi_out);
      int lo [$];
      int hi [$];
      bit optional [$];
      int seen_early;
      int seen_late;
      lo_out = 2147483647;
      hi_out = 2147483647;
      tick_candidates(q - SLOP, q + (n + 3) * tick_period, lo, hi, optional);
      seen_early = 0;
      seen_late = 0;
      for (int i = 0; i < lo.size(); i++) begin
        // a repeated request sits on a tick itself, and counting restarts after it
        if (on_tick ? lo[i] > q + 1 : hi[i] >= q - SLOP) begin
          seen_early++;
          if (seen_early == n && lo_out == 2147483647) lo_out = lo[i];
        end
        if (!optional[i] && lo[i] > q + (on_tick ? 1 : SLOP)) begin
          seen_late++;
          if (seen_late == n && hi_out == 2147483647) hi_out = hi[i];
        end
      end
    endfunction

    function void narrow_phase(int seen);
      int offset;
      if (!phase_valid || seen < phase_from || seen < phase_lo - tick_period / 2) return;
      offset = (seen - phase_lo + tick_period / 2) / tick_period;
      if (seen >= phase_lo + offset * tick_period - 1 && seen <= phase_hi + offset * tick_period + 1) begin
        phase_lo = seen - offset * tick_period - 1;
        phase_hi = seen - offset * tick_period + 1;
        retry_seen = 1;
      end
    endfunction

    function int retry_interval();
      return int'(control[7:0]) + 1;
    endfunction

    function void open_retry_window(int q, bit on_tick);
      last_request_out = q;
      retry_window(q, retry_interval(), on_tick, retry_lo, retry_hi);
      if (trace) $display("model: request seen in cycle %0d, retry expected in %0d..%0d (N %0d, phase %0d..%0d valid %0d)", q, retry_lo,
                          retry_hi, control[7:0], phase_lo, phase_hi, phase_valid);
    endfunction

    // Timed effects at the ports
    function void add_effect(int at, int kind, int index, int value);
      effect_t e;
      e.at = at;
      e.kind = kind;
      e.index = index;
      e.value = value;
      effects.push_back(e);
    endfunction

    // An increment at or before the edge of a clear is lost to it. The model learns of the increment of a repeated
    // request late, from the sideband, so it also adds that increment to the snapshots of the cycles since its edge.
    function void count_up(int index, int at, int t);
      int limit;
      total[index]++;
      limit = (index == REG_DUPLICATES) ? 255 : 65535;
      for (int c = at; c < t; c++) begin
        if (cleared_edge[index] >= at && cleared_edge[index] <= c) break;
        if (snapshot[c % SNAP][index] < limit) snapshot[c % SNAP][index]++;
      end
      if (at <= cleared_edge[index]) return;
      if (counters[index] < limit) counters[index]++;
    endfunction

    function void apply_effects(int t);
      int k;
      k = 0;
      while (k < effects.size()) begin
        if (effects[k].at <= t) begin
          case (effects[k].kind)
            EFFECT_COUNTER: count_up(effects[k].index, effects[k].at, t);
            EFFECT_E: e_out = effects[k].value;
            EFFECT_EPISODE: begin
              episode_out = effects[k].value != 0;
            end
            EFFECT_ALIGNED: aligned_out = effects[k].value != 0;
            default: ;
          endcase
          effects.delete(k);
        end else begin
          k++;
        end
      end
    endfunction

    function int register_value(int address);
      case (address)
        REG_ID: return ID_VALUE;
        REG_CONTROL: return control;
        REG_SCRATCH: return scratch;
        REG_STATUS: return {21'h0, episode_out, aligned_out, 9'(e_out)};
        REG_DUPLICATES: return REVISION_B ? counters[REG_DUPLICATES] : 0;
        default: return counters[address];
      endcase
    endfunction

    function void take_snapshot(int t);
      for (int a = 0; a < REGISTERS; a++) snapshot[t % SNAP][a] = register_value(a);
    endfunction

    // Port checks of one cycle
    function void check_outputs(int t, port_record_t r);
      bit in_reset;
      in_reset = (t >= reset_fall + RESET_EDGE_DELAY) && (rst_low || t < reset_rise + RESET_END_DELAY);
      if (in_reset) begin
        if (r.seg_valid != 0 || r.ack_valid || r.peer_valid || r.replay_valid || r.credit_req != 0 ||
            r.credit_rsp != 0 || r.credit_wdata != 0 || r.credit_cfg || r.cfg_valid) begin
          mismatch(t, "output active while the core is in reset");
        end
        return;
      end
      check_segments(t, r);
      check_credits(t, r);
      check_sideband(t, r);
      check_config(t, r);
    endfunction

    function void check_segments(int t, port_record_t r);
      int counts [3];
      int q;
      int index;
      segment_expect_t e;
      counts = '{0, 0, 0};
      for (int p = 0; p < 2; p++) begin
        // valid stays and holds its segment until the transfer
        if (stall_valid[p] != 0) begin
          if (!r.seg_valid[p]) mismatch(t, $sformatf("seg%0d_valid withdrawn before its transfer", p));
          else if (r.seg_data[p] != stall_data[p] || r.seg_tag[p] != stall_tag[p]) begin
            mismatch(t, $sformatf("seg%0d data or tag changed before its transfer", p));
          end
        end
        stall_valid[p] = r.seg_valid[p] && !r.ready[p];
        stall_data[p] = r.seg_data[p];
        stall_tag[p] = r.seg_tag[p];
        q = int'(r.seg_tag[p][22:21]);
        index = q * 2 + p;
        if (r.seg_valid[p] && r.ready[p] && q > 2) begin
          mismatch(t, $sformatf("seg%0d tag queue field %0d", p, q));
        end else if (r.seg_valid[p] && r.ready[p] && segment_tail[index] == segment_head[index]) begin
          counts[q]++;
          delivered_total++;
          delivered_class[q]++;
          mismatch(t, $sformatf("seg%0d delivers queue %0d count %0d seq %0d index %0d, none expected there", p, q,
                                r.seg_tag[p][20:13], r.seg_tag[p][12:4], r.seg_tag[p][3:0]));
        end else if (r.seg_valid[p] && r.ready[p]) begin
          counts[q]++;
          delivered_total++;
          delivered_class[q]++;
          e = segment_ring[index][segment_head[index] % 256];
          segment_head[index]++;
          delivered[q][p]++;
          if (r.seg_tag[p] != e.tag) begin
            mismatch(t, $sformatf("seg%0d tag %06h (q %0d k %0d seq %0d i %0d), expected %06h (q %0d k %0d seq %0d i %0d)", p,
                                  r.seg_tag[p], r.seg_tag[p][22:21], r.seg_tag[p][20:13], r.seg_tag[p][12:4], r.seg_tag[p][3:0],
                                  e.tag, e.tag[22:21], e.tag[20:13], e.tag[12:4], e.tag[3:0]));
          end else if (r.seg_data[p] != e.data) begin
            mismatch(t, $sformatf("seg%0d data differs for queue %0d count %0d", p, q, e.tag[20:13]));
          end
          if (t - e.last_beat_cycle > segment_latency_max) begin
            segment_latency_max = t - e.last_beat_cycle;
            segment_latency_where = $sformatf("seq %0d segment %0d (queue %0d count %0d) on port %0d in cycle %0d, last beat in cycle %0d",
                                              e.tag[12:4], e.tag[3:0], q, e.tag[20:13], p, t, e.last_beat_cycle);
          end
        end
      end
      if (counts[0] + counts[1] + counts[2] > 0) begin
        credit_expect[t + CREDIT_DELAY] = counts[0] | (counts[1] << 2) | (counts[2] << 4);
      end
    endfunction

    function void check_credits(int t, port_record_t r);
      int expected;
      int seen;
      expected = credit_expect.exists(t) ? credit_expect[t] : 0;
      if (credit_expect.exists(t)) credit_expect.delete(t);
      seen = int'(r.credit_req) | (int'(r.credit_rsp) << 2) | (int'(r.credit_wdata) << 4);
      credits_returned[0] += int'(r.credit_req);
      credits_returned[1] += int'(r.credit_rsp);
      credits_returned[2] += int'(r.credit_wdata);
      credits_returned[3] += int'(r.credit_cfg);
      // credit mismatches are all counted but only the first few printed, so that the other checks go on
      if (seen != expected) begin
        credit_mismatches++;
        if (credit_mismatches <= 3) begin
          $display("MISMATCH %s cycle %0d: credits req %0d rsp %0d wdata %0d, expected %0d %0d %0d", run_name, t, r.credit_req,
                   r.credit_rsp, r.credit_wdata, expected & 3, (expected >> 2) & 3, (expected >> 4) & 3);
        end
      end
      if (r.credit_cfg != r.cfg_valid) mismatch(t, "sb_credit_cfg not in the cycle of a configuration reply");
    endfunction

    function void check_sideband(int t, port_record_t r);
      sideband_event_t e;
      bit retry_allowed;
      bit episode_before;
      e = '0;
      if (sideband_expect.exists(t)) begin
        e = sideband_expect[t];
        sideband_expect.delete(t);
      end

      // ack and peer ack
      if (e.ack != r.ack_valid || (e.ack && r.ack_seq != e.ack_seq)) begin
        if (e.ack) mismatch(t, $sformatf("ack %0d/%0d, expected ack of %0d", r.ack_valid, r.ack_seq, e.ack_seq));
        else mismatch(t, $sformatf("unexpected ack of %0d", r.ack_seq));
      end
      if (e.peer != r.peer_valid || (e.peer && r.peer_seq != e.peer_seq)) begin
        mismatch(t, $sformatf("peer ack %0d/%0d, expected %0d/%0d", r.peer_valid, r.peer_seq, e.peer, e.peer_seq));
      end

      // replay requests, first and repeated
      // a repeated request seen in cycle t was decided two cycles earlier
      episode_before = snapshot[(t + SNAP - 1) % SNAP][REG_STATUS] >> 10 & 1;
      retry_allowed = episode_before && t >= retry_lo && t <= retry_hi;
      if (e.replay) begin
        if (!r.replay_valid || r.replay_seq != e.replay_seq) begin
          mismatch(t, $sformatf("replay %0d/%0d, expected request for %0d", r.replay_valid, r.replay_seq, e.replay_seq));
        end
        requests_seen++;
        open_retry_window(t, 0);
      end else if (r.replay_valid) begin
        if (e.ack && !e.duplicate) begin
          mismatch(t, $sformatf("replay request for %0d in the cycle of an accept", r.replay_seq));
        end else if (!retry_allowed) begin
          if (!episode_before) mismatch(t, $sformatf("replay request for %0d with no episode open", r.replay_seq));
          else mismatch(t, $sformatf("repeated request for %0d outside its window %0d..%0d", r.replay_seq, retry_lo, retry_hi));
        end else if (r.replay_seq != 9'(e_out)) begin
          mismatch(t, $sformatf("repeated request for %0d, expected %0d", r.replay_seq, 9'(e_out)));
        end
        requests_seen++;
        retries_seen++;
        add_effect(t - 1, EFFECT_COUNTER, REG_REPLAY_REQUESTS, 1);
        apply_effects(t);
        narrow_phase(t);
        open_retry_window(t, 1);
      end else if (episode_before && episode_out && t > retry_hi) begin
        mismatch(t, $sformatf("repeated request missing, window ended at %0d", retry_hi));
        open_retry_window(t, 0);
      end
    endfunction

    // Apply configuration writes at the edge that registers their replies (exec_cycle, the edge after the access),
    // after that edge's increments. A clear then wins over an increment at the same edge, and an increment at the
    // next edge counts.
    function void execute_writes(int t);
      foreach (config_queue[i]) begin
        config_expect_t e;
        e = config_queue[i];
        if (e.exec_cycle == t && e.write && e.addr <= REG_DUPLICATES) begin
          case (int'(e.addr))
            REG_ID, REG_STATUS: ;
            REG_CONTROL: control = {24'h0, e.data[7:0]};
            REG_SCRATCH: scratch = e.data;
            REG_DUPLICATES: begin
              if (REVISION_B) begin
                counters[REG_DUPLICATES] = 0;
                cleared_edge[REG_DUPLICATES] = t;
              end
            end
            default: begin
              counters[e.addr] = 0;
              cleared_edge[e.addr] = t;
            end
          endcase
        end
      end
    endfunction

    // register read and write through a reply
    function void check_config(int t, port_record_t r);
      config_expect_t e;
      logic [31:0] data;
      bit error;
      bit value_ok;
      int x;
      if (config_queue.size() > 0 && config_queue[0].exec_cycle + 1 < t) begin
        e = config_queue.pop_front();
        mismatch(t, $sformatf("configuration reply for address %02h missing, due in cycle %0d", e.addr, e.exec_cycle + 1));
      end
      if (!r.cfg_valid) return;
      if (config_queue.size() == 0) begin
        mismatch(t, $sformatf("unexpected configuration reply, address %02h", r.cfg_addr));
        return;
      end
      e = config_queue.pop_front();
      if (e.exec_cycle + 1 != t) begin
        mismatch(t, $sformatf("configuration reply for %02h in cycle %0d, expected in cycle %0d", e.addr, t, e.exec_cycle + 1));
      end
      // the access executed in cycle x and read the register as it stood in that cycle
      x = t - 2;
      error = 0;
      data = 0;
      value_ok = 1;
      if (e.addr > REG_DUPLICATES) begin
        error = 1;
      end else if (e.write) begin
        case (int'(e.addr))
          REG_ID, REG_STATUS: error = 1;
          REG_CONTROL: data = {24'h0, e.data[7:0]};
          REG_SCRATCH: data = e.data;
          default: data = 0;
        endcase
      end else begin
        data = snapshot[x % SNAP][e.addr];
      end
      if (r.cfg_write != e.write || r.cfg_addr != e.addr || r.cfg_error != error || r.cfg_data != data) begin
        mismatch(t, $sformatf("configuration reply w%0d a%02h d%08h e%0d, expected w%0d a%02h d%08h e%0d", r.cfg_write,
                              r.cfg_addr, r.cfg_data, r.cfg_error, e.write, e.addr, data, error));
      end
    endfunction

    // Lane pipeline: lane registers at edge t+1 from the pins of cycle t, pop in cycle t+1
    function void pipeline(int t, port_record_t r);
      int pop_cycle;
      bit have_head [4];
      lane_word_t head [4];
      bit all_heads;
      bit all_markers;
      bit any_marker;
      bit popped [4];
      bit overflow;
      bit was_aligned;
      logic [3:0][255:0] words;
      pop_cycle = t + 1;
      for (int l = 0; l < 4; l++) begin
        lane_reg[l] = r.lane[l];
        if (!lane_reg[l].valid) lane_reg[l] = '0;
      end
      if (trace) $display("model: lanes in cycle %0d valid %b%b%b%b marker %b%b%b%b fifo %0d%0d%0d%0d aligned %0d", t,
                          r.lane[3].valid, r.lane[2].valid, r.lane[1].valid, r.lane[0].valid, r.lane[3].marker, r.lane[2].marker,
                          r.lane[1].marker, r.lane[0].marker, lane_count[3], lane_count[2], lane_count[1], lane_count[0], aligned);
      all_heads = 1;
      all_markers = 1;
      any_marker = 0;
      for (int l = 0; l < 4; l++) begin
        have_head[l] = lane_count[l] > 0 || lane_reg[l].valid;
        head[l] = lane_count[l] > 0 ? lane_fifo[l][0] : lane_reg[l];
        if (!have_head[l]) all_heads = 0;
        if (!(have_head[l] && head[l].marker)) all_markers = 0;
        if (have_head[l] && head[l].marker) any_marker = 1;
        popped[l] = 0;
        words[l] = head[l].data;
      end
      was_aligned = aligned;
      if (!aligned) begin
        if (all_heads && all_markers) begin
          for (int l = 0; l < 4; l++) popped[l] = 1;
          aligned = 1;
          add_effect(pop_cycle + 1, EFFECT_ALIGNED, 0, 1);
          beat_popped(pop_cycle, beat_of(words), 1);
        end else begin
          for (int l = 0; l < 4; l++) begin
            if (have_head[l] && !head[l].marker) popped[l] = 1;
          end
        end
      end else if (all_heads) begin
        for (int l = 0; l < 4; l++) popped[l] = 1;
        if (any_marker && !all_markers) begin
          alignment_loss(pop_cycle, 1);
          return;
        end
        beat_popped(pop_cycle, beat_of(words), all_markers);
      end

      // move the FIFOs
      overflow = 0;
      for (int l = 0; l < 4; l++) begin
        if (popped[l] && lane_count[l] > 0) begin
          for (int i = 0; i < 7; i++) lane_fifo[l][i] = lane_fifo[l][i + 1];
          lane_count[l]--;
          if (lane_reg[l].valid) begin
            lane_fifo[l][lane_count[l]] = lane_reg[l];
            lane_count[l]++;
          end
        end else if (!popped[l] && lane_reg[l].valid) begin
          if (lane_count[l] >= DESKEW_DEPTH) overflow = 1;
          else begin
            lane_fifo[l][lane_count[l]] = lane_reg[l];
            lane_count[l]++;
          end
        end
      end
      // count a FIFO overflow as a loss only when the lanes were aligned
      if (overflow) alignment_loss(pop_cycle, was_aligned);
    endfunction

    function void alignment_loss(int pop_cycle, bit counted);
      if (trace) $display("model: alignment loss in cycle %0d", pop_cycle);
      if (counted) add_effect(pop_cycle + 1, EFFECT_COUNTER, REG_ALIGNMENT_LOSSES, 1);
      add_effect(pop_cycle + 1, EFFECT_ALIGNED, 0, 0);
      for (int l = 0; l < 4; l++) begin
        lane_count[l] = 0;
        lane_reg[l] = '0;
      end
      aligned = 0;
      if (flit_active) abort_flit(pop_cycle);
      beat_expected = 0;
    endfunction

    function void abort_flit(int pop_cycle);
      flit_active = 0;
      decide(pop_cycle + 1, 1, pop_cycle - 1);
    endfunction

    // A popped beat against the beat index
    function void beat_popped(int pop_cycle, beat_t beat, bit markers);
      if (trace) $display("model: pop in cycle %0d, markers %0d, beat expected %0d, seq field %0d", pop_cycle, markers, beat_expected, beat[16:8]);
      if (markers) begin
        if (beat_expected != 0) begin
          add_effect(pop_cycle + 1, EFFECT_COUNTER, REG_FRAMING_ERRORS, 1);
          if (flit_active) abort_flit(pop_cycle);
        end
        start_flit(pop_cycle, beat);
        beat_expected = 1;
        return;
      end
      if (beat_expected == 0) begin
        add_effect(pop_cycle + 1, EFFECT_COUNTER, REG_FRAMING_ERRORS, 1);
        return;
      end
      flit_data[1024*beat_expected +: 1024] = beat;
      flit_beat(pop_cycle + 1, beat_expected);
      if (beat_expected == 4) begin
        flit_active = 0;
        beat_expected = 0;
        decide(pop_cycle + 2, 0, pop_cycle - 1);
      end else begin
        beat_expected++;
      end
    endfunction

    // Beat 0 at the A stage: sequence compare and write enable
    function void start_flit(int pop_cycle, beat_t beat);
      int distance;
      flit_active = 1;
      flit_data = '0;
      flit_data[1023:0] = beat;
      flit_seq = beat[16:8];
      distance = (e_pipe - int'(flit_seq)) & 511;
      flit_seq_match = distance == 0;
      flit_dup_window = distance >= 1 && distance <= DUP_WINDOW;
      flit_write = flit_seq_match;
      flit_config_count = 0;
      flit_config.delete();
      flit_overflow_certain = 0;
      flit_overflow_maybe = 0;
      flit_alloc = committed;
      for (int s = 0; s < 10; s++) flit_seg_count[s] = -1;
      flit_beat(pop_cycle + 1, 0);
    endfunction

    // Allocation and staging of one beat at the A stage in cycle a
    function void flit_beat(int a, int b);
      int qa;
      int qb;
      if (!flit_write) return;

      // configuration staging
      for (int h = 0; h < 2; h++) begin
        int s;
        s = 2 * b + h;
        if (flit_data[512*s + 7] && flit_data[512*s +: 2] == 2'd3) begin
          int occupied_hi;
          int occupied_lo;
          config_expect_t c;
          occupied_hi = 0;
          occupied_lo = 0;
          foreach (config_exec_cycles[i]) begin
            if (config_exec_cycles[i] >= a) occupied_hi++;
            if (config_exec_cycles[i] > a) occupied_lo++;
          end
          flit_config_count++;
          if (flit_config_count > CONFIG_ENTRIES - occupied_lo) begin
            flit_overflow_certain = 1;
            flit_write = 0;
            return;
          end
          if (flit_config_count > CONFIG_ENTRIES - occupied_hi) flit_overflow_maybe = 1;
          c.write = flit_data[512*s + 64];
          c.addr = flit_data[512*s + 72 +: 8];
          c.data = flit_data[512*s + 96 +: 32];
          c.exec_cycle = 0;
          flit_config.push_back(c);
        end
      end

      // buffer segments
      qa = buffer_queue(2 * b);
      qb = buffer_queue(2 * b + 1);
      beat_recent = (recent_cycle == a - 1) ? recent_groups : 8'h00;
      beat_groups = 8'h00;
      allocate_beat(a, qa, qb, 2 * b);

      // keep this beat's groups for the next beat's picks
      if (flit_write) begin
        recent_cycle = a;
        recent_groups = beat_groups;
      end
    endfunction

    function int buffer_queue(int s);
      if (!flit_data[512*s + 7]) return -1;
      if (flit_data[512*s +: 2] == 2'd3) return -1;
      return int'(flit_data[512*s +: 2]);
    endfunction

    // unread segments of queue q as far as the ports show them
    function void reader_bounds(int q, output int least, output int most);
      int d0;
      int d1;
      d0 = delivered[q][0];
      d1 = delivered[q][1];
      least = 0;
      if (2 * d0 - 1 > least) least = 2 * d0 - 1;
      if (2 * d1 > least) least = 2 * d1;
      most = int'(committed.count[q]) + 10;
      if (2 * (d0 + PORT_ENTRIES + 3) < most) most = 2 * (d0 + PORT_ENTRIES + 3);
      if (2 * (d1 + PORT_ENTRIES + 3) + 1 < most) most = 2 * (d1 + PORT_ENTRIES + 3) + 1;
      if (most < least) most = least;
    endfunction

    // open the next row of queue q, with the overflow rule
    function bit open_next(int q);
      int next;
      int least;
      int most;
      int count;
      next = (int'(flit_alloc.open_row[q]) + 1) % QUEUE_ROWS[q];
      count = int'(flit_alloc.count[q]);
      reader_bounds(q, least, most);
      for (int i = most; i < count; i++) begin
        if (seg_row[q][i % 256] == next) begin
          flit_overflow_certain = 1;
          flit_write = 0;
          return 0;
        end
      end
      for (int i = least; i < count && i < most; i++) begin
        if (seg_row[q][i % 256] == next) flit_overflow_maybe = 1;
      end
      flit_alloc.open_row[q] = 6'(next);
      flit_alloc.used[q] = 8'h00;
      return 1;
    endfunction

    function logic [3:0] free_groups(int q, int column);
      logic [7:0] used;
      used = flit_alloc.used[q];
      return ~used[4*column +: 4];
    endfunction

    // Pick a group of the column for the model's own bookkeeping
    // The RTL's order also follows the reader's heads, which the ports do not show, so the groups that the model picks
    // can differ from the RTL's. Only the number of free groups in a column decides a row, a short close or an overflow.
    function int prefer(logic [3:0] free, int column);
      logic [3:0] fresh;
      fresh = free & ~beat_recent[4*column +: 4];
      return fresh != 0 ? lowest4(fresh) : lowest4(free);
    endfunction

    function void place(int q, int column, int group, int s);
      logic [7:0] used;
      int k;
      used = flit_alloc.used[q];
      if (group < 0 || used[4*column + group]) begin
        mismatch(processed, $sformatf("model allocator placed queue %0d in a used group", q));
      end
      used[4*column + group] = 1'b1;
      beat_groups[4*column + group] = 1'b1;
      flit_alloc.used[q] = used;
      k = int'(flit_alloc.count[q]);
      seg_row[q][k % 256] = int'(flit_alloc.open_row[q]);
      flit_seg_count[s] = k;
      flit_alloc.count[q] = 32'(k + 1);
    endfunction

    function void allocate_beat(int a, int qa, int qb, int s);
      int col_a;
      int col_b;
      logic [3:0] free_a;
      logic [3:0] free_b;
      int group_a;
      int group_b;
      if (qa < 0 && qb < 0) return;

      // a single segment, or one queue
      if (qa < 0 || qb < 0 || qa == qb) begin
        if (qa >= 0) begin
          col_a = int'(flit_alloc.count[qa]) % 2;
          if (free_groups(qa, col_a) == 0) begin
            if (!open_next(qa)) return;
          end
          place(qa, col_a, prefer(free_groups(qa, col_a), col_a), s);
        end
        if (qb >= 0) begin
          col_b = int'(flit_alloc.count[qb]) % 2;
          if (free_groups(qb, col_b) == 0) begin
            if (!open_next(qb)) return;
          end
          place(qb, col_b, prefer(free_groups(qb, col_b), col_b), s + 1);
        end
        return;
      end

      // two queues
      col_a = int'(flit_alloc.count[qa]) % 2;
      col_b = int'(flit_alloc.count[qb]) % 2;
      if (free_groups(qa, col_a) == 0) begin
        if (!open_next(qa)) return;
      end
      if (free_groups(qb, col_b) == 0) begin
        if (!open_next(qb)) return;
      end
      free_a = free_groups(qa, col_a);
      free_b = free_groups(qb, col_b);
      if (col_a != col_b) begin
        place(qa, col_a, prefer(free_a, col_a), s);
        place(qb, col_b, prefer(free_b, col_b), s + 1);
        return;
      end
      if (popcount4(free_b) >= 2) begin
        group_a = prefer(free_a, col_a);
        place(qa, col_a, group_a, s);
        free_b[group_a] = 1'b0;
        place(qb, col_b, prefer(free_b, col_b), s + 1);
        return;
      end
      group_b = lowest4(free_b);
      if (popcount4(free_a) >= 2) begin
        place(qa, col_a, prefer(free_a & ~(4'b1 << group_b), col_a), s);
        place(qb, col_b, group_b, s + 1);
        return;
      end

      // B closes short when both rows have a single free group, whichever groups they are
      group_a = lowest4(free_a);
      place(qa, col_a, group_a, s);
      if (!open_next(qb)) return;
      free_b = free_groups(qb, col_b);
      free_b[group_a] = 1'b0;
      place(qb, col_b, prefer(free_b, col_b), s + 1);
    endfunction

    // Decision of the flit that ended (or aborted) at its decision cycle d
    function void decide(int d, bit aborted, int last_beat_cycle);
      bit crc_ok;
      bit header_error;
      bit accept;
      bit request;
      bit line_error;
      bit duplicate;
      int reason;
      int seen;
      port_record_t o;
      logic [23:0] header;
      crc_ok = crc_good(flit_data);
      header = flit_data[8 +: 24];
      header_error = header[23:19] != 0;
      seen = d + 2;
      duplicate = 0;
      reason = -1;
      if (aborted) reason = -1;
      else if (!crc_ok) reason = REG_CRC_ERRORS;
      else if (header_error) reason = REG_HEADER_ERRORS;
      else if (!flit_seq_match) reason = REG_SEQUENCE_ERRORS;
      else if (flit_overflow_certain) reason = REG_OVERFLOWS;
      else reason = 0;
      if (reason == REG_SEQUENCE_ERRORS && REVISION_B && flit_dup_window) duplicate = 1;

      // an overflow that depends on the reader's state is read off the sideband
      if (reason == 0 && flit_overflow_maybe) begin
        if (!peek_ok(seen)) begin
          mismatch(d, "model cannot see the outcome of an overflow case");
        end else begin
          o = peek(seen);
          maybe_resolved++;
          if (!(o.ack_valid && o.ack_seq == flit_seq)) begin
            reason = REG_OVERFLOWS;
            // an overflow suppresses the rest of the flit, so its last beat wrote no group
            recent_groups = 8'h00;
          end
        end
      end
      accept = (reason == 0) && !aborted;
      if (trace) begin
        $display("model: decision in cycle %0d for seq %0d (E %0d): abort %0d crc %0d header %0d match %0d overflow %0d/%0d -> %s",
                 d, flit_seq, e_pipe, aborted, crc_ok, header_error, flit_seq_match, flit_overflow_certain, flit_overflow_maybe,
                 accept ? "accept" : "reject");
      end
      line_error = aborted || reason == REG_CRC_ERRORS || reason == REG_HEADER_ERRORS || reason == REG_OVERFLOWS;

      if (accept) begin
        sideband_event_t e;
        accepted_flits++;
        e = '0;
        e.ack = 1;
        e.ack_seq = flit_seq;
        e.peer = header[18];
        e.peer_seq = header[17:9];
        sideband_expect[seen] = e;
        if (seen - last_beat_cycle > ack_latency_max) ack_latency_max = seen - last_beat_cycle;
        add_effect(d + 1, EFFECT_COUNTER, REG_ACCEPTED, 1);
        e_pipe = (e_pipe + 1) & 511;
        add_effect(d + 1, EFFECT_E, 0, e_pipe);
        episode_pipe = 0;
        add_effect(d + 1, EFFECT_EPISODE, 0, 0);
        commit_flit(d, last_beat_cycle);
        return;
      end

      rejected_flits++;
      if (duplicate) add_effect(d + 1, EFFECT_COUNTER, REG_DUPLICATES, 1);
      else if (reason > 0) add_effect(d + 1, EFFECT_COUNTER, reason, 1);
      request = 0;
      if (line_error) begin
        request = !episode_pipe;
      end else if (duplicate) begin
        sideband_event_t e;
        e = '0;
        e.ack = 1;
        e.duplicate = 1;
        e.ack_seq = 9'(e_pipe - 1);
        sideband_expect[seen] = e;
      end else begin
        // holdoff of a sequence-only rejection
        if (!episode_pipe) begin
          int least;
          int most;
          int last;
          bit retry_between;
          retry_between = 0;
          last = last_request_pipe > last_request_out ? last_request_pipe : last_request_out;
          for (int c = processed + 1; c <= seen - 1 && peek_ok(c); c++) begin
            if (peek(c).replay_valid) retry_between = 1;
          end
          // retry_count starts saturated after a core reset
          if (last < -100000) begin
            least = 255 + 1;
            most = 255 + 1;
          end else begin
            count_ticks(last, seen, least, most);
          end
          if (retry_between || (least < retry_interval() && most >= retry_interval())) begin
            if (peek_ok(seen)) begin
              request = peek(seen).replay_valid;
              maybe_resolved++;
            end
          end else begin
            request = least >= retry_interval();
          end

          // a held-off sequence error opens the episode silently, and the retry sends the request later
          if (!request) begin
            episode_pipe = 1;
            add_effect(d + 1, EFFECT_EPISODE, 0, 1);
            if (trace) $display("model: seq %0d held off in cycle %0d, episode opened without a request", flit_seq, d);
          end
        end
      end
      if (request) begin
        sideband_event_t e;
        e = '0;
        e.replay = 1;
        e.replay_seq = 9'(e_pipe);
        sideband_expect[seen] = e;
        episode_pipe = 1;
        last_request_pipe = seen;
        add_effect(d + 1, EFFECT_EPISODE, 0, 1);
        add_effect(d + 1, EFFECT_COUNTER, REG_REPLAY_REQUESTS, 1);
      end
    endfunction

    // Commit: expected segments, configuration replies, allocator state
    function void commit_flit(int d, int last_beat_cycle);
      int q;
      int index;
      segment_expect_t e;
      committed = flit_alloc;
      for (int s = 0; s < 10; s++) begin
        q = buffer_queue(s);
        if (q >= 0 && flit_seg_count[s] < 0) begin
          mismatch(d, $sformatf("model lost segment %0d of flit %0d", s, flit_seq));
        end
        if (q >= 0 && flit_seg_count[s] >= 0) begin
          e.data = flit_data[512*s +: 512];
          e.tag = {2'(q), 8'(flit_seg_count[s]), flit_seq, 4'(s)};
          e.last_beat_cycle = last_beat_cycle;
          index = q * 2 + flit_seg_count[s] % 2;
          if (segment_tail[index] - segment_head[index] >= 256) mismatch(d, "model segment ring full");
          segment_ring[index][segment_tail[index] % 256] = e;
          segment_tail[index]++;
        end
      end
      for (int i = 0; i < flit_config.size(); i++) begin
        config_expect_t c;
        int x;
        c = flit_config[i];
        x = d + 2;
        if (config_exec_last + 1 > x) x = config_exec_last + 1;
        c.exec_cycle = x;
        config_exec_last = x;
        config_queue.push_back(c);
        config_exec_cycles.push_back(x);
      end
      while (config_exec_cycles.size() > 0 && config_exec_cycles[0] < d - 4) void'(config_exec_cycles.pop_front());
    endfunction

    // End of run: everything expected has been seen
    function void final_checks(int t);
      for (int i = 0; i < 6; i++) begin
        if (segment_tail[i] != segment_head[i]) begin
          mismatch(t, $sformatf("%0d segments of queue %0d never left on port %0d", segment_tail[i] - segment_head[i], i / 2, i % 2));
        end
      end
      if (config_queue.size() != 0) mismatch(t, $sformatf("%0d configuration replies missing", config_queue.size()));
      for (int q = 0; q < 3; q++) begin
        if (credits_returned[q] != delivered_class[q]) begin
          mismatch(t, $sformatf("class %0d: %0d credits returned for %0d segments delivered", q, credits_returned[q], delivered_class[q]));
        end
      end
      foreach (sideband_expect[c]) begin
        if (c < t) mismatch(t, $sformatf("expected sideband event of cycle %0d never checked", c));
      end
    endfunction

    function int pending_segments();
      int n;
      n = 0;
      for (int i = 0; i < 6; i++) n += segment_tail[i] - segment_head[i];
      return n;
    endfunction
  endclass

endpackage

// Allium-RXD testbench partner and switch core

package rxd_tb_pkg;
  import rxd_ref_pkg::*;

  // flit generators
  localparam int KIND_LINE = 0;
  localparam int KIND_MIXED = 1;
  localparam int KIND_REQUEST = 2;

  // transmission errors
  localparam int ERROR_NONE = 0;
  localparam int ERROR_CRC = 1;
  localparam int ERROR_CLASSES = 2;
  localparam int ERROR_HEADER = 3;
  localparam int ERROR_MARKER_LANE = 4;
  localparam int ERROR_TRUNCATE = 5;
  localparam int ERROR_STALL = 6;
  localparam int ERROR_NO_MARKER = 7;
  localparam int ERROR_DROP_WORD = 8;

  // idle cycles on every lane before each beat of a flit, beat 0 unused
  typedef logic [4:0][7:0] idle_t;

  typedef struct packed {
    logic       valid;
    logic [3:0] marker;
    logic [3:0] drop;
    beat_t      beat;
  } schedule_entry_t;

  // One flit on the lanes, with its faults
  class rxd_transmission;
    flit_bits_t      bits;
    int              beats;
    logic [4:0][3:0] markers;
    int              stall_lane;
    int              stall_beat;
    int              stall_cycles;
    int              drop_lane;
    int              drop_beat;
    idle_t           idle_before;
    int              idle_after;
    int              beat_cycle [5];
    int              seq;
    string           note;

    function new(flit_bits_t flit, int number);
      bits = flit;
      beats = 5;
      markers = '0;
      markers[0] = 4'hF;
      stall_lane = 0;
      stall_beat = 0;
      stall_cycles = 0;
      drop_lane = 0;
      drop_beat = -1;
      idle_before = '0;
      idle_after = 0;
      for (int b = 0; b < 5; b++) beat_cycle[b] = -1;
      seq = number;
      note = "";
    endfunction

    function void apply_error(int kind, int argument);
      int s;
      int bit_index;
      case (kind)
        ERROR_CRC: begin
          s = $urandom_range(9, 0);
          bit_index = 512 * s + 32 + $urandom_range(440, 0);
          bits[bit_index] = ~bits[bit_index];
          note = "crc";
        end
        ERROR_CLASSES: begin
          for (int i = 0; i < 10; i++) begin
            bits[512*i + 7] = 1'b1;
            bits[512*i +: 2] = 2'($urandom_range(2, 0));
          end
          note = "classes";
        end
        ERROR_HEADER: begin
          bits[8 + 19 +: 5] = 5'($urandom_range(31, 1));
          bits = crc_insert(bits);
          note = "header";
        end
        ERROR_MARKER_LANE: begin
          markers[argument][$urandom_range(3, 0)] = 1'b1;
          note = "marker";
        end
        ERROR_TRUNCATE: begin
          beats = argument;
          note = "truncated";
        end
        ERROR_STALL: begin
          stall_lane = $urandom_range(3, 0);
          stall_beat = $urandom_range(3, 1);
          stall_cycles = argument;
          note = "stall";
        end
        ERROR_NO_MARKER: begin
          markers[0] = 4'h0;
          note = "no marker";
        end
        ERROR_DROP_WORD: begin
          drop_lane = $urandom_range(3, 0);
          drop_beat = argument;
          note = "word dropped";
        end
        default: ;
      endcase
    endfunction
  endclass

  // Transmit side of the link partner
  class rxd_partner;
    // link
    int           next_seq;
    int           send_seq;
    int           acked;
    rxd_flit      history [int];
    int           credits [4];
    bit           obey_credits;
    int           round_trip;
    int           rewind_at [$];
    int           rewind_to [$];
    int           ignore_requests;
    int           stale_delay;
    int           ack_timeout;
    int           last_progress;
    int           max_unacked;

    // sources
    rxd_flit      directed [$];
    rxd_flit      pending_new;
    bit           have_pending;
    bit           next_found;
    int           auto_flits;
    int           auto_kind;
    int           error_plan [$];
    int           error_argument [$];
    idle_t        idle_plan [$];
    int           idle_after_plan [$];
    int           idle_percent;
    int           idle_most;
    rxd_transmission inject [$];
    bit           enabled;

    // line schedule
    int           rate_num;
    int           rate_den;
    int           rate_acc;
    int           min_interval;
    int           gap;
    int           last_start;
    int           next_allowed;
    rxd_transmission sending;
    bit           busy;
    int           sending_beat;
    int           sending_wait;
    bit           watching;
    rxd_transmission watched [$];
    schedule_entry_t schedule [64];
    int           pointer [4];
    int           skew [4];
    int           stall_until [4];

    // statistics
    int           flits_sent;
    int           new_flits;
    int           resent_flits;
    int           requests_seen;
    int           rewinds;
    int           credits_spent [4];
    int           credits_back [4];

    function new();
      for (int l = 0; l < 4; l++) begin
        skew[l] = 0;
        pointer[l] = 0;
        stall_until[l] = 0;
      end
      for (int i = 0; i < 64; i++) schedule[i] = '0;
      rate_num = 1;
      rate_den = 1;
      rate_acc = 0;
      min_interval = 0;
      gap = 0;
      idle_percent = 0;
      idle_most = 1;
      watching = 0;
      round_trip = 24;
      max_unacked = 48;
      obey_credits = 1;
      enabled = 1;
      ack_timeout = 2500;
      auto_kind = KIND_LINE;
      auto_flits = 0;
      flits_sent = 0;
      new_flits = 0;
      resent_flits = 0;
      requests_seen = 0;
      rewinds = 0;
      for (int c = 0; c < 4; c++) begin
        credits_spent[c] = 0;
        credits_back[c] = 0;
      end
      link_reset(0);
    endfunction

    // Link state after a core reset of the block
    function void link_reset(int cycle);
      next_seq = 0;
      send_seq = 0;
      acked = 0;
      history.delete();
      for (int c = 0; c < 4; c++) credits[c] = CREDITS[c];
      rewind_at.delete();
      rewind_to.delete();
      ignore_requests = 0;
      stale_delay = 0;
      have_pending = 0;
      directed.delete();
      inject.delete();
      error_plan.delete();
      error_argument.delete();
      idle_plan.delete();
      idle_after_plan.delete();
      sending = null;
      busy = 0;
      sending_beat = 0;
      sending_wait = 0;
      last_start = -1000;
      next_allowed = cycle;
      last_progress = cycle;
    endfunction

    function int absolute(logic [8:0] seq);
      return next_seq - ((next_seq - int'(seq)) & 511);
    endfunction

    function bit idle();
      return !busy && inject.size() == 0 && directed.size() == 0 && !have_pending &&
             auto_flits == 0 && send_seq >= next_seq && rewind_at.size() == 0;
    endfunction

    function bit all_acked();
      return acked >= next_seq;
    endfunction

    // Sideband as the transmit block sees it
    function void observe(int cycle, logic ack_valid, logic [8:0] ack_seq, logic replay_valid, logic [8:0] replay_seq,
                          logic [1:0] credit_req, logic [1:0] credit_rsp, logic [1:0] credit_wdata, logic credit_cfg);
      credits[0] += int'(credit_req);
      credits[1] += int'(credit_rsp);
      credits[2] += int'(credit_wdata);
      credits[3] += int'(credit_cfg);
      credits_back[0] += int'(credit_req);
      credits_back[1] += int'(credit_rsp);
      credits_back[2] += int'(credit_wdata);
      credits_back[3] += int'(credit_cfg);
      if (ack_valid) begin
        int a;
        a = absolute(ack_seq) + 1;
        if (a > acked && a <= next_seq) begin
          acked = a;
          last_progress = cycle;
        end
      end
      if (replay_valid) begin
        requests_seen++;
        if (ignore_requests > 0) begin
          ignore_requests--;
          $display("partner: cycle %0d request for %0d ignored", cycle, replay_seq);
        end else begin
          rewind_at.push_back(cycle + round_trip);
          rewind_to.push_back(absolute(replay_seq));
          if (stale_delay > 0) begin
            rewind_at.push_back(cycle + round_trip + stale_delay);
            rewind_to.push_back(absolute(replay_seq));
            stale_delay = 0;
          end
        end
      end
      while (rewind_at.size() > 0 && rewind_at[0] <= cycle) begin
        int to;
        void'(rewind_at.pop_front());
        to = rewind_to.pop_front();
        if (to <= next_seq && to >= next_seq - 400 && to >= 0) begin
          send_seq = to;
          rewinds++;
        end
      end
      if (ack_timeout > 0 && acked < next_seq && cycle - last_progress > ack_timeout) begin
        send_seq = acked;
        last_progress = cycle;
        rewinds++;
      end
      for (int i = 0; i < 4; i++) begin
        if (credits[i] > CREDITS[i] && obey_credits) $display("partner: cycle %0d class %0d holds %0d credits", cycle, i, credits[i]);
      end
    endfunction

    // random flit of the chosen kind
    function rxd_flit make_auto();
      rxd_flit f;
      f = new();
      for (int s = 0; s < 10; s++) begin
        case (auto_kind)
          KIND_LINE: begin
            f.seg_valid[s] = 1;
            f.seg_class[s] = $urandom_range(2, 0);
          end
          KIND_REQUEST: begin
            f.seg_valid[s] = 1;
            f.seg_class[s] = CLASS_REQUEST;
          end
          default: begin
            f.seg_valid[s] = $urandom_range(99, 0) < 85;
            f.seg_class[s] = $urandom_range(2, 0);
            // Keep to the four configuration credits, since a flit with more configuration segments is never sent.
            if ($urandom_range(99, 0) < 6 && f.class_count(CLASS_CONFIG) < CREDITS[CLASS_CONFIG]) begin
              case ($urandom_range(3, 0))
                0: f.set_config(s, 0, REG_ID, 0);
                1: f.set_config(s, 0, REG_SCRATCH, 0);
                2: f.set_config(s, 1, REG_SCRATCH, $urandom);
                default: f.set_config(s, 0, REG_ACCEPTED, 0);
              endcase
            end
          end
        endcase
      end
      return f;
    endfunction

    function bit credits_cover(rxd_flit f);
      if (!obey_credits) return 1;
      for (int c = 0; c < 4; c++) begin
        if (f.class_count(c) > credits[c]) return 0;
      end
      return 1;
    endfunction

    // next transmission: injections, then resends, then new flits
    function rxd_transmission next_transmission(int cycle);
      rxd_transmission t;
      rxd_flit f;
      next_found = 1;
      if (inject.size() > 0) begin
        t = inject.pop_front();
        return t;
      end
      if (send_seq < next_seq) begin
        f = history[send_seq];
        t = new(f.bits, send_seq);
        send_seq++;
        resent_flits++;
        return t;
      end
      next_found = 0;
      if (next_seq - acked >= max_unacked) return null;
      if (!have_pending) begin
        if (directed.size() > 0) begin
          pending_new = directed.pop_front();
          have_pending = 1;
        end else if (auto_flits > 0) begin
          pending_new = make_auto();
          have_pending = 1;
          auto_flits--;
        end
      end
      if (!have_pending) return null;
      if (!credits_cover(pending_new)) return null;
      next_found = 1;
      f = pending_new;
      have_pending = 0;
      f.seq = next_seq & 511;
      void'(f.build());
      history[next_seq] = f;
      if (history.exists(next_seq - 480)) history.delete(next_seq - 480);
      for (int c = 0; c < 4; c++) begin
        credits[c] -= f.class_count(c);
        credits_spent[c] += f.class_count(c);
      end
      t = new(f.bits, next_seq);
      next_seq++;
      send_seq = next_seq;
      new_flits++;
      if (error_plan.size() > 0) begin
        t.apply_error(error_plan.pop_front(), error_argument.pop_front());
        t.idle_before = idle_plan.pop_front();
        t.idle_after = idle_after_plan.pop_front();
      end
      return t;
    endfunction

    function void plan_error(int kind, int argument);
      plan_spaced(kind, argument, '0, 0);
    endfunction

    // a planned fault with idle cycles before the flit's beats and after its last
    function void plan_spaced(int kind, int argument, idle_t idle, int after);
      error_plan.push_back(kind);
      error_argument.push_back(argument);
      idle_plan.push_back(idle);
      idle_after_plan.push_back(after);
    endfunction

    // a raw flit with any sequence number, sent ahead of the normal ones
    function void inject_flit(rxd_flit f, int kind, int argument);
      void'(inject_spaced(f, kind, argument, '0, 0));
    endfunction

    function rxd_transmission inject_spaced(rxd_flit f, int kind, int argument, idle_t idle, int after);
      rxd_transmission t;
      void'(f.build());
      t = new(f.bits, f.seq);
      t.apply_error(kind, argument);
      t.idle_before = idle;
      t.idle_after = after;
      inject.push_back(t);
      return t;
    endfunction

    // random idle cycles before beats 1 to 4
    function void add_random_idle(rxd_transmission t);
      for (int b = 1; b < 5; b++) begin
        if ($urandom_range(99, 0) < idle_percent) t.idle_before[b] = t.idle_before[b] + 8'($urandom_range(idle_most, 1));
      end
    endfunction

    // Lane words of one cycle
    function void drive(int cycle, output lane_word_t [3:0] pins);
      schedule_entry_t entry;
      bit slot;
      bit starting;
      entry = '0;
      rate_acc += rate_num;
      slot = 0;
      if (rate_acc >= rate_den) begin
        rate_acc -= rate_den;
        slot = 1;
      end
      starting = slot && enabled && cycle - last_start >= min_interval && cycle >= next_allowed;
      // a flag and not a null test of the handle, which Verilator got wrong here
      if (!busy && starting) begin
        rxd_transmission next;
        next = next_transmission(cycle);
        if (next_found) begin
          busy = 1;
          sending = next;
          sending_beat = 0;
          sending_wait = 0;
          last_start = cycle;
          flits_sent++;
          if (idle_percent > 0) add_random_idle(sending);
          if (watching) watched.push_back(sending);
        end
      end

      // idle cycles inside a flit pass whether or not the cycle is a slot
      if (busy && sending_wait > 0) begin
        sending_wait--;
      end else if (slot && busy) begin
        if ($test$plusargs("trace")) $display("partner: cycle %0d beat %0d of %0d seq %0d", cycle, sending_beat, sending.beats, sending.seq);
        entry.valid = 1;
        entry.beat = sending.bits[1024*sending_beat +: 1024];
        entry.marker = sending.markers[sending_beat];
        if (sending_beat == sending.drop_beat) entry.drop[sending.drop_lane] = 1'b1;
        if (sending.stall_cycles > 0 && sending_beat == sending.stall_beat) begin
          stall_until[sending.stall_lane] = cycle + sending.stall_cycles;
        end
        sending.beat_cycle[sending_beat] = cycle;
        sending_beat++;
        if (sending_beat >= sending.beats) begin
          next_allowed = cycle + 1 + gap + sending.idle_after + (sending.stall_cycles > 0 ? 12 : 0);
          busy = 0;
          sending = null;
        end else begin
          sending_wait = int'(sending.idle_before[sending_beat]);
        end
      end
      schedule[cycle % 64] = entry;

      // each lane reads the schedule behind its skew and catches up over idle entries
      for (int l = 0; l < 4; l++) begin
        schedule_entry_t e;
        int target;
        target = cycle - skew[l];
        e = '0;
        if (pointer[l] < cycle - 60) pointer[l] = cycle - 60;
        if (cycle >= stall_until[l]) begin
          while (pointer[l] < target && !schedule[pointer[l] % 64].valid) pointer[l]++;
          if (pointer[l] <= target) begin
            e = schedule[pointer[l] % 64];
            pointer[l]++;
          end
        end
        // a dropped word leaves its lane idle in that cycle
        if (e.drop[l]) e.valid = 1'b0;
        pins[l].valid = e.valid;
        pins[l].marker = e.valid & e.marker[l];
        pins[l].data = e.valid ? lane_word_of(e.beat, l) : {8{$urandom}};
      end
    endfunction
  endclass

  // Switch core: ready patterns and the merge of each queue's two ports
  class rxd_switch_core;
    localparam int MODE_READY = 0;
    localparam int MODE_BUBBLES = 1;
    localparam int MODE_MERGE = 2;
    int  mode;
    int  bubble_percent;
    bit  hold [2];
    int  merge_next [3];
    int  transfers;

    // queue of each transfer, port 0 before port 1 in a cycle, while logging
    bit  logging;
    int  order_port [$];
    int  order_queue [$];

    function new();
      mode = MODE_READY;
      bubble_percent = 0;
      hold[0] = 0;
      hold[1] = 0;
      transfers = 0;
      logging = 0;
      reset();
    endfunction

    function void reset();
      for (int q = 0; q < 3; q++) merge_next[q] = 0;
    endfunction

    function logic [1:0] ready(logic [1:0] valid, logic [1:0][22:0] tag);
      logic [1:0] result;
      for (int p = 0; p < 2; p++) begin
        result[p] = 1'b1;
        if (hold[p]) result[p] = 1'b0;
        if (mode != MODE_READY && $urandom_range(99, 0) < bubble_percent) result[p] = 1'b0;
        // take a queue's segment only after its predecessor arrived in an earlier cycle
        if (mode == MODE_MERGE && valid[p]) begin
          int q;
          q = int'(tag[p][22:21]);
          if (q < 3 && int'(tag[p][20:13]) != (merge_next[q] & 255)) result[p] = 1'b0;
        end
      end
      return result;
    endfunction

    function void transferred(logic [1:0] moved, logic [1:0][22:0] tag);
      for (int p = 0; p < 2; p++) begin
        if (moved[p]) begin
          int q;
          q = int'(tag[p][22:21]);
          if (q < 3) merge_next[q]++;
          transfers++;
          if (logging) begin
            order_port.push_back(p);
            order_queue.push_back(q);
          end
        end
      end
    endfunction
  endclass

endpackage

package rp3mux_tb_pkg;
  import rp3mux_model::*;

  class bench_log;
    static longint cycle;
    static int errors;
    static int shown;
    static int show_limit = 40;
    static int stop_limit = 0;
    static string test;
    static bit show_slots;

    static function void error(string text);
      errors++;
      if (shown < show_limit) begin
        shown++;
        $display("BENCH ERROR [%s] cycle %0d: %s", test, cycle, text);
      end
      if (stop_limit > 0 && errors >= stop_limit) begin
        $display("BENCH FAIL: %0d errors, stopped early", errors);
        $finish;
      end
    endfunction

    static function void note(string text);
      $display("[%s] cycle %0d: %s", test, cycle, text);
    endfunction
  endclass

  // one random stream for the whole bench, seeded from +seed
  class dice;
    static bit [63:0] state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed(int value);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'hBF58_476D_1CE4_E5B9);
      if (state == 0)
        state = 1;
    endfunction

    static function bit [31:0] word();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    static function int range(int low, int high);
      return low + int'(word() % 32'(high - low + 1));
    endfunction
  endclass

  function automatic bit [127:0] random_payload();
    return {dice::word(), dice::word(), dice::word(), dice::word()};
  endfunction

  function automatic msg_t random_msg(bit [12:0] address);
    msg_t m;
    m = make_msg(address, 5'(dice::range(0, 30)), 6'(dice::word()), random_payload());
    return m;
  endfunction

  // message mix of one link
  class traffic;
    bit [12:0] node;
    int p_hit;
    int p_ctrl;
    bit [20:0] forced;
    bit [20:0] blank;
    bit idle;
    msg_t inject[$];
    bit reads_ok;
    int map_len[2];
    int hit_sets;
    int exact_entries;
    longint made;

    function new(bit [12:0] node);
      this.node = node;
      map_len[0] = 0;
      map_len[1] = 0;
      hit_sets = 3;
    endfunction

    function bit [12:0] hit_address();
      case (dice::range(0, hit_sets - 1))
        0: return 13'h0100 | 13'(dice::range(0, 255));
        1: return 13'h0345;
        2: return 13'h0770 | 13'(dice::range(0, 15));
        3: return 13'h1100 | 13'(dice::range(0, 255));
        default: return 13'h1400 + 13'(dice::range(0, exact_entries - 1));
      endcase
    endfunction

    function msg_t forward_msg();
      return random_msg(13'h0800 + 13'(dice::range(0, 511)));
    endfunction

    function msg_t control(bit [7:0] opcode, bit [7:0] space, bit [15:0] index, bit [31:0] data);
      return ctrl_msg(node, 5'(dice::word()), 6'(dice::word()), opcode, space, index, data,
                      {3'(dice::word()), 13'h1000 | 13'(dice::range(0, 4095))}, 8'(dice::word()),
                      {dice::word(), 8'(dice::word())});
    endfunction

    // control messages that leave the forwarding state as it is
    function msg_t harmless();
      int pick;
      pick = dice::range(0, 9);
      if (pick >= 6 && reads_ok) begin
        reads_ok = 0;
        case (dice::range(0, 3))
          0: begin
            bit [15:0] index;
            index = 16'(dice::range(0, 16));
            if (index == 11)
              index = 40;
            return control(8'h02, 8'h00, index, dice::word());
          end
          1: return control(8'h02, 8'h01, dice::range(0, 1) ? 16'(dice::range(0, 15)) : 16'(dice::range(60, 999)), dice::word());
          default: begin
            int which;
            which = dice::range(0, 1);
            if (map_len[which] > 0)
              return control(8'h02, 8'(2 + which), 16'(dice::range(0, map_len[which] - 1)), dice::word());
            return control(8'h02, 8'(2 + which), 16'(dice::range(512, 4000)), dice::word());
          end
        endcase
      end
      case (pick % 5)
        0: return control(8'h01, 8'h01, 16'd15, dice::word() & 32'h7FFF_FFFF);
        1: return control(8'(dice::range(3, 255)), 8'(dice::word()), 16'(dice::word()), dice::word());
        2: return control(8'h00, 8'h00, 16'(dice::word()), dice::word());
        3: return control(8'(dice::range(1, 2)), 8'(dice::range(4, 255)), 16'(dice::word()), dice::word());
        default: return control(8'h01, 8'h00, dice::range(0, 1) ? 16'd11 : 16'(dice::range(15, 300)), dice::word());
      endcase
    endfunction

    function msg_t make(int m);
      int r;
      made++;
      if (inject.size() > 0)
        return inject.pop_front();
      if (idle || blank[m])
        return empty_msg();
      r = dice::range(0, 99);
      if (forced[m] && p_hit + p_ctrl > 0)
        r = r % (p_hit + p_ctrl);
      if (r < p_hit)
        return random_msg(hit_address());
      if (r < p_hit + p_ctrl)
        return harmless();
      return forward_msg();
    endfunction
  endclass

  // a link PCS: groups of a K character and 21 messages, eight bytes per valid word
  class link_gen;
    traffic source;
    int lane;
    bit [15:0] pattern;
    int period;
    int pc;
    int frame_groups;
    int group;
    int pos;
    int dead;
    int start_phase;
    int start_group;
    msg_t current;
    bit running;
    bit held;
    longint stop_group;
    int stop_slot;
    int stop_cycles;
    int stop_left;
    bit stop_due;
    int stops;
    bit hold_start;
    int flip_mark;
    int flip_plain;
    int kill_k;
    int kill_skip;
    bit framing_pending;
    int framing_groups;
    bit realign_pending;
    int realign_lane;
    int realign_phase;
    int realign_dead;
    longint groups_done;

    function new(traffic source, int lane, bit [15:0] pattern, int period);
      this.source = source;
      this.lane = lane;
      this.pattern = pattern;
      this.period = period;
      pc = 0;
      pos = -1;
      dead = 0;
      start_phase = -1;
      start_group = 0;
      frame_groups = 0;
      group = 0;
      stop_group = -1;
    endfunction

    // stop for the given cycles after the word that completes slice 1 (bytes 3 to 10) of a message, given by the
    // groups_done count of its group and its place in the group, so that its last slice comes that much later
    function void stop_after_slice1(longint at_group, int slot, int cycles);
      stop_group = at_group;
      stop_slot = slot;
      stop_cycles = cycles;
    endfunction

    // cycles from the next one to the word that carries the byte n bytes after the next byte, while the link runs
    function int cycles_to(int n);
      int words;
      words = 0;
      for (int c = 0; c < period * (n / 8 + 1); c++) begin
        if (pattern[(pc + c) % period]) begin
          if (words == n / 8)
            return c;
          words++;
        end
      end
      return -1;
    endfunction

    function void start_framing(int groups);
      framing_pending = 1;
      framing_groups = groups;
    endfunction

    // lose the receiver's alignment, then start again at another lane and valid-pattern phase
    function void realign(int new_lane, int phase, int dead_bytes);
      realign_pending = 1;
      realign_lane = new_lane;
      realign_phase = phase;
      realign_dead = dead_bytes;
    endfunction

    // the next frame mark comes one group later, which moves the receiver's frame boundary by one group
    function void delay_frame();
      if (frame_groups > 0)
        group = (group + frame_groups - 1) % frame_groups;
    endfunction

    // the next valid word starts a group at the given lane
    function void restart(int new_lane, int first_group, int kill);
      kill_k = kill;
      kill_skip = kill > 0 ? 1 : 0;
      pc = 0;
      pos = -1;
      dead = 0;
      lane = new_lane;
      start_phase = -1;
      start_group = first_group;
      realign_pending = 0;
    endfunction

    function int valid_index(int at);
      int n;
      n = 0;
      for (int i = 0; i < at; i++)
        n += pattern[i];
      return n;
    endfunction

    function void next_word(output bit valid, output bit [63:0] data, output bit [7:0] k);
      bit on;
      int vi;
      on = pattern[pc];
      vi = valid_index(pc);
      pc = (pc + 1) % period;
      valid = 0;
      data = '0;
      k = '0;
      if (stop_left > 0) begin
        stop_left--;
        held = stop_left > 0;
        return;
      end
      if (!running || held || !on)
        return;
      valid = 1;
      for (int l = 0; l < 8; l++) begin
        bit [7:0] b;
        bit kf;
        next_byte(l, vi, b, kf);
        data[8 * l +: 8] = b;
        k[l] = kf;
      end
      if (stop_due) begin
        stop_due = 0;
        stop_left = stop_cycles;
        held = 1;
        stops++;
      end
    endfunction

    function void next_byte(int l, int vi, output bit [7:0] b, output bit kf);
      b = 0;
      kf = 0;
      if (pos < 0) begin
        if (dead > 0) begin
          dead--;
          return;
        end
        if (l != lane || (start_phase >= 0 && vi != start_phase) || hold_start)
          return;
        pos = 0;
        group = start_group;
      end
      if (pos == 0) begin
        bit last;
        last = frame_groups > 0 && group == frame_groups - 1;
        b = last ? K28_7 : K28_5;
        kf = 1;
        if (last && flip_mark > 0) begin
          b = K28_5;
          flip_mark--;
        end else if (!last && frame_groups > 0 && flip_plain > 0) begin
          b = K28_7;
          flip_plain--;
        end
        if (kill_k > 0) begin
          if (kill_skip > 0) begin
            kill_skip--;
          end else begin
            b = 8'h00;
            kf = 0;
            kill_k--;
          end
        end
      end else begin
        int index;
        index = (pos - 1) % 19;
        if (index == 0)
          current = source.make((pos - 1) / 19);
        if (index == 10 && groups_done == stop_group && (pos - 1) / 19 == stop_slot) begin
          stop_due = 1;
          stop_group = -1;
        end
        b = msg_byte(current, index);
      end
      pos++;
      if (pos == GROUP_BYTES) begin
        pos = 0;
        groups_done++;
        group = frame_groups > 0 ? (group + 1) % frame_groups : 0;
        if (framing_pending) begin
          framing_pending = 0;
          frame_groups = framing_groups;
          group = frame_groups - 1;
        end
        if (realign_pending) begin
          realign_pending = 0;
          pos = -1;
          dead = realign_dead;
          lane = realign_lane;
          start_phase = realign_phase;
          start_group = frame_groups > 0 ? frame_groups - 1 : 0;
        end
      end
    endfunction
  endclass

  class slot_record;
    tx_frame frame;
    int slot;
    longint t_out;
    longint t_byte11;
    longint seq_out;
    slot_prediction prediction;
    bit [7:0] got[19];
    bit unknown[19];
    int count;
  endclass

  // outcome of a slot that reads a message the test follows
  class followed_read;
    slot_record slot;
    msg_t got;
    int nbytes;
  endclass

  class latency_stats;
    int lo[int];
    int hi[int];
    int all_lo;
    int all_hi;
    int count;

    function new();
      all_lo = 1 << 30;
      all_hi = -1;
    endfunction

    function void add(int entry, int latency);
      count++;
      if (!lo.exists(entry) || latency < lo[entry])
        lo[entry] = latency;
      if (!hi.exists(entry) || latency > hi[entry])
        hi[entry] = latency;
      if (latency < all_lo)
        all_lo = latency;
      if (latency > all_hi)
        all_hi = latency;
    endfunction

    function int spread_per_entry();
      int s;
      s = 0;
      foreach (lo[e])
        if (hi[e] - lo[e] > s)
          s = hi[e] - lo[e];
      return s;
    endfunction

    function int spread_all();
      return count == 0 ? 0 : all_hi - all_lo;
    endfunction
  endclass

  // compares every word of one transmit port with the model, slot by slot
  class tx_checker;
    int dir;
    string name;
    rp3mux_ref model;
    slot_record open_slots[longint];
    latency_stats latency;
    longint slots_checked;
    longint slots_full;
    longint window_start;
    longint window_stop;
    longint window_slots;
    longint window_full;
    longint local_sent;
    longint local_kept;
    longint local_checked;
    longint responses_sent;
    longint forwarded;
    longint oldest;
    longint early_reads;
    longint early_empty;
    longint torn;
    longint late_empty;
    int loose_pos;
    bit [7:0] loose_bytes[19];
    msg_t cut_local;
    bit cut_local_held;
    slot_record last_kept;
    slot_record last_local;
    bit follow[longint];
    followed_read followed[longint];

    function new(int dir, rp3mux_ref model);
      this.dir = dir;
      this.model = model;
      name = dir == 0 ? "dn_tx" : "up_tx";
      latency = new;
      window_start = -1;
      window_stop = -1;
      loose_pos = -1;
    endfunction

    function void clear();
      open_slots.delete();
      loose_pos = -1;
    endfunction

    function bit take_local(msg_t m);
      if (dir == 0) begin
        if (model.dl_local.size() > 0 && model.dl_local[0].msg == m) begin
          void'(model.dl_local.pop_front());
          local_sent++;
          return 1;
        end
        return 0;
      end
      if (model.ul_local.size() > 0 && model.ul_local[0].msg == m) begin
        void'(model.ul_local.pop_front());
        local_sent++;
        return 1;
      end
      if (model.responses.size() > 0 && (model.responses[0].msg == m ||
                                         ((model.responses[0].probe || model.responses[0].either) &&
                                          model.responses[0].alternative == m))) begin
        if (model.responses[0].probe)
          model.cfg.probe_present[model.responses[0].index] = model.responses[0].msg == m;
        void'(model.responses.pop_front());
        responses_sent++;
        return 1;
      end
      return 0;
    endfunction

    function bit received(msg_t m);
      link_rx_model rx;
      rx = dir == 0 ? model.up_rx : model.dn_rx;
      foreach (rx.msgs[s])
        if (rx.msgs[s].msg == m && rx.msgs[s].in_frame && rx.msgs[s].kind == KIND_FORWARD)
          return 1;
      return 0;
    endfunction

    // while the frame timing is not known, find groups by their K characters
    function void loose_byte(bit [7:0] b, bit kf);
      int index;
      if (kf) begin
        loose_pos = 1;
        return;
      end
      if (loose_pos < 1)
        return;
      if (loose_pos >= GROUP_BYTES) begin
        loose_pos = -1;
        return;
      end
      index = (loose_pos - 1) % 19;
      loose_bytes[index] = b;
      loose_pos++;
      if (index == 18) begin
        msg_t m;
        for (int i = 0; i < 19; i++)
          m = set_byte(m, i, loose_bytes[i]);
        if (m != empty_msg() && !take_local(m) && !received(m))
          bench_log::error($sformatf("%s sent %s, which was never received, before its frame timing was known", name,
                                     hex_msg(m)));
      end
    endfunction

    function bit prefix_equal(msg_t a, slot_record r, int bytes = 19);
      for (int i = 0; i < r.count && i < bytes; i++)
        if (r.unknown[i] || msg_byte(a, i) != r.got[i])
          return 0;
      return 1;
    endfunction

    function string describe(slot_record r);
      string s;
      s = "";
      foreach (r.prediction.alternatives[i])
        s = {s, " ", hex_msg(r.prediction.alternatives[i])};
      if (r.prediction.local_slot) begin
        if (dir == 0 && model.dl_local.size() > 0)
          s = {s, " or local ", hex_msg(model.dl_local[0].msg)};
        if (dir == 1 && model.ul_local.size() > 0)
          s = {s, " or local ", hex_msg(model.ul_local[0].msg)};
        if (dir == 1 && model.responses.size() > 0)
          s = {s, " or response ", hex_msg(model.responses[0].msg)};
      end
      return s;
    endfunction

    // the bytes of a slot so far are those of a message at the head of its local queue
    function bit head_prefix(slot_record r);
      if (dir == 0)
        return model.dl_local.size() > 0 && prefix_equal(model.dl_local[0].msg, r);
      if (model.ul_local.size() > 0 && prefix_equal(model.ul_local[0].msg, r))
        return 1;
      return model.responses.size() > 0 && (prefix_equal(model.responses[0].msg, r) ||
                                            ((model.responses[0].probe || model.responses[0].either) &&
                                             prefix_equal(model.responses[0].alternative, r)));
    endfunction

    function void hold_cut_local(slot_record r, msg_t m);
      if (r.count < 19) begin
        cut_local = m;
        cut_local_held = 1;
      end
    endfunction

    // A local slot that sends a message from behind the head of its queue shows the ones ahead of it lost, a cut
    // slot's kept message among them. They are reported once and dropped, so that the slots after it are checked
    // against the queue as it stands.
    function bit skipped_local(slot_record r, msg_t got);
      local_item items[$];
      int found;
      string lost;
      items = dir == 0 ? model.dl_local : model.ul_local;
      found = -1;
      for (int i = 1; i < items.size() && found < 0; i++)
        if (items[i].msg == got)
          found = i;
      if (found < 0)
        return 0;
      lost = "";
      for (int i = 0; i < found; i++)
        lost = {lost, " ", hex_msg(items[i].msg)};
      if (last_kept != null && prefix_equal(items[0].msg, last_kept))
        lost = {lost, $sformatf(" (kept at the head when frame %0d slot %0d was cut after %0d bytes)", last_kept.frame.id,
                                last_kept.slot, last_kept.count)};
      bench_log::error($sformatf("%s frame %0d slot %0d (map entry %0d, first word in cycle %0d): sent local message %s, lost from ahead of it in the queue:%s",
                                 name, r.frame.id, r.slot, r.prediction.entry, r.t_out, hex_msg(got), lost));
      repeat (found + 1) begin
        if (dir == 0)
          void'(model.dl_local.pop_front());
        else
          void'(model.ul_local.pop_front());
      end
      local_sent++;
      last_local = r;
      return 1;
    endfunction

    function void finish_slot(slot_record r, bit cut_short = 0);
      msg_t got;
      bit is_empty;
      got = '0;
      for (int i = 0; i < 19; i++)
        got = set_byte(got, i, i < r.count ? r.got[i] : 8'h00);
      if (bench_log::show_slots)
        $display("SLOT %s cycle %0d frame %0d slot %0d bytes %0d %s", name, r.t_out, r.frame.id, r.slot, r.count, hex_msg(got));
      slots_checked++;
      if (r.prediction.target != null && follow.exists(r.prediction.target.seq)) begin
        followed_read f;
        f = new;
        f.slot = r;
        f.got = got;
        f.nbytes = r.prediction.target.nbytes;
        followed[r.prediction.target.seq] = f;
      end
      is_empty = r.count == 19 && got == empty_msg();
      if (!is_empty)
        slots_full++;
      if (window_start >= 0 && r.t_out >= window_start && r.t_out < window_stop && r.count == 19) begin
        window_slots++;
        if (!is_empty)
          window_full++;
      end
      // a local slot goes out empty only if its queue was empty when the slot took it
      if (r.prediction.local_views == 4 && is_empty) begin
        string waiting;
        waiting = model.missed_local(dir, r.t_out);
        local_checked++;
        if (waiting != "") begin
          bench_log::error($sformatf("%s frame %0d slot %0d (map entry %0d, first word in cycle %0d) went out empty with %s",
                                     name, r.frame.id, r.slot, r.prediction.entry, r.t_out, waiting));
          return;
        end
      end
      if (r.prediction.early != null)
        early_reads++;
      foreach (r.prediction.alternatives[i]) begin
        if (!prefix_equal(r.prediction.alternatives[i], r))
          continue;
        // a message whose last word has not come cannot have left whole, whatever the payload of its entry
        if (r.count == 19 && r.prediction.sources[i] != null && !r.prediction.sources[i].complete)
          continue;
        if (r.prediction.early != null && r.prediction.sources[i] == null && !r.prediction.empty_sure) begin
          early_empty++;
          check_early_empty(r);
        end
        if (r.prediction.sources[i] != null) begin
          r.prediction.sources[i].seen = 1;
          forwarded++;
          // incoming slots between the message and the newest one received when its slot left
          if (r.seq_out - r.prediction.sources[i].seq > oldest)
            oldest = r.seq_out - r.prediction.sources[i].seq;
          // a frame whose base the bench cannot tell apart from a void one is no latency sample
          if (dir == 0 && r.frame.base_state == BASE_VALID)
            latency.add(r.prediction.entry, int'(real'(r.t_out) - r.prediction.sources[i].tc_first));
        end
        return;
      end
      if (r.prediction.local_slot) begin
        // a local message whose slot a frame start event cut short stays at the head of its queue
        if (cut_short && head_prefix(r)) begin
          local_kept++;
          last_kept = r;
          return;
        end
        // one whose slot the bench lost track of may have stayed there as well, and leave again whole
        if (cut_local_held && r.count == 19) begin
          cut_local_held = 0;
          if (got == cut_local)
            return;
        end
        if (dir == 0) begin
          if (model.dl_local.size() > 0 && prefix_equal(model.dl_local[0].msg, r)) begin
            hold_cut_local(r, model.dl_local[0].msg);
            void'(model.dl_local.pop_front());
            local_sent++;
            last_local = r;
            return;
          end
        end else begin
          if (model.ul_local.size() > 0 && prefix_equal(model.ul_local[0].msg, r)) begin
            hold_cut_local(r, model.ul_local[0].msg);
            void'(model.ul_local.pop_front());
            local_sent++;
            last_local = r;
            return;
          end
          if (model.responses.size() > 0 && (prefix_equal(model.responses[0].msg, r) ||
                                             ((model.responses[0].probe || model.responses[0].either) &&
                                              prefix_equal(model.responses[0].alternative, r)))) begin
            hold_cut_local(r, prefix_equal(model.responses[0].msg, r) ? model.responses[0].msg : model.responses[0].alternative);
            if (model.responses[0].probe)
              model.cfg.probe_present[model.responses[0].index] = prefix_equal(model.responses[0].msg, r);
            void'(model.responses.pop_front());
            responses_sent++;
            last_local = r;
            return;
          end
        end
        if (r.count == 19 && skipped_local(r, got))
          return;
      end
      // the header of the expected message with a payload that is not its own
      if (r.prediction.target != null && r.count == 19 && got[151:128] == r.prediction.target.msg[151:128] &&
          got[127:0] != r.prediction.target.msg[127:0]) begin
        torn++;
        bench_log::error($sformatf("%s frame %0d slot %0d (first word in cycle %0d): torn message, header of incoming slot %0d with payload %h, its own %h",
                                   name, r.frame.id, r.slot, r.t_out, r.prediction.target.seq, got[127:0],
                                   r.prediction.target.msg[127:0]));
        return;
      end
      for (int i = 0; i < r.count; i++)
        if (r.unknown[i])
          got = set_byte(got, i, 8'hXX);
      bench_log::error($sformatf("%s frame %0d slot %0d (map entry %0d, first word in cycle %0d%s): sent %s, expected%s",
                                 name, r.frame.id, r.slot, r.prediction.entry, r.t_out,
                                 r.count < 19 ? $sformatf(", cut after %0d bytes", r.count) : "",
                                 r.count < 19 ? hex_msg(got) : hex_msg(got), describe(r)));
    endfunction

    // a read while the payload was on its way leaves empty only if its slice 1 was not in time, its slot reads
    // slice 2 soon after slice 0, or its last word did not follow in time, as when the link stopped after slice 1
    function void check_early_empty(slot_record r);
      rx_msg m;
      m = r.prediction.early;
      if (r.count < 19 || m.nbytes < 11)
        return;
      if (!m.complete || real'(r.t_out) - m.tc_last < real'(LAST_SEEN))
        return;
      if (real'(r.t_out) - m.tc_last < real'(LAST_SEEN + 1) && r.t_byte11 - r.t_out < PAYLOAD_SPREAD + 1)
        return;
      if (real'(r.t_out) - m.tc_slice1 >= real'(SLICE1_SEEN + int'(r.slot == 0 && r.frame.cut_before)) && real'(r.t_out) - m.tc_header >= real'(HEADER_SEEN) &&
          r.t_byte11 - r.t_out >= PAYLOAD_SPREAD)
        bench_log::error($sformatf("%s frame %0d slot %0d (first word in cycle %0d, byte 11 in cycle %0d): empty, expected incoming slot %0d whole, whose header came %0.1f and byte 10 %0.1f cycles before",
                                   name, r.frame.id, r.slot, r.t_out, r.t_byte11, m.seq, real'(r.t_out) - m.tc_header,
                                   real'(r.t_out) - m.tc_slice1));
    endfunction

    function void cut_frame(tx_frame f, bit cut_short);
      longint keys[$];
      foreach (open_slots[key])
        if (open_slots[key].frame == f)
          keys.push_back(key);
      foreach (keys[i]) begin
        finish_slot(open_slots[keys[i]], cut_short);
        open_slots.delete(keys[i]);
      end
    endfunction

    function void take_byte(tx_frame f, int slot, int index, logic [7:0] value, longint c);
      longint key;
      slot_record r;
      key = longint'(f.id) * 65536 + slot;
      if (index == 0) begin
        r = new;
        r.frame = f;
        r.slot = slot;
        r.t_out = c;
        r.seq_out = dir == 0 ? model.up_rx.seq : model.dn_rx.seq;
        r.prediction = model.predict(dir, f, slot, c);
        open_slots[key] = r;
      end else if (!open_slots.exists(key)) begin
        return;
      end
      r = open_slots[key];
      if (index == 11)
        r.t_byte11 = c;
      r.got[index] = value;
      r.unknown[index] = $isunknown(value);
      r.count = index + 1;
      if (index == 18) begin
        finish_slot(r);
        open_slots.delete(key);
      end
    endfunction

    function void check(longint c, logic valid, logic [63:0] data, logic [7:0] k);
      tx_expect e;
      e = model.tx[dir].step(c);
      if ($isunknown(valid)) begin
        bench_log::error($sformatf("%s_valid is unknown", name));
        return;
      end
      if (!valid) begin
        if (data !== '0 || k !== '0)
          bench_log::error($sformatf("%s idle cycle carries data %h k %b", name, data, k));
      end else if ($isunknown(k)) begin
        bench_log::error($sformatf("%s K flags unknown: %h k %b", name, data, k));
        return;
      end
      if (e.cut != null)
        cut_frame(e.cut, e.cut_short);
      if (!e.known) begin
        if (!valid)
          return;
        if ($isunknown(data))
          bench_log::error($sformatf("%s word has unknown bits: %h", name, data));
        for (int l = 0; l < 8; l++) begin
          bit [7:0] b;
          b = data[8 * l +: 8];
          if (k[l] && !(b inside {K28_5, K28_7}))
            bench_log::error($sformatf("%s lane %0d has K flag on %h", name, l, b));
          loose_byte(b, k[l]);
        end
        return;
      end
      loose_pos = -1;
      if (valid !== e.valid) begin
        bench_log::error($sformatf("%s_valid is %b, expected %b (frame %0d started in cycle %0d)", name, valid,
                                   e.valid, model.tx[dir].cur.id, model.tx[dir].cur.start));
        return;
      end
      if (!valid)
        return;
      for (int l = 0; l < 8; l++) begin
        logic [7:0] b;
        b = data[8 * l +: 8];
        case (e.role[l])
          1: begin
            if (k[l] !== 1'b1 || b !== e.kvalue[l])
              bench_log::error($sformatf("%s lane %0d: K flag %b byte %h, expected K character %h (frame %0d)",
                                         name, l, k[l], b, e.kvalue[l], e.frame[l].id));
          end
          2: begin
            if (k[l] !== 1'b0)
              bench_log::error($sformatf("%s lane %0d: K flag set on a message byte %h", name, l, b));
            take_byte(e.frame[l], e.slot[l], e.index[l], b, c);
          end
          3: begin
            if (k[l] !== 1'b0 || b !== 8'h00)
              bench_log::error($sformatf("%s lane %0d: K flag %b byte %h, expected an idle byte", name, l, k[l], b));
          end
          default: ;
        endcase
      end
      if (e.tail_cut != null)
        cut_frame(e.tail_cut, 1);
    endfunction
  endclass

  // Byte positions of a transmit port, found from its K characters alone. A slice of the forwarding buffer is read a
  // fixed number of cycles before the word that carries its first byte (byte 0, 3 or 11 of the message) leaves. Such
  // words come in consecutive cycles only where a frame start event cuts a slot, and two such pairs never come within
  // PAIR_GAP cycles, so no slice is read in three consecutive cycles or in two pairs close together, which is what a
  // write held in the buffer's pre-stage would need to wait a second time.
  class slice_spacing;
    localparam int PAIR_GAP = 16;
    localparam int FIRST_BYTE[3] = '{0, 3, 11};
    string name;
    int words;
    int comma;
    bit carried[3];
    longint pair_at[3];
    longint pairs;

    function new(string name);
      this.name = name;
      clear();
    endfunction

    function void clear();
      words = -1;
      foreach (carried[s]) begin
        carried[s] = 0;
        pair_at[s] = -PAIR_GAP;
      end
    endfunction

    function void step(longint c, logic valid, logic [63:0] data, logic [7:0] k);
      bit now[3];
      int found;
      foreach (now[s])
        now[s] = 0;
      if (valid === 1'b1 && !$isunknown(k)) begin
        found = -1;
        for (int l = 7; l >= 0; l--)
          if (k[l])
            found = l;
        for (int l = 0; l < 8; l++) begin
          int offset;
          if (found >= 0 && l >= found)
            offset = l - found;
          else if (words >= 0)
            offset = (8 * words + l - comma) % GROUP_BYTES;
          else
            continue;
          if (offset == 0)
            continue;
          foreach (FIRST_BYTE[s])
            if ((offset - 1) % 19 == FIRST_BYTE[s])
              now[s] = 1;
        end
        if (found >= 0) begin
          words = 1;
          comma = found;
        end else if (words >= 0) begin
          words++;
        end
      end
      foreach (now[s]) begin
        if (now[s] && carried[s]) begin
          pairs++;
          if (c - pair_at[s] < PAIR_GAP)
            bench_log::error($sformatf("%s carries byte %0d of a slot in consecutive cycles again %0d cycles after the last pair",
                                       name, FIRST_BYTE[s], c - pair_at[s]));
          pair_at[s] = c;
        end
        carried[s] = now[s];
      end
    endfunction
  endclass

endpackage

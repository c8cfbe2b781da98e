package rp3mux_model;

  localparam int GROUP_BYTES = 400;
  localparam int GROUP_MSGS = 21;
  localparam int GROUP_WORDS = 50;
  localparam bit [7:0] K28_5 = 8'hBC;
  localparam bit [7:0] K28_7 = 8'hFC;

  localparam int KIND_FORWARD = 0;
  localparam int KIND_HIT = 1;
  localparam int KIND_CONTROL = 2;

  localparam int BASE_VOID = 0;
  localparam int BASE_VALID = 1;
  localparam int BASE_EITHER = 2;

  localparam int SPACE_REG = 0;
  localparam int SPACE_TABLE = 1;
  localparam int SPACE_DL_MAP = 2;
  localparam int SPACE_UL_MAP = 3;
  localparam int SPACE_BIST = 4;

  // REVISION register: release 1.7 and 2.3
  localparam bit [15:0] REVISION = 16'h0108;

  // forwarding buffer entries per direction, 512 or 1,024 as the define gives the depth
  localparam int SLOTS = 1 << rp3mux_pkg::ENTRY_W;

  // a read whose message lies this many incoming slots or more behind the newest header leaves empty
  localparam int GUARD_SLOTS = SLOTS - 8;

  // received messages kept for lookups and loss counts, and cycles of upstream valid pattern kept for the replay
  localparam int KEPT_MSGS = 4 * SLOTS;
  localparam int KEPT_CYCLES = 16 * SLOTS;

  // the bench programs only entries that exist for every table size
  localparam int TABLE_MIN = 16;
  localparam int TABLE_MAX = 48;

  // margins of the ambiguity windows, in core cycles
  localparam int CFG_EARLY = 48;
  localparam int CFG_LATE = 4;
  localparam int READ_NEVER = 4;
  localparam int UL_READ_SAFE = 40;
  localparam int UL_BOUNDARY_SAFE = 48;
  localparam int MIXED_READ_SAFE = 40;

  // a downlink read at equal rates finds its payload in the buffer when the message's last word was at up_rx
  // PAYLOAD_SEEN cycles or more before the slot's first word left, and misses its header when that came fewer than
  // HEADER_SEEN cycles before. Otherwise it leaves whole or empty, and whole when the word with byte 10 was at up_rx
  // SLICE1_SEEN cycles before, the header HEADER_SEEN cycles before, the last word LAST_SEEN cycles before, and the
  // slot's byte 11 leaves PAYLOAD_SPREAD cycles or more after its byte 0, one cycle more if the last word came just
  // LAST_SEEN cycles before. A running link always brings the last word by then; one that stops after slice 1 does
  // not, and the read leaves empty. In slot 0 of a frame whose frame start event cut the frame before short, the cut
  // slot reads slice 1 in the cycle before, so PAYLOAD_SEEN and SLICE1_SEEN are one cycle more there.
  localparam int PAYLOAD_SEEN = 8;
  localparam int SLICE1_SEEN = 9;
  localparam int HEADER_SEEN = 10;
  localparam int LAST_SEEN = 4;
  localparam int PAYLOAD_SPREAD = 5;
  localparam int OVERWRITE_SAFE = 40;
  localparam int FIFO_FLIGHT = 24;
  localparam int PATTERN_SETTLE = 14;

  // a header sees a table write whose control message ended this many cycles before it at up_rx
  localparam int TABLE_SEEN = 2;

  // a slot sees a map write whose control message ended this many cycles before its first byte left, and may see
  // one that ended up to MAP_WAIT cycles later
  localparam int MAP_SEEN = 18;
  localparam int MAP_WAIT = 4;

  // a slot sees MAP_VALID as written this many cycles before it left
  localparam int VALID_SEEN = 10;

  // the guard of a slot counts a header that was at the receiver's pins this many cycles before the slot's first
  // word left (downlink, uplink), and may count one up to LATE_UNSURE cycles either side of that
  localparam int LATE_SEEN[2] = '{9, 13};
  localparam int LATE_UNSURE = 1;

  // a late read sets its bit when its slot's first word leaves this many cycles or more after a STATUS write that
  // clears it (the write's own cycle in the block, where the read wins), and is cleared by the write when earlier
  localparam int LATE_CLEAR_SEEN = 8;

  // an up_tx frame takes an UP_TX_LANE written this many cycles before its first word left
  localparam int LANE_SEEN = 14;

  // a frame boundary takes a DL_DELAY or UL_DELAY written this many cycles before its word or pulse
  localparam int DELAY_SEEN = 3;

  // a boundary is not used while the frame start of an earlier one is due this many cycles or more later
  localparam int START_DUE = 12;

  // slots that leave from this many cycles after the cycle before the bist_start edge to this many cycles after
  // bist_done rises are empty
  localparam int BIST_FIRST_EMPTY = 6;
  localparam int BIST_LAST_EMPTY = 7;

  // a loc_in message that leaves the skid register at once is steered by a STEER written this many cycles before it
  // was accepted; the bench changes STEER only while neither local queue can be full
  localparam int STEER_SEEN = 3;

  // a local message is in its queue this many cycles after it was accepted, and a local slot takes the queue as it
  // stands this many cycles before it leaves
  localparam int LOCAL_QUEUED = 2;
  localparam int LOCAL_TAKEN = 3;

  typedef bit [151:0] msg_t;

  function automatic msg_t empty_msg();
    msg_t m;
    m = '0;
    m[138:134] = 5'h1F;
    return m;
  endfunction

  function automatic bit [7:0] msg_byte(msg_t m, int i);
    return m[151 - 8 * i -: 8];
  endfunction

  function automatic msg_t set_byte(msg_t m, int i, bit [7:0] b);
    m[151 - 8 * i -: 8] = b;
    return m;
  endfunction

  function automatic bit [12:0] msg_addr(msg_t m);
    return m[151:139];
  endfunction

  function automatic msg_t make_msg(bit [12:0] address, bit [4:0] kind, bit [5:0] stamp, bit [127:0] payload);
    return {address, kind, stamp, payload};
  endfunction

  function automatic msg_t ctrl_msg(bit [12:0] node, bit [4:0] kind, bit [5:0] stamp, bit [7:0] opcode,
                                    bit [7:0] space, bit [15:0] index, bit [31:0] data, bit [15:0] reply_to,
                                    bit [7:0] tag, bit [39:0] filler);
    return {node, kind, stamp, opcode, space, index, data, reply_to, tag, filler};
  endfunction

  function automatic string hex_msg(msg_t m);
    return $sformatf("%038h", m);
  endfunction

  // valid words per pattern period: {0,2,3,5,6} of 8 and {0,3,6,9,12} of 16
  function automatic bit fixed_valid(bit rate, int offset);
    if (rate == 1'b0)
      return offset % 8 inside {0, 2, 3, 5, 6};
    return offset % 16 inside {0, 3, 6, 9, 12};
  endfunction

  class rx_msg;
    longint seq;
    msg_t msg;
    int nbytes;
    bit in_frame;
    real tc_first;
    real tc_header;
    real tc_slice1;
    real tc_last;
    int kind;
    bit complete;
    bit dropped;
    bit maybe;
    bit seen;
    int group_slot;
  endclass

  class rx_boundary;
    real tc;
    longint base;
    bit taken;
    bit maybe_taken;
  endclass

  // receive side of either link: comma hunt, group alignment, frame flywheel, slot numbering
  class link_rx_model;
    string name;
    bit aligned;
    int lane;
    int miss;
    int pos;
    bit group_in_frame;
    int group_slot_base;
    bit in_frame;
    bit candidate;
    int count;
    int frame_pos;
    int miss_mark;
    longint seq;
    rx_msg current;
    rx_msg msgs[longint];
    rx_msg done_q[$];
    rx_msg header_q[$];
    rx_boundary bounds[$];
    int boundary_count;
    bit lost_alignment;
    bit lane_changed;
    bit found_comma;
    longint prune_seq;
    bit trace;

    function new(string name);
      this.name = name;
      reset(1'b1);
    endfunction

    function void reset(bit clear_seq);
      aligned = 0;
      lane = 0;
      miss = 0;
      pos = 0;
      in_frame = 0;
      candidate = 0;
      count = 0;
      frame_pos = 0;
      miss_mark = 0;
      group_in_frame = 0;
      group_slot_base = -1;
      if (current != null)
        current.dropped = 1;
      current = null;
      if (clear_seq) begin
        seq = 0;
        prune_seq = 0;
        msgs.delete();
        bounds.delete();
        boundary_count = 0;
      end
      done_q.delete();
      header_q.delete();
    endfunction

    function void word(bit [63:0] data, bit [7:0] k, real tc, int frame_groups);
      for (int l = 0; l < 8; l++)
        take_byte(data[8 * l +: 8], k[l], l, tc, frame_groups);
    endfunction

    function void group_start(bit mark, real tc, int frame_groups);
      bit boundary;
      boundary = 0;
      if (in_frame) begin
        frame_pos = (frame_pos + 1) % frame_groups;
        group_in_frame = 1;
        boundary = (frame_pos == 0);
        if (frame_pos == frame_groups - 1) begin
          if (mark) begin
            miss_mark = 0;
          end else begin
            miss_mark++;
            if (miss_mark >= 3) begin
              in_frame = 0;
              group_in_frame = 0;
              boundary = 0;
            end
          end
        end
      end else begin
        group_in_frame = 0;
        if (candidate) begin
          count++;
          if (count == frame_groups) begin
            candidate = 0;
            if (mark) begin
              in_frame = 1;
              frame_pos = frame_groups - 1;
              miss_mark = 0;
            end
          end else if (mark) begin
            count = 0;
          end
        end else if (mark) begin
          candidate = 1;
          count = 0;
        end
      end
      group_slot_base = group_in_frame ? frame_pos * GROUP_MSGS : -1;
      if (boundary) begin
        rx_boundary b;
        b = new;
        b.tc = tc;
        b.base = seq;
        bounds.push_back(b);
        if (trace)
          $display("%s boundary at %0f base %0d", name, tc, seq);
        boundary_count++;
        if (bounds.size() > 16)
          void'(bounds.pop_front());
      end
    endfunction

    function void take_byte(bit [7:0] value, bit kflag, int l, real tc, int frame_groups);
      bit comma;
      int index;
      comma = kflag && (value == K28_5 || value == K28_7);
      if (!aligned) begin
        if (!comma)
          return;
        aligned = 1;
        if (trace)
          $display("%s comma found at %0f lane %0d (%s)", name, tc, l, value == K28_7 ? "K28.7" : "K28.5");
        if (found_comma && lane != l)
          lane_changed = 1;
        found_comma = 1;
        lane = l;
        miss = 0;
        group_start(value == K28_7, tc, frame_groups);
        pos = 1;
        return;
      end
      if (pos == 0) begin
        if (!comma) begin
          miss++;
          if (trace)
            $display("%s K character missing at %0f (%0d in a row)", name, tc, miss);
          if (miss >= 3) begin
            aligned = 0;
            in_frame = 0;
            candidate = 0;
            lost_alignment = 1;
            return;
          end
        end else begin
          miss = 0;
        end
        group_start(comma && value == K28_7, tc, frame_groups);
        pos = 1;
        return;
      end
      index = (pos - 1) % 19;
      if (index == 0) begin
        current = new;
        current.seq = seq;
        seq++;
        current.in_frame = group_in_frame;
        current.tc_first = tc;
        current.group_slot = group_slot_base < 0 ? -1 : group_slot_base + (pos - 1) / 19;
        msgs[current.seq] = current;
        while (prune_seq < seq - KEPT_MSGS) begin
          if (msgs.exists(prune_seq))
            msgs.delete(prune_seq);
          prune_seq++;
        end
      end
      current.msg = set_byte(current.msg, index, value);
      current.nbytes++;
      if (index == 2) begin
        current.tc_header = tc;
        header_q.push_back(current);
      end
      if (index == 10)
        current.tc_slice1 = tc;
      if (index == 18) begin
        current.complete = 1;
        current.tc_last = tc;
        done_q.push_back(current);
        current = null;
      end
      pos++;
      if (pos == GROUP_BYTES)
        pos = 0;
    endfunction
  endclass

  // frame flywheel of frm_sync, one unit per core cycle
  class sync_flywheel;
    bit in_frame;
    bit candidate;
    longint candidate_cycle;
    longint expected;
    int miss;

    function void reset();
      in_frame = 0;
      candidate = 0;
      miss = 0;
    endfunction

    // returns 1 when cycle c is a boundary
    function bit step(longint c, bit pulse, int period);
      if (in_frame) begin
        if (c != expected)
          return 0;
        expected = c + period;
        if (pulse) begin
          miss = 0;
          return 1;
        end
        miss++;
        if (miss >= 3) begin
          in_frame = 0;
          return 0;
        end
        return 1;
      end
      if (candidate && c == candidate_cycle + period) begin
        candidate = 0;
        if (pulse) begin
          in_frame = 1;
          miss = 0;
          expected = c + period;
          return 1;
        end
        return 0;
      end
      if (pulse) begin
        candidate = 1;
        candidate_cycle = c;
      end
      return 0;
    endfunction
  endclass

  class cfg_change;
    longint t;
    int space;
    int index;
    bit [31:0] old_value;
  endclass

  // programmer-visible state and control message execution
  class cfg_model;
    bit [12:0] node;
    bit [31:0] regs[15];
    bit [31:0] table_entries[TABLE_MAX];
    int table_size;
    bit probing;
    bit probe_present[TABLE_MAX];
    bit last_probe;
    int last_probe_index;
    bit [31:0] maps[2][512];
    bit map_written[2][512];
    bit [31:0] status;
    bit late[2];
    bit late_unsure[2];
    longint late_cleared[2];
    bit [31:0] status_unsure;
    bit bist_running;
    int discard_next;
    cfg_change history[$];
    int reads_discarded;

    function new();
      table_size = TABLE_MIN;
      reset();
    endfunction

    function void reset();
      regs[0] = 16;
      regs[1] = 16;
      regs[2] = 0;
      regs[3] = 0;
      regs[4] = 15360;
      regs[5] = 15360;
      regs[6] = 0;
      regs[7] = 0;
      regs[8] = 0;
      regs[9] = {3'b0, 13'h1FFF, 3'b0, 13'h0};
      regs[10] = 0;
      regs[11] = 0;
      regs[12] = 0;
      regs[13] = 0;
      regs[14] = 0;
      foreach (table_entries[i])
        table_entries[i] = 0;
      bist_running = 0;
      discard_next = 0;
      history.delete();
      foreach (late[d]) begin
        late[d] = 0;
        late_unsure[d] = 0;
        late_cleared[d] = -LATE_CLEAR_SEEN;
      end
    endfunction

    function bit [31:0] reg_mask(int index);
      case (index)
        0, 1: return 32'h001F_FFFF;
        2, 3: return 32'h1;
        4, 5: return 32'h3FFF;
        6, 7: return 32'h3FF;
        8: return 32'h3;
        9: return 32'h1FFF_1FFF;
        10: return 32'h7;
        default: return 32'hFFFF;
      endcase
    endfunction

    function bit [31:0] current(int space, int index);
      case (space)
        SPACE_REG: return regs[index];
        SPACE_TABLE: return table_entries[index];
        SPACE_DL_MAP: return maps[0][index];
        SPACE_UL_MAP: return maps[1][index];
        default: return {31'b0, bist_running};
      endcase
    endfunction

    function void change(int space, int index, bit [31:0] value, longint t);
      cfg_change c;
      c = new;
      c.t = t;
      c.space = space;
      c.index = index;
      c.old_value = current(space, index);
      history.push_back(c);
      case (space)
        SPACE_REG: regs[index] = value;
        SPACE_TABLE: table_entries[index] = value;
        SPACE_DL_MAP: begin
          maps[0][index] = value;
          map_written[0][index] = 1;
        end
        SPACE_UL_MAP: begin
          maps[1][index] = value;
          map_written[1][index] = 1;
        end
        default: bist_running = value[0];
      endcase
      while (history.size() > 0 && history[0].t < t - 4000)
        void'(history.pop_front());
    endfunction

    function bit [31:0] value_at(int space, int index, longint t);
      bit [31:0] v;
      v = current(space, index);
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].t <= t)
          break;
        if (history[i].space == space && history[i].index == index)
          v = history[i].old_value;
      end
      return v;
    endfunction

    function bit changed_within(int space, int index, longint t0, longint t1);
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].t <= t0)
          break;
        if (history[i].t <= t1 && history[i].space == space && history[i].index == index)
          return 1;
      end
      return 0;
    endfunction

    function void bump(int index, longint t);
      if (regs[index] != 32'hFFFF)
        change(SPACE_REG, index, regs[index] + 1, t);
    endfunction

    // returns 1 with a response for a read that is not discarded
    function bit table_index(bit [15:0] index);
      return index < table_size || (probing && index < TABLE_MAX);
    endfunction

    function bit execute(msg_t m, longint t, output msg_t response, output int written_reg);
      bit [7:0] opcode;
      bit [7:0] space;
      bit [15:0] index;
      bit [31:0] data;
      bit [31:0] value;
      bit [15:0] reply_to;
      opcode = msg_byte(m, 3);
      space = msg_byte(m, 4);
      index = {msg_byte(m, 5), msg_byte(m, 6)};
      data = {msg_byte(m, 7), msg_byte(m, 8), msg_byte(m, 9), msg_byte(m, 10)};
      written_reg = -1;
      response = '0;
      last_probe = 0;
      status_unsure = 0;
      if (!(opcode inside {8'h01, 8'h02}) || space > 8'h03) begin
        bump(14, t);
        return 0;
      end
      if (opcode == 8'h01) begin
        case (space)
          8'h00: begin
            if (index < 15 && index != 11) begin
              if (index >= 12)
                change(SPACE_REG, index, 0, t);
              else
                change(SPACE_REG, index, data & reg_mask(index), t);
              written_reg = index;
            end
            // a one clears a late bit
            if (index == 11) begin
              foreach (late[d]) begin
                if (data[17 + d]) begin
                  late[d] = 0;
                  late_unsure[d] = 0;
                  late_cleared[d] = t;
                end
              end
            end
          end
          8'h01: begin
            if (table_index(index))
              change(SPACE_TABLE, index, data & 32'h9FFF_1FFF, t);
          end
          default: begin
            if (index < 512 && !bist_running)
              change(space == 8'h02 ? SPACE_DL_MAP : SPACE_UL_MAP, index, data, t);
          end
        endcase
        return 0;
      end
      value = 0;
      case (space)
        8'h00: begin
          if (index == 11) begin
            value = status;
            foreach (late[d])
              status_unsure[17 + d] = late_unsure[d] && !late[d];
          end
          else if (index == 15)
            value = 32'(REVISION);
          else if (index == 16)
            value = 32'(rp3mux_pkg::FEATURES);
          else if (index < 15)
            value = regs[index];
        end
        8'h01: begin
          if (table_index(index))
            value = table_entries[index];
          // while the table size is being found, an entry past the known size may read as zero
          if (probing && index >= table_size && index < TABLE_MAX) begin
            last_probe = 1;
            last_probe_index = index;
          end
        end
        default: begin
          if (index < 512 && !bist_running)
            value = maps[space == 8'h02 ? 0 : 1][index];
        end
      endcase
      if (discard_next > 0) begin
        discard_next--;
        reads_discarded++;
        bump(13, t);
        return 0;
      end
      reply_to = {msg_byte(m, 11), msg_byte(m, 12)};
      response = {reply_to[12:0], m[138:134], m[133:128], 8'h82, space, index, value, 3'b0, node,
                  msg_byte(m, 13), 40'b0};
      return 1;
    endfunction

    function bit hit(bit [12:0] address, longint t);
      bit [31:0] e;
      for (int i = 0; i < table_size; i++) begin
        e = value_at(SPACE_TABLE, i, t);
        if (e[31] && ((address ^ e[12:0]) & e[28:16]) == 0)
          return 1;
      end
      return 0;
    endfunction
  endclass

  class tx_frame;
    int id;
    longint start;
    int lane;
    int groups;
    bit replay;
    longint pattern_ref;
    bit rate;
    int words;
    bit complete;
    // groups that left whole when the frame ended at a group boundary, else 0
    int ended_groups;
    longint base;
    int base_state;
    bit rate_in;
    bit rate_out;
    // the frame start event that began it cut the frame before short
    bit cut_before;
  endclass

  class tx_event;
    longint cycle;
    real boundary_tc;
  endclass

  // what one transmit port is expected to show in one cycle
  class tx_expect;
    bit known;
    bit valid;
    int role[8];
    bit [7:0] kvalue[8];
    tx_frame frame[8];
    int slot[8];
    int index[8];
    tx_frame cut;
    // 1: a frame start event cut the frame short; 0: the bench lost its timing and it may run on
    bit cut_short;
    tx_frame tail_cut;
  endclass

  class slot_prediction;
    msg_t alternatives[$];
    rx_msg sources[$];
    rx_msg early;
    bit empty_sure;
    bit local_slot;
    int local_views;
    int entry;
    rx_msg target;
  endclass

  class local_item;
    msg_t msg;
    longint t;
    bit response;
    bit probe;
    bit either;
    msg_t alternative;
    int index;
  endclass

  class bist_window;
    longint start;
    longint stop;
  endclass

  typedef class rp3mux_ref;

  // transmit cadence and frame starts of one port
  class tx_model;
    int dir;
    bit locked;
    tx_frame cur;
    tx_frame prev;
    int next_id;
    tx_event events[$];
    rp3mux_ref top;
    bit unsure;
    bit grid_known;
    longint grid_start;
    int grid_cycles;

    function new(int dir, rp3mux_ref top);
      this.dir = dir;
      this.top = top;
      locked = 0;
    endfunction

    function void go_loose();
      locked = 0;
      grid_known = 0;
    endfunction

    function void clear();
      locked = 0;
      events.delete();
      cur = null;
      prev = null;
    endfunction

    // in replay, a running frame takes each bit of a newer upstream frame's pattern once it has been recorded;
    // within PATTERN_SETTLE cycles of the recording the bench cannot tell which bit is used
    function bit valid_at(tx_frame f, longint c);
      int offset;
      link_rx_model rx;
      if (!f.replay)
        return fixed_valid(f.rate, int'(c - f.start));
      offset = int'((c - f.start) % 16);
      rx = top.up_rx;
      for (int i = rx.bounds.size() - 1; i >= 0; i--) begin
        longint newer;
        longint since;
        newer = longint'(rx.bounds[i].tc);
        if (newer <= f.pattern_ref)
          break;
        since = c - (newer + offset);
        if (since >= PATTERN_SETTLE) begin
          f.pattern_ref = newer;
          break;
        end
        if (since >= 1 && top.up_valid_at(newer + offset) != top.up_valid_at(f.pattern_ref + offset))
          unsure = 1;
      end
      return top.up_valid_at(f.pattern_ref + offset);
    endfunction

    function void start_frame(longint c, tx_event ev);
      tx_frame f;
      f = new;
      f.id = next_id++;
      f.start = c;
      f.words = 0;
      f.rate_in = dir == 0 ? top.cfg.regs[2][0] : top.cfg.regs[3][0];
      f.rate_out = dir == 0 ? top.cfg.regs[3][0] : top.cfg.regs[2][0];
      f.groups = dir == 0 ? top.cfg.regs[5][13:0] : top.cfg.regs[4][13:0];
      if (f.groups == 0)
        f.groups = 16384;
      f.rate = f.rate_out;
      if (dir == 0) begin
        // a new comma lane is taken up at a frame start event only
        f.lane = top.up_rx.found_comma ? top.up_rx.lane : 0;
        if (ev == null && cur != null) begin
          if (locked)
            f.lane = cur.lane;
        end
        if (ev != null) begin
          f.replay = f.rate_in == f.rate_out;
          f.pattern_ref = longint'(ev.boundary_tc);
        end else if (cur != null) begin
          f.replay = cur.replay && f.rate_in == f.rate_out;
          f.pattern_ref = cur.pattern_ref;
        end else begin
          f.replay = 0;
        end
      end else begin
        f.lane = top.cfg.value_at(SPACE_REG, 10, c - LANE_SEEN) & 32'h7;
        f.replay = 0;
      end
      top.take_base(dir, c, f);
      if (top.trace_frames)
        $display("frame start: dir %0d frame %0d cycle %0d %s lane %0d groups %0d replay %0d base %0d state %0d", dir, f.id, c,
                 ev != null ? "event" : "run-on", f.lane, f.groups, f.replay, f.base, f.base_state);
      if (!locked) begin
        prev = null;
      end else if (cur != null) begin
        cur.complete = cur.words == GROUP_WORDS * cur.groups;
        cur.ended_groups = cur.words % GROUP_WORDS == 0 ? cur.words / GROUP_WORDS : 0;
        prev = cur;
      end
      cur = f;
      locked = 1;
    endfunction

    function tx_expect step(longint c);
      tx_expect e;
      int w;
      int rel;
      int ended;
      e = new;
      while (events.size() > 0 && events[0].cycle < c)
        void'(events.pop_front());
      if (events.size() > 0 && events[0].cycle == c) begin
        tx_event ev;
        ev = events.pop_front();
        // an event at a group boundary cuts a slot only through a lower comma lane, as an on-time start does
        if (locked && cur != null && cur.words % GROUP_WORDS != 0) begin
          e.cut = cur;
          e.cut_short = 1;
        end
        start_frame(c, ev);
        cur.cut_before = e.cut_short;
      end else if (locked && cur.words == GROUP_WORDS * cur.groups && valid_at(cur, c)) begin
        start_frame(c, null);
      end
      e.known = locked;
      if (!locked) begin
        // only a run-on frame start can take a boundary unseen by the bench, and while the frame grid is known
        // such a start can fall only next to a grid point
        if (!grid_known || ((c - grid_start) % grid_cycles + 3) % grid_cycles <= 6)
          top.mark_untracked(dir);
        return e;
      end
      unsure = 0;
      e.valid = valid_at(cur, c);
      if (unsure) begin
        if (top.trace_frames)
          $display("dir %0d frame %0d untracked from cycle %0d: replay pattern changing", dir, cur.id, c);
        e.cut = cur;
        e.cut_short = 0;
        e.known = 0;
        locked = 0;
        grid_known = 1;
        grid_start = cur.start;
        grid_cycles = cur.groups * (cur.rate ? 160 : 80);
        if (((c - grid_start) % grid_cycles + 3) % grid_cycles <= 6)
          top.mark_untracked(dir);
        return e;
      end
      if (!e.valid)
        return e;
      w = cur.words;
      cur.words++;
      ended = 0;
      if (prev != null)
        ended = prev.ended_groups;
      if (w == 0 && ended > 0 && prev.lane > cur.lane)
        e.tail_cut = prev;
      for (int l = 0; l < 8; l++) begin
        tx_frame f;
        rel = 8 * w + l - cur.lane;
        f = cur;
        // below the comma of a frame's first word: the end of the frame before, laid out with its own lane, then
        // idle bytes; with a lower lane its last slot is cut after this word
        if (rel < 0) begin
          if (ended > 0 && l < prev.lane) begin
            f = prev;
            rel = GROUP_BYTES * ended + l - prev.lane;
          end else begin
            e.role[l] = ended > 0 ? 3 : 0;
            continue;
          end
        end
        e.frame[l] = f;
        if (rel % GROUP_BYTES == 0) begin
          e.role[l] = 1;
          e.kvalue[l] = (rel / GROUP_BYTES == f.groups - 1) ? K28_7 : K28_5;
        end else begin
          e.role[l] = 2;
          e.slot[l] = (rel / GROUP_BYTES) * GROUP_MSGS + ((rel % GROUP_BYTES) - 1) / 19;
          e.index[l] = ((rel % GROUP_BYTES) - 1) % 19;
        end
      end
      return e;
    endfunction
  endclass

  // the whole block as seen from its ports
  class rp3mux_ref;
    cfg_model cfg;
    link_rx_model up_rx;
    link_rx_model dn_rx;
    sync_flywheel sync_fly;
    tx_model tx[2];
    msg_t hit_q[$];
    rx_msg hit_src[$];
    local_item dl_local[$];
    local_item ul_local[$];
    local_item responses[$];
    bit up_valid[longint];
    bist_window bists[$];
    longint now;
    int ambiguous_slots;
    int table_race[TABLE_SEEN + 4];
    int map_race[2][MAP_SEEN + 4];
    int valid_race[2][VALID_SEEN + 4];
    int delay_race[2][DELAY_SEEN + 5];
    int queued[2][longint];
    int waiting_responses[longint];
    int steer_race[STEER_SEEN + 4];
    int debug;
    bit trace_frames;
    longint up_bounds_seen;
    longint up_boundary_cycles[$];
    longint sync_boundary_cycles[$];
    int ctrl_count;
    longint lateness_hi[2];
    longint entry_left[2][512];
    longint late_met[2];
    longint lateness_lo[2];

    function new(bit [12:0] node);
      cfg = new;
      cfg.node = node;
      up_rx = new("up");
      dn_rx = new("dn");
      sync_fly = new;
      tx[0] = new(0, this);
      tx[1] = new(1, this);
    endfunction

    function void reset_core(longint c);
      cfg.reset();
      up_rx.reset(1);
      dn_rx.reset(1);
      sync_fly.reset();
      tx[0].clear();
      tx[1].clear();
      hit_q.delete();
      hit_src.delete();
      dl_local.delete();
      ul_local.delete();
      responses.delete();
      up_bounds_seen = 0;
      up_boundary_cycles.delete();
      sync_boundary_cycles.delete();
    endfunction

    // dn_rx_rst_n alone: complete messages still in the crossing may go either way
    function void reset_downstream(real tc);
      for (longint s = dn_rx.seq - 1; s >= 0 && s >= dn_rx.seq - 40; s--) begin
        if (dn_rx.msgs.exists(s) && dn_rx.msgs[s].complete && dn_rx.msgs[s].tc_last > tc - FIFO_FLIGHT)
          dn_rx.msgs[s].maybe = 1;
      end
      dn_rx.reset(0);
    endfunction

    function bit up_valid_at(longint c);
      if (!up_valid.exists(c))
        return 0;
      return up_valid[c];
    endfunction

    function int frame_cycles();
      return int'(cfg.regs[4][13:0]) * (cfg.regs[2][0] ? 160 : 80);
    endfunction

    function void bist_begin(longint c);
      bist_window w;
      w = new;
      w.start = c;
      w.stop = 64'h7FFF_FFFF_FFFF;
      bists.push_back(w);
      cfg.change(SPACE_BIST, 0, 1, c);
    endfunction

    function void bist_end(longint c);
      bists[bists.size() - 1].stop = c;
      cfg.change(SPACE_BIST, 0, 0, c);
      cfg.change(SPACE_REG, 8, 0, c);
    endfunction

    function void make_status();
      cfg.status = 0;
      cfg.status[0] = up_rx.aligned;
      cfg.status[1] = up_rx.in_frame;
      cfg.status[4:2] = up_rx.found_comma ? up_rx.lane[2:0] : 3'd0;
      cfg.status[8] = dn_rx.aligned;
      cfg.status[9] = dn_rx.in_frame;
      cfg.status[12:10] = dn_rx.found_comma ? dn_rx.lane[2:0] : 3'd0;
      cfg.status[16] = sync_fly.in_frame;
      cfg.status[17] = cfg.late[0];
      cfg.status[18] = cfg.late[1];
      cfg.status[24] = cfg.bist_running;
    endfunction

    // one upstream word, as sampled at the end of core cycle c
    function void up_word(longint c, bit valid, bit [63:0] data, bit [7:0] k);
      bit [12:0] headers[$];
      now = c;
      up_valid[c] = valid;
      if (up_valid.exists(c - KEPT_CYCLES))
        up_valid.delete(c - KEPT_CYCLES);
      if (!valid)
        return;
      up_rx.word(data, k, real'(c), int'(cfg.regs[4][13:0]) == 0 ? 16384 : int'(cfg.regs[4][13:0]));
      headers.delete();
      while (up_rx.header_q.size() > 0) begin
        rx_msg r;
        bit [12:0] address;
        r = up_rx.header_q.pop_front();
        address = msg_addr(r.msg);
        headers.push_back(address);
        if (address == cfg.node)
          r.kind = KIND_CONTROL;
        else if (cfg.hit(address, c - TABLE_SEEN))
          r.kind = KIND_HIT;
        else
          r.kind = KIND_FORWARD;
      end
      while (up_rx.done_q.size() > 0) begin
        rx_msg r;
        r = up_rx.done_q.pop_front();
        if (r.kind == KIND_HIT) begin
          hit_q.push_back(r.msg);
          hit_src.push_back(r);
        end else if (r.kind == KIND_CONTROL) begin
          msg_t response;
          int written;
          make_status();
          ctrl_count++;
          if (cfg.execute(r.msg, c, response, written)) begin
            local_item li;
            li = new;
            li.msg = response;
            li.t = c;
            li.response = 1;
            li.probe = cfg.last_probe;
            li.index = cfg.last_probe_index;
            li.alternative = response;
            li.alternative[95:64] = 32'h0;
            if (cfg.status_unsure != 0) begin
              li.either = 1;
              li.alternative = response;
              li.alternative[95:64] = response[95:64] ^ cfg.status_unsure;
            end
            responses.push_back(li);
          end
          if (written inside {2, 3, 5})
            tx[0].go_loose();
          if (written inside {2, 3, 4})
            tx[1].go_loose();
        end
      end
      foreach (headers[i])
        note_table_race(headers[i], c);
      up_rx.lost_alignment = 0;
      up_rx.lane_changed = 0;
      while (up_rx.boundary_count > up_bounds_seen) begin
        tx_event ev;
        up_bounds_seen++;
        ev = new;
        ev.boundary_tc = up_rx.bounds[up_rx.bounds.size() - 1].tc;
        ev.cycle = longint'(ev.boundary_tc) + longint'(delay_for(0, longint'(ev.boundary_tc)));
        if (!start_due(0, longint'(ev.boundary_tc)))
          tx[0].events.push_back(ev);
        up_boundary_cycles.push_back(longint'(ev.boundary_tc));
      end
    endfunction

    // one downstream word, as sampled by dn_rx_clk at core time tc (in core cycles)
    function void dn_word(real tc, bit [63:0] data, bit [7:0] k);
      dn_rx.word(data, k, tc, int'(cfg.regs[5][13:0]) == 0 ? 16384 : int'(cfg.regs[5][13:0]));
      dn_rx.header_q.delete();
      while (dn_rx.done_q.size() > 0) begin
        rx_msg r;
        r = dn_rx.done_q.pop_front();
        r.kind = KIND_FORWARD;
      end
      dn_rx.lost_alignment = 0;
    endfunction

    function void sync_step(longint c, bit pulse);
      if (sync_fly.step(c, pulse, frame_cycles())) begin
        tx_event ev;
        ev = new;
        ev.cycle = c + longint'(delay_for(1, c));
        ev.boundary_tc = real'(c);
        if (!start_due(1, c))
          tx[1].events.push_back(ev);
        sync_boundary_cycles.push_back(c);
      end
    endfunction

    // boundaries that arrive while a port is not tracked may have been taken by a frame start the bench did not see
    function void mark_untracked(int dir);
      link_rx_model rx;
      rx = dir == 0 ? up_rx : dn_rx;
      foreach (rx.bounds[i])
        if (!rx.bounds[i].taken)
          rx.bounds[i].maybe_taken = 1;
    endfunction

    function void take_base(int dir, longint c, tx_frame f);
      link_rx_model rx;
      int guard;
      rx_boundary latest;
      rx_boundary unsure;
      rx = dir == 0 ? up_rx : dn_rx;
      guard = dir == 0 ? 14 : UL_BOUNDARY_SAFE;
      latest = null;
      unsure = null;
      for (int i = rx.bounds.size() - 1; i >= 0; i--) begin
        if (rx.bounds[i].tc >= real'(c))
          continue;
        if (rx.bounds[i].tc > real'(c - guard)) begin
          unsure = rx.bounds[i];
          continue;
        end
        latest = rx.bounds[i];
        break;
      end
      f.base_state = BASE_VOID;
      // a boundary only just seen may go to this frame or to the next one
      if (unsure != null && !unsure.taken) begin
        f.base = unsure.base;
        f.base_state = BASE_EITHER;
        unsure.maybe_taken = 1;
        return;
      end
      if (latest == null || latest.taken)
        return;
      f.base = latest.base;
      f.base_state = latest.maybe_taken ? BASE_EITHER : BASE_VALID;
      latest.taken = 1;
    endfunction

    function int map_length(int dir, longint t, bit out_faster);
      bit [9:0] raw;
      int len;
      raw = cfg.value_at(SPACE_REG, dir == 0 ? 6 : 7, t);
      len = raw == 0 ? 512 : int'(raw);
      if (out_faster) begin
        len = int'(raw & 10'h3FE);
        if (len == 0)
          len = 512;
      end
      return len;
    endfunction

    // 0: empty, 1: the message, 2: either, 3: either, and the message if its slot leaves spread out (read while
    // its payload may still be on its way to the buffer)
    function int lookup(int dir, longint s, longint c, tx_frame f, bit after_cut, output rx_msg r);
      link_rx_model rx;
      real age;
      int result;
      int late;
      rx = dir == 0 ? up_rx : dn_rx;
      r = null;
      late = late_read(dir, s, c);
      if (late != 0)
        note_late(dir, c, late == 1 && f.base_state == BASE_VALID);
      if (s < 0 || !rx.msgs.exists(s) || late == 1)
        return 0;
      r = rx.msgs[s];
      if (!r.in_frame || r.kind != KIND_FORWARD || r.dropped)
        return 0;
      age = real'(c) - r.tc_first;
      result = 1;
      if (dir == 0) begin
        if (age < READ_NEVER)
          return 0;
        if (f.rate_in == f.rate_out && (r.nbytes < 3 || real'(c) - r.tc_header < HEADER_SEEN))
          return 0;
        if (f.rate_in != f.rate_out && age < MIXED_READ_SAFE)
          result = 2;
        if (f.rate_in == f.rate_out && (!r.complete || real'(c) - r.tc_last < PAYLOAD_SEEN + int'(after_cut)))
          result = 3;
      end else begin
        if (age < READ_NEVER + 2)
          return 0;
        if (!r.complete || real'(c) - r.tc_last < UL_READ_SAFE)
          result = 2;
      end
      if (rx.msgs.exists(s + SLOTS)) begin
        real later;
        later = real'(c) - rx.msgs[s + SLOTS].tc_first;
        if (later >= OVERWRITE_SAFE)
          return 0;
        if (later > 0)
          result = 2;
      end else if (s + SLOTS < rx.seq) begin
        return 0;
      end
      // nothing is written while BIST runs, and its end clears every tag
      foreach (bists[i]) begin
        real written;
        written = dir == 0 ? r.tc_first : r.tc_last;
        if (c < bists[i].start || written > real'(bists[i].stop + 8))
          continue;
        if (written < real'(bists[i].start - 8)) begin
          if (c >= bists[i].stop + 8)
            return 0;
          if (c > bists[i].stop - 8)
            result = 2;
          continue;
        end
        if (written > real'(bists[i].start + 8) && written < real'(bists[i].stop - 8))
          return 0;
        result = 2;
      end
      if (r.maybe || late == 2)
        result = 2;
      return result;
    endfunction

    // late-read guard of a slot leaving in cycle c: 0 not late, 1 late, 2 either
    function int late_read(int dir, longint s, longint c);
      link_rx_model rx;
      longint newer;
      real seen;
      rx = dir == 0 ? up_rx : dn_rx;
      newer = s + GUARD_SLOTS;
      if (s >= 0)
        note_lateness(dir, rx, s, c);
      if (s < 0 || newer >= rx.seq)
        return 0;
      if (!rx.msgs.exists(newer))
        return 1;
      if (rx.msgs[newer].nbytes < 3)
        return 0;
      seen = real'(c) - rx.msgs[newer].tc_header;
      if (seen >= real'(LATE_SEEN[dir] + LATE_UNSURE))
        return 1;
      if (seen > real'(LATE_SEEN[dir] - LATE_UNSURE))
        return 2;
      return 0;
    endfunction

    // slots between a read and the newest header that its guard counts, over the reads since the last clear
    function void note_lateness(int dir, link_rx_model rx, longint s, longint c);
      longint newest;
      newest = rx.seq - 1;
      while (newest >= 0 && rx.msgs.exists(newest) &&
             (rx.msgs[newest].nbytes < 3 || real'(c) - rx.msgs[newest].tc_header < real'(LATE_SEEN[dir])))
        newest--;
      if (newest - s > lateness_hi[dir])
        lateness_hi[dir] = newest - s;
      if (newest - s < lateness_lo[dir])
        lateness_lo[dir] = newest - s;
    endfunction

    function void clear_lateness();
      foreach (lateness_hi[d]) begin
        lateness_hi[d] = -(1 << 30);
        lateness_lo[d] = 1 << 30;
      end
    endfunction

    // STATUS late bit of a late read, unless a STATUS write after the read cleared it
    function void note_late(int dir, longint c, bit sure);
      if (c < cfg.late_cleared[dir] + LATE_CLEAR_SEEN)
        return;
      if (!sure) begin
        cfg.late_unsure[dir] = 1;
        return;
      end
      cfg.late[dir] = 1;
      if (c == cfg.late_cleared[dir] + LATE_CLEAR_SEEN)
        late_met[dir] = c;
    endfunction

    function slot_prediction predict(int dir, tx_frame f, int j, longint c);
      slot_prediction p;
      longint views[2];
      p = new;
      p.entry = -1;
      foreach (bists[i]) begin
        if (c >= bists[i].start + BIST_FIRST_EMPTY && c <= bists[i].stop + BIST_LAST_EMPTY) begin
          add(p, empty_msg(), null);
          return p;
        end
      end
      note_valid_race(dir, c);
      views[0] = c - CFG_EARLY;
      views[1] = c - CFG_LATE;
      foreach (views[v]) begin
        longint t;
        bit [1:0] mv;
        bit rate_in;
        bit rate_out;
        int len;
        int adv;
        bit [31:0] entry;
        t = views[v];
        mv = cfg.value_at(SPACE_REG, 8, c - VALID_SEEN);
        if (!mv[dir]) begin
          add(p, empty_msg(), null);
          continue;
        end
        rate_in = cfg.value_at(SPACE_REG, dir == 0 ? 2 : 3, t);
        rate_out = cfg.value_at(SPACE_REG, dir == 0 ? 3 : 2, t);
        len = map_length(dir, t, rate_in && !rate_out);
        if (rate_in == rate_out)
          adv = len;
        else if (!rate_in)
          adv = 2 * len;
        else
          adv = len / 2;
        p.entry = j % len;
        if (v == 1) begin
          note_map_race(dir, p.entry, c);
          entry_left[dir][p.entry] = c;
        end
        for (int seen = 0; seen < 2; seen++) begin
          entry = cfg.value_at(dir == 0 ? SPACE_DL_MAP : SPACE_UL_MAP, j % len, c - MAP_SEEN + seen * MAP_WAIT);
          case (entry[31:30])
            2'b01: begin
              if (f.base_state == BASE_VOID) begin
                add(p, empty_msg(), null);
              end else begin
                rx_msg r;
                int found;
                longint s;
                link_rx_model rx;
                s = f.base + longint'(j / len) * adv + longint'(entry[15:0]);
                rx = dir == 0 ? up_rx : dn_rx;
                if (rx.msgs.exists(s))
                  p.target = rx.msgs[s];
                found = lookup(dir, s, c, f, j == 0 && f.cut_before, r);
                if (found != 0)
                  add(p, r.msg, r);
                if (found == 3 && f.base_state == BASE_VALID)
                  p.early = r;
                if (found != 1 || f.base_state == BASE_EITHER)
                  add(p, empty_msg(), null, found == 3 && f.base_state == BASE_VALID);
              end
            end
            2'b10: begin
              p.local_slot = 1;
              p.local_views++;
              add(p, empty_msg(), null);
            end
            default: add(p, empty_msg(), null);
          endcase
        end
      end
      if (p.alternatives.size() > 1) begin
        ambiguous_slots++;
        if (debug > 0) begin
          debug--;
          $display("two outcomes: dir %0d frame %0d (base state %0d) slot %0d cycle %0d", dir, f.id, f.base_state, j, c);
        end
      end
      return p;
    endfunction

    // a frame start event still due for a boundary at the pins in cycle b
    function bit start_due(int dir, longint b);
      return tx[dir].events.size() > 0 && tx[dir].events[tx[dir].events.size() - 1].cycle - START_DUE >= b;
    endfunction

    // delay for a frame boundary whose word or pulse is at the pins in cycle b
    function int delay_for(int dir, longint b);
      for (int i = cfg.history.size() - 1; i >= 0; i--) begin
        cfg_change w;
        w = cfg.history[i];
        if (w.space == SPACE_REG && w.index == dir && b - w.t >= 0 && b - w.t < DELAY_SEEN + 5 &&
            w.old_value != cfg.value_at(SPACE_REG, dir, w.t))
          delay_race[dir][b - w.t]++;
      end
      return int'(cfg.value_at(SPACE_REG, dir, b - DELAY_SEEN) & 32'h1F_FFFF);
    endfunction

    // MAP_VALID writes close in front of a slot that they change
    function void note_valid_race(int dir, longint c);
      foreach (cfg.history[i]) begin
        cfg_change w;
        bit [31:0] now;
        w = cfg.history[i];
        if (w.space != SPACE_REG || w.index != 8 || c - w.t < VALID_SEEN - 4 || c - w.t >= VALID_SEEN + 4)
          continue;
        now = cfg.value_at(SPACE_REG, 8, w.t);
        if (w.old_value[dir] != now[dir])
          valid_race[dir][c - w.t]++;
      end
    endfunction

    // messages waiting for each local queue, sampled every cycle
    function void sample_queues(longint c);
      queued[0][c] = dl_local.size();
      queued[1][c] = ul_local.size() + responses.size();
      waiting_responses[c] = responses.size();
      foreach (queued[d])
        if (queued[d].exists(c - 4096))
          queued[d].delete(c - 4096);
      if (waiting_responses.exists(c - 4096))
        waiting_responses.delete(c - 4096);
    endfunction

    // A message for one queue waits in the skid register behind one for the other queue only while that queue is
    // full, which takes five messages for it in the model (a message is counted here until its slot has left), or
    // while read responses enter the uplink queue ahead of it.
    function bit queue_free_run(int other, longint t0, longint t1, output bit responses_seen);
      responses_seen = 0;
      for (longint t = t0; t <= t1; t++) begin
        if (queued[other].exists(t) && queued[other][t] > 4)
          return 0;
        if (waiting_responses.exists(t) && waiting_responses[t] > 0)
          responses_seen = 1;
      end
      return 1;
    endfunction

    // a local slot that left empty in cycle c although its queue held a message by then
    function string missed_local(int dir, longint c);
      longint due;
      bit responses_seen;
      due = c - LOCAL_TAKEN - LOCAL_QUEUED;
      if (dir == 0) begin
        if (dl_local.size() > 0 && queue_free_run(1, dl_local[0].t, c - LOCAL_TAKEN, responses_seen) &&
            dl_local[0].t <= due - (responses_seen ? 4 : 0))
          return $sformatf("local message %s accepted in cycle %0d", hex_msg(dl_local[0].msg), dl_local[0].t);
        return "";
      end
      if (ul_local.size() > 0 && queue_free_run(0, ul_local[0].t, c - LOCAL_TAKEN, responses_seen) &&
          ul_local[0].t <= due)
        return $sformatf("local message %s accepted in cycle %0d", hex_msg(ul_local[0].msg), ul_local[0].t);
      return "";
    endfunction

    // table writes that change the decision of a header close behind them, by distance in cycles
    function void note_table_race(bit [12:0] address, longint c);
      foreach (cfg.history[i]) begin
        cfg_change w;
        w = cfg.history[i];
        if (w.space != SPACE_TABLE || c - w.t < 0 || c - w.t >= TABLE_SEEN + 4)
          continue;
        if (cfg.hit(address, w.t - 1) != cfg.hit(address, w.t))
          table_race[c - w.t]++;
      end
    endfunction

    // map writes to the entry of a slot whose first byte leaves soon after them, by distance in cycles
    function void note_map_race(int dir, int index, longint c);
      foreach (cfg.history[i]) begin
        cfg_change w;
        w = cfg.history[i];
        if (w.space != (dir == 0 ? SPACE_DL_MAP : SPACE_UL_MAP) || w.index != index)
          continue;
        if (c - w.t >= MAP_SEEN - MAP_WAIT - 4 && c - w.t < MAP_SEEN + 4 &&
            w.old_value != cfg.value_at(w.space, index, w.t))
          map_race[dir][c - w.t]++;
      end
    endfunction

    function string race_counts(int counts[], int first);
      string s;
      s = "";
      for (int d = first; d < counts.size(); d++)
        s = {s, $sformatf(" %0d:%0d", d, counts[d])};
      return s;
    endfunction

    // an empty alternative is sure unless it comes only from a read while the payload was on its way
    function void add(slot_prediction p, msg_t m, rx_msg r, bit early = 0);
      if (m == empty_msg() && early == 1'b0)
        p.empty_sure = 1;
      foreach (p.alternatives[i])
        if (p.alternatives[i] == m && p.sources[i] == r)
          return;
      p.alternatives.push_back(m);
      p.sources.push_back(r);
    endfunction

    function void local_accept(msg_t m, longint c);
      local_item li;
      bit [31:0] steer;
      bit [12:0] steer_addr;
      bit [12:0] steer_mask;
      li = new;
      li.msg = m;
      li.t = c;
      steer = cfg.value_at(SPACE_REG, 9, c - STEER_SEEN);
      steer_addr = steer[12:0];
      steer_mask = steer[28:16];
      foreach (cfg.history[i]) begin
        cfg_change w;
        bit [31:0] now;
        w = cfg.history[i];
        now = cfg.value_at(SPACE_REG, 9, w.t);
        if (w.space == SPACE_REG && w.index == 9 && c - w.t >= 0 && c - w.t < STEER_SEEN + 4 &&
            (((msg_addr(m) ^ w.old_value[12:0]) & w.old_value[28:16]) == 0) != (((msg_addr(m) ^ now[12:0]) & now[28:16]) == 0))
          steer_race[c - w.t]++;
      end
      if (((msg_addr(m) ^ steer_addr) & steer_mask) == 0)
        dl_local.push_back(li);
      else
        ul_local.push_back(li);
    endfunction
  endclass

endpackage

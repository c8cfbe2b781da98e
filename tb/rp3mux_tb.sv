module rp3mux_tb;
  import rp3mux_model::*;
  import rp3mux_tb_pkg::*;

  localparam bit [12:0] NODE = 13'h0A5A;
  localparam bit [31:0] STEER_SPLIT = {3'b0, 13'h1F00, 3'b0, 13'h0200};

  // valid patterns, bit i = valid word at offset i
  localparam bit [15:0] FAST_A = 16'h006D;
  localparam bit [15:0] FAST_B = 16'h00AB;
  localparam bit [15:0] FAST_C = 16'h00B5;
  localparam bit [15:0] SLOW_A = 16'h1249;
  localparam bit [15:0] SLOW_B = 16'h3111;

  localparam int LOC_OFF = 0;
  localparam int LOC_ALTERNATE = 1;
  localparam int LOC_RANDOM = 2;
  localparam int LOC_PLAN = 3;

  localparam int READY_ON = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_OFF = 3;

  localparam int FRM_RX_DELAY = 2;

  // cycles from the first cycle with bist_start high to the first with bist_done high
  localparam int BIST_CYCLES = 5135;

  // cycles from the dn_rx_clk edge that samples the last byte of a buffer slice to its write in the uplink buffer,
  // as measured; it only aims the cuts of the downstream_stop run and no check uses it
  localparam int UL_WRITE_LAG = 7;

  logic clk;
  logic rst_n;
  logic [63:0] up_rx_data;
  logic [7:0] up_rx_k;
  logic up_rx_valid;
  logic [63:0] up_tx_data;
  logic [7:0] up_tx_k;
  logic up_tx_valid;
  logic dn_rx_clk;
  logic dn_rx_rst_n;
  logic [63:0] dn_rx_data;
  logic [7:0] dn_rx_k;
  logic dn_rx_valid;
  logic [63:0] dn_tx_data;
  logic [7:0] dn_tx_k;
  logic dn_tx_valid;
  logic [151:0] loc_out_data;
  logic loc_out_valid;
  logic loc_out_ready;
  logic [151:0] loc_in_data;
  logic loc_in_valid;
  logic loc_in_ready;
  logic frm_sync;
  logic frm_rx;
  logic [12:0] cfg_node_addr;
  logic bist_start;
  logic bist_done;
  logic [7:0] bist_fail;
  logic dft_scan_en;
  logic dft_test_mode;
  logic [7:0] dft_scan_in;
  logic [7:0] dft_scan_out;

  rp3mux dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .up_rx_data    (up_rx_data),
    .up_rx_k       (up_rx_k),
    .up_rx_valid   (up_rx_valid),
    .up_tx_data    (up_tx_data),
    .up_tx_k       (up_tx_k),
    .up_tx_valid   (up_tx_valid),
    .dn_rx_clk     (dn_rx_clk),
    .dn_rx_rst_n   (dn_rx_rst_n),
    .dn_rx_data    (dn_rx_data),
    .dn_rx_k       (dn_rx_k),
    .dn_rx_valid   (dn_rx_valid),
    .dn_tx_data    (dn_tx_data),
    .dn_tx_k       (dn_tx_k),
    .dn_tx_valid   (dn_tx_valid),
    .loc_out_data  (loc_out_data),
    .loc_out_valid (loc_out_valid),
    .loc_out_ready (loc_out_ready),
    .loc_in_data   (loc_in_data),
    .loc_in_valid  (loc_in_valid),
    .loc_in_ready  (loc_in_ready),
    .frm_sync      (frm_sync),
    .frm_rx        (frm_rx),
    .cfg_node_addr (cfg_node_addr),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .dft_scan_en   (dft_scan_en),
    .dft_test_mode (dft_test_mode),
    .dft_scan_in   (dft_scan_in),
    .dft_scan_out  (dft_scan_out)
  );

  `define WAIT_UNTIL(cond, limit, text) \
    begin \
      int waited; \
      waited = 0; \
      while (!(cond)) begin \
        @(tick_done); \
        waited++; \
        if (waited > (limit)) begin \
          bench_log::error({"timed out waiting for ", text}); \
          break; \
        end \
      end \
    end

  typedef struct {
    bit up_rate;
    bit dn_rate;
    int up_groups;
    int dn_groups;
    int up_lane;
    int dn_lane;
    bit [15:0] up_pattern;
    int up_period;
    bit [15:0] dn_pattern;
    int dn_period;
    int dl_delay;
    int ul_delay;
    int ul_latency;
    int up_tx_lane;
    bit [31:0] steer;
    int dl_len;
    int ul_len;
  } setup_t;

  string test;
  int seed;
  real period_ns;
  real dn_period_ns;
  real first_edge;
  longint cyc;
  int core_edges;
  int dn_edges;
  bit ticking;
  event tick_done;

  rp3mux_ref model;
  traffic up_traffic;
  traffic dn_traffic;
  link_gen up_gen;
  link_gen dn_gen;
  tx_checker dl_check;
  tx_checker ul_check;
  slice_spacing dl_spacing;
  slice_spacing ul_spacing;
  setup_t setup;
  bit [31:0] dl_map[$];
  bit [31:0] ul_map[$];

  // frm_sync
  bit sync_on;
  longint sync_next;
  int sync_period;
  int sync_skip;
  longint sync_extra;

  // local ports
  int loc_mode;
  int ready_mode;
  msg_t loc_plan[$];
  bit loc_pending;
  msg_t loc_msg;
  int ready_low_run;
  bit drops_allowed;
  int loc_drops;
  longint loc_out_count;
  longint loc_in_count;
  bit loc_first_after_reset;
  longint loc_first_cycle;
  bit loc_alternate_dl;

  // checks tied to resets and BIST
  longint rst_release;
  bit bist_level;
  longint bist_edge;
  bit bist_running;
  bit bist_restart;
  bit dn_restart_armed;
  int dn_restart_lane;
  int dn_restart_group;
  int dn_restart_kill;
  real dn_restart_tc;
  longint reads_guard;
  bit reads_auto;
  bit print_latency;
  bit print_spread;
  bit spread_all;

  int window_groups;
  longint dump_from;
  longint dump_to;

  function automatic real tc_now();
    return ($realtime - first_edge) / period_ns;
  endfunction

  // map entries
  function automatic bit [31:0] fwd(int offset);
    return {2'b01, 14'(dice::word()), 16'(offset)};
  endfunction

  function automatic bit [31:0] loc();
    return {2'b10, 14'(dice::word()), 16'(dice::word())};
  endfunction

  function automatic bit [31:0] blank();
    return {dice::range(0, 1) ? 2'b11 : 2'b00, 14'(dice::word()), 16'(dice::word())};
  endfunction

  function automatic msg_t wr(bit [7:0] space, bit [15:0] index, bit [31:0] data);
    return up_traffic.control(8'h01, space, index, data);
  endfunction

  function automatic msg_t rd(bit [7:0] space, bit [15:0] index);
    return up_traffic.control(8'h02, space, index, dice::word());
  endfunction

  task automatic send(msg_t m);
    up_traffic.inject.push_back(m);
  endtask

  // a read waits until the response queue has room, because a read that finds it full is discarded
  task automatic send_read(bit [7:0] space, bit [15:0] index);
    `WAIT_UNTIL(up_traffic.inject.size() == 0, 4000, "control messages to leave")
    wait_cycles(24);
    `WAIT_UNTIL(model.responses.size() <= 1, 4000, "room for a read response")
    send(rd(space, index));
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(tick_done);
  endtask

  task automatic wait_sent();
    int guard;
    guard = 0;
    while (up_traffic.inject.size() > 0) begin
      @(tick_done);
      guard++;
      if (guard > 40000) begin
        bench_log::error("control messages never left the upstream generator");
        return;
      end
    end
    wait_cycles(40);
  endtask

  function automatic longint modulo(longint value, longint base);
    return ((value % base) + base) % base;
  endfunction

  // slot whose byte index lies in the up_tx word at a frame offset at 6.144 Gbps, or -1
  function automatic int slot_in_word(int offset, int lane, int index);
    int words;
    int word;
    if (!fixed_valid(1'b0, offset))
      return -1;
    words = 0;
    for (int o = 0; o < offset; o++)
      words += int'(fixed_valid(1'b0, o));
    word = words % GROUP_WORDS;
    for (int l = 0; l < 8; l++) begin
      int rel;
      rel = 8 * word + l - lane;
      if (rel >= 1 && (rel - 1) % 19 == index)
        return (words / GROUP_WORDS) * GROUP_MSGS + (rel - 1) / 19;
    end
    return -1;
  endfunction

  // write UL_DELAY at a quiet point after an up_tx frame start event, then wait for the events of the next
  // frm_sync boundaries
  task automatic write_ul_delay(int value, int events, int frame);
    int count;
    count = model.sync_boundary_cycles.size();
    send(wr(8'h00, 16'd1, 32'(value)));
    wait_sent();
    `WAIT_UNTIL(model.sync_boundary_cycles.size() >= count + events &&
                cyc >= model.sync_boundary_cycles[count + events - 1] + value + 20, (events + 1) * frame,
                "the up_tx frame start event of the new UL_DELAY")
  endtask

  // clocks
  initial begin
    clk = 0;
    dn_rx_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.138;
    // dn_rx_clk runs 1 ps per period slower than clk (about 120 ppm at 122.88 MHz), so that the crossing sees every
    // phase; a smaller offset would vanish in the 1 ps rounding of the half periods
    dn_period_ns = period_ns + 0.001;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * 0.37);
        forever begin
          #(period_ns / 2.0) dn_rx_clk = 1'b1;
          #(dn_period_ns - period_ns / 2.0) dn_rx_clk = 1'b0;
        end
      end
    join_none
  end

  always @(posedge clk) begin
    if (cyc == 0)
      first_edge = $realtime;
    cyc = cyc + 1;
    core_edges = rst_n === 1'b1 ? core_edges + 1 : 0;
  end

  // downstream link, in its own clock
  always @(posedge dn_rx_clk) begin
    dn_edges = (rst_n === 1'b1 && dn_rx_rst_n === 1'b1) ? dn_edges + 1 : 0;
    if (ticking && dn_edges >= 3 && dn_rx_valid === 1'b1)
      model.dn_word(tc_now(), dn_rx_data, dn_rx_k);
  end

  always @(negedge dn_rx_clk) begin
    bit valid;
    bit [63:0] data;
    bit [7:0] k;
    int next_edges;
    if (ticking) begin
      next_edges = (rst_n === 1'b1 && dn_rx_rst_n === 1'b1) ? dn_edges + 1 : 0;
      // words at the first two edges after a reset carry a comma in another lane; they must be ignored
      if (dn_restart_armed && (next_edges == 1 || next_edges == 2)) begin
        data = {dice::word(), dice::word()};
        k = '0;
        data[8 * ((dn_restart_lane + 4) % 8) +: 8] = K28_5;
        k[(dn_restart_lane + 4) % 8] = 1'b1;
        dn_rx_valid = 1'b1;
        dn_rx_data = data;
        dn_rx_k = k;
      end else begin
        if (dn_restart_armed && next_edges == 3) begin
          dn_restart_armed = 0;
          dn_gen.restart(dn_restart_lane, dn_restart_group, dn_restart_kill);
          dn_restart_tc = tc_now() + 0.5 * dn_period_ns / period_ns;
        end
        dn_gen.next_word(valid, data, k);
        dn_rx_valid = valid;
        dn_rx_data = valid ? data : {dice::word(), dice::word()};
        dn_rx_k = valid ? k : 8'(dice::word());
      end
    end
  end

  // core cycle: check the outputs of this cycle, then drive the inputs of this cycle
  always @(negedge clk) begin
    if (ticking) begin
      bench_log::cycle = cyc;
      if (cyc >= dump_from && cyc <= dump_to)
        $display("C%0d up_rx %b %h %b | dn_tx %b %h %b | up_tx %b %h %b | loc_out %b %b %h hits %0d", cyc, up_rx_valid, up_rx_data, up_rx_k, dn_tx_valid,
                 dn_tx_data, dn_tx_k, up_tx_valid, up_tx_data, up_tx_k, loc_out_valid, loc_out_ready, loc_out_data, model.hit_q.size());
      check_outputs();
      drive_inputs();
      -> tick_done;
    end
  end

  function automatic void check_outputs();
    if (rst_n !== 1'b1) begin
      if (loc_in_ready !== 1'b0 || loc_out_valid !== 1'b0 || up_tx_valid !== 1'b0 || dn_tx_valid !== 1'b0 ||
          frm_rx !== 1'b0 || bist_done !== 1'b0)
        bench_log::error($sformatf("outputs not low in reset: loc_in_ready %b loc_out_valid %b up_tx_valid %b dn_tx_valid %b frm_rx %b bist_done %b",
                                   loc_in_ready, loc_out_valid, up_tx_valid, dn_tx_valid, frm_rx, bist_done));
      dl_spacing.clear();
      ul_spacing.clear();
      return;
    end
    if (core_edges < 3 && loc_in_ready !== 1'b0)
      bench_log::error($sformatf("loc_in_ready high %0d rising edges after reset", core_edges));
    if (core_edges == 3 && loc_in_ready !== 1'b1)
      bench_log::error("loc_in_ready not high at the third rising edge after reset");
    if ($isunknown({loc_in_ready, loc_out_valid, frm_rx, bist_done}))
      bench_log::error("control output unknown");
    model.sample_queues(cyc);
    dl_check.check(cyc, dn_tx_valid, dn_tx_data, dn_tx_k);
    ul_check.check(cyc, up_tx_valid, up_tx_data, up_tx_k);
    dl_spacing.step(cyc, dn_tx_valid, dn_tx_data, dn_tx_k);
    ul_spacing.step(cyc, up_tx_valid, up_tx_data, up_tx_k);
    check_frm_rx();
    check_bist();
  endfunction

  function automatic void check_frm_rx();
    while (model.up_boundary_cycles.size() > 0 && model.up_boundary_cycles[0] + FRM_RX_DELAY < cyc) begin
      bench_log::error($sformatf("no frm_rx pulse in cycle %0d for the upstream frame boundary word of cycle %0d",
                                 model.up_boundary_cycles[0] + FRM_RX_DELAY, model.up_boundary_cycles[0]));
      void'(model.up_boundary_cycles.pop_front());
    end
    if (frm_rx !== 1'b1)
      return;
    if (model.up_boundary_cycles.size() == 0 || model.up_boundary_cycles[0] + FRM_RX_DELAY != cyc) begin
      bench_log::error($sformatf("frm_rx pulse without an upstream frame boundary word in cycle %0d", cyc - FRM_RX_DELAY));
      return;
    end
    void'(model.up_boundary_cycles.pop_front());
  endfunction

  function automatic void check_bist();
    if (!bist_running)
      return;
    // bist_done falls in the second cycle after the edge
    if (cyc < bist_edge + 3)
      return;
    if (bist_done === 1'b1) begin
      bist_running = 0;
      model.bist_end(cyc);
      bench_log::note($sformatf("BIST done after %0d cycles, bist_fail %b", cyc - bist_edge, bist_fail));
      if (bist_fail !== 8'h00)
        bench_log::error($sformatf("bist_fail is %b", bist_fail));
      if (cyc != bist_edge + 1 + BIST_CYCLES)
        bench_log::error($sformatf("bist_done rose %0d cycles after the edge at bist_start, expected %0d",
                                   cyc - bist_edge - 1, BIST_CYCLES));
      // an edge in the cycle before bist_done rises starts the next test at once
      if (bist_restart) begin
        bist_restart = 0;
        bist_running = 1;
        bist_edge = cyc - 2;
        model.bist_begin(cyc - 2);
      end
    end else if (bist_done !== 1'b0) begin
      bench_log::error("bist_done unknown while BIST runs");
    end else if (cyc - bist_edge > 9000) begin
      bench_log::error("BIST never finished");
      bist_running = 0;
    end
  endfunction

  function automatic void drive_inputs();
    bit valid;
    bit [63:0] data;
    bit [7:0] k;
    bit accepted;
    bit pulse;

    accepted = rst_n === 1'b1 && core_edges + 1 >= 3;
    up_gen.next_word(valid, data, k);
    up_rx_valid = valid;
    up_rx_data = valid ? data : {dice::word(), dice::word()};
    up_rx_k = valid ? k : 8'(dice::word());
    model.up_word(cyc, valid && accepted, data, k);

    pulse = 0;
    if (sync_on && cyc == sync_next) begin
      sync_next += sync_period;
      if (sync_skip > 0)
        sync_skip--;
      else
        pulse = 1;
    end
    if (cyc == sync_extra)
      pulse = 1;
    frm_sync = pulse;
    model.sync_step(cyc, pulse && accepted);

    drive_loc_in();
    drive_loc_out();
    bist_start = bist_level;

    if (reads_auto) begin
      if (!up_traffic.reads_ok && cyc > reads_guard && model.responses.size() == 0) begin
        up_traffic.reads_ok = 1;
        reads_guard = cyc + 200;
      end
    end
  endfunction

  function automatic msg_t local_message(bit to_dl);
    if (to_dl)
      return random_msg(13'h0200 | 13'(dice::range(0, 255)));
    return random_msg(13'h0C00 | 13'(dice::range(0, 255)));
  endfunction

  function automatic void drive_loc_in();
    bit offer;
    if (!loc_pending) begin
      case (loc_mode)
        LOC_ALTERNATE: begin
          loc_msg = local_message(loc_alternate_dl);
          loc_alternate_dl = !loc_alternate_dl;
          loc_pending = 1;
        end
        LOC_RANDOM: begin
          if (dice::range(0, 3) == 0) begin
            loc_msg = local_message(dice::range(0, 1));
            loc_pending = 1;
          end
        end
        LOC_PLAN: begin
          if (loc_plan.size() > 0) begin
            loc_msg = loc_plan.pop_front();
            loc_pending = 1;
          end
        end
        default: ;
      endcase
    end
    offer = loc_pending && (loc_mode != LOC_RANDOM || dice::range(0, 2) != 0);
    loc_in_valid = offer;
    loc_in_data = offer ? loc_msg : 152'({dice::word(), dice::word(), dice::word(), dice::word(), dice::word()});
    if (rst_n !== 1'b1)
      return;
    if ($isunknown(loc_in_ready)) begin
      bench_log::error("loc_in_ready unknown");
      return;
    end
    if (offer && loc_in_ready) begin
      model.local_accept(loc_msg, cyc);
      loc_in_count++;
      loc_pending = 0;
      if (loc_first_after_reset) begin
        loc_first_after_reset = 0;
        loc_first_cycle = cyc;
      end
    end
  endfunction

  function automatic void drive_loc_out();
    bit ready;
    case (ready_mode)
      READY_TOGGLE: ready = cyc[0];
      READY_RANDOM: begin
        ready = ready_low_run >= 2 ? 1'b1 : dice::range(0, 2) != 0;
        ready_low_run = ready ? 0 : ready_low_run + 1;
      end
      READY_OFF: ready = 0;
      default: ready = 1;
    endcase
    loc_out_ready = ready;
    if (rst_n !== 1'b1)
      return;
    if (loc_out_valid !== 1'b1 || !ready)
      return;
    if ($isunknown(loc_out_data)) begin
      bench_log::error("loc_out_data unknown while valid");
      return;
    end
    loc_out_count++;
    for (int i = 0; i < model.hit_q.size(); i++) begin
      if (model.hit_q[i] == loc_out_data) begin
        if (i > 0 && !drops_allowed) begin
          bench_log::error($sformatf("loc_out skipped %0d hits: %s taken, expected %s", i, hex_msg(loc_out_data),
                                     hex_msg(model.hit_q[0])));
        end
        loc_drops += i;
        repeat (i) begin
          void'(model.hit_q.pop_front());
          void'(model.hit_src.pop_front());
        end
        void'(model.hit_q.pop_front());
        begin
          rx_msg source;
          source = model.hit_src.pop_front();
          source.seen = 1;
        end
        return;
      end
    end
    bench_log::error($sformatf("loc_out delivered %s, expected %s", hex_msg(loc_out_data),
                               model.hit_q.size() > 0 ? hex_msg(model.hit_q[0]) : "no message"));
  endfunction

  // core reset alone; the downstream link restarts at the first word it may accept
  task automatic core_reset(int low_cycles, int restart_lane, int restart_group, int kill);
    rst_n = 0;
    bench_log::note("rst_n asserted");
    model.reset_core(cyc);
    dl_check.clear();
    ul_check.clear();
    up_gen.frame_groups = 0;
    up_gen.group = 0;
    dn_gen.frame_groups = 0;
    dn_gen.group = 0;
    sync_on = 0;
    bist_running = 0;
    wait_cycles(low_cycles);
    dn_restart_armed = restart_lane >= 0;
    dn_restart_lane = restart_lane;
    dn_restart_group = restart_group;
    dn_restart_kill = kill;
    loc_first_after_reset = 1;
    rst_n = 1;
    rst_release = cyc;
    bench_log::note("rst_n released");
  endtask

  task automatic downstream_reset(int low_cycles, int restart_lane, int restart_group);
    dn_rx_rst_n = 0;
    bench_log::note("dn_rx_rst_n asserted");
    model.reset_downstream(tc_now());
    wait_cycles(low_cycles);
    dn_restart_armed = 1;
    dn_restart_lane = restart_lane;
    dn_restart_group = restart_group;
    dn_restart_kill = 0;
    dn_rx_rst_n = 1;
    bench_log::note("dn_rx_rst_n released");
  endtask

  task automatic write_maps();
    foreach (dl_map[i])
      send(wr(8'h02, 16'(i), dl_map[i]));
    foreach (ul_map[i])
      send(wr(8'h03, 16'(i), ul_map[i]));
  endtask

  task automatic configure();
    send(wr(8'h00, 16'd4, 32'(setup.up_groups)));
    send(wr(8'h00, 16'd5, 32'(setup.dn_groups)));
    send(wr(8'h00, 16'd2, 32'(setup.up_rate)));
    send(wr(8'h00, 16'd3, 32'(setup.dn_rate)));
    send(wr(8'h00, 16'd0, 32'(setup.dl_delay)));
    send(wr(8'h00, 16'd1, 32'(setup.ul_delay)));
    send(wr(8'h00, 16'd10, 32'(setup.up_tx_lane)));
    send(wr(8'h00, 16'd9, setup.steer));
    send(wr(8'h01, 16'd0, {1'b1, 2'b0, 13'h1F00, 3'b0, 13'h0100}));
    send(wr(8'h01, 16'd1, {1'b1, 2'b0, 13'h1FFF, 3'b0, 13'h0345}));
    send(wr(8'h01, 16'd2, {1'b1, 2'b0, 13'h1FF0, 3'b0, 13'h0770}));
    send(wr(8'h01, 16'd15, dice::word() & 32'h7FFF_FFFF));
    write_maps();
    send(wr(8'h00, 16'd6, 32'(setup.dl_len)));
    send(wr(8'h00, 16'd7, 32'(setup.ul_len)));
    up_traffic.map_len[0] = dl_map.size();
    up_traffic.map_len[1] = ul_map.size();
    wait_sent();
  endtask

  // frame both links, then place frm_sync so that up_tx starts ul_latency cycles after a downstream boundary
  task automatic frame_links();
    real boundary;
    real first;
    int frame;
    up_gen.start_framing(setup.up_groups);
    dn_gen.start_framing(setup.dn_groups);
    `WAIT_UNTIL(model.up_rx.in_frame && model.dn_rx.in_frame && model.dn_rx.bounds.size() > 0, 30000,
                "both receivers in frame")
    frame = model.frame_cycles();
    boundary = model.dn_rx.bounds[model.dn_rx.bounds.size() - 1].tc;
    first = boundary + setup.ul_latency - setup.ul_delay;
    while (first < real'(cyc + 8))
      first += frame;
    sync_period = frame;
    sync_next = longint'(first);
    sync_on = 1;
    `WAIT_UNTIL(model.sync_fly.in_frame && model.tx[0].locked && model.tx[1].locked, 30000, "both transmitters framed")

    // the maps go valid only once both transmitters run on their frame events, so that no slot is read early
    send(wr(8'h00, 16'd8, 32'd3));
    wait_sent();
    wait_cycles(2 * frame);
  endtask

  task automatic power_on();
    rst_n = 0;
    dn_rx_rst_n = 1;
    up_rx_valid = 0;
    up_rx_data = 0;
    up_rx_k = 0;
    dn_rx_valid = 0;
    dn_rx_data = 0;
    dn_rx_k = 0;
    loc_in_valid = 0;
    loc_in_data = 0;
    loc_out_ready = 0;
    frm_sync = 0;
    bist_start = 0;
    cfg_node_addr = NODE;
    dft_scan_en = 0;
    dft_test_mode = 0;
    dft_scan_in = 0;
    up_gen = new(up_traffic, setup.up_lane, setup.up_pattern, setup.up_period);
    dn_gen = new(dn_traffic, setup.dn_lane, setup.dn_pattern, setup.dn_period);
    up_gen.running = 1;
    dn_gen.running = 1;
    ticking = 1;
    wait_cycles(10);
    rst_n = 1;
    rst_release = cyc;
    `WAIT_UNTIL(model.up_rx.aligned, 2000, "upstream group alignment")
  endtask

  task automatic bring_up();
    power_on();
    configure();
    frame_links();
    bench_log::note("bring-up done");
  endtask

  function automatic void identity_maps(int dl_len, int ul_len);
    dl_map.delete();
    ul_map.delete();
    for (int i = 0; i < dl_len; i++)
      dl_map.push_back(fwd(i));
    for (int i = 0; i < ul_len; i++)
      ul_map.push_back(fwd(i));
  endfunction

  function automatic void default_setup();
    setup.up_rate = 0;
    setup.dn_rate = 0;
    setup.up_groups = 2;
    setup.dn_groups = 2;
    // each run takes other comma lanes, so that the runs together use all eight on both links and up_tx
    setup.up_lane = seed % 8;
    setup.dn_lane = (3 * seed + 1) % 8;
    setup.up_pattern = FAST_A;
    setup.up_period = 8;
    setup.dn_pattern = FAST_B;
    setup.dn_period = 8;
    setup.dl_delay = 24;
    setup.ul_delay = 40;
    setup.ul_latency = 100;
    setup.up_tx_lane = (5 * seed + 2) % 8;
    setup.steer = STEER_SPLIT;
    identity_maps(21, 21);
    ul_map[5] = loc();
    ul_map[13] = loc();
    dl_map[9] = loc();
    setup.dl_len = 21;
    setup.ul_len = 21;
  endfunction

  function automatic void busy_traffic();
    up_traffic.p_hit = 20;
    up_traffic.p_ctrl = 8;
    reads_auto = 1;
  endfunction

  // drain local queues and pending hits, then check that nothing was left behind
  task automatic drain();
    loc_mode = LOC_OFF;
    ready_mode = READY_ON;
    up_traffic.p_ctrl = 0;
    reads_auto = 0;
    up_traffic.reads_ok = 0;
    `WAIT_UNTIL(model.dl_local.size() == 0 && model.ul_local.size() == 0 && model.responses.size() == 0 &&
                model.hit_q.size() == 0 && !loc_pending, 6000, "local queues and hits to drain")
    wait_cycles(200);
  endtask

  // tests

  task automatic test_workload();
    int frame;
    longint first_seq;
    longint last_seq;
    longint dn_first;
    longint dn_last;
    int delivered;
    int lost;
    int dn_sent;
    int dn_lost;
    int dn_total;
    default_setup();
    setup.up_groups = 4;
    setup.dn_groups = 4;
    setup.dl_delay = 40;
    identity_maps(21, 21);
    dl_map[7] = loc();
    dl_map[20] = loc();
    ul_map[5] = loc();
    ul_map[13] = loc();
    up_traffic.forced = 21'b0;
    up_traffic.forced[7] = 1;
    up_traffic.forced[20] = 1;
    dn_traffic.blank = 21'b0;
    dn_traffic.blank[5] = 1;
    dn_traffic.blank[13] = 1;
    bring_up();
    frame = model.frame_cycles();
    busy_traffic();
    up_traffic.p_hit = 22;
    up_traffic.p_ctrl = 6;
    loc_mode = LOC_ALTERNATE;
    ready_mode = READY_RANDOM;
    wait_cycles(2 * frame);

    // measurement window of whole frames on both links
    window_groups = 10 * setup.up_groups;
    `WAIT_UNTIL(model.up_rx.bounds.size() > 0 && model.up_rx.bounds[model.up_rx.bounds.size() - 1].tc == real'(cyc), 2 * frame,
                "an upstream frame boundary")
    first_seq = model.up_rx.bounds[model.up_rx.bounds.size() - 1].base;
    dn_first = model.dn_rx.bounds[model.dn_rx.bounds.size() - 1].base;
    ul_check.window_start = model.tx[1].cur.start + frame;
    ul_check.window_stop = ul_check.window_start + 10 * frame;
    wait_cycles(10 * frame);
    last_seq = model.up_rx.bounds[model.up_rx.bounds.size() - 1].base;
    dn_last = model.dn_rx.bounds[model.dn_rx.bounds.size() - 1].base;
    wait_cycles(frame + 200);

    delivered = 0;
    lost = 0;
    for (longint s = first_seq; s < last_seq; s++) begin
      rx_msg r;
      if (!model.up_rx.msgs.exists(s)) begin
        lost++;
        continue;
      end
      r = model.up_rx.msgs[s];
      if (r.kind == KIND_CONTROL || r.seen)
        delivered++;
      else
        lost++;
    end
    dn_total = 0;
    dn_sent = 0;
    dn_lost = 0;
    for (longint s = dn_first; s < dn_last; s++) begin
      rx_msg r;
      if (!model.dn_rx.msgs.exists(s))
        continue;
      r = model.dn_rx.msgs[s];
      if (r.msg == empty_msg())
        continue;
      dn_total++;
      if (r.seen)
        dn_sent++;
      else
        dn_lost++;
    end
    drain();
    $display("FIGURE dl_cycles_per_msg %0.4f", delivered == 0 ? 999.0 : real'(80 * (last_seq - first_seq) / 21) / delivered);
    $display("FIGURE ul_cycles_per_msg %0.4f", ul_check.window_full == 0 ? 999.0 :
             real'(ul_check.window_stop - ul_check.window_start) / ul_check.window_full);
    $display("FIGURE dl_lost_msgs %0d", lost + model.dl_local.size());
    $display("FIGURE ul_lost_msgs %0d", dn_lost + model.ul_local.size() + model.responses.size());
    bench_log::note($sformatf("window: %0d upstream messages, %0d delivered; %0d downstream messages, %0d sent; %0d of %0d up_tx slots full",
                              last_seq - first_seq, delivered, dn_total, dn_sent, ul_check.window_full, ul_check.window_slots));
    if (last_seq - first_seq != 21 * window_groups)
      bench_log::error($sformatf("workload window holds %0d upstream messages", last_seq - first_seq));
    if (ul_check.window_slots != 21 * window_groups)
      bench_log::error($sformatf("workload window holds %0d up_tx slots", ul_check.window_slots));
    if (lost != 0 || dn_lost != 0)
      bench_log::error($sformatf("%0d upstream and %0d downstream messages lost", lost, dn_lost));
    spread_all = 1;
    print_spread = 1;
  endtask

  task automatic test_latency(bit rate);
    int frame;
    bit [15:0] patterns[3];
    default_setup();
    setup.up_rate = rate;
    setup.dn_rate = rate;
    setup.dl_delay = rate ? 16 : 14;
    setup.up_lane = 0;
    if (rate) begin
      patterns[0] = SLOW_A;
      patterns[1] = SLOW_B;
      patterns[2] = SLOW_A;
      setup.up_pattern = SLOW_A;
      setup.dn_pattern = SLOW_B;
      setup.up_period = 16;
      setup.dn_period = 16;
      setup.ul_latency = 160;
    end else begin
      patterns[0] = FAST_A;
      patterns[1] = FAST_B;
      patterns[2] = FAST_C;
    end
    identity_maps(42, 21);
    ul_map[20] = loc();
    setup.dl_len = 42;
    bring_up();
    frame = model.frame_cycles();
    busy_traffic();
    wait_cycles(frame);
    for (int lane = 0; lane < 8; lane++) begin
      for (int phase = 0; phase < 5; phase++) begin
        int count;
        up_traffic.reads_ok = 0;
        reads_auto = 0;
        // the new comma comes after dn_tx has read every slot of the frames that the damaged groups belong to
        up_gen.hold_start = 1;
        up_gen.realign(lane, phase, 1320 + 8 * dice::range(0, 9));
        `WAIT_UNTIL(!model.up_rx.aligned, 4 * frame, "loss of upstream alignment")
        up_gen.pattern = patterns[(lane + phase) % 3];

        // the new comma comes early in a dn_tx frame, so that dn_tx meets the new lane first at a group start
        // inside a frame and then at a run-on frame start, before the frame start event
        `WAIT_UNTIL(((cyc - model.tx[0].cur.start) % frame + frame) % frame == 4, 2 * frame, "a dn_tx frame start")
        up_gen.hold_start = 0;
        `WAIT_UNTIL(model.up_rx.aligned, 4 * frame, "new upstream alignment")

        // a boundary that arrives just before a run-on frame start of dn_tx would be read by that frame below the
        // smallest delay, so such a boundary is moved by one group
        begin
          longint boundary;
          int offset;
          boundary = cyc + (setup.up_groups + 1) * (rate ? 160 : 80);
          offset = int'(((model.tx[0].cur.start - boundary) % frame + frame) % frame);
          if (offset > 0 && offset <= 24)
            up_gen.delay_frame();
          else if (lane == 0 && phase == 2)
            up_gen.flip_plain = 1;
          else if (lane == 0 && phase == 3)
            up_gen.flip_mark = 1;
        end
        `WAIT_UNTIL(model.up_rx.in_frame, 8 * frame, "upstream frame alignment")
        reads_auto = 1;
        count = model.up_rx.boundary_count;
        `WAIT_UNTIL(model.up_rx.boundary_count >= count + 3, 4 * frame, "upstream boundaries")
        wait_cycles(setup.dl_delay + 8);
      end
    end
    print_latency = 1;
    print_spread = 1;
    spread_all = 1;
  endtask

  task automatic test_mixed(bit up_fast);
    default_setup();
    dl_map.delete();
    ul_map.delete();
    if (up_fast) begin
      setup.up_rate = 0;
      setup.dn_rate = 1;
      setup.up_groups = 4;
      setup.dn_groups = 2;
      setup.dn_pattern = SLOW_B;
      setup.dn_period = 16;
      setup.dl_delay = 60;
      for (int e = 0; e < 21; e++)
        dl_map.push_back(e % 7 == 3 ? loc() : e == 10 ? blank() : fwd(2 * e + e % 2));
      // odd length for a faster outgoing link: bit 0 is ignored, so 21 acts as 20
      for (int e = 0; e < 21; e++)
        ul_map.push_back(e % 2 == 0 ? fwd(e / 2) : e % 4 == 1 ? loc() : blank());
      setup.dl_len = 21;
      setup.ul_len = 21;
    end else begin
      setup.up_rate = 1;
      setup.dn_rate = 0;
      setup.up_groups = 2;
      setup.dn_groups = 4;
      setup.up_pattern = SLOW_B;
      setup.up_period = 16;
      setup.dl_delay = 60;
      setup.ul_latency = 120;
      for (int e = 0; e < 42; e++)
        dl_map.push_back(e % 2 == 0 ? fwd(e / 2) : e % 4 == 1 ? loc() : blank());
      for (int e = 0; e < 21; e++)
        ul_map.push_back(e % 7 == 3 ? loc() : e == 10 ? blank() : fwd(2 * e + e % 2));
      setup.dl_len = 42;
      setup.ul_len = 21;
    end
    bring_up();
    busy_traffic();
    loc_mode = LOC_RANDOM;
    ready_mode = READY_RANDOM;
    wait_cycles(12 * model.frame_cycles());
    if (!up_fast) begin
      // a written length of 1 acts as 512 when the outgoing link is the faster; with the map extended over the
      // whole frame the slots carry what they carried with the length of 42
      for (int e = 42; e < 84; e++) begin
        dl_map.push_back(e % 2 == 0 ? fwd(e / 2) : e % 4 == 1 ? loc() : blank());
        send(wr(8'h02, 16'(e), dl_map[e]));
      end
      wait_sent();
      send(wr(8'h00, 16'd6, 32'd1));
      wait_sent();
      wait_cycles(6 * model.frame_cycles());
    end
    drain();
    print_spread = 1;
    spread_all = 0;
  endtask

  task automatic test_config();
    int frame;
    int table_size;
    default_setup();
    dl_map[10] = loc();
    ul_map[3] = loc();
    ul_map[17] = loc();
    bring_up();
    frame = model.frame_cycles();
    up_traffic.p_hit = 15;
    up_traffic.p_ctrl = 0;
    loc_mode = LOC_RANDOM;

    // registers, including ones that do not exist
    for (int i = 0; i <= 16; i++)
      send_read(8'h00, 16'(i));
    send_read(8'h00, 16'd999);
    wait_sent();
    wait_cycles(frame);

    // steering changes only while the local ports are quiet
    loc_mode = LOC_OFF;
    `WAIT_UNTIL(!loc_pending && model.dl_local.size() == 0 && model.ul_local.size() == 0, 3000, "local queues to drain")
    send(wr(8'h00, 16'd11, 32'hFFFF_FFFF));
    send(wr(8'h00, 16'd15, 32'h1234));
    send(wr(8'h00, 16'd9, {3'b0, 13'h1FF0, 3'b0, 13'h0C10}));
    send_read(8'h00, 16'd9);
    send_read(8'h00, 16'd11);
    wait_sent();
    loc_mode = LOC_RANDOM;
    wait_cycles(2 * frame);
    loc_mode = LOC_OFF;
    `WAIT_UNTIL(!loc_pending && model.dl_local.size() == 0 && model.ul_local.size() == 0, 3000, "local queues to drain")
    send(wr(8'h00, 16'd9, STEER_SPLIT));
    wait_sent();
    loc_mode = LOC_RANDOM;

    // a new DL_DELAY, written when no downlink frame start is pending, cuts the next frame short
    `WAIT_UNTIL(real'(cyc) == model.up_rx.bounds[model.up_rx.bounds.size() - 1].tc + setup.dl_delay + 4, 2 * frame,
                "a quiet point for the DL_DELAY write")
    send(wr(8'h00, 16'd0, 32'd30));
    send_read(8'h00, 16'd0);
    wait_sent();
    wait_cycles(2 * frame);

    // table entries: unused bits read as zero, index past the table reads zero
    send(wr(8'h01, 16'd3, 32'hFFFF_FFFF & {1'b1, 2'b11, 13'h1F00, 3'b111, 13'h1100}));
    send(wr(8'h01, 16'd4, 32'h6000_E000 | {1'b0, 2'b0, 13'h1FFF, 3'b0, 13'h0ABC}));
    send(wr(8'h01, 16'd70, 32'h8000_0000));
    for (int i = 0; i < 6; i++)
      send_read(8'h01, 16'(i));
    send_read(8'h01, 16'd15);
    send_read(8'h01, 16'd70);
    send_read(8'h01, 16'd1000);
    wait_sent();
    wait_cycles(frame);
    up_traffic.hit_sets = 4;
    wait_cycles(2 * frame);

    // the table size, from 16 to 48, shows as the first index that reads zero after a write
    model.cfg.probing = 1;
    for (int i = TABLE_MIN; i < TABLE_MAX; i++)
      send(wr(8'h01, 16'(i), {1'b0, 2'b0, 13'h1FFF, 3'b0, 13'h1400 + 13'(i)}));
    wait_sent();
    for (int i = TABLE_MIN; i < TABLE_MAX; i++)
      send_read(8'h01, 16'(i));
    wait_sent();
    `WAIT_UNTIL(model.responses.size() == 0, 4000, "table read responses")
    table_size = TABLE_MIN;
    while (table_size < TABLE_MAX && model.cfg.probe_present[table_size])
      table_size++;
    for (int i = table_size; i < TABLE_MAX; i++) begin
      if (model.cfg.probe_present[i])
        bench_log::error($sformatf("table entry %0d reads back after entry %0d read zero", i, table_size));
      model.cfg.table_entries[i] = 0;
    end
    model.cfg.table_size = table_size;
    model.cfg.probing = 0;
    bench_log::note($sformatf("the address table has %0d entries", table_size));

    // every entry an exact match, and hits on each; no hits while entries change
    up_traffic.p_hit = 0;
    wait_cycles(40);
    for (int i = 0; i < table_size; i++)
      send(wr(8'h01, 16'(i), {1'b1, 2'b0, 13'h1FFF, 3'b0, 13'h1400 + 13'(i)}));
    wait_sent();
    wait_cycles(frame);
    up_traffic.exact_entries = table_size;
    up_traffic.hit_sets = 5;
    up_traffic.p_hit = 40;
    wait_cycles(6 * frame);
    up_traffic.p_hit = 0;
    wait_cycles(40);
    send(wr(8'h01, 16'd0, {1'b1, 2'b0, 13'h1F00, 3'b0, 13'h0100}));
    send(wr(8'h01, 16'd1, {1'b1, 2'b0, 13'h1FFF, 3'b0, 13'h0345}));
    send(wr(8'h01, 16'd2, {1'b1, 2'b0, 13'h1FF0, 3'b0, 13'h0770}));
    send(wr(8'h01, 16'd3, {1'b1, 2'b0, 13'h1F00, 3'b0, 13'h1100}));
    wait_sent();
    wait_cycles(frame);
    up_traffic.hit_sets = 4;
    up_traffic.p_hit = 15;

    // maps: read back, rewrite entries in use, indices past the map
    for (int i = 0; i < 21; i++)
      send_read(8'h02, 16'(i));
    for (int i = 0; i < 21; i++)
      send_read(8'h03, 16'(i));
    send_read(8'h02, 16'd600);
    send_read(8'h03, 16'd513);
    wait_sent();
    dl_map[4] = loc();
    dl_map[12] = blank();
    ul_map[8] = fwd(9);
    ul_map[9] = fwd(8);
    send(wr(8'h02, 16'd4, dl_map[4]));
    send(wr(8'h02, 16'd12, dl_map[12]));
    send(wr(8'h03, 16'd8, ul_map[8]));
    send(wr(8'h03, 16'd9, ul_map[9]));
    send(wr(8'h03, 16'd700, 32'h4000_0000));
    send_read(8'h02, 16'd4);
    send_read(8'h03, 16'd9);
    wait_sent();
    wait_cycles(3 * frame);

    table_writes_met();
    map_writes_met(frame);
    wait_cycles(frame);
    reads_behind_writes();
    valid_writes_met(frame);
    delay_writes_at_boundaries(frame);

    // unknown opcodes and spaces
    send(up_traffic.control(8'h00, 8'h00, 16'd0, 32'd99));
    send(up_traffic.control(8'h07, 8'h01, 16'd0, 32'd99));
    send(up_traffic.control(8'h01, 8'h04, 16'd0, 32'd99));
    send(up_traffic.control(8'h02, 8'hFF, 16'd0, 32'd99));
    send(up_traffic.control(8'h83, 8'h09, 16'd0, 32'd99));
    send_read(8'h00, 16'd14);
    wait_sent();
    wait_cycles(frame);
    send(wr(8'h00, 16'd14, 32'd77));
    send_read(8'h00, 16'd14);
    wait_sent();
    drain();

    // BIST clears MAP_VALID; the uplink local queue is then filled from loc_in
    `WAIT_UNTIL(model.responses.size() == 0, 4000, "responses to drain")
    send(wr(8'h00, 16'd8, 32'd0));
    wait_sent();
    wait_cycles(100);
    start_bist();
    wait_cycles(100);
    send(rd(8'h00, 16'd11));
    send(rd(8'h02, 16'd3));
    send(wr(8'h03, 16'd2, 32'h4000_0001));
    wait_sent();
    loc_plan.delete();
    for (int i = 0; i < 8; i++)
      loc_plan.push_back(local_message(0));
    loc_mode = LOC_PLAN;
    `WAIT_UNTIL(!bist_running, 9000, "BIST to finish")
    wait_cycles(100);
    // two responses and two messages fill the uplink queue, two more wait in the skid register
    if (8 - loc_plan.size() - loc_pending != 4)
      bench_log::error($sformatf("loc_in took %0d of 8 messages with the uplink queue full, expected 4",
                                 8 - loc_plan.size() - loc_pending));
    if (loc_in_ready !== 1'b0)
      bench_log::error("loc_in_ready high with the skid register full");

    // two reads fill the response queue, the next two are discarded, and the writes behind them all execute
    send(rd(8'h00, 16'd4));
    send(rd(8'h00, 16'd5));
    wait_sent();
    model.cfg.discard_next = 2;
    send(rd(8'h00, 16'd6));
    send(rd(8'h00, 16'd7));
    for (int i = 0; i < 21; i++) begin
      dl_map[i] = i == 10 ? loc() : fwd(i);
      ul_map[i] = i == 3 || i == 17 ? loc() : fwd(i);
    end
    write_maps();
    send(wr(8'h00, 16'd12, 32'd0));
    send(wr(8'h00, 16'd8, 32'd3));
    wait_sent();
    if (model.cfg.discard_next != 0)
      bench_log::error("bench: discarded reads not consumed");
    wait_cycles(2 * frame);
    send_read(8'h00, 16'd13);
    send(wr(8'h00, 16'd13, 32'd9));
    send_read(8'h00, 16'd13);
    send_read(8'h00, 16'd8);
    for (int i = 0; i < 21; i++)
      send_read(8'h02, 16'(i));
    for (int i = 0; i < 21; i++)
      send_read(8'h03, 16'(i));
    wait_sent();
    wait_cycles(frame);
    drain();
    if (model.cfg.reads_discarded != 2)
      bench_log::error($sformatf("bench: %0d reads discarded", model.cfg.reads_discarded));
    spread_all = 1;
  endtask

  // message index within its group of the next message the upstream generator starts
  function automatic int next_up_message();
    int index;
    if (up_gen.pos <= 0)
      return 0;
    index = up_gen.pos - 1;
    if (index % 19 == 0)
      return index / 19;
    return index / 19 + 1 == GROUP_MSGS ? 0 : index / 19 + 1;
  endfunction

  // cycle in which the last byte of the next message that the upstream generator starts arrives
  function automatic longint up_traffic_arrival();
    int ahead;
    int pc;
    longint t;
    int m;
    m = next_up_message();
    ahead = m == 0 && up_gen.pos > 1 ? GROUP_BYTES - up_gen.pos + 19 : 19 * m + 19 - up_gen.pos;
    pc = up_gen.pc;
    for (t = cyc + 1; t < cyc + 400; t++) begin
      if (up_gen.pattern[pc]) begin
        if (ahead < 8)
          return t;
        ahead -= 8;
      end
      pc = (pc + 1) % up_gen.period;
    end
    return -1;
  endfunction

  // a read directly behind a write of the same register, table entry or map entry returns the new value
  task automatic reads_behind_writes();
    bit [31:0] value;
    `WAIT_UNTIL(model.responses.size() == 0, 4000, "responses to drain")
    send(wr(8'h01, 16'd13, {1'b0, 2'b0, 13'(dice::word()), 3'b0, 13'(dice::word())}));
    send(rd(8'h01, 16'd13));
    send(wr(8'h00, 16'd12, 32'd1));
    send(rd(8'h00, 16'd12));
    wait_sent();
    `WAIT_UNTIL(model.responses.size() == 0, 4000, "responses to drain")
    dl_map[6] = fwd(6);
    ul_map[6] = fwd(6);
    send(wr(8'h02, 16'd6, dl_map[6]));
    send(rd(8'h02, 16'd6));
    wait_sent();
    `WAIT_UNTIL(model.responses.size() == 0, 4000, "responses to drain")
    send(wr(8'h03, 16'd6, ul_map[6]));
    send(rd(8'h03, 16'd6));
    wait_sent();
  endtask

  // MAP_VALID bit 0 cleared and set again, each time a few cycles after the last, so that the first slot to see
  // the write leaves 6 to 13 cycles after it
  task automatic valid_writes_met(int frame);
    for (int i = 0; i < 24; i++) begin
      send(wr(8'h00, 16'd8, 32'd2));
      repeat (dice::range(0, 2)) send(up_traffic.forward_msg());
      send(wr(8'h00, 16'd8, 32'd3));
      `WAIT_UNTIL(up_traffic.inject.size() == 0, 4000, "MAP_VALID writes to leave")
      wait_cycles(dice::range(0, 5));
    end
    wait_sent();
    wait_cycles(frame);
  endtask

  // DL_DELAY written by the last three messages before an upstream frame boundary, and UL_DELAY written so that it
  // arrives 0 to 6 cycles before a frm_sync pulse; each new value moves the frame start event by one cycle
  task automatic delay_writes_at_boundaries(int frame);
    for (int i = 0; i < 12; i++) begin
      int target;
      int next;
      target = GROUP_MSGS - 1 - i % 3;
      wait_sent();
      wait_cycles(frame);
      `WAIT_UNTIL(up_gen.group == setup.up_groups - 1 && up_gen.pos > 0 && next_up_message() >= 1 &&
                  next_up_message() <= target, 2 * frame, "the last group of an upstream frame")
      next = next_up_message();
      for (int m = next; m < target; m++)
        send(up_traffic.forward_msg());
      send(wr(8'h00, 16'd0, model.cfg.regs[0] + (i % 2 == 0 ? 1 : -1)));
    end
    // the messages end in the same cycles of every frame, so only some distances to the pulse can be had
    for (int i = 0; i < 21; i++) begin
      int lead;
      int waited;
      lead = i % 7;
      wait_sent();
      wait_cycles(frame);
      waited = 0;
      while (waited < frame && !(up_gen.pos > 0 && up_traffic_arrival() == sync_next - lead)) begin
        @(tick_done);
        waited++;
      end
      if (waited < frame)
        send(wr(8'h00, 16'd1, model.cfg.regs[1] + (i % 2 == 0 ? 1 : -1)));
    end
    wait_sent();
    wait_cycles(frame);

    // a delay longer than a frame: the boundary that comes while a frame start is due is not used, and the run-on
    // frame start falls on it
    send(wr(8'h00, 16'd1, model.cfg.regs[1] + frame + 4));
    wait_sent();
    wait_cycles(6 * frame);
    send(wr(8'h00, 16'd1, model.cfg.regs[1] - frame - 4));
    wait_sent();
    wait_cycles(3 * frame);
  endtask

  // Table writes, each followed at once by messages to the address it enables or disables. Where the header of the
  // next message ends in the write's last word or the word after it, the old entry decides.
  task automatic table_writes_met();
    for (int i = 0; i < 32; i++) begin
      bit [12:0] address;
      address = 13'h1500 + 13'(i % 4);
      send(wr(8'h01, 16'd14, {1'b1, 2'b0, 13'h1FFF, 3'b0, address}));
      repeat (2) send(random_msg(address));
      send(wr(8'h01, 16'd14, 32'd0));
      repeat (2) send(random_msg(address));
      `WAIT_UNTIL(up_traffic.inject.size() == 0, 4000, "table writes to leave")
      wait_cycles(dice::range(0, 7));
    end
    wait_sent();
  endtask

  // Map writes placed so that a slot using the entry leaves 12 to 21 cycles after the write's last byte. A downlink
  // slot leaves DL_DELAY cycles after its incoming slot, so the write goes two or three messages after a forwarded
  // message whose slot uses the written entry, with DL_DELAY stepped from 27 to 33. The uplink entry is the one of
  // the up_tx slot due 12 to 19 cycles after the write.
  task automatic map_writes_met(int frame);
    bit [31:0] dl_saved[$];
    bit [31:0] ul_saved[$];
    dl_saved = dl_map;
    ul_saved = ul_map;
    for (int round = 0; round < 14; round++) begin
      int period;
      int first;
      int writes;
      real last_byte;
      period = round % 2 == 0 ? 2 : 3;

      // each new DL_DELAY moves the downlink slots against the writes by one cycle
      if (period == 2) begin
        wait_sent();
        `WAIT_UNTIL(real'(cyc) == model.up_rx.bounds[model.up_rx.bounds.size() - 1].tc + model.cfg.regs[0] + 4, 2 * frame,
                    "a quiet point for the DL_DELAY write")
        send(wr(8'h00, 16'd0, 32'd27 + 32'(round / 2)));
        wait_sent();
        wait_cycles(frame);
      end
      `WAIT_UNTIL(up_traffic.inject.size() == 0 && up_gen.pos > 0, 4000, "the upstream generator")
      first = next_up_message();
      last_byte = real'(cyc) + 0.2 * real'(((19 - (up_gen.pos - 1) % 19) % 19) + 19);
      writes = 0;
      for (int i = 0; i < GROUP_MSGS; i++) begin
        int slot;
        int lead;
        int entry;
        slot = (first + i) % GROUP_MSGS;
        lead = period == 2 ? 3 : 2;
        if (i % period != period - 1 || i < lead) begin
          send(up_traffic.forward_msg());
        end else if (writes++ % 2 == 0) begin
          entry = (slot + GROUP_MSGS - lead) % GROUP_MSGS;
          if (dl_saved[entry][31:30] != 2'b01)
            entry = (entry + GROUP_MSGS - period) % GROUP_MSGS;
          dl_map[entry] = dl_map[entry][31:30] == 2'b01 ? blank() : dl_saved[entry];
          send(wr(8'h02, 16'(entry), dl_map[entry]));
        end else begin
          int offset;
          offset = int'(modulo(longint'(last_byte + 0.2 * 19 * i) + 12 + round % 8 - model.tx[1].cur.start, frame));
          entry = -1;
          for (int d = 0; d < 4 && entry < 0; d++) begin
            entry = slot_in_word(offset + d, setup.up_tx_lane, 0);
            if (entry < 0)
              entry = slot_in_word(offset - d, setup.up_tx_lane, 0);
          end
          if (entry < 0 || ul_saved[entry % ul_map.size()][31:30] != 2'b01) begin
            send(up_traffic.forward_msg());
            continue;
          end
          entry %= ul_map.size();
          ul_map[entry] = ul_map[entry][31:30] == 2'b01 ? blank() : ul_saved[entry];
          send(wr(8'h03, 16'(entry), ul_map[entry]));
        end
      end
      wait_cycles(dice::range(0, 40));
    end
    wait_sent();
    dl_map = dl_saved;
    ul_map = ul_saved;
    write_maps();
    wait_sent();
  endtask

  // bist_start high for ten cycles from the given cycle on
  task automatic pulse_bist_start(longint first);
    `WAIT_UNTIL(cyc >= first - 1, 10000, "the cycle before a bist_start pulse")
    if (cyc != first - 1)
      bench_log::error($sformatf("bench: bist_start pulse planned for cycle %0d, now %0d", first, cyc));
    bist_level = 1;
    wait_cycles(10);
    bist_level = 0;
  endtask

  task automatic start_bist();
    bist_level = 1;
    bist_edge = cyc;
    bist_running = 1;
    model.bist_begin(cyc);
    bench_log::note("bist_start raised");
    wait_cycles(20);
    bist_level = 0;
  endtask

  task automatic test_local();
    int frame;
    default_setup();
    dl_map[4] = loc();
    dl_map[11] = loc();
    dl_map[18] = loc();
    ul_map[2] = loc();
    ul_map[9] = loc();
    ul_map[16] = loc();
    bring_up();
    frame = model.frame_cycles();
    up_traffic.p_hit = 50;
    up_traffic.p_ctrl = 5;
    reads_auto = 1;

    ready_mode = READY_TOGGLE;
    loc_mode = LOC_RANDOM;
    wait_cycles(4 * frame);
    ready_mode = READY_RANDOM;
    loc_mode = LOC_ALTERNATE;
    wait_cycles(5 * frame);
    loc_mode = LOC_OFF;
    wait_cycles(4 * frame);

    // overflow of the loc_out queue
    up_traffic.p_ctrl = 0;
    reads_auto = 0;
    up_traffic.reads_ok = 0;
    ready_mode = READY_OFF;
    wait_cycles(2 * frame);
    up_traffic.p_hit = 0;
    wait_cycles(60);
    drops_allowed = 1;
    ready_mode = READY_ON;
    wait_cycles(60);
    if (loc_out_valid !== 1'b0)
      bench_log::error("loc_out still valid 60 cycles after the front end became ready");
    // what the queue did not hold was dropped
    loc_drops += model.hit_q.size();
    model.hit_q.delete();
    model.hit_src.delete();
    drops_allowed = 0;
    bench_log::note($sformatf("%0d hits dropped at the full loc_out queue", loc_drops));
    if (loc_drops == 0)
      bench_log::error("no hit dropped while loc_out_ready was held low");
    model.cfg.change(SPACE_REG, 12, loc_drops > 65535 ? 65535 : loc_drops, cyc);
    `WAIT_UNTIL(model.responses.size() == 0, 3000, "responses to drain")
    send_read(8'h00, 16'd12);
    send(wr(8'h00, 16'd12, 32'd5));
    send_read(8'h00, 16'd12);
    wait_sent();
    up_traffic.p_hit = 40;
    loc_mode = LOC_RANDOM;
    wait_cycles(2 * frame);
    drain();
    spread_all = 1;
  endtask

  task automatic test_core_reset();
    int frame;
    default_setup();
    dl_map[4] = loc();
    bring_up();
    frame = model.frame_cycles();
    busy_traffic();
    loc_mode = LOC_RANDOM;
    ready_mode = READY_RANDOM;
    wait_cycles(3 * frame + dice::range(0, 40));

    // the first loc_in message after reset goes to the downlink queue (default steering)
    reads_auto = 0;
    up_traffic.reads_ok = 0;
    up_traffic.p_ctrl = 0;
    loc_mode = LOC_PLAN;
    loc_plan.delete();
    loc_plan.push_back(random_msg(13'h0000));
    for (int i = 0; i < 3; i++)
      loc_plan.push_back(local_message(0));
    loc_pending = 0;
    core_reset(6, 2, 0, 2);
    `WAIT_UNTIL(core_edges >= 3, 20, "reset release")
    wait_cycles(2);
    if (loc_first_after_reset || loc_first_cycle != rst_release + 3)
      bench_log::error($sformatf("loc_in message offered at release taken in cycle %0d, release in cycle %0d",
                                 loc_first_cycle, rst_release));
    // downstream alignment from the word at the third dn_rx_clk edge, before any later K character
    `WAIT_UNTIL(dn_restart_tc > 0.0 && real'(cyc) > dn_restart_tc + 110.0, 400, "downstream restart")
    if (!model.dn_rx.aligned)
      bench_log::error("bench: downstream model not aligned after the restart");
    send(rd(8'h00, 16'd11));
    wait_sent();
    configure();
    frame_links();
    loc_mode = LOC_RANDOM;
    busy_traffic();
    wait_cycles(4 * frame);
    drain();
    spread_all = 1;
  endtask

  task automatic test_downstream_reset();
    int frame;
    longint start;
    longint target;
    default_setup();
    bring_up();
    frame = model.frame_cycles();
    busy_traffic();
    loc_mode = LOC_ALTERNATE;
    ready_mode = READY_RANDOM;
    wait_cycles(3 * frame + dice::range(0, 40));

    // release so that the frame that starts after the restart gives up_tx a comfortable age
    start = model.tx[1].cur.start;
    target = start + 2 * frame - setup.ul_latency - (setup.dn_groups + 1) * 80 - 3;
    while (target < cyc + 10)
      target += frame;
    wait_cycles(int'(target - cyc - 6));
    downstream_reset(6, 1, setup.dn_groups - 1);
    `WAIT_UNTIL(model.dn_rx.in_frame, 4 * frame, "downstream frame alignment after its reset")
    wait_cycles(5 * frame);
    drain();
    spread_all = 1;
  endtask

  task automatic test_kflip();
    int frame;
    default_setup();
    setup.up_groups = 4;
    setup.dn_groups = 4;
    bring_up();
    frame = model.frame_cycles();
    busy_traffic();
    loc_mode = LOC_RANDOM;
    ready_mode = READY_RANDOM;
    wait_cycles(2 * frame);
    up_gen.flip_mark = 1;
    wait_cycles(2 * frame);
    up_gen.flip_plain = 1;
    dn_gen.flip_mark = 1;
    wait_cycles(2 * frame);
    dn_gen.flip_plain = 1;
    up_gen.kill_k = 1;
    wait_cycles(2 * frame);
    up_gen.flip_mark = 2;
    dn_gen.flip_mark = 2;
    wait_cycles(3 * frame);
    sync_skip = 1;
    wait_cycles(2 * frame);
    sync_extra = cyc + frame / 2 + 3;
    wait_cycles(3 * frame);
    if (!model.up_rx.in_frame || !model.dn_rx.in_frame || !model.sync_fly.in_frame)
      bench_log::error("bench: a single damaged K character or pulse took a link out of frame in the model");

    // three frame marks missing in a row take a receiver or frm_sync out of frame, two regain it
    up_gen.flip_mark = 3;
    wait_cycles(7 * frame);
    dn_gen.flip_mark = 3;
    wait_cycles(7 * frame);
    sync_skip = 3;
    wait_cycles(7 * frame);
    if (!model.up_rx.in_frame || !model.dn_rx.in_frame || !model.sync_fly.in_frame)
      bench_log::error("bench: a receiver or frm_sync not back in frame in the model");

    // three K characters lost from the last group of a frame on, and a comma ten words after the third: the
    // receiver hunts and finds it, and its first new messages take numbers that dn_tx reads a few cycles later
    `WAIT_UNTIL(up_gen.group == setup.up_groups - 2 && up_gen.pos > 0, 2 * frame, "the group before the last")
    up_gen.realign(up_gen.lane, -1, 2 * GROUP_BYTES + 80);
    `WAIT_UNTIL(!model.up_rx.aligned, 2 * frame, "loss of upstream alignment")
    `WAIT_UNTIL(model.up_rx.in_frame, 4 * frame, "upstream frame alignment")
    wait_cycles(3 * frame);
    drain();
    spread_all = 1;
  endtask

  task automatic test_bist();
    int frame;
    default_setup();
    bring_up();
    frame = model.frame_cycles();
    busy_traffic();
    loc_mode = LOC_ALTERNATE;
    ready_mode = READY_RANDOM;
    wait_cycles(3 * frame + dice::range(0, 50));
    reads_auto = 0;
    up_traffic.reads_ok = 0;
    `WAIT_UNTIL(model.responses.size() == 0, 3000, "responses to drain")

    // start the test while a forwarded message is on its way from up_rx to dn_tx
    begin
      longint arrival;
      arrival = -1;
      while (arrival < 0) begin
        @(tick_done);
        if (model.up_rx.msgs.exists(model.up_rx.seq - 1)) begin
          rx_msg r;
          r = model.up_rx.msgs[model.up_rx.seq - 1];
          if (r.nbytes >= 3 && r.kind == KIND_FORWARD && r.in_frame && r.tc_first > real'(cyc - 4))
            arrival = longint'(r.tc_first);
        end
      end
      wait_cycles(int'(arrival + setup.dl_delay - 4 - cyc));
    end
    start_bist();
    wait_cycles(200);
    send(rd(8'h00, 16'd11));
    send(rd(8'h03, 16'd0));
    // MAP_VALID written while the test runs is cleared when it ends
    send(wr(8'h00, 16'd8, 32'd3));
    wait_sent();

    // edges while the test runs are ignored, up to two cycles before bist_done rises
    wait_cycles(1000);
    pulse_bist_start(cyc + 1);
    `WAIT_UNTIL(cyc == bist_edge + BIST_CYCLES - 2, 9000, "the end of the test")
    pulse_bist_start(bist_edge + BIST_CYCLES - 1);
    `WAIT_UNTIL(!bist_running, 9000, "BIST to finish")
    wait_cycles(20);
    if (bist_done !== 1'b1)
      bench_log::error("bist_done fell after an edge two cycles before it rose");
    wait_cycles(3 * frame);
    write_maps();
    send(wr(8'h00, 16'd8, 32'd3));
    wait_sent();
    reads_auto = 1;
    wait_cycles(4 * frame);

    // an edge in the cycle before bist_done rises starts another test, so bist_done is high for one cycle
    reads_auto = 0;
    up_traffic.reads_ok = 0;
    `WAIT_UNTIL(model.responses.size() == 0, 3000, "responses to drain")
    start_bist();
    `WAIT_UNTIL(cyc == bist_edge + BIST_CYCLES - 1, 9000, "the end of the test")
    bist_restart = 1;
    pulse_bist_start(bist_edge + BIST_CYCLES);
    wait_cycles(2);
    if (bist_done !== 1'b0)
      bench_log::error("bist_done still high after an edge in the cycle before it rose");
    `WAIT_UNTIL(!bist_running, 9000, "the restarted BIST to finish")
    wait_cycles(frame);
    write_maps();
    send(wr(8'h00, 16'd8, 32'd3));
    wait_sent();
    reads_auto = 1;
    wait_cycles(2 * frame);
    drain();
    spread_all = 1;
  endtask

  task automatic test_downstream_stop();
    int frame;
    int shift;
    int delay;
    int steps[8] = '{1, 1, 1, 1, 1, 1, 1, 2};
    default_setup();
    setup.up_groups = 4;
    setup.dn_groups = 4;
    // slot 0 of an up_tx frame holds bytes 0 and 3 in the first word only for a comma lane below 4
    setup.up_tx_lane = 3;
    bring_up();
    frame = model.frame_cycles();
    busy_traffic();
    loc_mode = LOC_RANDOM;
    ready_mode = READY_RANDOM;
    wait_cycles(2 * frame);
    dn_gen.held = 1;
    bench_log::note("downstream link stopped");
    wait_cycles(frame + frame / 2);
    dn_gen.held = 0;
    bench_log::note("downstream link resumed");
    `WAIT_UNTIL(model.dn_rx.bounds.size() > 0 && model.dn_rx.bounds[model.dn_rx.bounds.size() - 1].tc > real'(cyc - 8), 2 * frame,
                "a downstream boundary after the stop")
    wait_cycles(3 * frame);

    // choose UL_DELAY for the new offset of the downstream frame; the uplink latency is stretched by up to one group
    // so that the new frame start falls one cycle after a group start of the running frame
    shift = int'(model.dn_rx.bounds[model.dn_rx.bounds.size() - 1].tc) + setup.ul_latency;
    delay = ((shift - int'(model.sync_boundary_cycles[model.sync_boundary_cycles.size() - 1])) % frame + frame) % frame;
    delay += ((setup.ul_delay + 1 - delay) % 80 + 80) % 80;
    delay %= frame;
    while (delay < 16)
      delay += frame;
    bench_log::note($sformatf("UL_DELAY %0d for the new downstream offset", delay));
    if (delay > frame - 60)
      bench_log::error("bench: UL_DELAY too close to the frame length");
    `WAIT_UNTIL(cyc == model.sync_boundary_cycles[model.sync_boundary_cycles.size() - 1] + setup.ul_delay + 20, 2 * frame,
                "a quiet point for the UL_DELAY write")
    send(wr(8'h00, 16'd1, 32'(delay)));
    wait_sent();
    wait_cycles(4 * frame);

    // steps of both delays: each new frame start event cuts a running frame a cycle or two after its start, at a new
    // phase against the incoming messages each time
    foreach (steps[i]) begin
      `WAIT_UNTIL(real'(cyc) == model.up_rx.bounds[model.up_rx.bounds.size() - 1].tc + model.cfg.regs[0] + 4, 2 * frame,
                  "a quiet point for the DL_DELAY write")
      send(wr(8'h00, 16'd0, model.cfg.regs[0] + steps[i]));
      wait_sent();
      `WAIT_UNTIL(cyc == model.sync_boundary_cycles[model.sync_boundary_cycles.size() - 1] + model.cfg.regs[1] + 20,
                  2 * frame, "a quiet point for the UL_DELAY write")
      send(wr(8'h00, 16'd1, model.cfg.regs[1] + steps[i]));
      wait_sent();
      wait_cycles(2 * frame);
    end

    `WAIT_UNTIL(cyc == model.sync_boundary_cycles[model.sync_boundary_cycles.size() - 1] + model.cfg.regs[1] + 20,
                2 * frame, "a quiet point for the UL_DELAY write")
    cuts_on_writes(frame, 16);
    drain();
    spread_all = 1;
  endtask

  // The cut slot and slot 0 of the new frame read one buffer slice in consecutive cycles. Each cut is placed so that
  // two downstream messages write that slice one cycle before the first read and during the second, and the later
  // write must wait in the pre-stage. Latencies of 60 cycles and more keep every forwarded slot checked in full.
  task automatic cuts_on_writes(int frame, int count);
    int placed[2];
    real group_cycles;
    placed = '{0, 0};
    group_cycles = 80.0 * dn_period_ns / period_ns;
    for (int i = 0; i < count; i++) begin
      int slice;
      int tries;
      longint starts[$];
      int depths[$];
      int delays[$];
      int pick;
      longint sync_at;
      slice = i % 2;
      tries = 0;

      while (starts.size() == 0 && tries < 4) begin
        real boundary;
        longint earliest;
        longint latest;
        if (tries > 0) begin
          wait_cycles(frame / 2);
          `WAIT_UNTIL(cyc == model.sync_boundary_cycles[model.sync_boundary_cycles.size() - 1] + model.cfg.regs[1] + 20,
                      2 * frame, "a quiet point for the UL_DELAY write")
        end
        tries++;

        // the cut comes with the third frm_sync boundary from now, 16 to frame - 80 cycles after it
        sync_at = model.sync_boundary_cycles[model.sync_boundary_cycles.size() - 1];
        earliest = sync_at + 3 * frame + 16;
        latest = sync_at + 4 * frame - 80;
        boundary = model.dn_rx.bounds[model.dn_rx.bounds.size() - 1].tc;

        // the words of the last downstream group come again every group of dn_rx_clk cycles
        for (longint m = model.dn_rx.seq - GROUP_MSGS - 1; m < model.dn_rx.seq - 1; m++) begin
          real first;
          real second;
          if (!model.dn_rx.msgs.exists(m) || !model.dn_rx.msgs.exists(m + 1))
            continue;
          if (!model.dn_rx.msgs[m].complete || !model.dn_rx.msgs[m + 1].complete)
            continue;
          first = slice == 0 ? model.dn_rx.msgs[m].tc_header : model.dn_rx.msgs[m].tc_slice1;
          second = slice == 0 ? model.dn_rx.msgs[m + 1].tc_header : model.dn_rx.msgs[m + 1].tc_slice1;
          for (int g = 1; g < 6 * frame / 80; g++) begin
            real at;
            real next;
            longint start;
            int latency;
            int delay;
            at = first + g * group_cycles;
            next = second + g * group_cycles;
            // a sampling edge this close to a clk edge may cross one cycle later
            if (at - $floor(at) < 0.03 || at - $floor(at) > 0.97 || next - $floor(next) < 0.03 || next - $floor(next) > 0.97)
              continue;
            if (longint'($ceil(next)) - longint'($ceil(at)) != 2)
              continue;
            // the two reads come six and five cycles before the new frame's first word
            start = longint'($ceil(at)) + UL_WRITE_LAG + 7;
            if (start < earliest || start > latest)
              continue;
            latency = int'(modulo(start - longint'($floor(boundary)), frame));
            delay = int'(start - sync_at - 3 * frame);
            if (latency < 60)
              continue;
            for (int depth = 1; latency + depth <= frame - 20 && delay + depth <= frame - 80; depth++) begin
              int slot;
              slot = slot_in_word(frame - depth - 1, setup.up_tx_lane, slice == 0 ? 0 : 3);
              if (slot < 0 || ul_map[slot % ul_map.size()][31:30] != 2'b01)
                continue;
              starts.push_back(start);
              depths.push_back(depth);
              delays.push_back(delay);
            end
          end
        end
      end
      if (starts.size() == 0) begin
        bench_log::error($sformatf("bench: no up_tx cut found for two writes of slice %0d", slice));
        continue;
      end

      // a longer UL_DELAY gives the frame to be cut a valid base, the shorter one cuts it
      pick = (37 * i) % starts.size();
      bench_log::note($sformatf("UL_DELAY %0d, then %0d cuts an up_tx frame %0d cycles before its end in cycle %0d, onto two slice %0d writes",
                                delays[pick] + depths[pick], delays[pick], depths[pick], starts[pick], slice));
      write_ul_delay(delays[pick] + depths[pick], 2, frame);
      write_ul_delay(delays[pick], 1, frame);
      if (model.tx[1].cur.start != starts[pick])
        bench_log::error($sformatf("bench: the up_tx cut came in cycle %0d, planned for cycle %0d", model.tx[1].cur.start,
                                   starts[pick]));
      placed[slice]++;
    end
    bench_log::note($sformatf("%0d cuts onto slice 0 writes, %0d onto slice 1 writes", placed[0], placed[1]));
  endtask

  task automatic finish();
    int spread;
    spread = spread_all ? dl_check.latency.spread_all() : dl_check.latency.spread_per_entry();
    if (print_latency)
      $display("FIGURE dl_latency_cycles %0d", dl_check.latency.all_hi);
    if (print_spread && dl_check.latency.count > 0)
      $display("FIGURE dl_latency_spread_cycles %0d", spread);
    bench_log::note($sformatf("dn_tx: %0d slots checked, %0d full, %0d forwarded, %0d local; latency %0d to %0d over %0d messages",
                              dl_check.slots_checked, dl_check.slots_full, dl_check.forwarded, dl_check.local_sent,
                              dl_check.latency.all_lo, dl_check.latency.all_hi, dl_check.latency.count));
    bench_log::note($sformatf("up_tx: %0d slots checked, %0d full, %0d forwarded, %0d local, %0d responses",
                              ul_check.slots_checked, ul_check.slots_full, ul_check.forwarded, ul_check.local_sent,
                              ul_check.responses_sent));
    if (dl_check.young_reads + ul_check.young_reads > 0)
      bench_log::note($sformatf("%0d dn_tx and %0d up_tx slots read before their payload was written",
                                dl_check.young_reads, ul_check.young_reads));
    bench_log::note($sformatf("loc_out: %0d hits; loc_in: %0d messages; %0d control messages; %0d slots with two outcomes",
                              loc_out_count, loc_in_count, model.ctrl_count, model.ambiguous_slots));
    bench_log::note($sformatf("slot bytes 0, 3 or 11 in consecutive cycles: %0d times at dn_tx, %0d at up_tx",
                              dl_spacing.pairs, ul_spacing.pairs));
    if (model.table_race.sum() > 0)
      bench_log::note($sformatf("headers that a table write decided, by cycles after the write:%s",
                                model.race_counts(model.table_race, 0)));
    foreach (model.valid_race[dir])
      if (model.valid_race[dir].sum() > 0)
        bench_log::note($sformatf("%s slots that a MAP_VALID write changed, by cycles after the write:%s", dir == 0 ? "dn_tx" : "up_tx",
                                  model.race_counts(model.valid_race[dir], VALID_SEEN - 4)));
    foreach (model.delay_race[dir])
      if (model.delay_race[dir].sum() > 0)
        bench_log::note($sformatf("%s boundaries after a write of their delay, by cycles after the write:%s",
                                  dir == 0 ? "upstream" : "frm_sync", model.race_counts(model.delay_race[dir], 0)));
    if (dl_check.local_checked + ul_check.local_checked > 0)
      bench_log::note($sformatf("empty local slots checked against their queues: %0d at dn_tx, %0d at up_tx",
                                dl_check.local_checked, ul_check.local_checked));
    foreach (model.map_race[dir])
      if (model.map_race[dir].sum() > 0)
        bench_log::note($sformatf("%s slots of a rewritten map entry, by cycles after the write:%s", dir == 0 ? "dn_tx" : "up_tx",
                                  model.race_counts(model.map_race[dir], MAP_SEEN - MAP_WAIT - 4)));
    if (dl_check.slots_checked == 0 || ul_check.slots_checked == 0)
      bench_log::error("no slot was checked");
    if (bench_log::errors > 0) begin
      $display("BENCH FAIL: %0d errors", bench_log::errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    cyc = 0;
    core_edges = 0;
    dn_edges = 0;
    ticking = 0;
    first_edge = 0.0;
    sync_on = 0;
    sync_next = -1;
    sync_period = 0;
    sync_skip = 0;
    loc_mode = LOC_OFF;
    ready_mode = READY_ON;
    loc_pending = 0;
    ready_low_run = 0;
    drops_allowed = 0;
    loc_drops = 0;
    loc_out_count = 0;
    loc_in_count = 0;
    loc_first_after_reset = 0;
    loc_alternate_dl = 1;
    rst_release = 0;
    bist_level = 0;
    bist_edge = 0;
    bist_running = 0;
    bist_restart = 0;
    dn_restart_armed = 0;
    dn_restart_lane = 0;
    dn_restart_group = 0;
    dn_restart_kill = 0;
    dn_restart_tc = 0.0;
    reads_guard = 0;
    reads_auto = 0;
    print_latency = 0;
    print_spread = 0;
    spread_all = 0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    dice::seed(seed);
    bench_log::test = test;
    model = new(NODE);
    if (!$value$plusargs("debug=%d", model.debug))
      model.debug = 0;
    model.trace_frames = $test$plusargs("trace");
    if ($value$plusargs("show_errors=%d", bench_log::show_limit))
      bench_log::note($sformatf("showing up to %0d errors", bench_log::show_limit));
    if (!$value$plusargs("dump_from=%d", dump_from))
      dump_from = -1;
    if (!$value$plusargs("dump_to=%d", dump_to))
      dump_to = -1;
    model.up_rx.trace = model.trace_frames;
    model.dn_rx.trace = model.trace_frames;
    up_traffic = new(NODE);
    dn_traffic = new(NODE);
    dl_check = new(0, model);
    ul_check = new(1, model);
    dl_spacing = new("dn_tx");
    ul_spacing = new("up_tx");
    sync_extra = -1;
    loc_first_cycle = -1;
    rst_n = 0;
    dn_rx_rst_n = 1;
    cfg_node_addr = NODE;
    dft_scan_en = 0;
    dft_test_mode = 0;
    dft_scan_in = 0;
    bist_start = 0;
    frm_sync = 0;
    loc_in_valid = 0;
    loc_out_ready = 0;
    up_rx_valid = 0;
    dn_rx_valid = 0;
    #1;
    case (test)
      "workload": test_workload();
      "latency": test_latency(0);
      "latency_slow": test_latency(1);
      "mixed_up_fast": test_mixed(1);
      "mixed_dn_fast": test_mixed(0);
      "config": test_config();
      "local": test_local();
      "core_reset": test_core_reset();
      "downstream_reset": test_downstream_reset();
      "kflip": test_kflip();
      "bist": test_bist();
      "downstream_stop": test_downstream_stop();
      default: bench_log::error({"unknown test ", test});
    endcase
    finish();
  end

  // watchdog
  initial begin
    #1;
    #(period_ns * 400000.0);
    bench_log::error("watchdog: the test did not finish in 400,000 cycles");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

// the clocks need 1 ps steps, so the bench keeps its own time precision instead of taking that of the cell models
// read before it
`timescale 1ns/1ps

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

  // cycles from the first cycle with bist_start high to the first with bist_done high: ten operations on each
  // buffer address and 15 more
  localparam int BIST_CYCLES = 10 * SLOTS + 15;
  localparam int BIST_WAIT = BIST_CYCLES * 7 / 4;

  // messages forwarded in each direction over the three frames after a self-test on a faulty memory
  localparam int FLOW_MIN = 40;

  // largest DL_DELAY: the buffer's slots at 6.144 Gbps less the staging wait and margin, twice that at 3.072 Gbps
  localparam int DL_DELAY_MAX = SLOTS * 80 / 21 - 50;

  // cycles from the dn_rx_clk edge that samples the last byte of a buffer slice to its write in the uplink buffer,
  // as measured; it only aims the cuts of the downstream_stop run and no check uses it
  localparam int UL_WRITE_LAG = 7;

  // cycles that the uplink buffer writes a slice later than the downlink one, from the edge that samples its last
  // byte: 5 as measured and one of margin for the clock crossing. It only aims the stops of test link_stop_read.
  localparam int UL_SLICE_LAG = 6;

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

`ifdef RP3MUX_DEEP
  rp3mux_deep dut (
`else
  rp3mux dut (
`endif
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
  int clock_epoch;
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
  bit [7:0] bist_expected_fail;
  bit dn_restart_armed;
  bit stop_lanes[2][8];
  bit stop_phases[2][128];
  int dn_restart_lane;
  int dn_restart_group;
  int dn_restart_kill;
  real dn_restart_tc;
  real dn_word_tc;
  longint reads_guard;
  bit reads_auto;
  bit print_latency;
  bit print_spread;
  bit spread_all;
  bit long_delays;
  latency_stats figure_latency;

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
    run_clocks();
  end

  // both clocks from the current time on, until the epoch changes
  task automatic run_clocks();
    int epoch;
    epoch = clock_epoch;
    clk = 0;
    dn_rx_clk = 0;
    fork
      while (clock_epoch == epoch)
        #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * 0.37);
        while (clock_epoch == epoch) begin
          #(period_ns / 2.0) dn_rx_clk = 1'b1;
          #(dn_period_ns - period_ns / 2.0) dn_rx_clk = 1'b0;
        end
      end
    join_none
  endtask

  always @(posedge clk) begin
    if (cyc == 0)
      first_edge = $realtime;
    // the model times the downstream words by the nominal period
    if (cyc == 1 && ($realtime - first_edge > period_ns + 0.0001 || $realtime - first_edge < period_ns - 0.0001))
      bench_log::error($sformatf("bench: clock period %.4f ns, not the %.4f ns of +period_ns", $realtime - first_edge, period_ns));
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
        dn_word_tc = tc_now() + 0.5 * dn_period_ns / period_ns;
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
      if (bist_fail !== bist_expected_fail)
        bench_log::error($sformatf("bist_fail is %b, expected %b", bist_fail, bist_expected_fail));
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
    end else if (cyc - bist_edge > BIST_WAIT) begin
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
  task automatic frame_links(int settle_frames = 2);
    real boundary;
    real first;
    int frame;
    int limit;
    frame = model.frame_cycles();
    limit = 6 * frame > 30000 ? 6 * frame : 30000;
    up_gen.start_framing(setup.up_groups);
    dn_gen.start_framing(setup.dn_groups);
    `WAIT_UNTIL(model.up_rx.in_frame && model.dn_rx.in_frame && model.dn_rx.bounds.size() > 0, limit,
                "both receivers in frame")
    boundary = model.dn_rx.bounds[model.dn_rx.bounds.size() - 1].tc;
    first = boundary + setup.ul_latency - setup.ul_delay;
    while (first < real'(cyc + 8))
      first += frame;
    sync_period = frame;
    sync_next = longint'(first);
    sync_on = 1;
    `WAIT_UNTIL(model.sync_fly.in_frame && model.tx[0].locked && model.tx[1].locked, limit, "both transmitters framed")

    // the maps go valid only once both transmitters run on their frame events, so that no slot is read early
    send(wr(8'h00, 16'd8, 32'd3));
    wait_sent();
    wait_cycles(settle_frames * frame);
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

  // largest delays

  function automatic int delay_limit(bit rate);
    return rate ? 2 * DL_DELAY_MAX : DL_DELAY_MAX;
  endfunction

  // Upstream frames just longer than the largest DL_DELAY at their rate, because a boundary that comes while the
  // frame start of the one before is due makes no event. The groups are even, so that a downstream link at the other
  // rate frames in the same time.
  function automatic void long_setup();
    int frame;
    setup.up_groups = delay_limit(setup.up_rate) / (setup.up_rate ? 160 : 80) + 2;
    setup.up_groups += setup.up_groups % 2;
    frame = setup.up_groups * (setup.up_rate ? 160 : 80);
    setup.dn_groups = frame / (setup.dn_rate ? 160 : 80);
    setup.dl_delay = delay_limit(setup.up_rate);
    setup.ul_latency = delay_limit(setup.dn_rate) < frame - 150 ? delay_limit(setup.dn_rate) : frame - 150;
  endfunction

  // the oldest forwarded messages lie within 32 slots of the buffer's depth
  function automatic void check_depth_reached(bit uplink);
    bench_log::note($sformatf("oldest forwarded message %0d slots at dn_tx, %0d at up_tx, of %0d entries",
                              dl_check.oldest, ul_check.oldest, SLOTS));
    if (dl_check.oldest < SLOTS - 32)
      bench_log::error($sformatf("dn_tx forwarded messages at most %0d slots old", dl_check.oldest));
    if (uplink && ul_check.oldest < SLOTS - 32)
      bench_log::error($sformatf("up_tx forwarded messages at most %0d slots old", ul_check.oldest));
  endfunction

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
    if (long_delays) begin
      default_setup();
      setup.up_rate = rate;
      setup.dn_rate = rate;
      up_traffic.forced = 21'b0;
      up_traffic.forced[9] = 1;
      dn_traffic.blank = 21'b0;
      dn_traffic.blank[5] = 1;
      dn_traffic.blank[13] = 1;
      long_delay_tail();
    end
  endtask

  // After a core reset the links run with the maps and rates of the run at the largest DL_DELAY, with frames just
  // longer than it, for one upstream frame. At equal rates every forwarded message leaves exactly DL_DELAY cycles
  // after it arrived and none is lost either way; across rates each map entry keeps its latency.
  task automatic long_delay_tail();
    int frame;
    bit equal;
    longint first_seq;
    longint last_seq;
    longint dn_first;
    longint dn_last;
    int lost;
    int dn_lost;
    drain();
    figure_latency = dl_check.latency;
    dl_check.latency = new;
    long_setup();
    equal = setup.up_rate == setup.dn_rate;
    core_reset(6, (3 * seed + 5) % 8, 0, 0);
    `WAIT_UNTIL(model.up_rx.aligned, 2000, "upstream group alignment")
    configure();
    frame_links();
    frame = model.frame_cycles();
    dl_check.oldest = 0;
    ul_check.oldest = 0;
    busy_traffic();
    loc_mode = LOC_RANDOM;
    ready_mode = READY_RANDOM;
    `WAIT_UNTIL(model.up_rx.bounds.size() > 0 && model.up_rx.bounds[model.up_rx.bounds.size() - 1].tc == real'(cyc), 2 * frame,
                "an upstream frame boundary")
    first_seq = model.up_rx.bounds[model.up_rx.bounds.size() - 1].base;
    dn_first = model.dn_rx.bounds[model.dn_rx.bounds.size() - 1].base;
    wait_cycles(frame);
    last_seq = model.up_rx.bounds[model.up_rx.bounds.size() - 1].base;
    dn_last = model.dn_rx.bounds[model.dn_rx.bounds.size() - 1].base;
    wait_cycles(frame + 200);

    lost = 0;
    for (longint s = first_seq; s < last_seq; s++)
      if (!model.up_rx.msgs.exists(s) || (model.up_rx.msgs[s].kind == KIND_FORWARD && !model.up_rx.msgs[s].seen))
        lost++;
    dn_lost = 0;
    for (longint s = dn_first; s < dn_last; s++)
      if (!model.dn_rx.msgs.exists(s) || (model.dn_rx.msgs[s].msg != empty_msg() && !model.dn_rx.msgs[s].seen))
        dn_lost++;
    drain();
    bench_log::note($sformatf("DL_DELAY %0d, uplink latency %0d: %0d upstream and %0d downstream messages, latency %0d to %0d over %0d",
                              setup.dl_delay, setup.ul_latency, last_seq - first_seq, dn_last - dn_first,
                              dl_check.latency.all_lo, dl_check.latency.all_hi, dl_check.latency.count));
    if (last_seq - first_seq != 21 * setup.up_groups || dn_last - dn_first != 21 * setup.dn_groups)
      bench_log::error("the window holds no whole frame");
    if (dl_check.latency.count == 0)
      bench_log::error("no downlink latency measured");
    if (equal) begin
      if (lost != 0 || dn_lost != 0)
        bench_log::error($sformatf("%0d upstream and %0d downstream messages lost", lost, dn_lost));
      if (dl_check.latency.all_lo != setup.dl_delay || dl_check.latency.all_hi != setup.dl_delay)
        bench_log::error($sformatf("downlink latency %0d to %0d, expected DL_DELAY %0d", dl_check.latency.all_lo,
                                   dl_check.latency.all_hi, setup.dl_delay));
    end else if (dl_check.latency.spread_per_entry() != 0) begin
      bench_log::error($sformatf("downlink latency of a map entry spread over %0d cycles", dl_check.latency.spread_per_entry()));
    end
    check_depth_reached(setup.ul_latency == delay_limit(setup.dn_rate));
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
    if (long_delays)
      long_delay_tail();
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

    // REVISION reads the release number, and a write of its complement leaves it
    send_read(8'h00, 16'd15);
    send(wr(8'h00, 16'd15, ~32'(REVISION)));
    send_read(8'h00, 16'd15);
    wait_sent();

    // FEATURES reads 16'h0001 with the 1,024-entry buffers that the define selects, else zero, and a write of its
    // complement leaves it
`ifdef RP3MUX_DEEP
    if (SLOTS != 1024 || rp3mux_pkg::FEATURES != 16'h0001)
`else
    if (SLOTS != 512 || rp3mux_pkg::FEATURES != 16'h0000)
`endif
      bench_log::error($sformatf("bench: the package gives %0d buffer entries and FEATURES %h", SLOTS, rp3mux_pkg::FEATURES));
    send_read(8'h00, 16'd16);
    send(wr(8'h00, 16'd16, ~32'(rp3mux_pkg::FEATURES)));
    send_read(8'h00, 16'd16);
    wait_sent();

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
    steer_writes_met();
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
    `WAIT_UNTIL(!bist_running, BIST_WAIT, "BIST to finish")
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

  // STEER written while single loc_in messages arrive 0 to 5 cycles after it, each for the queue that the write
  // takes it from; with both queues nearly empty every message leaves the skid register at once
  task automatic steer_writes_met();
    bit [31:0] steering[2];
    int saved_mode;
    steering[0] = STEER_SPLIT;
    steering[1] = {3'b0, 13'h1F00, 3'b0, 13'h0C00};
    saved_mode = loc_mode;
    reads_auto = 0;
    up_traffic.reads_ok = 0;
    loc_mode = LOC_PLAN;
    loc_plan.delete();
    for (int i = 0; i < 24; i++) begin
      longint arrival;
      int lead;
      lead = i % 6;
      `WAIT_UNTIL(model.dl_local.size() == 0 && model.ul_local.size() == 0 && model.responses.size() == 0 &&
                  !loc_pending && loc_plan.size() == 0 && up_traffic.inject.size() == 0 && up_gen.pos > 0, 4000,
                  "local queues to drain")
      arrival = up_traffic_arrival();
      send(wr(8'h00, 16'd9, steering[(i + 1) % 2]));
      `WAIT_UNTIL(cyc >= arrival + lead - 1, 400, "the cycle before the loc_in message")
      loc_plan.push_back(local_message(1'b1));
      wait_cycles(2);
    end
    `WAIT_UNTIL(model.dl_local.size() == 0 && model.ul_local.size() == 0 && !loc_pending && loc_plan.size() == 0, 4000,
                "local queues to drain")
    loc_mode = saved_mode;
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
    `WAIT_UNTIL(cyc >= first - 1, BIST_WAIT, "the cycle before a bist_start pulse")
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

  // frame offset of the word that carries a byte of a slot, in the fixed valid pattern of a rate
  function automatic int byte_offset(bit rate, int lane, int slot, int index);
    int word;
    int words;
    word = ((slot / GROUP_MSGS) * GROUP_BYTES + 1 + (slot % GROUP_MSGS) * 19 + index + lane) / 8;
    words = 0;
    for (int offset = 0; offset < 4 * word + 16; offset++) begin
      if (fixed_valid(rate, offset)) begin
        if (words == word)
          return offset;
        words++;
      end
    end
    return -1;
  endfunction

  // arrival of the latest write of a register
  function automatic longint written_at(int index);
    for (int i = model.cfg.history.size() - 1; i >= 0; i--)
      if (model.cfg.history[i].space == SPACE_REG && model.cfg.history[i].index == index)
        return model.cfg.history[i].t;
    return -1;
  endfunction

  // DL_DELAY 178 and then 132 cut a dn_tx frame 46 cycles before its end, in local slot 71 between its bytes 11 and
  // 18 (upstream comma lane 1 to 3). Its message must leave whole in slot 2 of the new frame, before the one behind it.
  task automatic test_local_cut();
    int frame;
    int count;
    longint boundary;
    longint arrival;
    msg_t held;
    msg_t behind;
    default_setup();
    setup.up_groups = 4;
    setup.dn_groups = 4;
    setup.up_lane = 1 + seed % 3;
    setup.dl_delay = 178;
    setup.steer = {3'b0, 13'h1000, 3'b0, 13'h1000};
    for (int i = 0; i < 21; i++)
      dl_map[i] = i % 3 == 2 ? loc() : fwd(i);
    bring_up();
    frame = model.frame_cycles();
    loc_mode = LOC_PLAN;

    // the write is message 19 of the last upstream group, 5 cycles before the boundary word
    `WAIT_UNTIL(up_gen.group == setup.up_groups - 1 && up_gen.pos > 0 && next_up_message() >= 1 &&
                next_up_message() <= 19, 2 * frame, "the last group of an upstream frame")
    for (int m = next_up_message(); m < 19; m++)
      send(up_traffic.forward_msg());
    send(wr(8'h00, 16'd0, 32'd132));
    count = model.up_rx.boundary_count;
    `WAIT_UNTIL(model.up_rx.boundary_count > count, frame, "the upstream boundary after the DL_DELAY write")
    boundary = longint'(model.up_rx.bounds[model.up_rx.bounds.size() - 1].tc);
    arrival = written_at(0);
    bench_log::note($sformatf("DL_DELAY 132 arrived in cycle %0d, the upstream boundary word followed in cycle %0d",
                              arrival, boundary));
    if (model.cfg.regs[0] != 132 || boundary - arrival < DELAY_SEEN || boundary - arrival > 8)
      bench_log::error("bench: the DL_DELAY write missed the last upstream group");

    // slot 68 takes the queue before the first message is in it, slot 71 takes it and is cut
    held = random_msg(13'h1F0E);
    behind = random_msg(13'h181E);
    `WAIT_UNTIL(cyc >= boundary + 115, frame, "the first loc_in message")
    loc_plan.push_back(held);
    `WAIT_UNTIL(cyc >= boundary + 119, frame, "the second loc_in message")
    loc_plan.push_back(behind);
    `WAIT_UNTIL(cyc >= boundary + 150, frame, "slot 2 of the new dn_tx frame")
    bench_log::note($sformatf("dn_tx frame %0d started in cycle %0d; local messages cut and kept: %0d", model.tx[0].cur.id,
                              model.tx[0].cur.start, dl_check.local_kept));
    if (model.tx[0].cur.start != boundary + 132)
      bench_log::error($sformatf("bench: the dn_tx frame start came in cycle %0d, planned for cycle %0d",
                                 model.tx[0].cur.start, boundary + 132));
    if (dl_check.local_kept != 1)
      bench_log::error("bench: no local slot was cut with its message at the head of the queue");
    if (model.dl_local.size() != 1 || model.dl_local[0].msg != behind)
      bench_log::error("the cut local message did not leave in slot 2 of the new frame");
    wait_cycles(frame);
    drain();
  endtask

  // Two UL_DELAY steps cut up_tx frames at 3.072 Gbps 5 cycles after a local slot began, between its bytes 11 and
  // 18: first with two read responses in the queue, then with two loc_in messages. The first of each must leave
  // whole in slot 2 of the new frame.
  task automatic test_response_cut();
    int frame;
    int slot;
    int cut;
    default_setup();
    setup.up_rate = 1;
    setup.dn_rate = 1;
    setup.up_pattern = SLOW_A;
    setup.dn_pattern = SLOW_B;
    setup.up_period = 16;
    setup.dn_period = 16;
    setup.up_groups = 4;
    setup.dn_groups = 4;
    setup.ul_delay = 120;
    setup.ul_latency = 180;
    setup.steer = {3'b0, 13'h1000, 3'b0, 13'h1000};
    frame = setup.up_groups * 160;

    // the latest slot of the last group that such a cut fits, at least 16 cycles before the frame's end
    slot = -1;
    for (int x = 4 * GROUP_MSGS - 1; x >= 3 * GROUP_MSGS && slot < 0; x--) begin
      cut = byte_offset(1'b1, setup.up_tx_lane, x, 0) + 5;
      if (frame - cut >= 16 && byte_offset(1'b1, setup.up_tx_lane, x, 11) < cut &&
          cut <= byte_offset(1'b1, setup.up_tx_lane, x, 18))
        slot = x;
    end
    ul_map.delete();
    for (int i = 0; i < 4 * GROUP_MSGS; i++)
      ul_map.push_back(i == 2 || i == slot ? loc() : fwd(i));
    setup.ul_len = ul_map.size();
    bring_up();
    bench_log::note($sformatf("up_tx comma lane %0d: local slot %0d, cut %0d cycles before the frame's end", setup.up_tx_lane,
                              slot, frame - cut));

    for (int round = 0; round < 2; round++) begin
      longint start;
      `WAIT_UNTIL(model.sync_boundary_cycles.size() > 0 &&
                  cyc == model.sync_boundary_cycles[model.sync_boundary_cycles.size() - 1] + model.cfg.regs[1] + 20,
                  2 * frame, "a quiet point for the UL_DELAY write")
      start = model.tx[1].cur.start;
      send(wr(8'h00, 16'd1, model.cfg.regs[1] - (frame - cut)));
      if (round == 0) begin
        send(rd(8'h00, 16'd0));
        send(rd(8'h00, 16'd1));
      end else begin
        loc_mode = LOC_PLAN;
        wait_sent();
        loc_plan.push_back(random_msg(13'h0C31));
        loc_plan.push_back(random_msg(13'h0C32));
      end
      `WAIT_UNTIL(cyc >= start + cut + 40, 2 * frame, "slot 2 of the new up_tx frame")
      bench_log::note($sformatf("up_tx frame %0d started in cycle %0d; local messages cut and kept: %0d", model.tx[1].cur.id,
                                model.tx[1].cur.start, ul_check.local_kept));
      if (model.tx[1].cur.start != start + cut)
        bench_log::error($sformatf("bench: the up_tx frame start came in cycle %0d, planned for cycle %0d",
                                   model.tx[1].cur.start, start + cut));
      if (ul_check.local_kept != round + 1)
        bench_log::error("bench: no local slot was cut with its message at the head of the queue");
      if (model.responses.size() + model.ul_local.size() != 1)
        bench_log::error("the cut local message did not leave in slot 2 of the new frame");
      wait_cycles(frame);
    end
    drain();
  endtask

  // UL_DELAY steps start up_tx frames at the boundary of groups 1 and 2, where local slot 41 ends in the new frame's
  // first word: in the same comma lane and in a higher one its message leaves once, in a lower one the slot is cut
  // and the message leaves whole in slot 2 of the new frame.
  task automatic test_group_start();
    int frame;
    int cut;
    int kept;
    int lanes[3] = '{3, 5, 2};
    default_setup();
    setup.up_groups = 4;
    setup.dn_groups = 4;
    setup.up_tx_lane = 3;
    setup.steer = {3'b0, 13'h1000, 3'b0, 13'h1000};
    frame = setup.up_groups * 80;
    cut = byte_offset(1'b0, 0, 2 * GROUP_MSGS, 0);
    ul_map.delete();
    for (int i = 0; i < 4 * GROUP_MSGS; i++)
      ul_map.push_back(i == 2 || i == 2 * GROUP_MSGS - 1 ? loc() : fwd(i));
    setup.ul_len = ul_map.size();
    bring_up();
    loc_mode = LOC_PLAN;
    kept = 0;

    foreach (lanes[i]) begin
      int delay;
      longint due;
      bit lower;
      `WAIT_UNTIL(model.sync_boundary_cycles.size() > 0 &&
                  cyc == model.sync_boundary_cycles[model.sync_boundary_cycles.size() - 1] + model.cfg.regs[1] + 20,
                  2 * frame, "a quiet point for the UL_DELAY write")
      lower = lanes[i] < model.tx[1].cur.lane;
      delay = model.cfg.regs[1] + cut;
      due = model.tx[1].cur.start + cut;
      if (delay >= frame) begin
        delay -= frame;
      end else begin
        due += frame;
      end
      send(wr(8'h00, 16'd1, 32'(delay)));
      wait_sent();

      // the lane and the messages come after the frame before the cut has taken its lane and passed slot 2
      `WAIT_UNTIL(model.tx[1].cur.start == due - cut && cyc >= due - cut + 30, 2 * frame, "the frame to be cut")
      send(wr(8'h00, 16'd10, 32'(lanes[i])));
      loc_plan.push_back(random_msg(13'h0C31));
      loc_plan.push_back(random_msg(13'h0C32));
      wait_sent();
      if (written_at(10) > due - LANE_SEEN)
        bench_log::error("bench: the UP_TX_LANE write came too late for the frame start");

      `WAIT_UNTIL(cyc >= due + 40, 2 * frame, "slot 2 of the new up_tx frame")
      kept += int'(lower);
      bench_log::note($sformatf("up_tx frame %0d started in cycle %0d at group 2, lane %0d: local messages kept %0d",
                                model.tx[1].cur.id, model.tx[1].cur.start, model.tx[1].cur.lane, ul_check.local_kept));
      if (model.tx[1].cur.start != due || model.tx[1].cur.lane != lanes[i])
        bench_log::error($sformatf("bench: the up_tx frame start came in cycle %0d in lane %0d, planned for cycle %0d",
                                   model.tx[1].cur.start, model.tx[1].cur.lane, due));
      if (ul_check.local_kept != kept)
        bench_log::error("bench: slot 41 was cut other than by a lower comma lane");
      if (model.ul_local.size() != int'(lower))
        bench_log::error("the local message of slot 41 and the one behind it did not leave in order");
      wait_cycles(frame);
    end
    drain();
  endtask

  // Words of the running dn_tx frame after the upstream boundary word of this cycle and before the frame start event
  // due for it, when the upstream link stops the given number of cycles after that word, and the cycle of the last
  // one. The frame must run on the pattern of the boundary before; -1 where the bench cannot tell which pattern a
  // cycle takes.
  function automatic int replay_words(longint boundary, longint due, int stop, output longint last);
    tx_frame f;
    int words;
    f = model.tx[0].cur;
    words = 0;
    last = -1;
    for (longint c = boundary + 1; c < due; c++) begin
      int offset;
      longint since;
      bit fresh;
      bit stale;
      offset = int'((c - f.start) % 16);
      since = c - (boundary + offset);
      stale = model.up_valid_at(f.pattern_ref + offset);
      if (offset == 0)
        fresh = model.up_valid_at(boundary);
      else
        fresh = offset < stop && up_gen.pattern[(up_gen.pc + offset - 1) % up_gen.period];
      if (since >= 1 && since < PATTERN_SETTLE && fresh != stale)
        return -1;
      if (since >= PATTERN_SETTLE ? fresh : stale) begin
        words++;
        last = c;
      end
    end
    return words;
  endfunction

  // the word with this index in a dn_tx frame carries byte 11 of a slot but not its byte 18
  function automatic bit ends_after_byte11(int word, int lane);
    for (int l = 1; l < 8; l++) begin
      int rel;
      rel = 8 * word + l - lane;
      if (rel > 0 && rel % GROUP_BYTES != 0 && (rel % GROUP_BYTES - 1) % 19 == 11)
        return 1;
    end
    return 0;
  endfunction

  function automatic msg_t slot_message(slot_record r);
    msg_t m;
    m = '0;
    for (int i = 0; i < 19; i++)
      m = set_byte(m, i, r.got[i]);
    return m;
  endfunction

  // The upstream link stops 1 to 10 cycles after a frame boundary word, so that dn_tx replays a few valid words in 16
  // cycles and the frame start event of that boundary cuts a local slot more than 5 idle cycles after its byte 11
  // word. Its message must leave whole in slot 0 of the new frame. DL_DELAY stays a multiple of 16, so that the
  // running frame takes each bit of the new pattern 16 cycles after it was recorded and the bench can follow it, and
  // it is stepped by 16 until every stop has placed such a cut.
  task automatic test_replay_cut(bit rate);
    int frame;
    int delay;
    int placed;
    bit done[11];
    default_setup();
    if (rate) begin
      setup.up_rate = 1;
      setup.dn_rate = 1;
      setup.up_pattern = SLOW_A;
      setup.dn_pattern = SLOW_B;
      setup.up_period = 16;
      setup.dn_period = 16;
      setup.ul_delay = 120;
      setup.ul_latency = 180;
    end
    setup.up_groups = 4;
    setup.dn_groups = 4;
    setup.dl_delay = 144;
    // every loc_in message goes to the downlink queue, and every downlink slot is local
    setup.steer = 32'h0;
    foreach (dl_map[i])
      dl_map[i] = loc();
    bring_up();
    frame = model.frame_cycles();
    loc_mode = LOC_ALTERNATE;
    delay = setup.dl_delay;
    placed = 0;

    for (int round = 0; round < 60 && placed < 10; round++) begin
      int count;
      int stop;
      int words;
      longint boundary;
      longint due;
      longint last;
      longint checked;
      longint kept;
      tx_frame f;
      msg_t held;
      count = model.up_rx.boundary_count;
      `WAIT_UNTIL(model.up_rx.boundary_count > count, 2 * frame, "an upstream frame boundary")
      boundary = longint'(model.up_rx.bounds[model.up_rx.bounds.size() - 1].tc);
      f = model.tx[0].cur;
      due = boundary + model.cfg.regs[0];

      // the running frame started at the event of the boundary one frame before, with the same delay
      if (!model.tx[0].locked || !f.replay || f.pattern_ref != boundary - frame || f.start != f.pattern_ref + due - boundary ||
          model.tx[0].events.size() == 0 || model.tx[0].events[model.tx[0].events.size() - 1].cycle != due)
        continue;
      stop = 0;
      for (int d = 1; d <= 10 && stop == 0; d++) begin
        if (done[d])
          continue;
        words = replay_words(boundary, due, d, last);
        if (words > 0 && f.words + words < GROUP_WORDS * f.groups && (f.words + words) % GROUP_WORDS != 0 &&
            due - last > 6 && ends_after_byte11(f.words + words - 1, f.lane))
          stop = d;
      end

      // no stop left places a cut at this delay
      if (stop == 0) begin
        `WAIT_UNTIL(cyc >= due + 4, frame, "a quiet point for the DL_DELAY write")
        delay = delay + 16 > frame - 96 ? 48 : delay + 16;
        send(wr(8'h00, 16'd0, 32'(delay)));
        wait_sent();
        continue;
      end

      wait_cycles(stop - 1);
      up_gen.held = 1;
      bench_log::note($sformatf("upstream link stopped from cycle %0d, %0d after the boundary word; DL_DELAY %0d",
                                boundary + stop, stop, due - boundary));
      kept = dl_check.local_kept;
      `WAIT_UNTIL(cyc >= due, frame, "the frame start event")
      if (model.tx[0].cur.start != due)
        bench_log::error($sformatf("bench: the dn_tx frame start came in cycle %0d, planned for cycle %0d",
                                   model.tx[0].cur.start, due));
      if (dl_check.local_kept != kept + 1 || dl_check.last_kept.frame != f || dl_check.last_kept.count < 12 ||
          due - dl_check.last_kept.t_byte11 <= 6 || model.dl_local.size() == 0) begin
        bench_log::error("bench: no local slot was cut more than 5 idle cycles after its byte 11 word");
      end else begin
        held = model.dl_local[0].msg;
        bench_log::note($sformatf("dn_tx frame %0d slot %0d cut after %0d bytes, %0d idle cycles after its byte 11 word: %s kept",
                                  f.id, dl_check.last_kept.slot, dl_check.last_kept.count,
                                  due - dl_check.last_kept.t_byte11 - 1, hex_msg(held)));
        checked = dl_check.slots_checked;
        `WAIT_UNTIL(dl_check.slots_checked > checked, frame, "slot 0 of the new dn_tx frame")
        if (dl_check.last_local == null || dl_check.last_local.frame != model.tx[0].cur || dl_check.last_local.slot != 0 ||
            slot_message(dl_check.last_local) != held)
          bench_log::error($sformatf("the cut local message %s did not leave whole in slot 0 of dn_tx frame %0d",
                                     hex_msg(held), model.tx[0].cur.id));
      end

      // The frame that replays the short pattern cannot be followed once the upstream link has resumed and a new
      // pattern is recorded, until the next frame start event. The local queue is emptied before that and stays empty
      // until the event, so that no local message leaves unseen.
      loc_mode = LOC_OFF;
      `WAIT_UNTIL(model.dl_local.size() == 0 && !loc_pending, 2 * frame, "the downlink local queue to drain")
      up_gen.held = 0;
      bench_log::note("upstream link resumed");
      count = model.up_rx.boundary_count;
      `WAIT_UNTIL(model.up_rx.boundary_count > count, 2 * frame, "an upstream frame boundary after the stop")
      due = longint'(model.up_rx.bounds[model.up_rx.bounds.size() - 1].tc) + model.cfg.regs[0];
      `WAIT_UNTIL(cyc > due && model.tx[0].locked, frame, "the dn_tx frame start event after the stop")
      loc_mode = LOC_ALTERNATE;
      done[stop] = 1;
      placed++;
    end
    if (placed < 10)
      bench_log::error($sformatf("bench: only %0d of the 10 stops placed a cut", placed));
    drain();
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

  // dn_rx_rst_n falls while dn_rx_clk is low after an edge that took a valid word, so that a FIFO write is due
  // at the next edge and the enable latches are open
  task automatic test_downstream_reset_write();
    int frame;
    longint start;
    longint target;
    default_setup();
    bring_up();
    frame = model.frame_cycles();
    busy_traffic();
    loc_mode = LOC_ALTERNATE;
    ready_mode = READY_RANDOM;
    wait_cycles(frame + dice::range(0, 40));

    start = model.tx[1].cur.start;
    target = start + 2 * frame - setup.ul_latency - (setup.dn_groups + 1) * 80 - 3;
    while (target < cyc + 10)
      target += frame;
    wait_cycles(int'(target - cyc - 6));
    do
      @(posedge dn_rx_clk);
    while (dn_rx_valid !== 1'b1);
    @(negedge dn_rx_clk);
    #(dn_period_ns / 4.0);
    downstream_reset(6, 1, setup.dn_groups - 1);
    `WAIT_UNTIL(model.dn_rx.in_frame, 4 * frame, "downstream frame alignment after its reset")
    wait_cycles(2 * frame);
    drain();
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
    `WAIT_UNTIL(cyc == bist_edge + BIST_CYCLES - 2, BIST_WAIT, "the end of the test")
    pulse_bist_start(bist_edge + BIST_CYCLES - 1);
    `WAIT_UNTIL(!bist_running, BIST_WAIT, "BIST to finish")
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
    `WAIT_UNTIL(cyc == bist_edge + BIST_CYCLES - 1, BIST_WAIT, "the end of the test")
    bist_restart = 1;
    pulse_bist_start(bist_edge + BIST_CYCLES);
    wait_cycles(2);
    if (bist_done !== 1'b0)
      bench_log::error("bist_done still high after an edge in the cycle before it rose");
    `WAIT_UNTIL(!bist_running, BIST_WAIT, "the restarted BIST to finish")
    wait_cycles(frame);
    write_maps();
    send(wr(8'h00, 16'd8, 32'd3));
    wait_sent();
    reads_auto = 1;
    wait_cycles(2 * frame);
    drain();
    memory_faults(frame);
    spread_all = 1;
  endtask

  typedef struct {
    string memory;
    int fail_bit;
    int word;
    int data_bit;
    bit value;
    int aggressor;
  } memory_fault_t;

  // A stuck bit is read wrong in four elements of March C-, so one lost compare hides it. The coupling fault in dl_map
  // word 511, set again by the write of 0 to word 510 in the fourth element, is read wrong only by the final element,
  // where in rp3mux_deep the step after word 511 already lies outside the maps' window.
  function automatic void fault_list(ref memory_fault_t faults[$]);
    faults.push_back('{"u_dl_buf.u_buf1", 1, 300, 37, 1'b0, -1});
    faults.push_back('{"u_dl_map", 6, 511, 30, 1'b1, -1});
    faults.push_back('{"u_ul_map", 7, 0, 5, 1'b0, -1});
    faults.push_back('{"u_dl_map", 6, 511, 12, 1'b1, 510});
`ifdef RP3MUX_DEEP
    faults.push_back('{"u_ul_buf.u_buf2", 5, 512, 63, 1'b1, -1});
    faults.push_back('{"u_dl_buf.u_buf0", 0, 1023, 0, 1'b0, -1});
`endif
  endfunction

  // one self-test for each faulty memory, then traffic on rewritten maps
  task automatic memory_faults(int frame);
    memory_fault_t faults[$];
    if (mem_fault::memories != 8) begin
      bench_log::error($sformatf("%0d of the eight memory models take a fault", mem_fault::memories));
      return;
    end
    fault_list(faults);
    foreach (faults[i]) begin
      string name;
      longint dl_forwarded;
      longint ul_forwarded;
      name = $sformatf("%s word %0d bit %0d", faults[i].memory, faults[i].word, faults[i].data_bit);
      if (faults[i].aggressor < 0)
        name = {name, $sformatf(" stuck at %0d", faults[i].value)};
      else
        name = {name, $sformatf(" set to %0d by word %0d", faults[i].value, faults[i].aggressor)};

      // with MAP_VALID low every slot goes out empty, so the fault cannot reach a link before the test
      drain();
      send(wr(8'h00, 16'd8, 32'd0));
      wait_sent();
      wait_cycles(100);
      mem_fault::memory = faults[i].memory;
      mem_fault::word = faults[i].word;
      mem_fault::data_bit = faults[i].data_bit;
      mem_fault::value = faults[i].value;
      mem_fault::aggressor = faults[i].aggressor;
      mem_fault::enabled = 1;
      bist_expected_fail = 8'h01 << faults[i].fail_bit;
      bench_log::note({"fault in ", name});
      start_bist();
      `WAIT_UNTIL(!bist_running, BIST_WAIT, "BIST to finish")
      mem_fault::enabled = 0;
      bist_expected_fail = 8'h00;

      write_maps();
      send(wr(8'h00, 16'd8, 32'd3));
      wait_sent();
      busy_traffic();
      loc_mode = LOC_ALTERNATE;
      ready_mode = READY_RANDOM;
      dl_forwarded = dl_check.forwarded;
      ul_forwarded = ul_check.forwarded;
      wait_cycles(3 * frame);
      dl_forwarded = dl_check.forwarded - dl_forwarded;
      ul_forwarded = ul_check.forwarded - ul_forwarded;
      bench_log::note($sformatf("%0d messages forwarded at dn_tx and %0d at up_tx in three frames", dl_forwarded,
                                ul_forwarded));
      if (dl_forwarded < FLOW_MIN || ul_forwarded < FLOW_MIN)
        bench_log::error($sformatf("traffic did not resume after the self-test with %s", name));
    end
    drain();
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

  // comma lane moves at on-time frame starts

  // a frame start of the transmitter that took the lane, with the frame before it whole and in the old lane
  function automatic bit lane_moved(int dir, int from, int to);
    tx_frame prev;
    prev = model.tx[dir].prev;
    return model.tx[dir].cur.lane == to && prev != null && prev.complete && prev.lane == from;
  endfunction

  // Both transmitters move to higher and lower comma lanes at frame starts that come on time, with a local message in
  // the last slot of every frame. up_tx takes UP_TX_LANE at its next frame. dn_tx takes the lane of the upstream
  // receiver at its next frame start event: the upstream link moves its comma to the new lane one group after the end
  // of a frame and the receiver regains alignment, so the upstream boundaries and the dn_tx events stay on the frame
  // grid of before.
  task automatic test_lane_move();
    int frame;
    int from;
    int up_lanes[8] = '{4, 3, 7, 0, 5, 1, 6, 2};
    int dn_lanes[4] = '{2, 5, 0, 7};
    default_setup();
    setup.up_lane = 6;
    setup.up_tx_lane = 3;
    dl_map[20] = loc();
    ul_map[20] = loc();
    bring_up();
    frame = model.frame_cycles();
    ready_mode = READY_ON;

    // local messages for one link at a time, so that the other queue never holds them back
    loc_plan.delete();
    loc_mode = LOC_PLAN;
    from = setup.up_tx_lane;
    foreach (up_lanes[i]) begin
      repeat (40)
        loc_plan.push_back(local_message(1'b0));
      wait_cycles(frame);
      send(wr(8'h00, 16'd10, 32'(up_lanes[i])));
      wait_sent();
      `WAIT_UNTIL(model.tx[1].cur.lane == up_lanes[i], 4 * frame, "an up_tx frame in the new lane")
      if (!lane_moved(1, from, up_lanes[i]))
        bench_log::error($sformatf("bench: up_tx moved from lane %0d to %0d other than at an on-time frame start", from,
                                   up_lanes[i]));
      from = up_lanes[i];
      wait_cycles(frame);
    end

    loc_plan.delete();
    `WAIT_UNTIL(model.ul_local.size() == 0 && !loc_pending, 4 * frame, "the uplink local queue to drain")
    from = setup.up_lane;
    foreach (dn_lanes[i]) begin
      repeat (40)
        loc_plan.push_back(local_message(1'b1));
      `WAIT_UNTIL(up_gen.group == setup.up_groups - 1 && up_gen.pos > 0, 2 * frame, "the last upstream group of a frame")
      up_gen.realign(dn_lanes[i], -1, GROUP_BYTES + dn_lanes[i] - from);
      `WAIT_UNTIL(!model.up_rx.in_frame, 2 * frame, "loss of upstream alignment")
      `WAIT_UNTIL(model.up_rx.in_frame, 6 * frame, "upstream frame alignment")
      `WAIT_UNTIL(model.tx[0].cur.lane == dn_lanes[i], 2 * frame, "a dn_tx frame in the new lane")
      if (!lane_moved(0, from, dn_lanes[i]))
        bench_log::error($sformatf("bench: dn_tx moved from lane %0d to %0d other than at an on-time frame start", from,
                                   dn_lanes[i]));
      from = dn_lanes[i];
      wait_cycles(frame);
    end
    loc_plan.delete();
    drain();
  endtask

  // late reads

  // delay whose reads lie the given number of incoming slots behind the newest header that the guard counts
  function automatic int late_delay(bit rate, int slots, bit uplink);
    return (slots * (rate ? 762 : 381)) / 100 + (uplink ? 18 : 10);
  endfunction

  // STATUS late bits, cleared and read back after the reads of the next 300 cycles; -1 expects either value
  task automatic check_late_bits(int dl_expect, int ul_expect, string where);
    send(wr(8'h00, 16'd11, 32'h0006_0000));
    wait_sent();
    model.clear_lateness();
    wait_cycles(300);
    send_read(8'h00, 16'd11);
    wait_sent();
    bench_log::note($sformatf("%s: reads %0d to %0d slots late at dn_tx, %0d to %0d at up_tx; late bits %0d and %0d", where,
                              model.lateness_lo[0], model.lateness_hi[0], model.lateness_lo[1], model.lateness_hi[1],
                              model.cfg.late[0], model.cfg.late[1]));
    if (dl_expect >= 0 && (model.cfg.late[0] != dl_expect || (dl_expect == 0 && model.cfg.late_unsure[0])))
      bench_log::error($sformatf("%s: dn_tx late bit expected %0d", where, dl_expect));
    if (ul_expect >= 0 && (model.cfg.late[1] != ul_expect || (ul_expect == 0 && model.cfg.late_unsure[1])))
      bench_log::error($sformatf("%s: up_tx late bit expected %0d", where, ul_expect));
  endtask

  // a frame start still due keeps the delay it was given at its boundary, so a delay written at any time is taken
  // by the next boundary
  task automatic write_delay(int index, int delay);
    send(wr(8'h00, 16'(index), 32'(delay)));
    wait_sent();
  endtask

  // frame starts of the boundaries after the given counts
  task automatic wait_new_frames(int frame, int up_count, int sync_count);
    `WAIT_UNTIL(model.up_rx.boundary_count > up_count && real'(cyc) > model.up_rx.bounds[model.up_rx.bounds.size() - 1].tc +
                model.cfg.regs[0] + 20, 2 * frame, "the downlink frame start of the new delay")
    `WAIT_UNTIL(model.sync_boundary_cycles.size() > sync_count &&
                cyc > model.sync_boundary_cycles[model.sync_boundary_cycles.size() - 1] + model.cfg.regs[1] + 20, 2 * frame,
                "the uplink frame start of the new delay")
  endtask

  // One rate pair, swept from past the guard down to below it, because a shorter delay takes effect at the next
  // boundary while a longer one leaves a void frame first. The points give the lateness of the latest entry of
  // each map, in incoming slots; the last one lies below the guard.
  task automatic late_rates(bit up_rate, bit dn_rate, bit lagging, int dl_slots[$], int ul_slots[$], bit first,
                           int dl_extra[$] = '{}, int ul_extra[$] = '{});
    int frame;
    int dl_lag;
    int ul_lag;
    int dl_delays[$];
    int ul_delays[$];
    int longest;
    int last;
    int up_count;
    int sync_count;
    longint dl_forwarded;
    longint ul_forwarded;
    default_setup();
    setup.up_rate = up_rate;
    setup.dn_rate = dn_rate;
    setup.up_pattern = up_rate ? SLOW_A : FAST_A;
    setup.up_period = up_rate ? 16 : 8;
    setup.dn_pattern = dn_rate ? SLOW_A : FAST_B;
    setup.dn_period = dn_rate ? 16 : 8;

    // maps that keep each entry's latency across rates, or whose offsets lag one incoming slot for each entry
    dl_map.delete();
    ul_map.delete();
    for (int e = 0; e < 42; e++) begin
      if (up_rate == dn_rate)
        dl_map.push_back(fwd(e));
      else if (!up_rate)
        dl_map.push_back(lagging ? fwd(e) : fwd(2 * e + e % 2));
      else
        dl_map.push_back(fwd(e / 2));
      if (e % 14 == 5)
        ul_map.push_back(loc());
      else if (up_rate == dn_rate)
        ul_map.push_back(fwd(e));
      else if (!dn_rate)
        ul_map.push_back(lagging ? fwd(e) : fwd(2 * e + e % 2));
      else
        ul_map.push_back(fwd(e / 2));
    end
    setup.dl_len = 42;
    setup.ul_len = 42;
    dl_lag = lagging && !up_rate && dn_rate ? 41 : 0;
    ul_lag = lagging && !dn_rate && up_rate ? 41 : 0;
    longest = 0;
    foreach (dl_slots[i]) begin
      dl_delays.push_back(late_delay(up_rate, dl_slots[i] - dl_lag, 0) + (i < dl_extra.size() ? dl_extra[i] : 0));
      ul_delays.push_back(late_delay(dn_rate, ul_slots[i] - ul_lag, 1) + (i < ul_extra.size() ? ul_extra[i] : 0));
      longest = dl_delays[i] > longest ? dl_delays[i] : longest;
      longest = ul_delays[i] > longest ? ul_delays[i] : longest;
    end
    last = dl_delays.size() - 1;

    // frames longer than every delay and the check that follows it, so that each frame start takes the base of its
    // own boundary, and frm_sync at the downstream boundary
    setup.up_groups = (longest + 700) / (up_rate ? 160 : 80) + 1;
    setup.up_groups += setup.up_groups % 2;
    frame = setup.up_groups * (up_rate ? 160 : 80);
    setup.dn_groups = frame / (dn_rate ? 160 : 80);
    setup.dl_delay = dl_delays[0];
    setup.ul_delay = ul_delays[0];
    setup.ul_latency = ul_delays[0];
    if (first) begin
      power_on();
    end else begin
      drain();
      core_reset(6, (3 * seed + 5) % 8, 0, 0);
      up_gen.pattern = setup.up_pattern;
      up_gen.period = setup.up_period;
      up_gen.pc = 0;
      dn_gen.pattern = setup.dn_pattern;
      dn_gen.period = setup.dn_period;
      dn_gen.pc = 0;
      `WAIT_UNTIL(model.up_rx.aligned, 2000, "upstream group alignment")
    end
    configure();
    frame_links(0);
    bench_log::note($sformatf("rates %s, %s maps, frames of %0d cycles", up_rate == dn_rate ? (up_rate ? "3.072" : "6.144") :
                              (up_rate ? "3.072 up, 6.144 down" : "6.144 up, 3.072 down"), lagging ? "lagging" : "identity", frame));
    // a frame that ran on from reset may have taken the first boundary, which leaves the event's frame void
    wait_new_frames(frame, model.up_rx.boundary_count, model.sync_boundary_cycles.size());
    for (int i = 0; i < last; i++) begin
      if (i > 0) begin
        up_count = model.up_rx.boundary_count;
        sync_count = model.sync_boundary_cycles.size();
        write_delay(0, dl_delays[i]);
        write_delay(1, ul_delays[i]);
        wait_new_frames(frame, up_count, sync_count);
      end
      check_late_bits(dl_slots[i] >= GUARD_SLOTS, ul_slots[i] >= GUARD_SLOTS,
                      $sformatf("DL_DELAY %0d, UL_DELAY %0d", dl_delays[i], ul_delays[i]));
    end

    // corrected delays: the running frame sets the bit again after a clear, the new frames leave it clear
    up_count = model.up_rx.boundary_count;
    sync_count = model.sync_boundary_cycles.size();
    write_delay(0, dl_delays[last]);
    write_delay(1, ul_delays[last]);
    check_late_bits(dl_slots[last - 1] >= GUARD_SLOTS, ul_slots[last - 1] >= GUARD_SLOTS, "corrected delays written");
    dl_forwarded = dl_check.forwarded;
    ul_forwarded = ul_check.forwarded;
    wait_new_frames(frame, up_count, sync_count);
    dl_check.latency = new;
    // each bit is cleared by its own one alone
    if (first) begin
      send(wr(8'h00, 16'd11, 32'h0002_0000));
      send_read(8'h00, 16'd11);
      send(wr(8'h00, 16'd11, 32'h0004_0000));
      send_read(8'h00, 16'd11);
      wait_sent();
    end
    check_late_bits(0, 0, $sformatf("DL_DELAY %0d, UL_DELAY %0d", dl_delays[last], ul_delays[last]));
    if (dl_check.forwarded < dl_forwarded + 20 || ul_check.forwarded < ul_forwarded + 20)
      bench_log::error($sformatf("%0d messages forwarded at dn_tx and %0d at up_tx at the corrected delays",
                                 dl_check.forwarded - dl_forwarded, ul_check.forwarded - ul_forwarded));
    if (up_rate == dn_rate && (dl_check.latency.count == 0 || dl_check.latency.all_lo != dl_delays[last] ||
                               dl_check.latency.all_hi != dl_delays[last]))
      bench_log::error($sformatf("downlink latency %0d to %0d over %0d messages at DL_DELAY %0d",
                                 dl_check.latency.all_lo, dl_check.latency.all_hi, dl_check.latency.count, dl_delays[last]));
  endtask

  // A STATUS write in the cycle of a late read leaves the read's bit set. One map entry per period is swapped with
  // the entry lag slots before it, so that it alone reads past the guard, and the write is timed to its read. The
  // entry is picked so that some upstream message executes its write in that cycle.
  task automatic late_write_met(bit dir, int lag);
    int period;
    int len;
    longint exec_lag;
    longint arrival;
    longint left;
    bit reached[80];
    int picked;
    int waited;
    bit [31:0] map[$];
    period = 2 * 80;
    len = 2 * GROUP_MSGS;
    map = dir == 0 ? dl_map : ul_map;
    if (setup.up_rate || setup.dn_rate || map.size() != len)
      bench_log::error("bench: late_write_met needs 6.144 Gbps links and maps of two groups");

    // cycles from the arrival of a message to the execution of its write
    wait_sent();
    `WAIT_UNTIL(up_gen.pos > 0, 400, "the upstream generator")
    arrival = up_traffic_arrival();
    send(wr(8'h00, 16'd11, 32'h0006_0000));
    wait_sent();
    exec_lag = model.cfg.late_cleared[dir] - arrival;

    // execution cycles that upstream messages can reach, within a group
    for (int i = 0; i < 100; i++) begin
      @(tick_done);
      if (up_gen.pos > 0)
        reached[modulo(up_traffic_arrival() + exec_lag, 80)] = 1;
    end
    picked = -1;
    for (int e = len - 1; e >= lag && picked < 0; e--) begin
      left = model.entry_left[dir][e];
      if (map[e][31:30] == 2'b01 && map[e - lag][31:30] == 2'b01 && left > 0 &&
          reached[modulo(left - LATE_CLEAR_SEEN, 80)])
        picked = e;
    end
    if (picked < 0) begin
      bench_log::error($sformatf("bench: no %s map entry whose read meets an upstream write", dir == 0 ? "dn_tx" : "up_tx"));
      return;
    end

    // the picked entry reads lag slots further back
    send(wr(dir == 0 ? 8'h02 : 8'h03, 16'(picked), {map[picked][31:16], 16'(picked - lag)}));
    send(wr(dir == 0 ? 8'h02 : 8'h03, 16'(picked - lag), {map[picked - lag][31:16], 16'(picked)}));
    wait_sent();
    wait_cycles(2 * period);

    // the write executes in the cycle of the entry's read, and the read back comes before the next one
    left = model.entry_left[dir][picked];
    waited = 0;
    while (waited < 2 * period && !(up_gen.pos > 0 && up_traffic.inject.size() == 0 &&
                                    modulo(up_traffic_arrival() + exec_lag + LATE_CLEAR_SEEN - left, period) == 0)) begin
      @(tick_done);
      waited++;
    end
    send(wr(8'h00, 16'd11, 32'h0006_0000));
    send_read(8'h00, 16'd11);
    wait_sent();
    bench_log::note($sformatf("STATUS write in the cycle of the late read of %s map entry %0d: late bit %0d",
                              dir == 0 ? "dn_tx" : "up_tx", picked, model.cfg.late[dir]));
    if (model.late_met[dir] != model.cfg.late_cleared[dir] + LATE_CLEAR_SEEN)
      bench_log::error($sformatf("bench: the STATUS write of cycle %0d missed the late read of %s map entry %0d",
                                 model.cfg.late_cleared[dir], dir == 0 ? "dn_tx" : "up_tx", picked));

    // maps as before
    send(wr(dir == 0 ? 8'h02 : 8'h03, 16'(picked), map[picked]));
    send(wr(dir == 0 ? 8'h02 : 8'h03, 16'(picked - lag), map[picked - lag]));
    wait_sent();
    wait_cycles(period);
  endtask

  task automatic test_late_read();
    int depth;
    int frame;
    int count;
    depth = SLOTS;
    // the second and third points lie in the windows where the released RTL sent torn messages, a cycle or two wide
    late_rates(0, 0, 0, '{depth + 24, depth, depth, depth - 2, depth - 6, GUARD_SLOTS - 4},
               '{depth + 24, depth, depth, depth - 2, depth - 6, GUARD_SLOTS - 4}, 1, '{0, 1, 0}, '{0, 2, 1});
    late_write_met(0, 12);
    late_write_met(1, 12);
    check_late_bits(0, 0, "maps restored");

    // reads of messages that have not come, while the downstream link is stopped
    frame = model.frame_cycles();
    count = model.sync_boundary_cycles.size();
    write_delay(1, 160);
    wait_new_frames(frame, 0, count);
    dn_gen.held = 1;
    bench_log::note("downstream link stopped");
    check_late_bits(0, 0, "reads ahead of the downstream messages");
    if (model.lateness_lo[1] >= 0)
      bench_log::error("bench: no uplink read ahead of its message");
    dn_gen.held = 0;

    late_rates(1, 1, 0, '{depth - 4, GUARD_SLOTS - 4}, '{depth - 4, GUARD_SLOTS - 4}, 0);
    late_rates(0, 1, 1, '{2 * depth, depth - 4, GUARD_SLOTS - 4}, '{depth - 4, depth - 4, GUARD_SLOTS - 4}, 0);
    late_rates(1, 0, 1, '{depth - 4, depth - 4, GUARD_SLOTS - 4}, '{2 * depth, depth - 4, GUARD_SLOTS - 4}, 0);
    bench_log::note($sformatf("torn messages: %0d at dn_tx, %0d at up_tx", dl_check.torn, ul_check.torn));
    drain();
  endtask

  // Reads ahead of their messages after rst_n in mid-traffic. The incoming numbers restart at zero while the buffers
  // keep their tags, and short frames give a valid base within one depth of the reset, so the entries that these
  // reads meet still hold the messages of the same numbers from before the reset. In rp3mux that takes the slower
  // incoming link, whose first 512 messages after the reset outlast the bring-up, so each direction has its turn.
  task automatic reads_ahead_after_reset(bit up_slow, bit first);
    int frame;
    longint up_before;
    longint dn_before;
    default_setup();
    setup.up_rate = up_slow;
    setup.dn_rate = !up_slow;
    setup.up_pattern = up_slow ? SLOW_A : FAST_A;
    setup.up_period = up_slow ? 16 : 8;
    setup.dn_pattern = up_slow ? FAST_B : SLOW_A;
    setup.dn_period = up_slow ? 8 : 16;
    setup.up_groups = up_slow ? 4 : 8;
    setup.dn_groups = up_slow ? 8 : 4;
    setup.dl_delay = up_slow ? 20 : 60;

    // The map of the slower incoming link has entry e at offset e, ahead of floor(e / 2), and that of the faster one
    // entries 40 slots ahead of 2e + e mod 2. The entries below those that read a few slots ahead keep or lag their
    // lag-free offsets, so that some messages are forwarded and no read meets its own header on its way in.
    dl_map.delete();
    ul_map.delete();
    for (int e = 0; e < 42; e++) begin
      if (!up_slow)
        dl_map.push_back(fwd(2 * e + e % 2 + (e < 14 ? 0 : 40)));
      else if (e < 6)
        dl_map.push_back(blank());
      else if (e < 12)
        dl_map.push_back(fwd(e / 2 - 3));
      else
        dl_map.push_back(fwd(e));
      if (e % 14 == 5)
        ul_map.push_back(loc());
      else if (up_slow)
        ul_map.push_back(fwd(2 * e + e % 2 + (e < 14 ? 0 : 40)));
      else
        ul_map.push_back(fwd(e < 30 ? e / 2 : e));
    end
    setup.dl_len = 42;
    setup.ul_len = 42;
    if (first) begin
      bring_up();
    end else begin
      core_reset(6, (3 * seed + 5) % 8, 0, 0);
      up_gen.pattern = setup.up_pattern;
      up_gen.period = setup.up_period;
      up_gen.pc = 0;
      dn_gen.pattern = setup.dn_pattern;
      dn_gen.period = setup.dn_period;
      dn_gen.pc = 0;
      `WAIT_UNTIL(model.up_rx.aligned, 2000, "upstream group alignment")
      configure();
      frame_links();
    end
    frame = model.frame_cycles();
    wait_cycles(2 * frame + dice::range(0, 40));

    up_before = model.up_rx.seq;
    dn_before = model.dn_rx.seq;
    core_reset(dice::range(4, 24), (3 * seed + 5) % 8, 0, 0);
    `WAIT_UNTIL(model.up_rx.aligned, 2000, "upstream group alignment")
    configure();
    frame_links(0);
    bench_log::note($sformatf("maps valid after rst_n at incoming numbers %0d up and %0d down, %0d and %0d before it",
                              model.up_rx.seq, model.dn_rx.seq, up_before, dn_before));
    if (model.up_rx.seq >= up_before || model.dn_rx.seq >= dn_before)
      bench_log::error("bench: the incoming numbers passed those of before rst_n before the maps were valid");
    model.clear_lateness();
    wait_cycles(3 * frame);

    // no late bit since rst_n
    send_read(8'h00, 16'd11);
    wait_sent();
    if (model.lateness_lo[0] >= 0 || model.lateness_lo[1] >= 0)
      bench_log::error("bench: no read ahead of its message on one of the links");
    if (model.cfg.late[0] || model.cfg.late[1])
      bench_log::error("bench: the model expects a late read after rst_n");
    drain();
  endtask

  task automatic test_reset_read_ahead();
    reads_ahead_after_reset(1, 1);
    reads_ahead_after_reset(0, 0);
  endtask

  // Reads near a lateness of 0, where a header can be in the buffer before its payload. The uplink runs at UL_DELAY
  // 22 with frm_sync 8 cycles ahead of the downstream boundary, and the downlink at DL_DELAY 14 with every fourth map
  // entry one slot ahead and some entries 2 to 4 slots ahead. Both delays are then stepped across the band, and every
  // slot must leave whole or empty. UL_DELAY stays above 22, because dn_rx_clk drifts about one cycle against clk
  // over the test, and a frame start close behind the downstream boundary may take the boundary of the frame before.
  task automatic test_early_read();
    int frame;
    int up_count;
    int sync_count;
    int dl_steps[3] = '{15, 16, 14};
    int ul_steps[3] = '{24, 26, 25};
    default_setup();
    setup.up_groups = 4;
    setup.dn_groups = 4;
    setup.dl_delay = 14;
    setup.ul_delay = 22;
    setup.ul_latency = 14;
    identity_maps(84, 84);
    for (int e = 1; e < 84; e += 4)
      dl_map[e] = fwd(e + 1);
    for (int e = 3; e < 84; e += 12) begin
      dl_map[e] = fwd(e + 2);
      dl_map[e + 4] = fwd(e + 7);
      dl_map[e + 8] = fwd(e + 12);
    end
    setup.dl_len = 84;
    setup.ul_len = 84;
    bring_up();
    frame = model.frame_cycles();
    wait_cycles(4 * frame);
    foreach (dl_steps[i]) begin
      up_count = model.up_rx.boundary_count;
      sync_count = model.sync_boundary_cycles.size();
      write_delay(0, dl_steps[i]);
      write_delay(1, ul_steps[i]);
      wait_new_frames(frame, up_count, sync_count);
      wait_cycles(3 * frame);
    end
    bench_log::note($sformatf("torn messages: %0d at dn_tx, %0d at up_tx", dl_check.torn, ul_check.torn));
    drain();
  endtask

  // reads of a message whose incoming link stops after its slice 1

  // Stop the incoming link of a direction for one of its frames, right after the word that completes slice 1 of a
  // message whose slot would read it whole on a running link: its header and slice 1 are in the buffer in time and
  // the slot's byte 11 leaves 5 or more cycles after its byte 0. The last slice then comes a frame late, on the frame
  // grid of before, and the slot must leave as the empty message. Each stop takes a byte 0 lane of its own.
  task automatic stop_after_slice1(bit dir, int frame);
    link_gen gen;
    link_rx_model rx;
    tx_checker check;
    string link;
    string port;
    int index[5] = '{0, 2, 10, 11, 18};
    int lag;
    real origin;
    real step;
    int found;
    longint at_group;
    int at_slot;
    int at_lane;
    int at_phase;
    int slot;
    longint planned;
    int stops;
    rx_msg m;
    followed_read f;

    gen = dir == 0 ? up_gen : dn_gen;
    rx = dir == 0 ? model.up_rx : model.dn_rx;
    check = dir == 0 ? dl_check : ul_check;
    link = dir == 0 ? "upstream" : "downstream";
    port = dir == 0 ? "dn_tx" : "up_tx";
    lag = dir == 0 ? 0 : UL_SLICE_LAG;
    origin = dir == 0 ? real'(cyc) : dn_word_tc;
    step = dir == 0 ? 1.0 : dn_period_ns / period_ns;

    // the first such message in the next two frames of the link, in a byte 0 lane not taken before, else in a
    // phase of the valid pattern not taken before, else any
    found = 0;
    for (int pass = 0; pass < 3 && !found; pass++) begin
      for (int g = 0; g < 2 * gen.frame_groups && !found; g++) begin
        for (int i = 0; i < GROUP_MSGS && !found; i++) begin
          int first;
          int group;
          int lane;
          int phase;
          real at[5];
          longint out0;
          longint out11;
          first = g * GROUP_BYTES + 1 + 19 * i - gen.pos;
          group = (gen.group + g) % gen.frame_groups;
          lane = (gen.lane + 1 + 19 * i) % 8;
          slot = group * GROUP_MSGS + i;
          if (first < 0 || slot < 5)
            continue;
          phase = (gen.pc + gen.cycles_to(first)) % gen.period;
          if ((pass == 0 && stop_lanes[dir][lane]) || (pass == 1 && stop_phases[dir][lane * 16 + phase]))
            continue;
          if (dir == 0 ? dl_map[slot % dl_map.size()][31:30] != 2'b01 : ul_map[slot % ul_map.size()][31:30] != 2'b01)
            continue;
          foreach (index[b])
            at[b] = origin + step * (1 + gen.cycles_to(first + index[b]));
          if (dir == 0) begin
            out0 = longint'(at[0]) + model.cfg.regs[0];
            out11 = longint'(at[3]) + model.cfg.regs[0];
          end else begin
            real boundary;
            longint sync_at;
            int k_first;
            k_first = (g - group) * GROUP_BYTES - gen.pos;
            boundary = k_first >= 0 ? origin + step * (1 + gen.cycles_to(k_first)) : rx.bounds[rx.bounds.size() - 1].tc;
            sync_at = model.sync_boundary_cycles[model.sync_boundary_cycles.size() - 1];
            while (real'(sync_at) <= boundary)
              sync_at += frame;
            while (real'(sync_at - frame) > boundary)
              sync_at -= frame;
            out0 = sync_at + model.cfg.regs[1] + byte_offset(model.cfg.regs[2][0], setup.up_tx_lane, slot, 0);
            out11 = sync_at + model.cfg.regs[1] + byte_offset(model.cfg.regs[2][0], setup.up_tx_lane, slot, 11);
          end
          if (real'(out0) - $ceil(at[1]) >= real'(HEADER_SEEN + lag) && real'(out0) - $ceil(at[2]) >= real'(SLICE1_SEEN + lag) &&
              out11 - out0 >= PAYLOAD_SPREAD) begin
            found = 1;
            at_group = gen.groups_done + g;
            at_slot = i;
            at_lane = lane;
            at_phase = phase;
            planned = out0;
            bench_log::note($sformatf("%s stop after slice 1 of frame slot %0d (byte 0 in lane %0d, bytes 0, 2, 10, 11 and 18 at %0.1f %0.1f %0.1f %0.1f %0.1f), its %s slot planned for cycle %0d with byte 11 in cycle %0d",
                                      link, slot, lane, at[0], at[1], at[2], at[3], at[4], port, out0, out11));
          end
        end
      end
    end
    if (!found) begin
      bench_log::error($sformatf("bench: no %s message found whose %s slot reads it whole at a lateness of 0", link, port));
      return;
    end
    stop_lanes[dir][at_lane] = 1;
    stop_phases[dir][at_lane * 16 + at_phase] = 1;

    // the stop, and the message it holds back
    stops = gen.stops;
    gen.stop_after_slice1(at_group, at_slot, gen.frame_groups * 160);
    `WAIT_UNTIL(gen.stops > stops, 2 * frame, {"the ", link, " stop"})
    // the model takes a downstream word half a cycle after the generator sends it
    wait_cycles(2);
    m = rx.current;
    if (m == null || m.nbytes < 11 || m.nbytes > 18 || m.group_slot != slot) begin
      bench_log::error($sformatf("bench: the %s stop did not land between slice 1 and the last word of frame slot %0d", link, slot));
      return;
    end
    check.follow[m.seq] = 1;
    `WAIT_UNTIL(cyc > planned + 24, frame, {"the ", port, " slot of the stopped message"})
    if (!check.followed.exists(m.seq)) begin
      bench_log::error($sformatf("bench: no %s slot read incoming slot %0d", port, m.seq));
    end else begin
      f = check.followed[m.seq];
      if (f.slot.t_out != planned)
        bench_log::error($sformatf("bench: the %s slot of incoming slot %0d left in cycle %0d, planned for cycle %0d", port,
                                   m.seq, f.slot.t_out, planned));
      if (f.nbytes < 11 || f.nbytes > 18)
        bench_log::error($sformatf("bench: %0d bytes of incoming slot %0d had come when its %s slot ended", f.nbytes, m.seq, port));
      if (f.slot.count < 19)
        bench_log::error($sformatf("bench: the %s slot of incoming slot %0d was cut after %0d bytes", port, m.seq, f.slot.count));
      else if (f.got != empty_msg())
        bench_log::error($sformatf("%s frame %0d slot %0d (first word in cycle %0d) read incoming slot %0d, whose %s link stopped after slice 1: sent %s, expected the empty message",
                                   port, f.slot.frame.id, f.slot.slot, f.slot.t_out, m.seq, link, hex_msg(f.got)));
    end
    `WAIT_UNTIL(gen.stop_left == 0, 2 * frame, {"the ", link, " link to resume"})
    wait_cycles(3 * frame);
  endtask

  // Both links at 3.072 Gbps, DL_DELAY 16 and UL_DELAY 16 with the frm_sync boundary 6 cycles behind the downstream
  // receive boundary, so that reads come at a lateness of 0. Three stops of each incoming link after slice 1 of a
  // message, each leaving its slot with the header and slice 1 in the buffer and the last slice missing.
  task automatic test_link_stop_read();
    int frame;
    default_setup();
    setup.up_rate = 1;
    setup.dn_rate = 1;
    setup.up_pattern = SLOW_A;
    setup.up_period = 16;
    setup.dn_pattern = SLOW_B;
    setup.dn_period = 16;
    setup.dl_delay = 16;
    setup.ul_delay = 16;
    setup.ul_latency = 22;
    setup.up_tx_lane = setup.dn_lane;
    identity_maps(21, 21);
    for (int e = 6; e < 21; e += 7) begin
      dl_map[e] = loc();
      ul_map[e] = loc();
    end
    foreach (stop_lanes[d, l])
      stop_lanes[d][l] = 0;
    foreach (stop_phases[d, p])
      stop_phases[d][p] = 0;
    bring_up();
    frame = model.frame_cycles();
    wait_cycles(2 * frame);
    repeat (3)
      stop_after_slice1(0, frame);
    repeat (3)
      stop_after_slice1(1, frame);
    bench_log::note($sformatf("torn messages: %0d at dn_tx, %0d at up_tx", dl_check.torn, ul_check.torn));
    drain();
  endtask

  // Short stalls of the upstream link after a frame boundary word, with both links at 3.072 Gbps, four groups a
  // frame, DL_DELAY at DL_DELAY_MIN and every upstream slot forwarded by a lag-free map. The stall lies in the 16
  // cycles that dn_tx records from the boundary, so the frame that starts at its frame start event replays it, and
  // the words after the stall can reach the buffer later than the slots that read them expect. The upstream valid
  // pattern is SLOW_B, whose gaps of 4 cycles then let a read near a lateness of 0 take slices 0 and 1 in the cycle
  // after slice 1 reached the buffer (with SLOW_A no read met that cycle). Every slot must leave whole or empty; the
  // checker reports a message with the header of one message and the payload of another. Stalls start 1 to 14
  // cycles after the boundary word and last 2 to 6 cycles, one at every other boundary, so that the bench follows
  // the frame of the next frame start event again.
  task automatic test_stall_read();
    int frame;
    int count;
    longint boundary;
    longint early;
    default_setup();
    setup.up_rate = 1;
    setup.dn_rate = 1;
    setup.up_pattern = SLOW_B;
    setup.up_period = 16;
    setup.dn_pattern = SLOW_A;
    setup.dn_period = 16;
    setup.up_groups = 4;
    setup.dn_groups = 4;
    setup.dl_delay = 16;
    setup.ul_latency = 160;
    identity_maps(21, 21);
    setup.dl_len = 21;
    setup.ul_len = 21;
    bring_up();
    frame = model.frame_cycles();
    wait_cycles(2 * frame);
    early = dl_check.early_reads;
    for (int after = 1; after <= 14; after++) begin
      for (int len = 2; len <= 6; len++) begin
        count = model.up_rx.boundary_count;
        `WAIT_UNTIL(model.up_rx.boundary_count > count + 1, 3 * frame, "the second upstream frame boundary")
        boundary = longint'(model.up_rx.bounds[model.up_rx.bounds.size() - 1].tc);
        wait_cycles(after - 1);
        up_gen.stop_left = len;
        bench_log::note($sformatf("upstream link stalled for %0d cycles from cycle %0d, %0d after the boundary word",
                                  len, boundary + after, after));
      end
    end
    count = model.up_rx.boundary_count;
    `WAIT_UNTIL(model.up_rx.boundary_count > count + 1, 3 * frame, "two upstream frame boundaries after the last stall")
    bench_log::note($sformatf("torn messages: %0d at dn_tx; %0d reads while the payload was on its way",
                              dl_check.torn, dl_check.early_reads - early));
    drain();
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
    report();
    if (dl_check.slots_checked == 0 || ul_check.slots_checked == 0)
      bench_log::error("no slot was checked");
    if (bench_log::errors > 0) begin
      $display("BENCH FAIL: %0d errors", bench_log::errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic report();
    int spread;
    latency_stats figure;
    // a run with a tail at the largest delay takes its figures from before the tail
    figure = figure_latency != null ? figure_latency : dl_check.latency;
    spread = spread_all ? figure.spread_all() : figure.spread_per_entry();
    if (print_latency)
      $display("FIGURE dl_latency_cycles %0d", figure.all_hi);
    if (print_spread && figure.count > 0)
      $display("FIGURE dl_latency_spread_cycles %0d", spread);
    bench_log::note($sformatf("dn_tx: %0d slots checked, %0d full, %0d forwarded, %0d local; latency %0d to %0d over %0d messages",
                              dl_check.slots_checked, dl_check.slots_full, dl_check.forwarded, dl_check.local_sent,
                              dl_check.latency.all_lo, dl_check.latency.all_hi, dl_check.latency.count));
    bench_log::note($sformatf("up_tx: %0d slots checked, %0d full, %0d forwarded, %0d local, %0d responses",
                              ul_check.slots_checked, ul_check.slots_full, ul_check.forwarded, ul_check.local_sent,
                              ul_check.responses_sent));
    if (dl_check.early_reads > 0)
      bench_log::note($sformatf("%0d dn_tx slots read while their payload was on its way, %0d of them empty",
                                dl_check.early_reads, dl_check.early_empty));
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
    if (model.steer_race.sum() > 0)
      bench_log::note($sformatf("loc_in messages that a STEER write moved to the other queue, by cycles after the write:%s",
                                model.race_counts(model.steer_race, 0)));
    if (dl_check.local_checked + ul_check.local_checked > 0)
      bench_log::note($sformatf("empty local slots checked against their queues: %0d at dn_tx, %0d at up_tx",
                                dl_check.local_checked, ul_check.local_checked));
    foreach (model.map_race[dir])
      if (model.map_race[dir].sum() > 0)
        bench_log::note($sformatf("%s slots of a rewritten map entry, by cycles after the write:%s", dir == 0 ? "dn_tx" : "up_tx",
                                  model.race_counts(model.map_race[dir], MAP_SEEN - MAP_WAIT - 4)));
  endtask

  // bench state of one test, as at power-on
  function automatic void start_test();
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
    bist_expected_fail = 8'h00;
    mem_fault::enabled = 0;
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
    figure_latency = null;
    loc_plan.delete();
    long_delays = $test$plusargs("long");
    bench_log::show_slots = $test$plusargs("show_slots");
    dice::seed(seed);
    bench_log::test = test;
    model = new(NODE);
    if (!$value$plusargs("debug=%d", model.debug))
      model.debug = 0;
    model.trace_frames = $test$plusargs("trace");
    if ($value$plusargs("show_errors=%d", bench_log::show_limit))
      bench_log::note($sformatf("showing up to %0d errors", bench_log::show_limit));
    if ($value$plusargs("stop_errors=%d", bench_log::stop_limit))
      bench_log::note($sformatf("stopping at %0d errors", bench_log::stop_limit));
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
  endfunction

  task automatic run_test();
    case (test)
      "workload": test_workload();
      "latency": test_latency(0);
      "latency_slow": test_latency(1);
      "mixed_up_fast": test_mixed(1);
      "mixed_dn_fast": test_mixed(0);
      "config": test_config();
      "local": test_local();
      "local_cut": test_local_cut();
      "response_cut": test_response_cut();
      "group_start": test_group_start();
      "replay_cut": test_replay_cut(0);
      "replay_cut_slow": test_replay_cut(1);
      "core_reset": test_core_reset();
      "downstream_reset": test_downstream_reset();
      "downstream_reset_write": test_downstream_reset_write();
      "kflip": test_kflip();
      "bist": test_bist();
      "downstream_stop": test_downstream_stop();
      "late_read": test_late_read();
      "reset_read_ahead": test_reset_read_ahead();
      "lane_move": test_lane_move();
      "early_read": test_early_read();
      "link_stop_read": test_link_stop_read();
      "stall_read": test_stall_read();
      default: bench_log::error({"unknown test ", test});
    endcase
  endtask

  // A run may hold more tests (+then=a,b with +then_seed=9,14), each from power-on with its own seed and with
  // the clocks at the phase of a run of its own, so that it sends what it would send alone.
  initial begin
    string tests_after;
    string seeds_after;
    int next_seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    start_test();
    #1;
    run_test();
    if (!$value$plusargs("then=%s", tests_after))
      tests_after = "";
    if (!$value$plusargs("then_seed=%s", seeds_after))
      seeds_after = "";
    while (tests_after.len() > 0) begin
      string next;
      string next_seed_text;
      next = list_head(tests_after);
      tests_after = list_rest(tests_after);
      next_seed_text = list_head(seeds_after);
      seeds_after = list_rest(seeds_after);
      next_seed = (next_seed_text.len() > 0) ? next_seed_text.atoi() : seed + 1;
      report();
      ticking = 0;
      rst_n = 0;
      clock_epoch++;
      #(4.0 * period_ns);
      test = next;
      seed = next_seed;
      start_test();
      run_clocks();
      #1;
      run_test();
    end
    finish();
  end

  function automatic string list_head(string list);
    for (int i = 0; i < list.len(); i++)
      if (list[i] == ",")
        return list.substr(0, i - 1);
    return list;
  endfunction

  function automatic string list_rest(string list);
    for (int i = 0; i < list.len(); i++)
      if (list[i] == ",")
        return list.substr(i + 1, list.len() - 1);
    return "";
  endfunction

  // watchdog
  initial begin
    #1;
    #(period_ns * 400000.0);
    bench_log::error("watchdog: the test did not finish in 400,000 cycles");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

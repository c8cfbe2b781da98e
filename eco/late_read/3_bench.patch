--- a/design.json
+++ b/design.json
@@ -47,11 +47,11 @@
       "+test=mixed_dn_fast +seed=5 +long",
       "+test=config +seed=6",
       "+test=local +seed=7",
-      "+test=core_reset +seed=8",
-      "+test=downstream_reset +seed=9",
+      "+test=core_reset +seed=8 +then=downstream_reset +then_seed=9",
       "+test=kflip +seed=10",
       "+test=bist +seed=11",
-      "+test=downstream_stop +seed=12"
+      "+test=downstream_stop +seed=12",
+      "+test=late_read +seed=13"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/rp3mux_tb.sv
+++ b/tb/rp3mux_tb.sv
@@ -1,3 +1,7 @@
+// the clocks need 1 ps steps, so the bench keeps its own time precision instead of taking that of the cell models
+// read before it
+`timescale 1ns/1ps
+
 module rp3mux_tb;
   import rp3mux_model::*;
   import rp3mux_tb_pkg::*;
@@ -147,6 +151,7 @@
 
   string test;
   int seed;
+  int clock_epoch;
   real period_ns;
   real dn_period_ns;
   real first_edge;
@@ -314,21 +319,34 @@
     // dn_rx_clk runs 1 ps per period slower than clk (about 120 ppm at 122.88 MHz), so that the crossing sees every
     // phase; a smaller offset would vanish in the 1 ps rounding of the half periods
     dn_period_ns = period_ns + 0.001;
+    run_clocks();
+  end
+
+  // both clocks from the current time on, until the epoch changes
+  task automatic run_clocks();
+    int epoch;
+    epoch = clock_epoch;
+    clk = 0;
+    dn_rx_clk = 0;
     fork
-      forever #(period_ns / 2.0) clk = ~clk;
+      while (clock_epoch == epoch)
+        #(period_ns / 2.0) clk = ~clk;
       begin
         #(period_ns * 0.37);
-        forever begin
+        while (clock_epoch == epoch) begin
           #(period_ns / 2.0) dn_rx_clk = 1'b1;
           #(dn_period_ns - period_ns / 2.0) dn_rx_clk = 1'b0;
         end
       end
     join_none
-  end
+  endtask
 
   always @(posedge clk) begin
     if (cyc == 0)
       first_edge = $realtime;
+    // the model times the downstream words by the nominal period
+    if (cyc == 1 && ($realtime - first_edge > period_ns + 0.0001 || $realtime - first_edge < period_ns - 0.0001))
+      bench_log::error($sformatf("bench: clock period %.4f ns, not the %.4f ns of +period_ns", $realtime - first_edge, period_ns));
     cyc = cyc + 1;
     core_edges = rst_n === 1'b1 ? core_edges + 1 : 0;
   end
@@ -653,7 +671,7 @@
   endtask
 
   // frame both links, then place frm_sync so that up_tx starts ul_latency cycles after a downstream boundary
-  task automatic frame_links();
+  task automatic frame_links(int settle_frames = 2);
     real boundary;
     real first;
     int frame;
@@ -676,7 +694,7 @@
     // the maps go valid only once both transmitters run on their frame events, so that no slot is read early
     send(wr(8'h00, 16'd8, 32'd3));
     wait_sent();
-    wait_cycles(2 * frame);
+    wait_cycles(settle_frames * frame);
   endtask
 
   task automatic power_on();
@@ -1960,6 +1978,276 @@
     spread_all = 1;
   endtask
 
+  // late reads
+
+  // delay whose reads lie the given number of incoming slots behind the newest header that the guard counts
+  function automatic int late_delay(bit rate, int slots, bit uplink);
+    return (slots * (rate ? 762 : 381)) / 100 + (uplink ? 18 : 10);
+  endfunction
+
+  // STATUS late bits, cleared and read back after the reads of the next 300 cycles; -1 expects either value
+  task automatic check_late_bits(int dl_expect, int ul_expect, string where);
+    send(wr(8'h00, 16'd11, 32'h0006_0000));
+    wait_sent();
+    model.clear_lateness();
+    wait_cycles(300);
+    send_read(8'h00, 16'd11);
+    wait_sent();
+    bench_log::note($sformatf("%s: reads %0d to %0d slots late at dn_tx, %0d to %0d at up_tx; late bits %0d and %0d", where,
+                              model.lateness_lo[0], model.lateness_hi[0], model.lateness_lo[1], model.lateness_hi[1],
+                              model.cfg.late[0], model.cfg.late[1]));
+    if (dl_expect >= 0 && (model.cfg.late[0] != dl_expect || (dl_expect == 0 && model.cfg.late_unsure[0])))
+      bench_log::error($sformatf("%s: dn_tx late bit expected %0d", where, dl_expect));
+    if (ul_expect >= 0 && (model.cfg.late[1] != ul_expect || (ul_expect == 0 && model.cfg.late_unsure[1])))
+      bench_log::error($sformatf("%s: up_tx late bit expected %0d", where, ul_expect));
+  endtask
+
+  // a frame start still due keeps the delay it was given at its boundary, so a delay written at any time is taken
+  // by the next boundary
+  task automatic write_delay(int index, int delay);
+    send(wr(8'h00, 16'(index), 32'(delay)));
+    wait_sent();
+  endtask
+
+  // frame starts of the boundaries after the given counts
+  task automatic wait_new_frames(int frame, int up_count, int sync_count);
+    `WAIT_UNTIL(model.up_rx.boundary_count > up_count && real'(cyc) > model.up_rx.bounds[model.up_rx.bounds.size() - 1].tc +
+                model.cfg.regs[0] + 20, 2 * frame, "the downlink frame start of the new delay")
+    `WAIT_UNTIL(model.sync_boundary_cycles.size() > sync_count &&
+                cyc > model.sync_boundary_cycles[model.sync_boundary_cycles.size() - 1] + model.cfg.regs[1] + 20, 2 * frame,
+                "the uplink frame start of the new delay")
+  endtask
+
+  // One rate pair, swept from past the guard down to below it, because a shorter delay takes effect at the next
+  // boundary while a longer one leaves a void frame first. The points give the lateness of the latest entry of
+  // each map, in incoming slots; the last one lies below the guard.
+  task automatic late_rates(bit up_rate, bit dn_rate, bit lagging, int dl_slots[$], int ul_slots[$], bit first,
+                           int dl_extra[$] = '{}, int ul_extra[$] = '{});
+    int frame;
+    int dl_lag;
+    int ul_lag;
+    int dl_delays[$];
+    int ul_delays[$];
+    int longest;
+    int last;
+    int up_count;
+    int sync_count;
+    longint dl_forwarded;
+    longint ul_forwarded;
+    default_setup();
+    setup.up_rate = up_rate;
+    setup.dn_rate = dn_rate;
+    setup.up_pattern = up_rate ? SLOW_A : FAST_A;
+    setup.up_period = up_rate ? 16 : 8;
+    setup.dn_pattern = dn_rate ? SLOW_A : FAST_B;
+    setup.dn_period = dn_rate ? 16 : 8;
+
+    // maps that keep each entry's latency across rates, or whose offsets lag one incoming slot for each entry
+    dl_map.delete();
+    ul_map.delete();
+    for (int e = 0; e < 42; e++) begin
+      if (up_rate == dn_rate)
+        dl_map.push_back(fwd(e));
+      else if (!up_rate)
+        dl_map.push_back(lagging ? fwd(e) : fwd(2 * e + e % 2));
+      else
+        dl_map.push_back(fwd(e / 2));
+      if (e % 14 == 5)
+        ul_map.push_back(loc());
+      else if (up_rate == dn_rate)
+        ul_map.push_back(fwd(e));
+      else if (!dn_rate)
+        ul_map.push_back(lagging ? fwd(e) : fwd(2 * e + e % 2));
+      else
+        ul_map.push_back(fwd(e / 2));
+    end
+    setup.dl_len = 42;
+    setup.ul_len = 42;
+    dl_lag = lagging && !up_rate && dn_rate ? 41 : 0;
+    ul_lag = lagging && !dn_rate && up_rate ? 41 : 0;
+    longest = 0;
+    foreach (dl_slots[i]) begin
+      dl_delays.push_back(late_delay(up_rate, dl_slots[i] - dl_lag, 0) + (i < dl_extra.size() ? dl_extra[i] : 0));
+      ul_delays.push_back(late_delay(dn_rate, ul_slots[i] - ul_lag, 1) + (i < ul_extra.size() ? ul_extra[i] : 0));
+      longest = dl_delays[i] > longest ? dl_delays[i] : longest;
+      longest = ul_delays[i] > longest ? ul_delays[i] : longest;
+    end
+    last = dl_delays.size() - 1;
+
+    // frames longer than every delay and the check that follows it, so that each frame start takes the base of its
+    // own boundary, and frm_sync at the downstream boundary
+    setup.up_groups = (longest + 700) / (up_rate ? 160 : 80) + 1;
+    setup.up_groups += setup.up_groups % 2;
+    frame = setup.up_groups * (up_rate ? 160 : 80);
+    setup.dn_groups = frame / (dn_rate ? 160 : 80);
+    setup.dl_delay = dl_delays[0];
+    setup.ul_delay = ul_delays[0];
+    setup.ul_latency = ul_delays[0];
+    if (first) begin
+      power_on();
+    end else begin
+      drain();
+      core_reset(6, (3 * seed + 5) % 8, 0, 0);
+      up_gen.pattern = setup.up_pattern;
+      up_gen.period = setup.up_period;
+      up_gen.pc = 0;
+      dn_gen.pattern = setup.dn_pattern;
+      dn_gen.period = setup.dn_period;
+      dn_gen.pc = 0;
+      `WAIT_UNTIL(model.up_rx.aligned, 2000, "upstream group alignment")
+    end
+    configure();
+    frame_links(0);
+    bench_log::note($sformatf("rates %s, %s maps, frames of %0d cycles", up_rate == dn_rate ? (up_rate ? "3.072" : "6.144") :
+                              (up_rate ? "3.072 up, 6.144 down" : "6.144 up, 3.072 down"), lagging ? "lagging" : "identity", frame));
+    // a frame that ran on from reset may have taken the first boundary, which leaves the event's frame void
+    wait_new_frames(frame, model.up_rx.boundary_count, model.sync_boundary_cycles.size());
+    for (int i = 0; i < last; i++) begin
+      if (i > 0) begin
+        up_count = model.up_rx.boundary_count;
+        sync_count = model.sync_boundary_cycles.size();
+        write_delay(0, dl_delays[i]);
+        write_delay(1, ul_delays[i]);
+        wait_new_frames(frame, up_count, sync_count);
+      end
+      check_late_bits(dl_slots[i] >= GUARD_SLOTS, ul_slots[i] >= GUARD_SLOTS,
+                      $sformatf("DL_DELAY %0d, UL_DELAY %0d", dl_delays[i], ul_delays[i]));
+    end
+
+    // corrected delays: the running frame sets the bit again after a clear, the new frames leave it clear
+    up_count = model.up_rx.boundary_count;
+    sync_count = model.sync_boundary_cycles.size();
+    write_delay(0, dl_delays[last]);
+    write_delay(1, ul_delays[last]);
+    check_late_bits(dl_slots[last - 1] >= GUARD_SLOTS, ul_slots[last - 1] >= GUARD_SLOTS, "corrected delays written");
+    dl_forwarded = dl_check.forwarded;
+    ul_forwarded = ul_check.forwarded;
+    wait_new_frames(frame, up_count, sync_count);
+    dl_check.latency = new;
+    // each bit is cleared by its own one alone
+    if (first) begin
+      send(wr(8'h00, 16'd11, 32'h0002_0000));
+      send_read(8'h00, 16'd11);
+      send(wr(8'h00, 16'd11, 32'h0004_0000));
+      send_read(8'h00, 16'd11);
+      wait_sent();
+    end
+    check_late_bits(0, 0, $sformatf("DL_DELAY %0d, UL_DELAY %0d", dl_delays[last], ul_delays[last]));
+    if (dl_check.forwarded < dl_forwarded + 20 || ul_check.forwarded < ul_forwarded + 20)
+      bench_log::error($sformatf("%0d messages forwarded at dn_tx and %0d at up_tx at the corrected delays",
+                                 dl_check.forwarded - dl_forwarded, ul_check.forwarded - ul_forwarded));
+    if (up_rate == dn_rate && (dl_check.latency.count == 0 || dl_check.latency.all_lo != dl_delays[last] ||
+                               dl_check.latency.all_hi != dl_delays[last]))
+      bench_log::error($sformatf("downlink latency %0d to %0d over %0d messages at DL_DELAY %0d",
+                                 dl_check.latency.all_lo, dl_check.latency.all_hi, dl_check.latency.count, dl_delays[last]));
+  endtask
+
+  // A STATUS write in the cycle of a late read leaves the read's bit set. One map entry per period is swapped with
+  // the entry lag slots before it, so that it alone reads past the guard, and the write is timed to its read. The
+  // entry is picked so that some upstream message executes its write in that cycle.
+  task automatic late_write_met(bit dir, int lag);
+    int period;
+    int len;
+    longint exec_lag;
+    longint arrival;
+    longint left;
+    bit reached[80];
+    int picked;
+    int waited;
+    bit [31:0] map[$];
+    period = 2 * 80;
+    len = 2 * GROUP_MSGS;
+    map = dir == 0 ? dl_map : ul_map;
+    if (setup.up_rate || setup.dn_rate || map.size() != len)
+      bench_log::error("bench: late_write_met needs 6.144 Gbps links and maps of two groups");
+
+    // cycles from the arrival of a message to the execution of its write
+    wait_sent();
+    `WAIT_UNTIL(up_gen.pos > 0, 400, "the upstream generator")
+    arrival = up_traffic_arrival();
+    send(wr(8'h00, 16'd11, 32'h0006_0000));
+    wait_sent();
+    exec_lag = model.cfg.late_cleared[dir] - arrival;
+
+    // execution cycles that upstream messages can reach, within a group
+    for (int i = 0; i < 100; i++) begin
+      @(tick_done);
+      if (up_gen.pos > 0)
+        reached[modulo(up_traffic_arrival() + exec_lag, 80)] = 1;
+    end
+    picked = -1;
+    for (int e = len - 1; e >= lag && picked < 0; e--) begin
+      left = model.entry_left[dir][e];
+      if (map[e][31:30] == 2'b01 && map[e - lag][31:30] == 2'b01 && left > 0 &&
+          reached[modulo(left - LATE_CLEAR_SEEN, 80)])
+        picked = e;
+    end
+    if (picked < 0) begin
+      bench_log::error($sformatf("bench: no %s map entry whose read meets an upstream write", dir == 0 ? "dn_tx" : "up_tx"));
+      return;
+    end
+
+    // the picked entry reads lag slots further back
+    send(wr(dir == 0 ? 8'h02 : 8'h03, 16'(picked), {map[picked][31:16], 16'(picked - lag)}));
+    send(wr(dir == 0 ? 8'h02 : 8'h03, 16'(picked - lag), {map[picked - lag][31:16], 16'(picked)}));
+    wait_sent();
+    wait_cycles(2 * period);
+
+    // the write executes in the cycle of the entry's read, and the read back comes before the next one
+    left = model.entry_left[dir][picked];
+    waited = 0;
+    while (waited < 2 * period && !(up_gen.pos > 0 && up_traffic.inject.size() == 0 &&
+                                    modulo(up_traffic_arrival() + exec_lag + LATE_CLEAR_SEEN - left, period) == 0)) begin
+      @(tick_done);
+      waited++;
+    end
+    send(wr(8'h00, 16'd11, 32'h0006_0000));
+    send_read(8'h00, 16'd11);
+    wait_sent();
+    bench_log::note($sformatf("STATUS write in the cycle of the late read of %s map entry %0d: late bit %0d",
+                              dir == 0 ? "dn_tx" : "up_tx", picked, model.cfg.late[dir]));
+    if (model.late_met[dir] != model.cfg.late_cleared[dir] + LATE_CLEAR_SEEN)
+      bench_log::error($sformatf("bench: the STATUS write of cycle %0d missed the late read of %s map entry %0d",
+                                 model.cfg.late_cleared[dir], dir == 0 ? "dn_tx" : "up_tx", picked));
+
+    // maps as before
+    send(wr(dir == 0 ? 8'h02 : 8'h03, 16'(picked), map[picked]));
+    send(wr(dir == 0 ? 8'h02 : 8'h03, 16'(picked - lag), map[picked - lag]));
+    wait_sent();
+    wait_cycles(period);
+  endtask
+
+  task automatic test_late_read();
+    int depth;
+    int frame;
+    int count;
+    depth = SLOTS;
+    // the second and third points lie in the windows where the released RTL sent torn messages, a cycle or two wide
+    late_rates(0, 0, 0, '{depth + 24, depth, depth, depth - 2, depth - 6, GUARD_SLOTS - 4},
+               '{depth + 24, depth, depth, depth - 2, depth - 6, GUARD_SLOTS - 4}, 1, '{0, 1, 0}, '{0, 2, 1});
+    late_write_met(0, 12);
+    late_write_met(1, 12);
+    check_late_bits(0, 0, "maps restored");
+
+    // reads of messages that have not come, while the downstream link is stopped
+    frame = model.frame_cycles();
+    count = model.sync_boundary_cycles.size();
+    write_delay(1, 160);
+    wait_new_frames(frame, 0, count);
+    dn_gen.held = 1;
+    bench_log::note("downstream link stopped");
+    check_late_bits(0, 0, "reads ahead of the downstream messages");
+    if (model.lateness_lo[1] >= 0)
+      bench_log::error("bench: no uplink read ahead of its message");
+    dn_gen.held = 0;
+
+    late_rates(1, 1, 0, '{depth - 4, GUARD_SLOTS - 4}, '{depth - 4, GUARD_SLOTS - 4}, 0);
+    late_rates(0, 1, 1, '{2 * depth, depth - 4, GUARD_SLOTS - 4}, '{depth - 4, depth - 4, GUARD_SLOTS - 4}, 0);
+    late_rates(1, 0, 1, '{depth - 4, depth - 4, GUARD_SLOTS - 4}, '{2 * depth, depth - 4, GUARD_SLOTS - 4}, 0);
+    bench_log::note($sformatf("torn messages: %0d at dn_tx, %0d at up_tx", dl_check.torn, ul_check.torn));
+    drain();
+  endtask
+
   // The cut slot and slot 0 of the new frame read one buffer slice in consecutive cycles. Each cut is placed so that
   // two downstream messages write that slice one cycle before the first read and during the second, and the later
   // write must wait in the pre-stage. Latencies of 60 cycles and more keep every forwarded slot checked in full.
@@ -2059,6 +2347,18 @@
   endtask
 
   task automatic finish();
+    report();
+    if (dl_check.slots_checked == 0 || ul_check.slots_checked == 0)
+      bench_log::error("no slot was checked");
+    if (bench_log::errors > 0) begin
+      $display("BENCH FAIL: %0d errors", bench_log::errors);
+    end else begin
+      $display("BENCH PASS");
+    end
+    $finish;
+  endtask
+
+  task automatic report();
     int spread;
     latency_stats figure;
     // a run with a tail at the largest delay takes its figures from before the tail
@@ -2102,17 +2402,10 @@
       if (model.map_race[dir].sum() > 0)
         bench_log::note($sformatf("%s slots of a rewritten map entry, by cycles after the write:%s", dir == 0 ? "dn_tx" : "up_tx",
                                   model.race_counts(model.map_race[dir], MAP_SEEN - MAP_WAIT - 4)));
-    if (dl_check.slots_checked == 0 || ul_check.slots_checked == 0)
-      bench_log::error("no slot was checked");
-    if (bench_log::errors > 0) begin
-      $display("BENCH FAIL: %0d errors", bench_log::errors);
-    end else begin
-      $display("BENCH PASS");
-    end
-    $finish;
   endtask
 
-  initial begin
+  // bench state of one test, as at power-on
+  function automatic void start_test();
     cyc = 0;
     core_edges = 0;
     dn_edges = 0;
@@ -2149,11 +2442,10 @@
     print_latency = 0;
     print_spread = 0;
     spread_all = 0;
-    if (!$value$plusargs("test=%s", test))
-      test = "workload";
-    if (!$value$plusargs("seed=%d", seed))
-      seed = 1;
+    figure_latency = null;
+    loc_plan.delete();
     long_delays = $test$plusargs("long");
+    bench_log::show_slots = $test$plusargs("show_slots");
     dice::seed(seed);
     bench_log::test = test;
     model = new(NODE);
@@ -2190,7 +2482,9 @@
     loc_out_ready = 0;
     up_rx_valid = 0;
     dn_rx_valid = 0;
-    #1;
+  endfunction
+
+  task automatic run_test();
     case (test)
       "workload": test_workload();
       "latency": test_latency(0);
@@ -2204,8 +2498,38 @@
       "kflip": test_kflip();
       "bist": test_bist();
       "downstream_stop": test_downstream_stop();
+      "late_read": test_late_read();
       default: bench_log::error({"unknown test ", test});
     endcase
+  endtask
+
+  // A run may hold a second test, which starts from power-on with its own seed and with the clocks at the phase
+  // of a run of its own, so that it sends what it would send alone.
+  initial begin
+    string next;
+    int next_seed;
+    if (!$value$plusargs("test=%s", test))
+      test = "workload";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    start_test();
+    #1;
+    run_test();
+    if ($value$plusargs("then=%s", next)) begin
+      if (!$value$plusargs("then_seed=%d", next_seed))
+        next_seed = seed + 1;
+      report();
+      ticking = 0;
+      rst_n = 0;
+      clock_epoch++;
+      #(4.0 * period_ns);
+      test = next;
+      seed = next_seed;
+      start_test();
+      run_clocks();
+      #1;
+      run_test();
+    end
     finish();
   end
 
--- a/tb/rp3mux_tb_pkg.sv
+++ b/tb/rp3mux_tb_pkg.sv
@@ -8,6 +8,7 @@
     static int show_limit = 40;
     static int stop_limit = 0;
     static string test;
+    static bit show_slots;
 
     static function void error(string text);
       errors++;
@@ -386,6 +387,8 @@
     longint forwarded;
     longint oldest;
     longint young_reads;
+    longint torn;
+    longint late_empty;
     int loose_pos;
     bit [7:0] loose_bytes[19];
     msg_t cut_local;
@@ -421,7 +424,8 @@
         return 1;
       end
       if (model.responses.size() > 0 && (model.responses[0].msg == m ||
-                                         (model.responses[0].probe && model.responses[0].alternative == m))) begin
+                                         ((model.responses[0].probe || model.responses[0].either) &&
+                                          model.responses[0].alternative == m))) begin
         if (model.responses[0].probe)
           model.cfg.probe_present[model.responses[0].index] = model.responses[0].msg == m;
         void'(model.responses.pop_front());
@@ -502,6 +506,8 @@
       got = '0;
       for (int i = 0; i < 19; i++)
         got = set_byte(got, i, i < r.count ? r.got[i] : 8'h00);
+      if (bench_log::show_slots)
+        $display("SLOT %s cycle %0d frame %0d slot %0d bytes %0d %s", name, r.t_out, r.frame.id, r.slot, r.count, hex_msg(got));
       slots_checked++;
       is_empty = r.count == 19 && got == empty_msg();
       if (!is_empty)
@@ -563,7 +569,8 @@
             return;
           end
           if (model.responses.size() > 0 && (prefix_equal(model.responses[0].msg, r) ||
-                                             (model.responses[0].probe && prefix_equal(model.responses[0].alternative, r)))) begin
+                                             ((model.responses[0].probe || model.responses[0].either) &&
+                                              prefix_equal(model.responses[0].alternative, r)))) begin
             hold_cut_local(r, prefix_equal(model.responses[0].msg, r) ? model.responses[0].msg : model.responses[0].alternative);
             if (model.responses[0].probe)
               model.cfg.probe_present[model.responses[0].index] = prefix_equal(model.responses[0].msg, r);
@@ -573,6 +580,15 @@
           end
         end
       end
+      // the header of the expected message with a payload that is not its own
+      if (r.prediction.target != null && r.count == 19 && got[151:128] == r.prediction.target.msg[151:128] &&
+          got[127:0] != r.prediction.target.msg[127:0]) begin
+        torn++;
+        bench_log::error($sformatf("%s frame %0d slot %0d (first word in cycle %0d): torn message, header of incoming slot %0d with payload %h, its own %h",
+                                   name, r.frame.id, r.slot, r.t_out, r.prediction.target.seq, got[127:0],
+                                   r.prediction.target.msg[127:0]));
+        return;
+      end
       for (int i = 0; i < r.count; i++)
         if (r.unknown[i])
           got = set_byte(got, i, 8'hXX);

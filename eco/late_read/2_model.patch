--- a/model/rp3mux_model.sv
+++ b/model/rp3mux_model.sv
@@ -20,12 +20,15 @@
   localparam int SPACE_UL_MAP = 3;
   localparam int SPACE_BIST = 4;
 
-  // REVISION register: release 1.4
-  localparam bit [15:0] REVISION = 16'h0104;
+  // REVISION register: release 1.5 and 2.1
+  localparam bit [15:0] REVISION = 16'h0105;
 
   // forwarding buffer entries per direction, 512 or 1,024 as the define gives the depth
   localparam int SLOTS = 1 << rp3mux_pkg::ENTRY_W;
 
+  // a read whose message lies this many incoming slots or more behind the newest header leaves empty
+  localparam int GUARD_SLOTS = SLOTS - 8;
+
   // received messages kept for lookups and loss counts, and cycles of upstream valid pattern kept for the replay
   localparam int KEPT_MSGS = 4 * SLOTS;
   localparam int KEPT_CYCLES = 16 * SLOTS;
@@ -56,6 +59,15 @@
   // a slot sees MAP_VALID as written this many cycles before it left
   localparam int VALID_SEEN = 10;
 
+  // the guard of a slot counts a header that was at the receiver's pins this many cycles before the slot's first
+  // word left (downlink, uplink), and may count one up to LATE_UNSURE cycles either side of that
+  localparam int LATE_SEEN[2] = '{9, 13};
+  localparam int LATE_UNSURE = 1;
+
+  // a late read sets its bit when its slot's first word leaves this many cycles or more after a STATUS write that
+  // clears it (the write's own cycle in the block, where the read wins), and is cleared by the write when earlier
+  localparam int LATE_CLEAR_SEEN = 8;
+
   // a frame boundary takes a DL_DELAY or UL_DELAY written this many cycles before its word or pulse
   localparam int DELAY_SEEN = 3;
 
@@ -401,6 +413,10 @@
     bit [31:0] maps[2][512];
     bit map_written[2][512];
     bit [31:0] status;
+    bit late[2];
+    bit late_unsure[2];
+    longint late_cleared[2];
+    bit [31:0] status_unsure;
     bit bist_running;
     int discard_next;
     cfg_change history[$];
@@ -432,6 +448,11 @@
       bist_running = 0;
       discard_next = 0;
       history.delete();
+      foreach (late[d]) begin
+        late[d] = 0;
+        late_unsure[d] = 0;
+        late_cleared[d] = -LATE_CLEAR_SEEN;
+      end
     endfunction
 
     function bit [31:0] reg_mask(int index);
@@ -528,6 +549,7 @@
       written_reg = -1;
       response = '0;
       last_probe = 0;
+      status_unsure = 0;
       if (!(opcode inside {8'h01, 8'h02}) || space > 8'h03) begin
         bump(14, t);
         return 0;
@@ -542,6 +564,16 @@
                 change(SPACE_REG, index, data & reg_mask(index), t);
               written_reg = index;
             end
+            // a one clears a late bit
+            if (index == 11) begin
+              foreach (late[d]) begin
+                if (data[17 + d]) begin
+                  late[d] = 0;
+                  late_unsure[d] = 0;
+                  late_cleared[d] = t;
+                end
+              end
+            end
           end
           8'h01: begin
             if (table_index(index))
@@ -557,8 +589,11 @@
       value = 0;
       case (space)
         8'h00: begin
-          if (index == 11)
+          if (index == 11) begin
             value = status;
+            foreach (late[d])
+              status_unsure[17 + d] = late_unsure[d] && !late[d];
+          end
           else if (index == 15)
             value = 32'(REVISION);
           else if (index == 16)
@@ -643,6 +678,7 @@
     bit local_slot;
     int local_views;
     int entry;
+    rx_msg target;
   endclass
 
   class local_item;
@@ -650,6 +686,7 @@
     longint t;
     bit response;
     bit probe;
+    bit either;
     msg_t alternative;
     int index;
   endclass
@@ -864,6 +901,10 @@
     longint up_boundary_cycles[$];
     longint sync_boundary_cycles[$];
     int ctrl_count;
+    longint lateness_hi[2];
+    longint entry_left[2][512];
+    longint late_met[2];
+    longint lateness_lo[2];
 
     function new(bit [12:0] node);
       cfg = new;
@@ -935,6 +976,8 @@
       cfg.status[9] = dn_rx.in_frame;
       cfg.status[12:10] = dn_rx.found_comma ? dn_rx.lane[2:0] : 3'd0;
       cfg.status[16] = sync_fly.in_frame;
+      cfg.status[17] = cfg.late[0];
+      cfg.status[18] = cfg.late[1];
       cfg.status[24] = cfg.bist_running;
     endfunction
 
@@ -983,6 +1026,11 @@
             li.index = cfg.last_probe_index;
             li.alternative = response;
             li.alternative[95:64] = 32'h0;
+            if (cfg.status_unsure != 0) begin
+              li.either = 1;
+              li.alternative = response;
+              li.alternative[95:64] = response[95:64] ^ cfg.status_unsure;
+            end
             responses.push_back(li);
           end
           if (written inside {2, 3, 5})
@@ -1094,9 +1142,13 @@
       real age;
       int safe;
       int result;
+      int late;
       rx = dir == 0 ? up_rx : dn_rx;
       r = null;
-      if (s < 0 || !rx.msgs.exists(s))
+      late = late_read(dir, s, c);
+      if (late != 0)
+        note_late(dir, c, late == 1 && f.base_state == BASE_VALID);
+      if (s < 0 || !rx.msgs.exists(s) || late == 1)
         return 0;
       r = rx.msgs[s];
       if (!r.in_frame || r.kind != KIND_FORWARD || r.dropped)
@@ -1146,11 +1198,67 @@
         if (result != 3)
           result = 2;
       end
-      if (r.maybe && result != 3)
+      if ((r.maybe || late == 2) && result != 3)
         result = 2;
       return result;
     endfunction
 
+    // late-read guard of a slot leaving in cycle c: 0 not late, 1 late, 2 either
+    function int late_read(int dir, longint s, longint c);
+      link_rx_model rx;
+      longint newer;
+      real seen;
+      rx = dir == 0 ? up_rx : dn_rx;
+      newer = s + GUARD_SLOTS;
+      if (s >= 0)
+        note_lateness(dir, rx, s, c);
+      if (s < 0 || newer >= rx.seq)
+        return 0;
+      if (!rx.msgs.exists(newer))
+        return 1;
+      if (rx.msgs[newer].nbytes < 3)
+        return 0;
+      seen = real'(c) - rx.msgs[newer].tc_header;
+      if (seen >= real'(LATE_SEEN[dir] + LATE_UNSURE))
+        return 1;
+      if (seen > real'(LATE_SEEN[dir] - LATE_UNSURE))
+        return 2;
+      return 0;
+    endfunction
+
+    // slots between a read and the newest header that its guard counts, over the reads since the last clear
+    function void note_lateness(int dir, link_rx_model rx, longint s, longint c);
+      longint newest;
+      newest = rx.seq - 1;
+      while (newest >= 0 && rx.msgs.exists(newest) &&
+             (rx.msgs[newest].nbytes < 3 || real'(c) - rx.msgs[newest].tc_header < real'(LATE_SEEN[dir])))
+        newest--;
+      if (newest - s > lateness_hi[dir])
+        lateness_hi[dir] = newest - s;
+      if (newest - s < lateness_lo[dir])
+        lateness_lo[dir] = newest - s;
+    endfunction
+
+    function void clear_lateness();
+      foreach (lateness_hi[d]) begin
+        lateness_hi[d] = -(1 << 30);
+        lateness_lo[d] = 1 << 30;
+      end
+    endfunction
+
+    // STATUS late bit of a late read, unless a STATUS write after the read cleared it
+    function void note_late(int dir, longint c, bit sure);
+      if (c < cfg.late_cleared[dir] + LATE_CLEAR_SEEN)
+        return;
+      if (!sure) begin
+        cfg.late_unsure[dir] = 1;
+        return;
+      end
+      cfg.late[dir] = 1;
+      if (c == cfg.late_cleared[dir] + LATE_CLEAR_SEEN)
+        late_met[dir] = c;
+    endfunction
+
     function slot_prediction predict(int dir, tx_frame f, int j, longint c);
       slot_prediction p;
       longint views[2];
@@ -1189,8 +1297,10 @@
         else
           adv = len / 2;
         p.entry = j % len;
-        if (v == 1)
+        if (v == 1) begin
           note_map_race(dir, p.entry, c);
+          entry_left[dir][p.entry] = c;
+        end
         for (int seen = 0; seen < 2; seen++) begin
           entry = cfg.value_at(dir == 0 ? SPACE_DL_MAP : SPACE_UL_MAP, j % len, c - MAP_SEEN + seen * MAP_WAIT);
           case (entry[31:30])
@@ -1200,7 +1310,13 @@
               end else begin
                 rx_msg r;
                 int found;
-                found = lookup(dir, f.base + longint'(j / len) * adv + longint'(entry[15:0]), c, f, r);
+                longint s;
+                link_rx_model rx;
+                s = f.base + longint'(j / len) * adv + longint'(entry[15:0]);
+                rx = dir == 0 ? up_rx : dn_rx;
+                if (rx.msgs.exists(s))
+                  p.target = rx.msgs[s];
+                found = lookup(dir, s, c, f, r);
                 if (found != 0)
                   add(p, r.msg, r, found == 3);
                 if (found != 1 || f.base_state == BASE_EITHER)

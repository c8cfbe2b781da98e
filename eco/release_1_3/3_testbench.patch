--- a/tb/rp3mux_tb.sv
+++ b/tb/rp3mux_tb.sv
@@ -997,6 +997,12 @@
     wait_sent();
     wait_cycles(frame);
 
+    // REVISION reads the release number, and a write of its complement leaves it
+    send_read(8'h00, 16'd15);
+    send(wr(8'h00, 16'd15, ~32'(REVISION)));
+    send_read(8'h00, 16'd15);
+    wait_sent();
+
     // steering changes only while the local ports are quiet
     loc_mode = LOC_OFF;
     `WAIT_UNTIL(!loc_pending && model.dl_local.size() == 0 && model.ul_local.size() == 0, 3000, "local queues to drain")

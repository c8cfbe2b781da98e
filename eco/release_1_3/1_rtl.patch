--- a/rtl/rp3mux_pkg.sv
+++ b/rtl/rp3mux_pkg.sv
@@ -13,4 +13,7 @@
   localparam int GROUP_MSGS = 21;
   localparam int GROUP_WORDS = 50;
 
+  // REVISION register, major number in the upper byte
+  localparam logic [15:0] REVISION = 16'h0103;
+
 endpackage
--- a/rtl/cfg_ctrl.sv
+++ b/rtl/cfg_ctrl.sv
@@ -285,6 +285,19 @@
     end
   end
 
+  // revision number
+  // Every bit has a tie cell of its own that synthesis keeps, so that a metal change can move any bit to a spare
+  // tie cell of the other value. The read logic sees the bits as signals, never as constants.
+  (* keep, dont_touch *) logic [15:0] revision;
+
+  for (genvar i = 0; i < 16; i++) begin : gen_revision
+    if (rp3mux_pkg::REVISION[i]) begin : gen_tie
+      (* keep, dont_touch *) sg13g2_tiehi u_tie (.L_HI(revision[i]));
+    end else begin : gen_tie
+      (* keep, dont_touch *) sg13g2_tielo u_tie (.L_LO(revision[i]));
+    end
+  end
+
   always_comb begin
     case (cmd_index[3:0])
       4'd0: reg_rdata = 32'(dl_delay);
@@ -302,7 +315,7 @@
       4'd12: reg_rdata = 32'(loc_out_drops);
       4'd13: reg_rdata = 32'(read_discards);
       4'd14: reg_rdata = 32'(ctrl_errors);
-      default: reg_rdata = '0;
+      4'd15: reg_rdata = 32'(revision);
     endcase
   end
 

--- a/model/rp3mux_model.sv
+++ b/model/rp3mux_model.sv
@@ -20,8 +20,8 @@
   localparam int SPACE_UL_MAP = 3;
   localparam int SPACE_BIST = 4;
 
-  // REVISION register: release 1.4
-  localparam bit [15:0] REVISION = 16'h0104;
+  // REVISION register: metal-only change of release 1.4
+  localparam bit [15:0] REVISION = 16'h0105;
 
   // forwarding buffer entries per direction, 512 or 1,024 as the define gives the depth
   localparam int SLOTS = 1 << rp3mux_pkg::ENTRY_W;
--- a/rtl/rp3mux_pkg.sv
+++ b/rtl/rp3mux_pkg.sv
@@ -24,6 +24,6 @@
   localparam int GROUP_WORDS = 50;
 
   // REVISION register, major number in the upper byte
-  localparam logic [15:0] REVISION = 16'h0104;
+  localparam logic [15:0] REVISION = 16'h0105;
 
 endpackage

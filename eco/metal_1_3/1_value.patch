--- a/rtl/rp3mux_pkg.sv
+++ b/rtl/rp3mux_pkg.sv
@@ -14,6 +14,6 @@
   localparam int GROUP_WORDS = 50;
 
   // REVISION register, major number in the upper byte
-  localparam logic [15:0] REVISION = 16'h0102;
+  localparam logic [15:0] REVISION = 16'h0103;
 
 endpackage

--- a/model/rp3mux_model.sv
+++ b/model/rp3mux_model.sv
@@ -20,6 +20,9 @@
   localparam int SPACE_UL_MAP = 3;
   localparam int SPACE_BIST = 4;
 
+  // REVISION register: release 1.3
+  localparam bit [15:0] REVISION = 16'h0103;
+
   // the bench programs only entries that exist for every table size
   localparam int TABLE_MIN = 16;
   localparam int TABLE_MAX = 48;
@@ -549,6 +552,8 @@
         8'h00: begin
           if (index == 11)
             value = status;
+          else if (index == 15)
+            value = 32'(REVISION);
           else if (index < 15)
             value = regs[index];
         end

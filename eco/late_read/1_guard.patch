--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/mbist.sv",
     "rtl/sram_buffer.sv",
     "rtl/sram_512x32.sv",
+    "rtl/read_guard.sv",
     "rtl/fwd_buffer.sv",
     "rtl/slot_map.sv",
     "rtl/slot_sched.sv",
--- a/rtl/cfg_ctrl.sv
+++ b/rtl/cfg_ctrl.sv
@@ -44,6 +44,8 @@
   output logic [12:0]  steer_mask,
   output logic [2:0]   up_tx_lane,
   input  logic [31:0]  status,
+  input  logic         dl_read_late,
+  input  logic         ul_read_late,
   input  logic         loc_out_drop,
   input  logic         bist_end
 );
@@ -333,6 +335,23 @@
     end
   end
 
+  // late reads, sticky until STATUS is written with a one in their bit. A late read in the same cycle wins.
+  logic dl_late;
+  logic ul_late;
+  logic status_write;
+
+  assign status_write = reg_write & (cmd_index[3:0] == 4'd11);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      dl_late <= 1'b0;
+      ul_late <= 1'b0;
+    end else begin
+      dl_late <= dl_read_late | (dl_late & ~(status_write & cmd_wdata[17]));
+      ul_late <= ul_read_late | (ul_late & ~(status_write & cmd_wdata[18]));
+    end
+  end
+
   // revision number
   // Every bit has a tie cell of its own that synthesis keeps, so that a metal change can move any bit to a spare
   // tie cell of the other value. The read logic sees the bits as signals, never as constants.
@@ -359,7 +378,7 @@
       4'd8: reg_rdata = {30'd0, ul_map_valid, dl_map_valid};
       4'd9: reg_rdata = {3'd0, steer_mask, 3'd0, steer_addr};
       4'd10: reg_rdata = 32'(up_tx_lane);
-      4'd11: reg_rdata = status;
+      4'd11: reg_rdata = {status[31:19], ul_late, dl_late, status[16:0]};
       4'd12: reg_rdata = 32'(loc_out_drops);
       4'd13: reg_rdata = 32'(read_discards);
       4'd14: reg_rdata = 32'(ctrl_errors);
--- a/rtl/fwd_buffer.sv
+++ b/rtl/fwd_buffer.sv
@@ -19,6 +19,7 @@
   output logic        rd0_hit,
   output logic [63:0] rd1_data,
   output logic [63:0] rd2_data,
+  output logic        rd_late,
   input  logic        bist_busy,
   input  logic        bist_en,
   input  logic        bist_men,
@@ -38,6 +39,7 @@
   logic        stage_pending [3];
   logic [ENTRY_W-1:0] stage_entry [3];
   logic [63:0] stage_data [3];
+  logic [38:0] stage_seq;
   logic        stage_write [3];
   logic        pre_valid [2];
   logic [ENTRY_W-1:0] pre_entry [2];
@@ -144,6 +146,10 @@
 
     assign stage_entry[s] = entry;
 
+    if (s == 0) begin : gen_newest
+      assign stage_seq = low;
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         stage_pending[s] <= 1'b0;
@@ -322,6 +328,22 @@
     .bist_fail       (bist_fail[2])
   );
 
+  // late-read guard: the read of slice 0 is compared with the newest header written or staged, so that no
+  // read can meet the payload of the message that overwrites its entry. A late read is voided through the
+  // same registers as a cut message.
+  logic [38:0] newest_seq;
+  logic        read_late;
+
+  assign newest_seq = pre_valid[0] ? pre_data[0][38:0] : stage_seq;
+
+  read_guard u_guard (
+    .newest_seq (newest_seq),
+    .read_seq   (rd_seq),
+    .late       (read_late)
+  );
+
+  assign rd_late = rd_en[0] & read_late;
+
   // reads that the self-test kept from the macro give no hit and zero payload
   logic [2:0] read_live;
   logic [2:0] capture_live;
@@ -358,7 +380,7 @@
       read_cleared <= 1'b0;
     end else begin
       read_seq <= rd_seq;
-      read_cleared <= clear_due & (rd_entry == clear_entry);
+      read_cleared <= (clear_due & (rd_entry == clear_entry)) | read_late;
     end
   end
 
@@ -385,7 +407,8 @@
   assign rd2_data = read_data[2] & {64{capture_live[2]}};
 
   // write order: a read never meets a staged write that waits for the third cycle, and a forwardable
-  // header, or the payload of the header still awaiting its last slice, is written before it is read
+  // header, or the payload of the header still awaiting its last slice, is written before it is read. A read
+  // that the guard or a cut voids may meet the payload of the message one depth later.
   // the checks sample the reset, which the lint counts as a synchronous use
   /* verilator lint_off SYNCASYNCNET */
   property input_taken(int s);
@@ -402,7 +425,7 @@
 
   property payload_written_before_read(int s);
     @(posedge clk) disable iff (!rst_n)
-      (rd_en[s] && watch && (watch_entry == rd_entry))
+      (rd_en[s] && watch && (watch_entry == rd_entry) && !(rd_en[0] ? read_late : read_cleared))
         |-> !((stage_pending[s] && (stage_entry[s] == rd_entry))
               || ((s == 1) && pre_valid[1] && (pre_entry[1] == rd_entry))
               || (write_valid[s] && (write_entry[s] == rd_entry)));
--- a/rtl/read_guard.sv
+++ b/rtl/read_guard.sv
@@ -0,0 +1,15 @@
+module read_guard
+  import rp3mux_pkg::*;
+(
+  input  logic [38:0] newest_seq,
+  input  logic [38:0] read_seq,
+  output logic        late
+);
+
+  // distance in incoming slots, modulo the sequence width; the upper half reads as a message not yet received
+  logic [38:0] distance;
+
+  assign distance = newest_seq - read_seq;
+  assign late = ~distance[38] & (distance >= GUARD_SLOTS);
+
+endmodule
--- a/rtl/rp3mux.sv
+++ b/rtl/rp3mux.sv
@@ -61,6 +61,8 @@
   logic [12:0] steer_mask;
   logic [2:0]  up_tx_lane;
   logic [31:0] status;
+  logic        dl_buf_rd_late;
+  logic        ul_buf_rd_late;
 
   // upstream receiver
   logic             up_hdr_valid;
@@ -402,6 +404,8 @@
     .steer_mask      (steer_mask),
     .up_tx_lane      (up_tx_lane),
     .status          (status),
+    .dl_read_late    (dl_buf_rd_late),
+    .ul_read_late    (ul_buf_rd_late),
     .loc_out_drop    (loc_out_drop),
     .bist_end        (bist_end)
   );
@@ -508,6 +512,7 @@
     .rd0_hit         (dl_buf_rd0_hit),
     .rd1_data        (dl_buf_rd1_data),
     .rd2_data        (dl_buf_rd2_data),
+    .rd_late         (dl_buf_rd_late),
     .bist_busy       (bist_busy),
     .bist_en         (bist_en),
     .bist_men        (bist_men),
@@ -660,6 +665,7 @@
     .rd0_hit         (ul_buf_rd0_hit),
     .rd1_data        (ul_buf_rd1_data),
     .rd2_data        (ul_buf_rd2_data),
+    .rd_late         (ul_buf_rd_late),
     .bist_busy       (bist_busy),
     .bist_en         (bist_en),
     .bist_men        (bist_men),
--- a/rtl/rp3mux_pkg.sv
+++ b/rtl/rp3mux_pkg.sv
@@ -23,7 +23,13 @@
   localparam int GROUP_MSGS = 21;
   localparam int GROUP_WORDS = 50;
 
+  // late-read guard: a read whose message is this many incoming slots old, or older, is dropped. The margin
+  // below the depth covers the headers that can reach the buffer's staging between the read of slice 0 and the
+  // read of the last slice.
+  localparam int GUARD_MARGIN = 8;
+  localparam logic [38:0] GUARD_SLOTS = 39'((1 << ENTRY_W) - GUARD_MARGIN);
+
   // REVISION register, major number in the upper byte
-  localparam logic [15:0] REVISION = 16'h0104;
+  localparam logic [15:0] REVISION = 16'h0105;
 
 endpackage

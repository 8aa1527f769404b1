Functional ECO 4, RTL. The reorder window opens a newly issued tag to completions only from the cycle in
which a line sent at its request reaches the receiver's lookup, three cycles after tag_busy rises, so a
line on the port before the request is dropped with protocol_error. The strip's write port zeroes wr_data,
wr_be and wr_parity in every cycle in which wr_valid is low. Applied after the ECO 1 to ECO 3 patches.

--- a/rtl/mse_reorder.sv
+++ b/rtl/mse_reorder.sv
@@ -201,8 +201,46 @@
     end
   end
 
+  // Opening a tag to completions. The request reaches rreq_valid one cycle after tag_busy rises, and a beat
+  // reaches the receiver's lookup two cycles after the port, so a tag opens three cycles after tag_busy.
+  // Earlier, a line sent before the request (a stray, or a copy of the tag's previous read) would be taken.
+  localparam int OPEN_DELAY = 3;
+
+  logic [OPEN_DELAY-1:0] open_valid;
+  logic [TAG_W-1:0]      open_tag [OPEN_DELAY];
+  logic [TAGS-1:0]       tag_armed;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      open_valid <= '0;
+    end else begin
+      open_valid <= {open_valid[OPEN_DELAY-2:0], issue};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    open_tag[0] <= push_tag;
+    for (int stage = 1; stage < OPEN_DELAY; stage++) begin
+      open_tag[stage] <= open_tag[stage-1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tag_armed <= '0;
+    end else begin
+      for (int t = 0; t < TAGS; t++) begin
+        if (issue && push_tag == TAG_W'(t)) begin
+          tag_armed[t] <= 1'b0;
+        end else if (open_valid[OPEN_DELAY-1] && open_tag[OPEN_DELAY-1] == TAG_W'(t)) begin
+          tag_armed[t] <= 1'b1;
+        end
+      end
+    end
+  end
+
   assign tag_free = ~tag_busy & ~tag_quarantine;
-  assign tag_open = tag_busy & ~tag_quarantine & ~tag_ended;
+  assign tag_open = tag_busy & tag_armed & ~tag_quarantine & ~tag_ended;
   assign tag_quar = tag_quarantine;
 
   // Filled bits, cleared when the tag is issued
--- a/rtl/mse_port_regs.sv
+++ b/rtl/mse_port_regs.sv
@@ -135,7 +135,18 @@
     core_cpl_parity <= cpl_parity;
   end
 
-  // Write fields
+  // Write fields. Data, byte enables and parity are masked as wr_valid is, so that they read 0 whenever
+  // wr_valid is low, also while the partition runs on after the link states fall.
+  logic wr_pass;
+
+  assign wr_pass = rst_n && link_up && core_wr_valid;
+
+  always_ff @(posedge clk) begin
+    wr_data <= wr_pass ? core_wr_data : '0;
+    wr_be <= wr_pass ? core_wr_be : '0;
+    wr_parity <= wr_pass ? core_wr_parity : '0;
+  end
+
   always_ff @(posedge clk) begin
     wr_beat <= core_wr_beat;
     wr_seq <= core_wr_seq;
@@ -144,9 +155,6 @@
     wr_first <= core_wr_first;
     wr_last <= core_wr_last;
     wr_retry <= core_wr_retry;
-    wr_data <= core_wr_data;
-    wr_be <= core_wr_be;
-    wr_parity <= core_wr_parity;
     wr_crc_valid <= core_wr_crc_valid;
     wr_crc_pos <= core_wr_crc_pos;
     wr_crc <= core_wr_crc;

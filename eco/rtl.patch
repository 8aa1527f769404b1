--- a/rtl/mse_core.sv
+++ b/rtl/mse_core.sv
@@ -276,6 +276,7 @@
   logic [LINE_BITS-1:0]         line_data;
   logic                         line_fail;
   logic [TAG_W-1:0]             line_fail_tag;
+  logic                         line_end;
   logic                         cpl_credit_d;
   logic                         cpl_protocol_error;
 
@@ -301,7 +302,8 @@
     .line_slot      (line_slot),
     .line_data      (line_data),
     .line_fail      (line_fail),
-    .line_fail_tag  (line_fail_tag)
+    .line_fail_tag  (line_fail_tag),
+    .line_end       (line_end)
   );
 
   // Reorder window
@@ -351,6 +353,7 @@
     .line_data        (line_data),
     .line_fail        (line_fail),
     .line_fail_tag    (line_fail_tag),
+    .line_end         (line_end),
     .rl_valid         (rl_valid),
     .rl_ready         (rl_ready),
     .rl_data          (rl_data),
--- a/rtl/mse_cpl_rx.sv
+++ b/rtl/mse_cpl_rx.sv
@@ -5,6 +5,8 @@
 // the second must pair with it, and the line then waits at most one cycle for the window's
 // write slot. A line with error status or bad parity is still written but fails its read,
 // and every second beat returns a completion credit whether its line was kept or dropped.
+// A line of status 3 also ends its read: the window then takes the read's missing lines as
+// filled and failed, and later lines of that tag are dropped as already filled.
 module mse_cpl_rx
   import mse_pkg::*;
 (
@@ -35,7 +37,8 @@
   output logic [SLOT_W-1:0]            line_slot,
   output logic [LINE_BITS-1:0]         line_data,
   output logic                         line_fail,
-  output logic [TAG_W-1:0]             line_fail_tag
+  output logic [TAG_W-1:0]             line_fail_tag,
+  output logic                         line_end
 );
 
   logic                  beat;
@@ -44,12 +47,14 @@
   logic [SLOT_W-1:0]     slot;
   logic                  parity_bad;
   logic                  status_bad;
+  logic                  status_end;
 
   assign beat = cpl_valid && link_up;
   assign second = cpl_beat[0];
   assign index = cpl_beat[3:1];
   assign slot = {cpl_tag, index};
   assign status_bad = cpl_status != 2'd0;
+  assign status_end = cpl_status == 2'd3;
 
   // Even parity per byte
   always_comb begin
@@ -65,6 +70,7 @@
   logic [2:0]            last_line;
   logic                  in_range;
   logic                  pending_slot;
+  logic                  pending_end;
   logic                  usable;
 
   assign first_line = tag_first_line[cpl_tag*3 +: 3];
@@ -74,7 +80,10 @@
   // The line waiting for its write slot is not yet in the filled bits
   assign pending_slot = line_pending && line_slot == slot;
 
-  assign usable = tag_open[cpl_tag] && in_range && !slot_filled[slot] && !pending_slot;
+  // A status-3 line waiting for its write slot has already ended its tag's read
+  assign pending_end = line_pending && line_end && line_slot[SLOT_W-1:3] == cpl_tag;
+
+  assign usable = tag_open[cpl_tag] && in_range && !slot_filled[slot] && !pending_slot && !pending_end;
 
   logic                  first_valid;
   logic [TAG_W-1:0]      first_tag;
@@ -83,6 +92,7 @@
   logic                  first_usable;
   logic                  first_status_bad;
   logic                  first_parity_bad;
+  logic                  first_status_end;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -100,6 +110,7 @@
       first_usable <= usable;
       first_status_bad <= status_bad;
       first_parity_bad <= parity_bad;
+      first_status_end <= status_end;
     end
   end
 
@@ -136,6 +147,7 @@
     if (accept) begin
       line_slot <= slot;
       line_data <= {cpl_data, first_data};
+      line_end <= first_status_end || status_end;
     end
   end
 
--- a/rtl/mse_reorder.sv
+++ b/rtl/mse_reorder.sv
@@ -5,7 +5,9 @@
 // cycle, and the drain spends each read slot on the next line of the oldest entry once its
 // filled bit is set, freeing the tag after the last line. Failed reads leave as poisoned
 // lines, later reads of a failed stream are dropped, and a head read that outlives the
-// timeout fails and keeps its tag out of use until reset.
+// timeout fails and keeps its tag out of use until reset. A status-3 line ends its read:
+// once it is written, the read's missing lines count as filled (and failed, so they leave
+// poisoned without a window read) and the tag takes no more lines.
 module mse_reorder
   import mse_pkg::*;
 (
@@ -36,6 +38,7 @@
   input  logic [LINE_BITS-1:0]          line_data,
   input  logic                          line_fail,
   input  logic [TAG_W-1:0]              line_fail_tag,
+  input  logic                          line_end,
 
   // Realigner
   output logic                          rl_valid,
@@ -110,6 +113,7 @@
   logic [TAGS-1:0]      tag_busy;
   logic [TAGS-1:0]      tag_fail;
   logic [TAGS-1:0]      tag_quarantine;
+  logic [TAGS-1:0]      tag_ended;
   logic [STREAM_BITS-1:0] tag_stream [TAGS];
   logic [8:0]           tag_start [TAGS];
   logic [8:0]           tag_end [TAGS];
@@ -182,8 +186,23 @@
     end
   end
 
+  // Ended reads: set when the status-3 line is written, in step with its filled bit
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tag_ended <= '0;
+    end else begin
+      for (int t = 0; t < TAGS; t++) begin
+        if (issue && push_tag == TAG_W'(t)) begin
+          tag_ended[t] <= 1'b0;
+        end else if (line_write && line_end && line_slot[SLOT_W-1:3] == TAG_W'(t)) begin
+          tag_ended[t] <= 1'b1;
+        end
+      end
+    end
+  end
+
   assign tag_free = ~tag_busy & ~tag_quarantine;
-  assign tag_open = tag_busy & ~tag_quarantine;
+  assign tag_open = tag_busy & ~tag_quarantine & ~tag_ended;
   assign tag_quar = tag_quarantine;
 
   // Filled bits, cleared when the tag is issued
@@ -256,7 +275,8 @@
     end
   end
 
-  // Line probe, one cycle behind the entry registers
+  // Line probe, one cycle behind the entry registers. probe_quarantine is also set for an
+  // ended read, whose missing lines drain as a quarantined tag's do.
   logic probe_current;
   logic probe_filled;
   logic probe_quarantine;
@@ -265,7 +285,7 @@
 
   always_ff @(posedge clk) begin
     probe_filled <= slot_filled[{cur_tag, cur_line}];
-    probe_quarantine <= tag_quarantine[cur_tag];
+    probe_quarantine <= tag_quarantine[cur_tag] || tag_ended[cur_tag];
     probe_fail <= tag_fail[cur_tag];
   end
 

Functional ECO 3, RTL. The clk halves of the command and event handshakes in mse_cdc are reset by presetn
through a clk synchronizer instead of rst_n, and the clk side keeps the streams that owe a report (a load in
flight or a stream running) and an MBIST start in flight in flops that rst_n does not clear, setting their
error or rejected events itself when rst_n or a power-down cuts them. The partition's outputs count only
while rail_on is high, a descriptor for a stream number the engine lacks is refused at the take, and the
pclk half loses its view of rst_n and its four-cycle windows. Applied after the ECO 1 and ECO 2 patches.

--- a/rtl/mse_cdc.sv
+++ b/rtl/mse_cdc.sv
@@ -3,6 +3,14 @@
 // stable in pclk flops until the clk side has taken them. Events go back to
 // pclk by one four-phase handshake per IRQ_STATUS bit. Status levels go back,
 // and the timeouts forward, through plain synchronizers.
+//
+// The clk halves of the command and event handshakes are reset by presetn,
+// seen through a clk synchronizer, and not by rst_n. An event set before rst_n
+// therefore still reaches IRQ_STATUS, and a command is taken exactly once. The
+// clk side keeps, in flops that rst_n does not clear, each stream that owes a
+// report: a load on its way to the partition or a stream running. When rst_n
+// or a power-down cuts them, it sets their error events itself, so the pclk
+// half needs no view of rst_n.
 module mse_cdc
   import mse_pkg::*;
 (
@@ -126,30 +134,54 @@
     .q     (cmd_ack_sync)
   );
 
-  // Command take-over (clk)
+  // Reset of the clk halves of the handshakes: presetn, seen through a clk
+  // synchronizer. The synchronizer has no reset; clk runs through every reset,
+  // so two edges set it.
+  logic hs_rst_n;
+
+  mse_sync u_sync_presetn (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (prst_n),
+    .q     (hs_rst_n)
+  );
+
+  // Command take-over (clk). The handshake's clk half outlives rst_n, so a
+  // command still requested when rst_n comes is taken once, during or after
+  // the reset, and refused there while the link states are low. A descriptor
+  // for a stream number the engine does not have is refused here too, so that
+  // every load that leaves has a stream to report on.
   logic cmd_take;
   logic cmd_refused;
+  logic cmd_no_stream;
 
   mse_sync u_sync_cmd_req (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (hs_rst_n),
     .d     (cmd_req),
     .q     (cmd_req_sync)
   );
 
   assign cmd_take = cmd_req_sync & ~cmd_ack;
+  assign cmd_no_stream = ~hold_mbist & (hold_stream >= STREAM_W'(STREAMS));
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!hs_rst_n) begin
       cmd_ack <= 1'b0;
-      desc_valid <= 1'b0;
-      mbist_start <= 1'b0;
       cmd_refused <= 1'b0;
     end else begin
       cmd_ack <= cmd_req_sync;
-      desc_valid <= cmd_take & link_up & ~hold_mbist;
+      cmd_refused <= cmd_take & (~link_up | cmd_no_stream);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      desc_valid <= 1'b0;
+      mbist_start <= 1'b0;
+    end else begin
+      desc_valid <= cmd_take & link_up & ~hold_mbist & ~cmd_no_stream;
       mbist_start <= cmd_take & link_up & hold_mbist;
-      cmd_refused <= cmd_take & ~link_up;
     end
   end
 
@@ -201,49 +233,108 @@
   // Event sources (clk)
   logic [STREAMS-1:0] busy_q;
   logic [3:0]         status_q;
+  logic               live;
+  logic [STREAMS-1:0] busy_rise;
   logic [STREAMS-1:0] stream_end;
-  logic [EVENTS-1:0]  event_set;
   logic [STREAMS-1:0] load_set;
-  logic [STREAMS-1:0] load_pending;
-  logic [STREAMS-1:0] abort_view;
+  logic               mbist_set;
+  logic               reject;
+  logic [EVENTS-1:0]  event_set;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n)
       busy_q <= '0;
-      status_q <= '0;
-    end else begin
+    else
       busy_q <= stream_busy;
-      status_q <= {engine_idle, mbist_busy, mbist_done, mbist_fail};
-    end
   end
 
-  // A load counts as busy from the cycle it leaves until the partition shows
-  // the stream busy or rejects it, so that rst_n in between still reports it.
+  // Not reset by rst_n: the flops that rst_n clears may take it one edge apart,
+  // and a cleared copy of mbist_done beside a partition output still open would
+  // report a finished run again. The clamps bring these to 0.
+  always_ff @(posedge clk)
+    status_q <= {engine_idle, mbist_busy, mbist_done, mbist_fail};
+
   always_comb begin
     for (int s = 0; s < STREAMS; s++)
       load_set[s] = cmd_take & link_up & ~hold_mbist & (hold_stream == STREAM_W'(s));
   end
 
+  assign mbist_set = cmd_take & link_up & hold_mbist;
+
+  // The partition's outputs count only while rail_on (the flop behind the
+  // clamps) is high. rst_n clears it, and in test mode it is the only sign that
+  // the clamps would be closed while the partition still runs on its own reset.
+  assign live = rail_on & link_up;
+  assign busy_rise = stream_busy & ~busy_q & {STREAMS{live}};
+  assign stream_end = busy_q & ~stream_busy & {STREAMS{live}};
+  assign reject = desc_reject & rail_on;
+
+  // Streams that owe a report, kept through rst_n. rst_seen is rst_n through a
+  // clk synchronizer of its own, so that these flops all take the reset at one
+  // edge, after the flops that rst_n clears have settled. A load is in flight
+  // from its take until the partition shows the stream busy or rejects it, and
+  // a stream is owed from then until it ends. rst_n and a power-down (abort)
+  // end both with an error event.
+  logic               rst_seen;
+  logic               kill;
+  logic [STREAMS-1:0] load_flight;
+  logic [STREAMS-1:0] load_owed;
+  logic [STREAMS-1:0] killed;
+  logic               mbist_flight;
+  logic               flight_killed;
+
+  mse_sync u_sync_rst_seen (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (~rst_n),
+    .q     (rst_seen)
+  );
+
+  assign kill = rst_seen | abort;
+  assign killed = (load_flight | load_owed) & {STREAMS{kill}};
+
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      load_pending <= '0;
-      abort_view <= '0;
+    if (kill) begin
+      load_flight <= '0;
+      load_owed <= '0;
     end else begin
-      load_pending <= (load_pending | load_set) & ~stream_busy & ~{STREAMS{desc_reject}};
-      abort_view <= stream_busy | load_pending | load_set;
+      load_flight <= load_flight & ~busy_rise & ~{STREAMS{reject}} | load_set;
+      load_owed <= (load_owed | busy_rise) & ~stream_end;
     end
   end
 
-  // Every stream that ends reports done or error. One still busy when the link
-  // falls for power-off is aborted and reports an error.
-  assign stream_end = busy_q & ~stream_busy & {STREAMS{link_up}};
-  assign event_set = {desc_reject | cmd_refused,
-                      protocol_error,
-                      mbist_done & ~status_q[1],
-                      stream_end & stream_error | busy_q & {STREAMS{abort}},
+  // An MBIST start in flight has no stream bit. Cut by rst_n or a power-down
+  // before the partition starts or rejects it, it reports rejected.
+  always_ff @(posedge clk) begin
+    if (kill)
+      mbist_flight <= 1'b0;
+    else
+      mbist_flight <= mbist_flight & ~(mbist_busy & ~status_q[2] & rail_on) & ~reject | mbist_set;
+  end
+
+  // A command that a power-down has already reported may still be rejected by
+  // the partition before the clamps close. That reject is not reported again.
+  // The mark lasts while the link states are low.
+  always_ff @(posedge clk) begin
+    if (rst_seen)
+      flight_killed <= 1'b0;
+    else if (abort)
+      flight_killed <= |load_flight | mbist_flight;
+    else if (link_up)
+      flight_killed <= 1'b0;
+  end
+
+  // A load in flight to a stream still running would have been rejected, so
+  // when both are cut the running stream reports its error and the load
+  // reports rejected.
+  assign event_set = {reject & ~(flight_killed | abort & (|load_flight | mbist_flight)) | cmd_refused
+                        | (mbist_flight | |(load_flight & load_owed)) & kill,
+                      protocol_error & rail_on,
+                      mbist_done & ~status_q[1] & rail_on,
+                      stream_end & stream_error | killed,
                       stream_end & ~stream_error};
 
-  // Event handshakes (clk)
+  // Event handshakes (clk), reset by presetn alone
   logic [EVENTS-1:0] event_pending;
   logic [EVENTS-1:0] event_req;
   logic [EVENTS-1:0] event_ack;
@@ -253,7 +344,7 @@
   assign event_launch = ~event_req & ~event_ack_sync & (event_pending | event_set);
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!hs_rst_n) begin
       event_pending <= '0;
       event_req <= '0;
     end else begin
@@ -267,7 +358,7 @@
     .RESET_VALUE ({EVENTS{1'b1}})
   ) u_sync_event_ack (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (hs_rst_n),
     .d     (event_ack),
     .q     (event_ack_sync)
   );
@@ -305,74 +396,8 @@
              status_mbist_busy, status_mbist_done, status_mbist_fail})
   );
 
-  // The clk domain reset, which asserts without a clock, seen from pclk. The
-  // streams busy or loading up to three pclk cycles before it was seen are
-  // reported as aborted, because their busy bits fall on the same reset and may
-  // be seen first. A stream whose end was reported in the four cycles before is
-  // left out, and ends that arrive during the reset are dropped, so that every
-  // stream sets only one of its two bits.
-  logic               clk_arst_sync_n;
-  logic               clk_reset_q;
-  logic               clk_reset_edge;
-  logic [STREAMS-1:0] abort_view_sync;
-  logic [STREAMS-1:0] loaded_d1;
-  logic [STREAMS-1:0] loaded_d2;
-  logic [STREAMS-1:0] loaded_d3;
-  logic [STREAMS-1:0] ended;
-  logic [STREAMS-1:0] ended_d1;
-  logic [STREAMS-1:0] ended_d2;
-  logic [STREAMS-1:0] ended_d3;
-  logic [STREAMS-1:0] ended_d4;
-  logic [STREAMS-1:0] aborted;
-
-  mse_sync #(
-    .WIDTH       (1),
-    .RESET_VALUE (1'b1)
-  ) u_sync_clk_reset (
-    .clk   (pclk),
-    .rst_n (prst_n),
-    .d     (rst_n),
-    .q     (clk_arst_sync_n)
-  );
-
-  mse_sync #(
-    .WIDTH (STREAMS)
-  ) u_sync_abort_view (
-    .clk   (pclk),
-    .rst_n (prst_n),
-    .d     (abort_view),
-    .q     (abort_view_sync)
-  );
-
-  assign clk_reset_edge = ~clk_arst_sync_n & ~clk_reset_q;
-  assign event_stream_done = event_seen[STREAMS-1:0] & {STREAMS{clk_arst_sync_n}};
-  assign ended = event_stream_done | event_seen[2*STREAMS-1:STREAMS] & {STREAMS{clk_arst_sync_n}};
-  assign aborted = {STREAMS{clk_reset_edge}} & (abort_view_sync | loaded_d1 | loaded_d2 | loaded_d3)
-                   & ~(ended_d1 | ended_d2 | ended_d3 | ended_d4);
-
-  always_ff @(posedge pclk) begin
-    if (!prst_n) begin
-      clk_reset_q <= 1'b0;
-      loaded_d1 <= '0;
-      loaded_d2 <= '0;
-      loaded_d3 <= '0;
-      ended_d1 <= '0;
-      ended_d2 <= '0;
-      ended_d3 <= '0;
-      ended_d4 <= '0;
-    end else begin
-      clk_reset_q <= ~clk_arst_sync_n;
-      loaded_d1 <= abort_view_sync;
-      loaded_d2 <= loaded_d1;
-      loaded_d3 <= loaded_d2;
-      ended_d1 <= ended;
-      ended_d2 <= ended_d1;
-      ended_d3 <= ended_d2;
-      ended_d4 <= ended_d3;
-    end
-  end
-
-  assign event_stream_error = event_seen[2*STREAMS-1:STREAMS] & {STREAMS{clk_arst_sync_n}} | aborted;
+  assign event_stream_done = event_seen[STREAMS-1:0];
+  assign event_stream_error = event_seen[2*STREAMS-1:STREAMS];
   assign event_mbist_done = event_seen[2*STREAMS];
   assign event_protocol_error = event_seen[2*STREAMS+1];
   assign event_reject = event_seen[2*STREAMS+2];

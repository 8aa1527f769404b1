Bench of release 1.6.1, applied after tb4.patch. No RTL change. The workload's far side now answers at a
constant round trip: the last beat of every read is on the port exactly the round trip after its request,
with the read's lines back to back before it (in index order with +lines_in_order, else in a random order),
and a later read's lines that would collide with an earlier read's go earlier. The run fails if a read ends
at any other round trip. Request and write credits come back 1 to 6 cycles after use, ACKs 50 to 150 cycles
after their line and NAKs 5 to 30. Sign-off's goals thus measure the rate at the round trip that they name.
The rate runs keep the earlier far side with +shuffle=N, and +rate_min=R fails a rate run below R percent.

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,19 +15,22 @@
    * - Plusargs
      - What it covers
    * - ``+test=workload``
-     - The sustained workload at a round trip of 490 cycles: five streams of 32 to 34 KB at unaligned
-       source and destination offsets, each loaded again as soon as it ends, with NAKs and a lost answer,
-       counted over 20,000 cycles from 4,000 cycles after the first load. It gives the rate figures,
-       which sign-off's goals hold to 99%, and the NAK latency, which must be 8 cycles or fewer. With
-       ``+judge_rate`` the run itself fails below 99% (``make check-sustained-rate``)
+     - The sustained workload at a constant round trip of 490 cycles: five streams of 32 to 34 KB at
+       unaligned source and destination offsets, each loaded again as soon as it ends, with NAKs and a lost
+       answer, counted over 20,000 cycles from 4,000 cycles after the first load. The last beat of every
+       read is on the port exactly 490 cycles after its request, with the read's lines in any order before
+       it. It gives the rate figures, which sign-off's goals hold to 99%, and the NAK latency, which must
+       be 8 cycles or fewer. With ``+judge_rate`` the run itself fails below 99%
    * - ``+test=rate511``
      - The five streams loaded once at 511 cycles and counted over 2,500 cycles while every read is a whole
        block, rate reported only
    * - ``+test=rate``
-     - The workload at the round trip of ``+rtt_ns``, for the rate tables outside sign-off, sustained with
-       ``+sustained`` and else loaded once. ``+shuffle=0`` returns the reads in order (64 cycles of spread
-       unless given), ``+lines_in_order`` then also the lines of each read, ``+window`` sets the rate window
-       in cycles and ``+no_naks`` takes the NAKs and the lost answer out
+     - The workload at the constant round trip of ``+rtt_ns``, for the rate tables and the rate check
+       outside sign-off, sustained with ``+sustained`` and else loaded once. ``+lines_in_order`` returns
+       each read's lines in index order, ``+window`` sets the rate window in cycles and ``+no_naks`` takes
+       the NAKs and the lost answer out. ``+shuffle=N`` replaces the constant round trip by lines due up to
+       N cycles before the read's bound, so that reads also end out of order. ``+rate_min=R`` fails the run
+       where a rate is below R percent
    * - ``+test=reset_clk``
      - ``rst_n`` in mid-traffic, in test mode (after a finished MBIST run, and across a zero-length
        descriptor's take), shortly after a stream's end, and at idle, where the link states must rise
@@ -329,9 +332,19 @@
 last write acknowledged, and checks the ended descriptor's DONE after the load. It stops loading when the
 window closes and waits for the last descriptors to end. The workload also reports the shortest and the
 longest port-to-port round trip of the reads that ended in the window, from the request to the last beat
-of the read's last line. No line is later than the round trip that ``+rtt_ns`` sets, and a line whose
-port is free leaves one cycle ahead of its latest slot, so with no spread the longest round trip is one
-cycle less than that setting.
+of the read's last line.
+
+In the workload the far side's round trip is constant. When a request comes, its read's lines are given
+their cycles: in sending order (index order with ``+lines_in_order``, else a random order), the last line
+has its beat 1 on the port exactly the round trip after the request, and each line before it takes the
+latest two free cycles ahead of the line after it. Lines of earlier reads already hold their cycles, so
+where a short read at a stream's start and the next full read ask for the same cycles, the later read's
+colliding lines go earlier, and no read ends after the round trip. The run fails if any read ends at
+another round trip, which a line held up by a missing completion credit would cause. Request and write
+credits come back 1 to 6 cycles after use, each ACK 50 to 150 cycles after its line and each NAK 5 to 30.
+With ``+shuffle=N`` the rate runs use the far side of the directed tests instead, which plans each line
+against a deadline drawn up to N cycles before its read's bound and sends a line whose port is free one
+cycle ahead of its latest slot.
 
 The reference model predicts the cycle of each read timeout from the phase of the read timer's tick,
 as the *Migration stream engine specification* gives it in section Read failures. The model needs the
--- a/tb/mse_read_responder.sv
+++ b/tb/mse_read_responder.sv
@@ -81,6 +81,8 @@
   cpl_line_t delayed[$];
   int plan_index = 0;
   longint plan_cycle = 0;
+  // With a constant round trip, the cycles in which planned lines have beat 0
+  bit planned_start [longint];
   bit plan_stale = 1;
   bit sent_own = 0;
 
@@ -187,6 +189,11 @@
     return start;
   endfunction
 
+  function automatic int request_credit_delay();
+    return req_credit_delay_max > req_credit_delay ? random.range(req_credit_delay, req_credit_delay_max)
+                                                   : req_credit_delay;
+  endfunction
+
   function automatic int most_urgent();
     int best;
     best = 0;
@@ -196,6 +203,41 @@
     return best;
   endfunction
 
+  // Constant round trip: the tag's pending lines get their cycles. In sending
+  // order (index order, else the order of their random keys), the last line
+  // has beat 0 two cycles before the read's bound, so that its beat 1 is on
+  // the port exactly rtt_cycles after the request, and each line before it
+  // takes the latest free two cycles ahead of the line after it. Lines of
+  // earlier reads already hold their cycles, so a line of this read that
+  // would collide goes earlier.
+  function automatic bit start_free(longint start);
+    return !planned_start.exists(start - 1) && !planned_start.exists(start) && !planned_start.exists(start + 1);
+  endfunction
+
+  function automatic void place_constant(int tag);
+    cpl_line_t mine[$];
+    longint start;
+    for (int i = pending.size() - 1; i >= 0; i--) begin
+      if (pending[i].tag == tag) begin
+        mine.push_front(pending[i]);
+        pending.delete(i);
+        tag_pending[tag]--;
+      end
+    end
+    mine.sort() with (item.key);
+    start = tag_bound[tag] - 2;
+    if (mine.size() > 0 && !start_free(start))
+      fail($sformatf("constant round trip: the last line of tag %0d has no slot at its bound", tag));
+    for (int k = mine.size() - 1; k >= 0; k--) begin
+      while (!start_free(start)) start--;
+      if (start <= cycle) fail($sformatf("constant round trip: no slot left for tag %0d line %0d", tag, mine[k].line));
+      planned_start[start] = 1;
+      mine[k].deadline = start + 2;
+      insert_pending(mine[k]);
+      start -= 2;
+    end
+  endfunction
+
   function automatic void insert_pending(cpl_line_t entry);
     int position;
     position = pending.size();
@@ -410,6 +452,7 @@
         if (window_trip_least < 0 || trip < window_trip_least) window_trip_least = trip;
         if (trip > window_trip_most) window_trip_most = trip;
       end
+      if (constant_trip && cycle + 1 - tag_issue_cycle[current.tag] != rtt_cycles) off_trip_reads++;
       for (int i = 0; i < 32; i++) begin
         if (tag_busy[i] && tag_order[i] < tag_order[current.tag]) begin
           reads_out_of_order++;
@@ -683,6 +726,7 @@
         insert_pending(entry);
       end
     end
+    if (constant_trip) place_constant(tag);
   endfunction
 
   function automatic void drop_in_flight();
@@ -691,6 +735,7 @@
     withheld.delete();
     delayed.delete();
     line_sends.delete();
+    planned_start.delete();
     plan_stale = 1;
     for (int i = 0; i < 32; i++) begin
       tag_busy[i] = 0;
@@ -773,7 +818,7 @@
         else req_held--;
         req_owed++;
         if (!req_credit_batch) begin
-          credit_due.push_back(cycle + req_credit_delay);
+          credit_due.push_back(cycle + request_credit_delay());
           req_owed--;
         end
         check_request(t, chunk);
@@ -783,7 +828,7 @@
       // Request credits, returned in batches when asked to so that a credit
       // that the engine lost shows up as a stall
       if (req_owed > 0 && (!req_credit_batch || (req_held == 0 && credit_due.size() == 0 && req_to_grant == 0))) begin
-        for (int i = 0; i < req_owed; i++) credit_due.push_back(cycle + req_credit_delay);
+        for (int i = 0; i < req_owed; i++) credit_due.push_back(cycle + request_credit_delay());
         req_owed = 0;
       end
       credit_next = 0;
@@ -870,18 +915,22 @@
         start_line(urgent.pop_front());
       end else if (pending.size() > 0) begin
         int pick;
-        if (plan_stale) begin
+        if (plan_stale && !constant_trip) begin
           plan_index = plan(plan_cycle);
           plan_stale = 0;
         end
         pick = -1;
-        if (cycle >= latest_start(-1)) pick = most_urgent();
+        if (constant_trip) begin
+          // Lines in the order of their cycles, each no sooner than its own
+          if (cycle >= pending[0].deadline - 2) pick = 0;
+        end else if (cycle >= latest_start(-1)) pick = most_urgent();
         else if (cycle >= plan_cycle - 1 && cycle + 2 <= latest_start(pending[plan_index].tag)) pick = plan_index;
         if (pick >= 0 && cpl_cred > 0) begin
           cpl_line_t entry;
           entry = pending[pick];
           pending.delete(pick);
           tag_pending[entry.tag]--;
+          if (constant_trip) planned_start.delete(entry.deadline - 2);
           plan_stale = 1;
           start_line(entry);
         end else begin
--- a/tb/mse_ref_pkg.sv
+++ b/tb/mse_ref_pkg.sv
@@ -411,8 +411,15 @@
   int spread = 32;
   // With no spread, each read's lines go out in their index order, else in any order
   bit lines_in_order = 0;
+  // A constant round trip: the last beat of every read exactly rtt_cycles after
+  // its request, its lines back to back before it, a later read's lines that
+  // would collide with an earlier read's going earlier
+  bit constant_trip = 0;
   int req_credits = 4;
   int req_credit_delay = 4;
+  // Each request credit returned after a delay drawn from req_credit_delay to
+  // this, where it is larger
+  int req_credit_delay_max = 0;
   bit req_credit_batch = 0;
   // Returned request credits still to be granted, without limit when negative
   int req_credit_budget = -1;
@@ -465,6 +472,8 @@
   longint reads_out_of_order = 0;
   longint late_lines = 0;
   longint credit_stalls = 0;
+  // Reads that ended at another round trip than the constant one
+  longint off_trip_reads = 0;
   int cpl_credit_level = 0;
   int outstanding_reads = 0;
   longint tag_issue_cycle [32] = '{default: -1};
@@ -479,9 +488,16 @@
   // Write receiver settings
   int wr_credits = 12;
   int wr_credit_delay = 3;
+  // Each write credit returned after a delay drawn from wr_credit_delay to
+  // this, where it is larger
+  int wr_credit_delay_max = 0;
   bit wr_credit_batch = 0;
   int ack_min = 20;
   int ack_max = 60;
+  // A NAK comes nak_min to nak_max cycles after its line, or as an ACK does
+  // while nak_min is negative
+  int nak_min = -1;
+  int nak_max = -1;
   int nak_every = 0;
   int nak_gap = 64;
   int lose_line = -1;
--- a/tb/mse_test_pkg.sv
+++ b/tb/mse_test_pkg.sv
@@ -652,14 +652,22 @@
     endtask
 
     // The rate table's variants of the workload (+test=rate): the far side's
-    // spread of line deadlines, NAKs and a lost answer or none, and the
-    // window's length (0 for the workload's own)
+    // spread of line deadlines (0 or less for the constant round trip), NAKs
+    // and a lost answer or none, and the window's length (0 for the
+    // workload's own)
     int rate_spread = -1;
     bit rate_naks = 1;
     int rate_window = 0;
+    // The last workload's rates in percent
+    real last_read_rate = 0.0;
+    real last_write_rate = 0.0;
 
     // Workload at a port-to-port round trip: five streams of 32 to 34 KB at
     // unaligned source and destination offsets, with NAKs and a lost answer.
+    // The far side's round trip is constant: the last beat of every read is
+    // on the port exactly the round trip after its request, and the run fails
+    // if one is not. Request and write credits come back 1 to 6 cycles after
+    // use, ACKs 50 to 150 cycles after their line and NAKs 5 to 30.
     // Sustained, each stream is loaded again as soon as software sees it idle,
     // and the rates are counted over 20,000 cycles from 4,000 cycles after the
     // first load, so that streams start and end inside the window. Mid-stream,
@@ -671,6 +679,7 @@
       longint out_of_order_before;
       longint naks_before;
       longint timeouts_before;
+      longint off_trip_before;
       int window;
       int unsigned min_len;
       longint window_start;
@@ -681,18 +690,22 @@
       real write_rate;
 
       rtt_cycles = int'(rtt_ns / period_ns);
-      spread = 64;
+      spread = rate_spread > 0 ? rate_spread : 0;
+      constant_trip = rate_spread <= 0;
       req_credits = 4;
-      req_credit_delay = 4;
+      req_credit_delay = 1;
+      req_credit_delay_max = 6;
       wr_credits = 12;
-      wr_credit_delay = 3;
-      ack_min = 20;
-      ack_max = 60;
+      wr_credit_delay = 1;
+      wr_credit_delay_max = 6;
+      ack_min = 50;
+      ack_max = 150;
+      nak_min = 5;
+      nak_max = 30;
       nak_every = 300;
       nak_gap = 64;
       // The sustained workload loses its answer inside the window
       lose_line = wr_new_lines + (sustained ? 6000 : 1600);
-      if (rate_spread >= 0) spread = rate_spread;
       if (!rate_naks) begin
         nak_every = 0;
         lose_line = -1;
@@ -709,6 +722,7 @@
       out_of_order_before = reads_out_of_order;
       naks_before = naks_sent;
       timeouts_before = wr_timeouts;
+      off_trip_before = off_trip_reads;
       window = rate_window > 0 ? rate_window : sustained ? 20000 : 2500;
 
       // Mid-stream, streams are longer beyond the released round trip and for
@@ -748,11 +762,16 @@
       $display("reads out of order: %0d of %0d; NAKs %0d, retransmissions %0d, ack timeouts %0d, seq wraps %0d",
                reads_out_of_order, reads, naks_sent, wr_retransmits, wr_timeouts, seq_wraps);
       if (spread > 0 && reads_out_of_order == out_of_order_before) fail("no read completed out of order");
+      if (constant_trip && off_trip_reads != off_trip_before)
+        fail($sformatf("%0d reads ended at another round trip than %0d cycles", off_trip_reads - off_trip_before,
+                       rtt_cycles));
       if (rate_naks && naks_sent == naks_before) fail("no NAK was sent");
       if (rate_naks && wr_timeouts == timeouts_before) fail("the lost answer was not recovered by the ack timeout");
 
       $display("FIGURE %s %0.2f", read_figure, read_rate);
       $display("FIGURE %s %0.2f", write_figure, write_rate);
+      last_read_rate = read_rate;
+      last_write_rate = write_rate;
 
       // The rates are judged by sign-off's goals, and in the run itself only with +judge_rate: a run that fails
       // leaves sign-off's coverage and mutants without a clean bench
@@ -841,27 +860,34 @@
     endtask
 
     // The workload at a round trip, order and window given by plusargs, for
-    // the rate tables: +rtt_ns, +shuffle (64 as in the workload, 0 for reads
-    // in order), +lines_in_order (with no shuffle, each read's lines in index
-    // order too), +window (the rate window in cycles), +no_naks, and
-    // +sustained for the sustained workload, else the mid-stream one
+    // the rate tables: +rtt_ns, +lines_in_order (each read's lines in index
+    // order, else in any order), +shuffle=N (instead of the constant round
+    // trip, each line due up to N cycles before the read's bound), +window
+    // (the rate window in cycles), +no_naks, and +sustained for the sustained
+    // workload, else the mid-stream one
     task test_rate();
       real rtt_ns;
+      real rate_min;
       bit sustained;
       if (!$value$plusargs("rtt_ns=%f", rtt_ns)) begin
         fail("rate: no +rtt_ns");
         return;
       end
-      if (!$value$plusargs("shuffle=%d", rate_spread)) rate_spread = 64;
+      if (!$value$plusargs("shuffle=%d", rate_spread)) rate_spread = 0;
       if (!$value$plusargs("window=%d", rate_window)) rate_window = 0;
       rate_naks = !$test$plusargs("no_naks");
       lines_in_order = $test$plusargs("lines_in_order");
       sustained = $test$plusargs("sustained");
-      $display("rate: %s, round trip %0.1f ns, spread %0d cycles, lines %s, window %0d cycles%s",
-               sustained ? "sustained" : "mid-stream", rtt_ns, rate_spread,
+      $display("rate: %s, round trip %0.1f ns%s, spread %0d cycles, lines %s, window %0d cycles%s",
+               sustained ? "sustained" : "mid-stream", rtt_ns, rate_spread > 0 ? "" : " constant", rate_spread,
                lines_in_order ? "in order" : "in any order", rate_window > 0 ? rate_window : sustained ? 20000 : 2500,
                rate_naks ? "" : ", no NAKs");
       test_workload(rtt_ns, "read_rate_table_pct", "write_rate_table_pct", 0, sustained);
+      if ($value$plusargs("rate_min=%f", rate_min)) begin
+        if (last_read_rate < rate_min) fail($sformatf("read rate %0.2f%% below %0.2f%%", last_read_rate, rate_min));
+        if (last_write_rate < rate_min)
+          fail($sformatf("write rate %0.2f%% below %0.2f%%", last_write_rate, rate_min));
+      end
     endtask
 
     // rst_n alone in mid-traffic
@@ -4343,6 +4369,11 @@
       strict_x = 0;
       window_on = 0;
       lines_in_order = 0;
+      constant_trip = 0;
+      req_credit_delay_max = 0;
+      wr_credit_delay_max = 0;
+      nak_min = -1;
+      nak_max = -1;
       error_limit = 40;
     endfunction
 
--- a/tb/mse_write_receiver.sv
+++ b/tb/mse_write_receiver.sv
@@ -315,7 +315,7 @@
       lose_line = -1;
     end else if (random.chance(nak_every) && cycle - last_nak_cycle >= nak_gap &&
                  naks_waiting == 0 && naks_planned == 0) begin
-      schedule(seq, KIND_NAK, random.range(ack_min, ack_max));
+      schedule(seq, KIND_NAK, nak_min >= 0 ? random.range(nak_min, nak_max) : random.range(ack_min, ack_max));
       naks_planned++;
       last_nak_cycle = cycle;
     end else begin
@@ -324,6 +324,10 @@
     wr_new_lines++;
   endfunction
 
+  function automatic int credit_delay();
+    return wr_credit_delay_max > wr_credit_delay ? random.range(wr_credit_delay, wr_credit_delay_max) : wr_credit_delay;
+  endfunction
+
   function automatic void retransmission(int seq, header_t h, logic [63:0] be, logic [511:0] data);
     header_t original;
     longint reference;
@@ -509,7 +513,7 @@
             else retransmission(wr_seq, h, be, line);
             credit_owed++;
             if (!wr_credit_batch) begin
-              credit_due.push_back(cycle + wr_credit_delay);
+              credit_due.push_back(cycle + credit_delay());
               credit_owed--;
             end
           end
@@ -579,7 +583,7 @@
       // Write credits
       if (credit_owed > 0 && (!wr_credit_batch ||
                               (credit_held == 0 && credit_due.size() == 0 && credit_to_grant == 0))) begin
-        for (int i = 0; i < credit_owed; i++) credit_due.push_back(cycle + wr_credit_delay);
+        for (int i = 0; i < credit_owed; i++) credit_due.push_back(cycle + credit_delay());
         credit_owed = 0;
       end
       credit_next = 0;

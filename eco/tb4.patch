Functional ECO 4, bench. Applied after tb3.patch. Every run now checks that wr_data, wr_be and wr_parity
are 0 in each cycle in which wr_valid is low. The workload is the sustained one. Its five streams of 32 to
34 KB are loaded again as soon as they end, and its rates are counted over 20,000 cycles from 4,000 cycles
after the first load, so that streams start and end inside the window. Sign-off's goals judge its rates,
and the run itself only with +judge_rate. rate511 keeps the single load and
the 2,500-cycle window. The far side can send a whole line in a set cycle outside any read, and the
workload reports the round trips of its reads. New tests: early_line (a completion line on a read's tag
and index from 10 cycles before its request to the request cycle, on unused tags, on tags reissued after a
drain and after a status-3 end, and on a tag that the chunker waits for), wr_fall (lines at full rate cut
by six power-downs and six rst_n) and rate (the workload at a round trip, order and window set by
plusargs, for the rate tables outside sign-off).

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -15,9 +15,19 @@
    * - Plusargs
      - What it covers
    * - ``+test=workload``
-     - Sustained traffic at a round trip of 490 cycles, with NAKs and a lost answer, and the rate figures
+     - The sustained workload at a round trip of 490 cycles: five streams of 32 to 34 KB at unaligned
+       source and destination offsets, each loaded again as soon as it ends, with NAKs and a lost answer,
+       counted over 20,000 cycles from 4,000 cycles after the first load. It gives the rate figures,
+       which sign-off's goals hold to 99%, and the NAK latency, which must be 8 cycles or fewer. With
+       ``+judge_rate`` the run itself fails below 99% (``make check-sustained-rate``)
    * - ``+test=rate511``
-     - The same at 511 cycles, rate reported only
+     - The five streams loaded once at 511 cycles and counted over 2,500 cycles while every read is a whole
+       block, rate reported only
+   * - ``+test=rate``
+     - The workload at the round trip of ``+rtt_ns``, for the rate tables outside sign-off, sustained with
+       ``+sustained`` and else loaded once. ``+shuffle=0`` returns the reads in order (64 cycles of spread
+       unless given), ``+lines_in_order`` then also the lines of each read, ``+window`` sets the rate window
+       in cycles and ``+no_naks`` takes the NAKs and the lost answer out
    * - ``+test=reset_clk``
      - ``rst_n`` in mid-traffic, in test mode (after a finished MBIST run, and across a zero-length
        descriptor's take), shortly after a stream's end, and at idle, where the link states must rise
@@ -101,6 +111,19 @@
      - All 32 tags quarantined by timeouts, then a status-3 line for each, every one dropped with
        protocol_error and ending nothing. A stream loaded then gets no read until ``rst_n``, after which
        every tag is back in use.
+   * - ``+test=early_line``
+     - A completion line on the tag and line index of a one-line read, with beat 0 on the port from 10
+       cycles before the read's request to the request cycle, at both slot phases. The tag is one that no
+       read has taken since the link rose (the line then carries other bytes, and 1 cycle after the request
+       is tried too), or one reissued after its last read drained or ended with a status-3 line, or one
+       that the chunker waits for while every other tag is busy (the line then copies a line of the tag's
+       last read). Up to the cycle before the request the line must be dropped with protocol_error and
+       its credit returned, and the read must write its own source bytes. From the request cycle on it is
+       the read's line.
+   * - ``+test=wr_fall``
+     - Lines sent at full rate and cut by a power-down and by ``rst_n``, six times each, one cycle later
+       into the beats each time. The port check must find ``wr_data``, ``wr_be`` and ``wr_parity`` at 0 in
+       every cycle with ``wr_valid`` low.
 
 A run may name several tests separated by commas (``+test=timeout,end_timeout``), each started from
 both resets, which keeps the sign-off runs within their count of twelve.
@@ -291,6 +314,25 @@
 the partition's clock at its first edge, so nothing that it cuts is reported. ``+test=end_reset`` and
 ``+test=end_power`` require protocol_error to be clear after every fall.
 
+Every run checks at the write port that ``wr_data``, ``wr_be`` and ``wr_parity`` are 0 in each cycle in
+which ``wr_valid`` is low, the cycles in which the link states fall included. It reports the first cycle
+of each run of such cycles as an error and the run's length as a note.
+
+At the ports a tag is outstanding from the cycle in which its request is on ``rreq_valid``.
+``+test=early_line`` holds each read to a request cycle of its choice by granting the read's request
+credit 7 cycles before it, with the engine otherwise idle, and sends its early line at a set cycle, on a
+credit like any line. For the tag that the chunker waits for, the bench first measures how many cycles
+after the freeing line's beat 0 the waiting read's request comes (11 or 12), and times the copies from
+that. A copy that would have to come before the freeing line ends is not sent, and the log says so.
+
+The workload's software loads a stream again as soon as it sees the stream idle in STREAM_BUSY with its
+last write acknowledged, and checks the ended descriptor's DONE after the load. It stops loading when the
+window closes and waits for the last descriptors to end. The workload also reports the shortest and the
+longest port-to-port round trip of the reads that ended in the window, from the request to the last beat
+of the read's last line. No line is later than the round trip that ``+rtt_ns`` sets, and a line whose
+port is free leaves one cycle ahead of its latest slot, so with no spread the longest round trip is one
+cycle less than that setting.
+
 The reference model predicts the cycle of each read timeout from the phase of the read timer's tick,
 as the *Migration stream engine specification* gives it in section Read failures. The model needs the
 cycle in which the partition left reset, and takes it from the rise of the link states, which is 8
--- a/tb/mse_read_responder.sv
+++ b/tb/mse_read_responder.sv
@@ -82,6 +82,7 @@
   int plan_index = 0;
   longint plan_cycle = 0;
   bit plan_stale = 1;
+  bit sent_own = 0;
 
   // Link and credits
   bit up_q = 0;
@@ -299,6 +300,35 @@
     end
   endtask
 
+  function automatic bit send_due(bit up);
+    return line_sends.size() > 0 && line_sends[0].at <= cycle && up && !flushing && cpl_cred > 0;
+  endfunction
+
+  task automatic start_send(line_send_t entry);
+    logic [63:0] base;
+    base = {entry.addr[63:6], 6'd0};
+    current = stray_line(entry.tag, entry.line, KIND_STRAY, cycle);
+    for (int i = 0; i < 64; i++) current_data[8*i +: 8] = entry.inverted ? ~src_byte(base + i) : src_byte(base + i);
+    cpl_cred--;
+    second_beat = 1;
+    sent_own = entry.own;
+    send_drive_cycle = cycle;
+    drive_beat(0);
+  endtask
+
+  // An own line takes the place of the read's line that is still to be sent
+  function automatic void adopt_line();
+    foreach (pending[i]) begin
+      if (pending[i].tag == current.tag && pending[i].line == current.line && tag_busy[current.tag]) begin
+        current = pending[i];
+        pending.delete(i);
+        tag_pending[current.tag]--;
+        plan_stale = 1;
+        return;
+      end
+    end
+  endfunction
+
   function automatic cpl_line_t stray_line(int tag, int line, logic [2:0] kind, longint at);
     cpl_line_t entry;
     entry.tag = tag[4:0];
@@ -374,6 +404,12 @@
     if (tag_left[current.tag] == 0) begin
       tag_busy[current.tag] = 0;
       outstanding_reads--;
+      if (window_on) begin
+        int trip;
+        trip = int'(cycle + 1 - tag_issue_cycle[current.tag]);
+        if (window_trip_least < 0 || trip < window_trip_least) window_trip_least = trip;
+        if (trip > window_trip_most) window_trip_most = trip;
+      end
       for (int i = 0; i < 32; i++) begin
         if (tag_busy[i] && tag_order[i] < tag_order[current.tag]) begin
           reads_out_of_order++;
@@ -628,7 +664,7 @@
       entry.line = line[2:0];
       entry.bound = cycle + rtt_cycles;
       entry.deadline = entry.bound - (spread > 0 ? random.range(0, spread) : 0);
-      entry.key = random.next();
+      entry.key = lines_in_order ? 32'(8 * tag_order[tag] + line) : random.next();
       entry.kind = KIND_DATA;
       if (inject == INJECT_STATUS && line != first_line) continue;
       if (inject == INJECT_STATUS) entry.kind = KIND_STATUS;
@@ -654,6 +690,7 @@
     urgent.delete();
     withheld.delete();
     delayed.delete();
+    line_sends.delete();
     plan_stale = 1;
     for (int i = 0; i < 32; i++) begin
       tag_busy[i] = 0;
@@ -666,7 +703,8 @@
 
   function automatic bit anything_in_flight();
     bit busy;
-    busy = pending.size() > 0 || urgent.size() > 0 || withheld.size() > 0 || delayed.size() > 0 || second_beat;
+    busy = pending.size() > 0 || urgent.size() > 0 || withheld.size() > 0 || delayed.size() > 0 || second_beat ||
+           line_sends.size() > 0;
     for (int i = 0; i < 32; i++) busy |= tag_busy[i];
     return busy;
   endfunction
@@ -820,10 +858,14 @@
       end else if (!up || flushing) begin
         cpl_valid <= 1'b0;
       end else if (second_beat) begin
+        if (sent_own) adopt_line();
+        sent_own = 0;
         drive_beat(1);
         second_beat = 0;
         cpl_credit_due.push_back(cycle + CPL_CREDIT_CYCLES);
         finish_line();
+      end else if (send_due(up)) begin
+        start_send(line_sends.pop_front());
       end else if (urgent.size() > 0 && cpl_cred > 0) begin
         start_line(urgent.pop_front());
       end else if (pending.size() > 0) begin
--- a/tb/mse_ref_pkg.sv
+++ b/tb/mse_ref_pkg.sv
@@ -409,6 +409,8 @@
   // Read responder settings
   int rtt_cycles = 200;
   int spread = 32;
+  // With no spread, each read's lines go out in their index order, else in any order
+  bit lines_in_order = 0;
   int req_credits = 4;
   int req_credit_delay = 4;
   bit req_credit_batch = 0;
@@ -442,6 +444,20 @@
     bit any_link;
   } beat_t;
   beat_t beat_queue[$];
+  // Whole lines that a test drives in a set cycle outside any read, on a
+  // credit, with beat 0 driven in cycle at (on the port one cycle later). A
+  // line carries the source bytes of the line that holds addr, or those bytes
+  // inverted. An own line is the read's line sent ahead of its request, and
+  // is taken as that line once the request has come.
+  typedef struct {
+    int tag;
+    int line;
+    logic [63:0] addr;
+    bit inverted;
+    bit own;
+    longint at;
+  } line_send_t;
+  line_send_t line_sends[$];
 
   // Read responder statistics
   longint cpl_lines = 0;
@@ -458,6 +474,7 @@
   longint stray_lines = 0;
   longint stray_drive_cycle = -1;
   longint beat_drive_cycle = -1;
+  longint send_drive_cycle = -1;
 
   // Write receiver settings
   int wr_credits = 12;
@@ -501,5 +518,14 @@
   longint window_wr_bytes = 0;
   longint window_req_lines = 0;
   longint window_stream_lines [16] = '{default: 0};
+  // Port-to-port round trips of the reads that ended in the window, from the
+  // request to the last beat of the read's last line
+  int window_trip_least = -1;
+  int window_trip_most = -1;
+
+  // Write port: the last cycle with a beat on it and the first of the run of
+  // beats that ended there
+  longint wr_beat_cycle = -1;
+  longint wr_run_start = -1;
 
 endpackage
--- a/tb/mse_tb.sv
+++ b/tb/mse_tb.sv
@@ -74,6 +74,7 @@
 
   longint cycle = 0;
   bit pwr_idle_q = 1;
+  int wr_dirty = 0;
   mse_test test;
 
   mse_top dut (.*);
@@ -176,6 +177,24 @@
                                   wr_data, wr_be, wr_parity, wr_crc_valid, wr_crc_pos, wr_crc, wr_up, ack_up}))
         fail("output unknown");
       if (pwr_off_ack === 1'b1 && rreq_up === 1'b1) fail("pwr_off_ack high while the link is up");
+
+      // Write data, enables and parity are 0 in every cycle without a beat.
+      // One error for each run of such cycles, and a note of its length.
+      if (wr_valid !== 1'b1 && (wr_data !== '0 || wr_be !== '0 || wr_parity !== '0)) begin
+        if (wr_dirty == 0)
+          fail($sformatf("write port: wr_valid low with wr_data, wr_be or wr_parity not 0 in cycle %0d (wr_be %h, wr_seq %0d, wr_up %b)",
+                         cycle, wr_be, wr_seq, wr_up));
+        wr_dirty++;
+      end else if (wr_dirty > 0) begin
+        note($sformatf("write port: %0d cycle%s with wr_valid low and data not 0, up to cycle %0d", wr_dirty,
+                       wr_dirty > 1 ? "s" : "", cycle - 1));
+        wr_dirty = 0;
+      end
+      if (wr_valid === 1'b1) begin
+        if (wr_beat_cycle != cycle - 1) wr_run_start = cycle;
+        wr_beat_cycle = cycle;
+      end
+
       if (link_q && rreq_up !== 1'b1) link_fell();
       if (!link_q && rreq_up === 1'b1) link_rise_cycle = cycle;
       link_q = rreq_up === 1'b1;
--- a/tb/mse_test_pkg.sv
+++ b/tb/mse_test_pkg.sv
@@ -651,9 +651,28 @@
       if (!status[ENGINE_IDLE]) fail($sformatf("STATUS %h: engine not idle at the end", status));
     endtask
 
-    // Sustained workload at a port-to-port round trip
-    task test_workload(real rtt_ns, string read_figure, string write_figure, bit judge);
-      transfer list[$];
+    // The rate table's variants of the workload (+test=rate): the far side's
+    // spread of line deadlines, NAKs and a lost answer or none, and the
+    // window's length (0 for the workload's own)
+    int rate_spread = -1;
+    bit rate_naks = 1;
+    int rate_window = 0;
+
+    // Workload at a port-to-port round trip: five streams of 32 to 34 KB at
+    // unaligned source and destination offsets, with NAKs and a lost answer.
+    // Sustained, each stream is loaded again as soon as software sees it idle,
+    // and the rates are counted over 20,000 cycles from 4,000 cycles after the
+    // first load, so that streams start and end inside the window. Mid-stream,
+    // the streams are loaded once and counted over 2,500 cycles from 300
+    // cycles after the first round trip, while every read is a whole block.
+    task test_workload(real rtt_ns, string read_figure, string write_figure, bit judge, bit sustained = 1);
+      transfer list[$];
+      longint first_load;
+      longint out_of_order_before;
+      longint naks_before;
+      longint timeouts_before;
+      int window;
+      int unsigned min_len;
       longint window_start;
       longint window_end;
       real start_ns;
@@ -671,19 +690,47 @@
       ack_max = 60;
       nak_every = 300;
       nak_gap = 64;
-      lose_line = 1600;
+      // The sustained workload loses its answer inside the window
+      lose_line = wr_new_lines + (sustained ? 6000 : 1600);
+      if (rate_spread >= 0) spread = rate_spread;
+      if (!rate_naks) begin
+        nak_every = 0;
+        lose_line = -1;
+      end
       configure(16'h0100, 16'h0010);
 
-      make_streams(list, STREAMS, 32768, 2047);
-      load_all(list);
-      window_start = now_cycle + rtt_cycles + 300;
-      while (now_cycle < window_start) @(clk_edge);
-      #(skew_ns);
-      window_on = 1;
-      start_ns = $realtime;
-      wait_cycles(2500);
-      window_on = 0;
-      end_ns = $realtime;
+      // Counts of this workload alone, where a run holds several
+      window_cycles = 0;
+      window_cpl_bytes = 0;
+      window_wr_bytes = 0;
+      window_trip_least = -1;
+      window_trip_most = -1;
+      nak_worst = -1;
+      out_of_order_before = reads_out_of_order;
+      naks_before = naks_sent;
+      timeouts_before = wr_timeouts;
+      window = rate_window > 0 ? rate_window : sustained ? 20000 : 2500;
+
+      // Mid-stream, streams are longer beyond the released round trip and for
+      // a longer window, so that reads still issue when the window closes
+      min_len = 32768;
+      if (!sustained && rtt_ns > 520.0) min_len = 65536;
+      if (!sustained && window > 2500) min_len = 32 * (rtt_cycles + window + 2500) / STREAMS;
+      make_streams(list, STREAMS, min_len, 2047);
+      first_load = now_cycle;
+      if (sustained) begin
+        reload_streams(list, first_load + 4000, window, start_ns, end_ns);
+      end else begin
+        load_all(list);
+        window_start = now_cycle + rtt_cycles + 300;
+        while (now_cycle < window_start) @(clk_edge);
+        #(skew_ns);
+        window_on = 1;
+        start_ns = $realtime;
+        wait_cycles(window);
+        window_on = 0;
+        end_ns = $realtime;
+      end
       window_end = now_cycle;
       wait_streams(STREAM_MASK, 60000);
       check_streams(list);
@@ -696,15 +743,28 @@
       end
       $display("window: %0d cycles, %0d completion bytes, %0d write bytes, %0d late completion lines",
                window_cycles, window_cpl_bytes, window_wr_bytes, late_lines);
+      $display("round trips of the reads that ended in the window: %0d to %0d cycles from request to last beat",
+               window_trip_least, window_trip_most);
       $display("reads out of order: %0d of %0d; NAKs %0d, retransmissions %0d, ack timeouts %0d, seq wraps %0d",
                reads_out_of_order, reads, naks_sent, wr_retransmits, wr_timeouts, seq_wraps);
-      if (reads_out_of_order == 0) fail("no read completed out of order");
-      if (naks_sent == 0) fail("no NAK was sent");
-      if (wr_timeouts == 0) fail("the lost answer was not recovered by the ack timeout");
+      if (spread > 0 && reads_out_of_order == out_of_order_before) fail("no read completed out of order");
+      if (rate_naks && naks_sent == naks_before) fail("no NAK was sent");
+      if (rate_naks && wr_timeouts == timeouts_before) fail("the lost answer was not recovered by the ack timeout");
 
       $display("FIGURE %s %0.2f", read_figure, read_rate);
       $display("FIGURE %s %0.2f", write_figure, write_rate);
-      if (judge) begin
+
+      // The rates are judged by sign-off's goals, and in the run itself only with +judge_rate: a run that fails
+      // leaves sign-off's coverage and mutants without a clean bench
+      if (judge && !$test$plusargs("judge_rate")) begin
+        $display("FIGURE steady_start_ns %0.0f", start_ns);
+        $display("FIGURE steady_end_ns %0.0f", end_ns);
+        $display("FIGURE cycles %0d", now_cycle);
+        if (nak_worst < 0) fail("no uncontended NAK was measured");
+        else $display("FIGURE nak_latency_cycles %0d", nak_worst);
+        if (nak_worst > 8) fail($sformatf("NAK to first retransmitted beat takes %0d cycles, more than 8", nak_worst));
+      end
+      if (judge && $test$plusargs("judge_rate")) begin
         $display("FIGURE steady_start_ns %0.0f", start_ns);
         $display("FIGURE steady_end_ns %0.0f", end_ns);
         $display("FIGURE cycles %0d", now_cycle);
@@ -716,6 +776,94 @@
       end
     endtask
 
+    // One more descriptor for a stream of the sustained workload, in a region
+    // of its own
+    int reloads = 0;
+
+    function transfer reload_transfer(int stream);
+      int src_offset;
+      int delta;
+      logic [63:0] region;
+      reloads++;
+      region = 64'h9000 * 64'(reloads);
+      src_offset = random.range(0, 511);
+      do delta = random.range(1, 63); while (delta % 32 == 0);
+      return new_transfer(stream, src_base(stream) + region + 64'(src_offset),
+                          dst_base(stream) + region + 64'((src_offset + delta) % 64), 32768 + random.range(0, 2047));
+    endfunction
+
+    // The streams of list are loaded, and each is loaded again as soon as
+    // STREAM_BUSY shows it idle with its last write acknowledged, until the
+    // window of the given length that opens at window_start closes. list then
+    // holds each stream's last descriptor, and every earlier one has been
+    // checked.
+    task reload_streams(ref transfer list[$], input longint window_start, input int window, output real start_ns,
+                        output real end_ns);
+      transfer last[$];
+      real opened;
+      real closed;
+      bit window_done;
+
+      last = list;
+      load_all(last);
+      window_done = 0;
+      fork
+        begin
+          while (now_cycle < window_start) @(clk_edge);
+          #(skew_ns);
+          window_on = 1;
+          opened = $realtime;
+          wait_cycles(window);
+          window_on = 0;
+          closed = $realtime;
+          window_done = 1;
+        end
+        begin
+          while (!window_done) begin
+            logic [31:0] busy;
+            apb_read(REG_STREAM_BUSY, busy);
+            foreach (last[i]) begin
+              if (!window_done && !busy[last[i].stream] && last[i].complete) begin
+                transfer ended[$];
+                ended.push_back(last[i]);
+                last[i] = reload_transfer(last[i].stream);
+                load(last[i]);
+                check_streams(ended);
+              end
+            end
+          end
+        end
+      join
+      list = last;
+      start_ns = opened;
+      end_ns = closed;
+      $display("sustained workload: %0d descriptors loaded again", reloads);
+    endtask
+
+    // The workload at a round trip, order and window given by plusargs, for
+    // the rate tables: +rtt_ns, +shuffle (64 as in the workload, 0 for reads
+    // in order), +lines_in_order (with no shuffle, each read's lines in index
+    // order too), +window (the rate window in cycles), +no_naks, and
+    // +sustained for the sustained workload, else the mid-stream one
+    task test_rate();
+      real rtt_ns;
+      bit sustained;
+      if (!$value$plusargs("rtt_ns=%f", rtt_ns)) begin
+        fail("rate: no +rtt_ns");
+        return;
+      end
+      if (!$value$plusargs("shuffle=%d", rate_spread)) rate_spread = 64;
+      if (!$value$plusargs("window=%d", rate_window)) rate_window = 0;
+      rate_naks = !$test$plusargs("no_naks");
+      lines_in_order = $test$plusargs("lines_in_order");
+      sustained = $test$plusargs("sustained");
+      $display("rate: %s, round trip %0.1f ns, spread %0d cycles, lines %s, window %0d cycles%s",
+               sustained ? "sustained" : "mid-stream", rtt_ns, rate_spread,
+               lines_in_order ? "in order" : "in any order", rate_window > 0 ? rate_window : sustained ? 20000 : 2500,
+               rate_naks ? "" : ", no NAKs");
+      test_workload(rtt_ns, "read_rate_table_pct", "write_rate_table_pct", 0, sustained);
+    endtask
+
     // rst_n alone in mid-traffic
     task test_reset_clk();
       transfer list[$];
@@ -3855,6 +4003,310 @@
       check_tags_back(0);
     endtask
 
+    // Completion lines before their tag's request
+
+    // Reads of one line at index 6, and the tags that the sweeps' reads took
+    int early_cases = 0;
+    int early_tags[$];
+
+    function transfer early_transfer(int stream);
+      logic [63:0] offset;
+      offset = 64'h18_0000 + 64'h400 * 64'(early_cases);
+      early_cases++;
+      return stream_transfer(stream, offset + 64'h187, offset + 64'h0C4, 47);
+    endfunction
+
+    function string lead_text(int lead);
+      if (lead > 0) return $sformatf("%0d cycle%s before the request", lead, lead > 1 ? "s" : "");
+      if (lead == 0) return "in the request cycle";
+      return $sformatf("%0d cycle%s after the request", -lead, lead < -1 ? "s" : "");
+    endfunction
+
+    // A read that waits only for its request credit, which the test grants so
+    // that the request is on rreq_valid in a chosen cycle. A line on the read's
+    // tag and index has beat 0 on the port lead cycles before the request, in a
+    // cycle of the given slot phase: inverted source bytes on a tag not issued
+    // since the link rose, else a copy of the line of the tag's last read.
+    // Until the cycle before the request it must be dropped with
+    // protocol_error and its credit returned, and the read must get its own
+    // line after it. From the request cycle on it is the read's own line.
+    task early_case(string after, int lead, int phase, transfer previous, output transfer t);
+      transfer list[$];
+      logic [63:0] addr;
+      longint request;
+      longint send;
+      int tag;
+      string what;
+
+      tag = lowest_free_tag();
+      t = early_transfer(early_cases);
+      load(t);
+      request = now_cycle + 20;
+      if ((request - lead - tick_origin) % 2 != phase) request++;
+      send = request - lead - 1;
+      credit_at.push_back(request - CREDIT_TO_REQUEST);
+      addr = lead <= 0 || previous == null ? t.src : previous.src;
+      line_sends.push_back('{tag: tag, line: 6, addr: addr, inverted: lead > 0 && previous == null, own: lead <= 0,
+                             at: send});
+      what = $sformatf("early_line: %s, beat 0 %s, slot phase %0d (tag %0d)", after, lead_text(lead), phase, tag);
+      t.label = what;
+      list.push_back(t);
+      wait_idle(list, 2000);
+      if (send_drive_cycle != send || t.first_read_cycle != request || t.first_read_tag != tag)
+        fail($sformatf("%s: case not reached, beat 0 in cycle %0d and the request in cycle %0d on tag %0d", what,
+                       send_drive_cycle + 1, t.first_read_cycle, t.first_read_tag));
+      check_streams(list);
+      early_protocol(what, lead > 0);
+      early_tags.push_back(tag);
+    endtask
+
+    // protocol_error once the far side has sent every line. A read that took
+    // the early line as its own may end before its own line is sent.
+    task early_protocol(string what, bit expected);
+      logic [31:0] status;
+      longint limit;
+      limit = now_cycle + 2000;
+      while (outstanding_reads > 0 && now_cycle < limit) @(clk_edge);
+      wait_cycles(20);
+      apb_read(REG_IRQ_STATUS, status);
+      if (status[IRQ_PROTOCOL] !== expected)
+        fail($sformatf("%s: protocol_error %0d, expected %0d", what, status[IRQ_PROTOCOL], expected));
+      if (status[IRQ_PROTOCOL]) apb_write(REG_IRQ_STATUS, 32'd1 << IRQ_PROTOCOL);
+    endtask
+
+    // One read on its own request credit, run to its end
+    task early_previous(transfer t);
+      transfer list[$];
+      list.push_back(t);
+      load(t);
+      credit_at.push_back(now_cycle + 4);
+      wait_idle(list, 2000);
+      check_streams(list);
+    endtask
+
+    // The chunker waits for a free tag. Read a, one line held back, takes the
+    // lowest free tag, a filler stream every other free tag under a long round
+    // trip, and read b waits. a's line is released with beat 0 on the port in a
+    // cycle of the given parity, a drains and frees its tag, and b's request
+    // follows. A copy of a's line has beat 0 on the port lead cycles before b's
+    // request. With lead 0 no copy is sent, and delay returns the cycles from
+    // a's line to b's request.
+    task waiting_case(int lead, int parity, inout int delay);
+      transfer a;
+      transfer b;
+      transfer filler;
+      transfer list[$];
+      logic [63:0] offset;
+      longint line;
+      longint held;
+      longint request;
+      longint limit;
+      int free;
+      int tag;
+      string what;
+
+      // The filler's reads must all be in flight when a's line comes
+      free = 0;
+      for (int i = 0; i < mse_pkg::TAGS; i++) free += !quarantined[i];
+      rtt_cycles = 16 * free + 400;
+      a = early_transfer(early_cases);
+      a.inject_chunk = 0;
+      a.inject = INJECT_WITHHOLD;
+      load(a);
+      limit = now_cycle + 2000;
+      while (a.read_tags.size() == 0 && now_cycle < limit) @(clk_edge);
+      #(skew_ns);
+      if (a.read_tags.size() == 0) begin
+        fail("early_line, waiting for a free tag: case not reached, the first read was never issued");
+        return;
+      end
+      tag = a.first_read_tag;
+      quarantined[tag] = 0;
+      a.fail_chunk = -1;
+      a.fail_cycle = -1;
+      offset = 64'h1C_0000 + 64'h4000 * 64'(early_cases);
+      filler = stream_transfer(early_cases + 1, offset, offset + 64'h33, 512 * (free - 1));
+      load(filler);
+      while (filler.read_tags.size() < free - 1 && now_cycle < limit) @(clk_edge);
+      b = early_transfer(early_cases + 2);
+      load(b);
+      wait_cycles(20);
+      list.push_back(a);
+      list.push_back(filler);
+      list.push_back(b);
+
+      line = now_cycle + 10;
+      if ((line - tick_origin) % 2 != parity) line++;
+      release_tags.push_back(tag);
+      release_at.push_back(line - 1);
+      request = line + delay;
+      if (lead > 0) line_sends.push_back('{tag: tag, line: 6, addr: a.src, inverted: 0, own: 0, at: request - lead - 1});
+      if (lead > 0) what = $sformatf("early_line: reissued while the chunker waits for a free tag, beat 0 %s, slot phase %0d (tag %0d)",
+                                     lead_text(lead), int'((request - lead - tick_origin) % 2), tag);
+      else what = $sformatf("early_line: reissued while the chunker waits for a free tag, no copy, line in slot phase %0d (tag %0d)",
+                            parity, tag);
+      b.label = what;
+      if (filler.read_tags.size() != free - 1 || b.first_read_cycle >= 0) begin
+        fail($sformatf("%s: case not reached, %0d of %0d other tags taken, and the read %s", what, filler.read_tags.size(),
+                       free - 1, b.first_read_cycle >= 0 ? "did not wait" : "waits"));
+        return;
+      end
+      while (now_cycle <= line) @(clk_edge);
+      #(skew_ns);
+      held = line_drive_cycle[tag];
+      wait_idle(list, 6000);
+      if (held != line - 1 || b.first_read_tag != tag)
+        fail($sformatf("%s: case not reached, the held line in cycle %0d and the read on tag %0d", what, held + 1,
+                       b.first_read_tag));
+      if (lead == 0) delay = int'(b.first_read_cycle - line);
+      else if (b.first_read_cycle != request || send_drive_cycle != request - lead - 1)
+        fail($sformatf("%s: case not reached, the request in cycle %0d and the copy's beat 0 in %0d, planned %0d and %0d",
+                       what, b.first_read_cycle, send_drive_cycle + 1, request, request - lead));
+      check_streams(list);
+      early_protocol(what, lead > 0);
+      early_tags.push_back(tag);
+    endtask
+
+    // Lines before their tag's request: on a tag that the link's restart left
+    // unused (each quarantined by a read timeout afterwards, so that the next
+    // case finds another), on a tag reissued after its last read drained, and
+    // after its last read ended with a status-3 line, each from 10 cycles
+    // before the request to the request cycle at both slot phases, and 1 cycle
+    // after it on the unused tags. Last, on a tag that the chunker waits for,
+    // from 10 cycles before the request down to the cycle after the freeing
+    // line. The sweeps start from the lowest free tag.
+    task early_sweeps();
+      transfer previous;
+      transfer t;
+      int delay [2];
+      int probe;
+      int quarantines;
+      int least;
+      int most;
+
+      rtt_cycles = 12;
+      spread = 0;
+      nak_every = 0;
+      early_tags.delete();
+      probe = 100;
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int lead = 10; lead >= -1; lead--) begin
+          early_case("on a tag not issued since the link rose", lead, phase, null, t);
+          timeout_probe(probe, 4, probe % 16, -1, 8);
+          if (transfers[transfers.size() - 1].first_read_tag != t.first_read_tag)
+            fail($sformatf("early_line: case not reached, tag %0d was not quarantined after its case", t.first_read_tag));
+          probe++;
+        end
+      end
+      apb_write(REG_READ_TIMEOUT, {16'd0, END_TIMEOUT});
+
+      previous = early_transfer(early_cases);
+      early_previous(previous);
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int lead = 10; lead >= 0; lead--) begin
+          early_case("reissued after its last read drained", lead, phase, previous, t);
+          previous = t;
+        end
+      end
+
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int lead = 10; lead >= 0; lead--) begin
+          previous = early_transfer(early_cases);
+          previous.add_end(0, 0, 0);
+          early_previous(previous);
+          early_case("reissued after its last read ended with a status-3 line", lead, phase, previous, t);
+        end
+      end
+
+      req_credit_budget = -1;
+      for (int i = 0; i < 4; i++) credit_at.push_back(now_cycle + 2 + i);
+      for (int parity = 0; parity < 2; parity++) begin
+        delay[parity] = 0;
+        waiting_case(0, parity, delay[parity]);
+        $display("early_line: with the freeing line's beat 0 in slot phase %0d the waiting read's request follows %0d cycles later",
+                 parity, delay[parity]);
+      end
+      for (int lead = 10; lead > 0; lead--) begin
+        for (int parity = 0; parity < 2; parity++) begin
+          if (delay[parity] - lead >= 2) waiting_case(lead, parity, delay[parity]);
+          else $display("early_line: waiting for a free tag, a copy %s would come before the freeing line ends, not sent",
+                        lead_text(lead));
+        end
+      end
+      quarantines = 0;
+      foreach (quarantined[i]) quarantines += quarantined[i];
+      least = mse_pkg::TAGS;
+      most = -1;
+      foreach (early_tags[i]) begin
+        if (early_tags[i] < least) least = early_tags[i];
+        if (early_tags[i] > most) most = early_tags[i];
+      end
+      $display("early_line: %0d cases on tags %0d to %0d, %0d tags quarantined", early_tags.size(), least, most,
+               quarantines);
+    endtask
+
+    task test_early_line();
+      // A case that takes the early line gives two errors, its write and its
+      // stream's end, so that the limit is raised to see every case
+      error_limit = 100;
+      configure(16'h0004, 16'h0010);
+      clear_irq();
+      restart_timer();
+      early_sweeps();
+      req_credits = 4;
+      req_credit_budget = -1;
+      reset_core(RST_CYCLES);
+      wait_link(3000);
+      expect_quarantines(0);
+      expect_irq_bit(IRQ_PROTOCOL, 0);
+    endtask
+
+    // Lines at full rate cut by the fall of the link states, six times by a
+    // power-down and six times by rst_n, each one cycle later into the beats
+    // than the last of its kind. The port monitor checks wr_data, wr_be and
+    // wr_parity in every cycle with wr_valid low.
+    task wr_fall_case(bit power, int offset);
+      transfer list[$];
+      longint limit;
+      string what;
+
+      make_streams(list, STREAMS, 8192, 512);
+      load_all(list);
+      limit = now_cycle + 4000;
+      while (!(wr_beat_cycle == now_cycle && now_cycle - wr_run_start >= 40) && now_cycle < limit) wait_cycles(1);
+      what = $sformatf("wr_fall: %s %0d cycles after 40 cycles of beats", power ? "power-down" : "rst_n", offset);
+      if (now_cycle >= limit) begin
+        fail($sformatf("%s: case not reached, never 40 cycles of beats in a row", what));
+        return;
+      end
+      wait_cycles(offset);
+      if (power) begin
+        power_off();
+        wait_cycles(50);
+        power_on();
+      end else begin
+        pulse_rst_n();
+        wait_link(3000);
+      end
+      $display("%s: the link fell in cycle %0d, the last beat in cycle %0d", what, link_fall_cycle, wr_beat_cycle);
+      if (wr_beat_cycle != link_fall_cycle - 1)
+        fail($sformatf("%s: case not reached, no beat in the cycle before the link fell", what));
+      wait_streams(STREAM_MASK, 3000);
+      check_streams(list);
+    endtask
+
+    task test_wr_fall();
+      rtt_cycles = 100;
+      spread = 32;
+      nak_every = 0;
+      configure(16'h0100, 16'h0010);
+      clear_irq();
+      strict_x = 1;
+      for (int fall = 0; fall < 12; fall++) wr_fall_case(fall % 2 == 0, fall / 2);
+      strict_x = 0;
+      expect_irq_bit(IRQ_PROTOCOL, 0);
+    endtask
+
     // Settings of the far side back to their values at time zero, for the
     // next test of a run
     function void restore_defaults();
@@ -3887,8 +4339,11 @@
       hold_next = 0;
       held_seqs.delete();
       beat_queue.delete();
+      line_sends.delete();
       strict_x = 0;
       window_on = 0;
+      lines_in_order = 0;
+      error_limit = 40;
     endfunction
 
     // A run takes one test or several separated by commas, each from both
@@ -3913,7 +4368,8 @@
       start_run();
       case (name)
         "workload": test_workload(490.0, "read_rate_pct", "write_rate_pct", 1);
-        "rate511": test_workload(511.0, "read_rate_511_pct", "write_rate_511_pct", 0);
+        "rate511": test_workload(511.0, "read_rate_511_pct", "write_rate_511_pct", 0, 0);
+        "rate": test_rate();
         "reset_clk": test_reset_clk();
         "reset_pclk": test_reset_pclk();
         "reset_sweep": test_reset_sweep();
@@ -3939,6 +4395,8 @@
         "end_zero": test_end_zero();
         "end_max": test_end_max();
         "end_quarantine": test_end_quarantine();
+        "early_line": test_early_line();
+        "wr_fall": test_wr_fall();
         default: fail($sformatf("unknown test %s", name));
       endcase
       idle_checks();

Functional ECO 2, bench. Applied after tb.patch. A completion line that a power-down cuts between its
beats is dropped without protocol_error, so end_power now requires protocol_error clear after each
power-down, and the reference model gives the receiver's view of a link fall. New tests: cut_power and
cut_reset (a line's beat 0 in each cycle around a power-down or rst_n, at both slot phases), first_alone
(a first beat alone with the link up), end_zero and end_max (status-3 lines with READ_TIMEOUT = 0 and
0xFFFF) and end_quarantine (a status-3 line for each of 32 quarantined tags).

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -71,6 +71,27 @@
    * - ``+test=end_sustained``
      - Sustained traffic without and then with status-3 reads in one stream: no timeout, every tag back,
        and the issue rate and the other streams' shares held
+   * - ``+test=cut_power``
+     - A power-down with a one-line read's beat 0 on the port in each cycle from 3 before to 3 after the
+       link fall, at both slot phases, the line sent against the link state where the far side would see
+       it low. Every busy stream ends in error and protocol_error stays clear. After power-up a second beat
+       alone on the cut line's tag and index is dropped with protocol_error, and traffic resumes.
+   * - ``+test=cut_reset``
+     - The same with ``rst_n`` asserted from 3 cycles before to 3 cycles after beat 0
+   * - ``+test=first_alone``
+     - A first beat alone while the link is up, followed by its read's line in the next cycle or 20 cycles
+       later, at both slot phases: protocol_error, no credit for it, and the line taken
+   * - ``+test=end_zero``
+     - READ_TIMEOUT = 0: one-line reads at each phase of the tick, whose status-3 line is on the port 1 to
+       4 and 16 cycles after the request. Every read times out and its tag stays quarantined. The line is
+       taken without a flag up to two cycles before the read fails, and later dropped with protocol_error.
+   * - ``+test=end_max``
+     - READ_TIMEOUT = 0xFFFF: status-3 lines at set places in their reads, and a status-3 line and a data
+       line each held 20,000 cycles on the oldest read, with no timeout
+   * - ``+test=end_quarantine``
+     - All 32 tags quarantined by timeouts, then a status-3 line for each, every one dropped with
+       protocol_error and ending nothing. A stream loaded then gets no read until ``rst_n``, after which
+       every tag is back in use.
 
 A run may name several tests separated by commas (``+test=timeout,end_timeout``), each started from
 both resets, which keeps the sign-off runs within their count of twelve.
@@ -81,15 +102,19 @@
 past its round trip after the line, far short of the read timeout, and end with a stream of 32 reads
 under a round trip of 1,200 cycles, which must take every tag that is not quarantined.
 
-A power-down whose link fall cuts a completion line between its beats inside the engine leaves
-IRQ_STATUS.protocol_error set, as a first beat without its second. The interface does not rule on this
-case, so ``+test=end_power`` only reports it.
+The reference model also gives the completion receiver's view of a link fall. A beat reaches the
+receiver two cycles after it is on the port, and a power-down lowers the receiver's own link state in the
+cycle in which the pins show the fall, so only a beat on the port 3 cycles or more before the fall is
+taken. A first beat whose second is cut off that way is dropped without protocol_error. ``rst_n`` stops
+the partition's clock at its first edge, so nothing that it cuts is reported. ``+test=end_reset`` and
+``+test=end_power`` require protocol_error to be clear after every fall.
 
 The reference model predicts the cycle of each read timeout from the phase of the read timer's tick,
 as the *Migration stream engine specification* gives it in section Read failures. The model needs the
 cycle in which the partition left reset, and takes it from the rise of the link states, which is 8
 cycles later when the far side is idle at power-up. ``+test=timeout`` restarts the link that way before
-its probes.
+its probes. A read whose timeout cycle has passed before it heads the drain, as every read does with
+READ_TIMEOUT = 0, fails instead in the first write slot from 4 cycles after its request.
 
 Faults that a zero-delay simulation cannot see
 ----------------------------------------------
--- a/tb/mse_read_responder.sv
+++ b/tb/mse_read_responder.sv
@@ -273,6 +273,32 @@
     drive_beat(0);
   endtask
 
+  // A single beat asked for by the test. While the link is up it is sent as a
+  // line is, on a credit, and a second beat gets its credit back.
+  function automatic bit single_due(bit up);
+    if (beat_queue.size() == 0 || beat_queue[0].at > cycle || second_beat) return 0;
+    return beat_queue[0].any_link || (up && !flushing);
+  endfunction
+
+  task automatic drive_single(beat_t entry, bit up);
+    logic [255:0] data;
+    logic [63:0] base;
+    base = {tag_addr[entry.tag][63:9], entry.line[2:0], 6'd0} + 32 * entry.half;
+    for (int i = 0; i < 32; i++) data[8*i +: 8] = src_byte(base + i);
+    cpl_valid <= 1'b1;
+    cpl_tag <= entry.tag[4:0];
+    cpl_beat <= {entry.line[2:0], entry.half};
+    cpl_status <= 2'd0;
+    cpl_data <= data;
+    cpl_parity <= byte_parity(data);
+    beat_drive_cycle = cycle;
+    if (up && !flushing) begin
+      if (cpl_cred <= 0) fail($sformatf("single beat of tag %0d line %0d without a completion credit", entry.tag, entry.line));
+      cpl_cred--;
+      if (entry.half) cpl_credit_due.push_back(cycle + CPL_CREDIT_CYCLES);
+    end
+  endtask
+
   function automatic cpl_line_t stray_line(int tag, int line, logic [2:0] kind, longint at);
     cpl_line_t entry;
     entry.tag = tag[4:0];
@@ -789,7 +815,9 @@
       end
 
       // Completion beats
-      if (!up || flushing) begin
+      if (single_due(up)) begin
+        drive_single(beat_queue.pop_front(), up);
+      end else if (!up || flushing) begin
         cpl_valid <= 1'b0;
       end else if (second_beat) begin
         drive_beat(1);
--- a/tb/mse_ref_pkg.sv
+++ b/tb/mse_ref_pkg.sv
@@ -364,6 +364,41 @@
     return tick_origin + 16 * (stamp + ticks) + TIMEOUT_SLOT;
   endfunction
 
+  // A read whose timeout cycle has passed by the time it heads the drain, as
+  // every read does with READ_TIMEOUT = 0, fails in the first write slot from
+  // HEAD_LEAD cycles after its request instead
+  localparam int HEAD_LEAD = 4;
+
+  function automatic longint read_fail_cycle(longint request_cycle, int ticks);
+    longint due;
+    longint earliest;
+    due = read_timeout_cycle(request_cycle, ticks);
+    earliest = request_cycle + HEAD_LEAD;
+    if ((earliest - tick_origin) % 2 != TIMEOUT_SLOT % 2) earliest++;
+    return due > earliest ? due : earliest;
+  endfunction
+
+  // Completion beats around a fall of the link states, which the pins show
+  // first in cycle fall. The receiver takes a beat two cycles after it is on
+  // the port, and a power-down lowers the receiver's own copy of the link
+  // state in cycle fall too, so only a beat on the port by cycle fall - 3 is
+  // taken. A first beat taken without its second is dropped, and it sets
+  // protocol_error only while the receiver's link state is still high in the
+  // cycle after it, so a line that the fall cuts between its beats sets none.
+  // rst_n stops the partition's clock and resets the strip's event path at its
+  // first edge, so nothing that it cuts is reported.
+  localparam int RX_LAG = 2;
+
+  function automatic bit rx_takes(longint port_cycle, longint fall_cycle);
+    return fall_cycle < 0 || port_cycle + RX_LAG < fall_cycle;
+  endfunction
+
+  function automatic bit first_beat_error(longint first_cycle, bit second_sent, longint fall_cycle, bit by_reset);
+    if (by_reset || !rx_takes(first_cycle, fall_cycle)) return 0;
+    if (!rx_takes(first_cycle + 1, fall_cycle)) return 0;
+    return !second_sent;
+  endfunction
+
   // Read responder settings
   int rtt_cycles = 200;
   int spread = 32;
@@ -389,6 +424,17 @@
   int inject_end_tag[$];
   int inject_end_line[$];
   bit quarantined[32] = '{default: 0};
+  // Single completion beats that a test drives outside any line, each in its
+  // own cycle (on the port one cycle later). With any_link set the beat goes
+  // out whatever the link state, as a far side that breaks the interface would.
+  typedef struct {
+    int tag;
+    int line;
+    bit half;
+    longint at;
+    bit any_link;
+  } beat_t;
+  beat_t beat_queue[$];
 
   // Read responder statistics
   longint cpl_lines = 0;
@@ -404,6 +450,7 @@
   longint line_drive_cycle [32] = '{default: -1};
   longint stray_lines = 0;
   longint stray_drive_cycle = -1;
+  longint beat_drive_cycle = -1;
 
   // Write receiver settings
   int wr_credits = 12;
--- a/tb/mse_test_pkg.sv
+++ b/tb/mse_test_pkg.sv
@@ -2557,6 +2557,7 @@
       longint asserted;
       longint fell_first;
       longint fell_last;
+      logic [31:0] status;
       string kind;
 
       kind = power ? "power-down" : "rst_n";
@@ -2625,15 +2626,10 @@
         wait_idle(list, 3000);
         check_streams(list);
 
-        // A power-down that cuts a line between its beats leaves a protocol
-        // error, which the interface does not rule on, so it is only reported
-        if (power) begin
-          logic [31:0] status;
-          apb_read(REG_IRQ_STATUS, status);
-          if (status[IRQ_PROTOCOL]) note($sformatf("protocol error after the power-down at offset %0d", offset));
-        end else begin
-          expect_irq_bit(IRQ_PROTOCOL, 0);
-        end
+        // A line that the fall cuts between its beats is dropped without a
+        // protocol error, after a power-down as after rst_n
+        apb_read(REG_IRQ_STATUS, status);
+        if (status[IRQ_PROTOCOL]) fail($sformatf("%s at offset %0d: protocol_error set after the link fell", kind, offset));
         clear_irq();
 
         list.delete();
@@ -2784,6 +2780,510 @@
       check_tags_back(0);
     endtask
 
+    // Lines cut by a link fall
+
+    // The partition's cycle 0 from the rise of the link states, which holds when
+    // the far side is idle at power-up, as after every restart below
+    function void take_origin();
+      tick_origin = link_rise_cycle - TICK_LEAD;
+    endfunction
+
+    // Cycles from a call of power_off() to the fall of the link states at the pins
+    int power_lead = -1;
+    int cut_cases = 0;
+
+    // One line cut by a power-down (power) or by rst_n. A one-line read has its
+    // line held back while two long streams have all their reads in flight, and
+    // the line's beat 0 goes on the port in cycle first, of the given slot phase.
+    // A power-down is timed so that beat 0 comes offset cycles after the link
+    // fall, and rst_n is asserted offset cycles after beat 0. A far side that still
+    // sees the link up when beat 0 is due sends the line and stops at the fall.
+    // One that would see it low sends the whole line anyway, against the
+    // interface, so that a beat is on the port in every case.
+    task cut_case(bit power, int offset, int phase);
+      transfer list[$];
+      transfer t;
+      transfer next;
+      logic [31:0] status;
+      logic [63:0] base;
+      longint first;
+      longint fall;
+      longint limit;
+      longint lone;
+      bit natural;
+      bit second_sent;
+      bit expected;
+      int index;
+      int tag;
+      string what;
+
+      base = 64'hD_0000 + 64'h4000 * 64'(cut_cases);
+      index = cut_cases % 8;
+      cut_cases++;
+      list.delete();
+      t = new_transfer(0, src_base(0) + base + 64'(64 * index), dst_base(0) + base + 64'h11, 64);
+      t.inject_chunk = 0;
+      t.inject = INJECT_WITHHOLD;
+      list.push_back(t);
+      load(t);
+      for (int s = 1; s < STREAMS && s < 3; s++)
+        list.push_back(new_transfer(s, src_base(s) + base + 64'h7, dst_base(s) + base + 64'h3C, 8192));
+      for (int i = 1; i < list.size(); i++) load(list[i]);
+      limit = now_cycle + 2000;
+      while (t.read_tags.size() == 0 && now_cycle < limit) @(clk_edge);
+      #(skew_ns);
+      if (t.read_tags.size() == 0) begin
+        fail($sformatf("%s cut, offset %0d: the read to cut was never issued", power ? "power-down" : "rst_n", offset));
+        return;
+      end
+      tag = t.read_tags[0];
+      quarantined[tag] = 0;
+      t.fail_chunk = -1;
+      t.fail_cycle = -1;
+
+      first = now_cycle + 40;
+      if ((first - tick_origin) % 2 != phase) first++;
+      fall = power ? first - offset : first + offset + 1;
+      natural = first - 1 < fall;
+      second_sent = natural ? first < fall : 1;
+      if (natural) begin
+        release_cycle = first - 1;
+        release_withheld = 1;
+      end else begin
+        beat_queue.push_back('{tag: tag, line: index, half: 0, at: first - 1, any_link: 1});
+        beat_queue.push_back('{tag: tag, line: index, half: 1, at: first, any_link: 1});
+      end
+      if (power) what = $sformatf("cut_power: beat 0 %0d cycles %s the link fall, slot phase %0d", offset < 0 ? -offset : offset,
+                                  offset < 0 ? "before" : "after", phase);
+      else what = $sformatf("cut_reset: rst_n %0d cycles %s beat 0, slot phase %0d", offset < 0 ? -offset : offset,
+                            offset < 0 ? "before" : "after", phase);
+      what = $sformatf("%s (tag %0d, line %0d, beat 0 in cycle %0d%s)", what, tag, index, first,
+                       natural ? "" : ", sent against the link state");
+
+      // The fall
+      if (power) begin
+        while (now_cycle < fall - power_lead) @(clk_edge);
+        power_off();
+        wait_cycles(50);
+        power_on();
+      end else begin
+        while (now_cycle < first + offset - 1) @(clk_edge);
+        #(skew_ns);
+        drive.rst_n = 1'b0;
+        reset_cycle = now_cycle;
+        repeat (RST_CYCLES) @(clk_edge);
+        #(skew_ns);
+        drive.rst_n = 1'b1;
+        wait_link(3000);
+      end
+      take_origin();
+      release_withheld = 0;
+      release_cycle = 0;
+      $display("%s: link fell in cycle %0d", what, link_fall_cycle);
+      if (link_fall_cycle != fall) fail($sformatf("%s: case not reached, the link fell in cycle %0d, not %0d", what,
+                                                   link_fall_cycle, fall));
+      if (natural && line_drive_cycle[tag] != first - 1)
+        fail($sformatf("%s: case not reached, beat 0 was on the port in cycle %0d", what, line_drive_cycle[tag] + 1));
+      if (!natural && beat_drive_cycle != first)
+        fail($sformatf("%s: case not reached, beat 1 was on the port in cycle %0d", what, beat_drive_cycle + 1));
+
+      // Every stream was busy and ends in error; protocol_error as the model gives it
+      wait_idle(list, 3000);
+      check_streams(list);
+      expected = first_beat_error(first, second_sent, fall, !power);
+      apb_read(REG_IRQ_STATUS, status);
+      if (status[IRQ_PROTOCOL] !== expected)
+        fail($sformatf("%s: protocol_error %0d, expected %0d", what, status[IRQ_PROTOCOL], expected));
+      clear_irq();
+
+      // No first beat is left over: a second beat alone on the cut line's tag and
+      // index is dropped as a second beat without its first, and returns a credit
+      lone = now_cycle + 20;
+      beat_queue.push_back('{tag: tag, line: index, half: 1, at: lone, any_link: 0});
+      wait_cycles(60);
+      if (beat_drive_cycle != lone) fail($sformatf("%s: case not reached, the lone second beat went out in cycle %0d",
+                                                   what, beat_drive_cycle + 1));
+      apb_read(REG_IRQ_STATUS, status);
+      if (!status[IRQ_PROTOCOL]) fail($sformatf("%s: a second beat alone after the restart set no protocol_error", what));
+      clear_irq();
+
+      // Traffic resumes, first on the cut line's index
+      list.delete();
+      next = new_transfer(0, src_base(0) + base + 64'h2000 + 64'(64 * index), dst_base(0) + base + 64'h2005, 64);
+      list.push_back(next);
+      if (STREAMS > 1) list.push_back(new_transfer(1, src_base(1) + base + 64'h2000, dst_base(1) + base + 64'h2030, 2048));
+      run_groups(list, 20000);
+      if (next.first_read_tag != tag) note($sformatf("%s: the next read took tag %0d", what, next.first_read_tag));
+      expect_irq_bit(IRQ_PROTOCOL, 0);
+      clear_irq();
+    endtask
+
+    // A power-down or rst_n with a line's beat 0 on the port in each cycle from
+    // three before to three after the link fall (power-down) or the reset's
+    // assertion, at both slot phases
+    task test_cut(bit power);
+      longint called;
+
+      rtt_cycles = 400;
+      spread = 0;
+      nak_every = 0;
+      configure(16'h0100, 16'h0010);
+      clear_irq();
+      strict_x = power;
+      if (power) begin
+        called = now_cycle;
+        power_off();
+        power_lead = int'(link_fall_cycle - called);
+        wait_cycles(50);
+        power_on();
+      end else begin
+        reset_core(RST_CYCLES);
+        wait_link(3000);
+      end
+      take_origin();
+      for (int phase = 0; phase < 2; phase++) begin
+        for (int offset = -3; offset <= 3; offset++) cut_case(power, offset, phase);
+      end
+      strict_x = 0;
+    endtask
+
+    // A first beat alone while the link is up: dropped with protocol_error and
+    // without a credit. The read's own line follows in the next cycle or 20
+    // cycles later and must be taken. The far side is a credit short after each
+    // case, which a link restart gives back.
+    task first_alone_case(int gap, int phase);
+      transfer list[$];
+      transfer t;
+      logic [31:0] status;
+      logic [63:0] base;
+      longint first;
+      longint limit;
+      bit expected;
+      int index;
+      int tag;
+      string what;
+
+      base = 64'hE_0000 + 64'h1000 * 64'(cut_cases);
+      index = (3 * cut_cases + 1) % 8;
+      cut_cases++;
+      t = stream_transfer(cut_cases, 64'h4000 + base + 64'(64 * index), base + 64'h29, 64);
+      t.inject_chunk = 0;
+      t.inject = INJECT_WITHHOLD;
+      list.push_back(t);
+      load(t);
+      limit = now_cycle + 2000;
+      while (t.read_tags.size() == 0 && now_cycle < limit) @(clk_edge);
+      #(skew_ns);
+      if (t.read_tags.size() == 0) begin
+        fail($sformatf("first beat alone, gap %0d: no read", gap));
+        return;
+      end
+      tag = t.read_tags[0];
+      quarantined[tag] = 0;
+      t.fail_chunk = -1;
+      t.fail_cycle = -1;
+
+      first = now_cycle + 10;
+      if ((first - tick_origin) % 2 != phase) first++;
+      beat_queue.push_back('{tag: tag, line: index, half: 0, at: first - 1, any_link: 0});
+      release_cycle = first - 1 + gap;
+      release_withheld = 1;
+      what = $sformatf("first_alone: beat 0 alone in cycle %0d, slot phase %0d, its line %0d cycles later (tag %0d, line %0d)",
+                       first, phase, gap, tag, index);
+      wait_idle(list, 3000);
+      release_withheld = 0;
+      release_cycle = 0;
+      if (beat_drive_cycle != first - 1 || line_drive_cycle[tag] != first - 1 + gap)
+        fail($sformatf("%s: case not reached, the beat in cycle %0d and the line in %0d", what, beat_drive_cycle + 1,
+                       line_drive_cycle[tag] + 1));
+      expected = first_beat_error(first, 0, -1, 0);
+      apb_read(REG_IRQ_STATUS, status);
+      if (status[IRQ_PROTOCOL] !== expected)
+        fail($sformatf("%s: protocol_error %0d, expected %0d", what, status[IRQ_PROTOCOL], expected));
+      check_streams(list);
+      if (outstanding_reads == 0 && cpl_credit_level != mse_pkg::CPL_CREDITS - 1)
+        fail($sformatf("%s: the far side holds %0d completion credits, expected %0d", what, cpl_credit_level,
+                       mse_pkg::CPL_CREDITS - 1));
+      clear_irq();
+      reset_core(RST_CYCLES);
+      wait_link(3000);
+      take_origin();
+    endtask
+
+    task test_first_alone();
+      rtt_cycles = 100;
+      spread = 0;
+      nak_every = 0;
+      configure(16'h0100, 16'h0010);
+      clear_irq();
+      reset_core(RST_CYCLES);
+      wait_link(3000);
+      take_origin();
+      for (int gap = 1; gap <= 20; gap += 19) begin
+        for (int phase = 0; phase < 2; phase++) first_alone_case(gap, phase);
+      end
+    endtask
+
+    // Status-3 lines at the limits of READ_TIMEOUT and with every tag quarantined
+
+    // A one-line read issued at the given phase of the tick, whose only line is
+    // its status-3 line, on the port delay cycles after the request. With
+    // READ_TIMEOUT = 0 the read always times out first. The line is taken
+    // without a flag up to two cycles before the read fails, and later it is
+    // dropped as a line for a quarantined tag.
+    task zero_probe(int probe, int phase, int delay);
+      transfer t;
+      transfer list[$];
+      logic [31:0] status;
+      longint grant;
+      longint limit;
+      longint drive_at;
+      string what;
+      int stream;
+      int expected;
+      bit flagged;
+
+      stream = probe % STREAMS;
+      t = new_transfer(stream, src_base(stream) + 64'hA_0000 + 64'(probe) * 64'h240,
+                       dst_base(stream) + 64'hA_0000 + 64'(probe) * 64'h240 + 64'(probe % 64), 64);
+      t.add_end(0, 0, 0, 2'b11, 1, 0);
+      t.ends[0].hold = 1;
+      expected = lowest_free_tag();
+      load(t);
+
+      // A credit seen in cycle c gives a request in cycle c + CREDIT_TO_REQUEST
+      grant = now_cycle + 4;
+      while (read_phase(grant + CREDIT_TO_REQUEST) != phase) grant++;
+      credit_at.push_back(grant);
+      drive_at = grant + CREDIT_TO_REQUEST + delay - 1;
+      release_cycle = drive_at;
+      release_withheld = 1;
+      limit = grant + 200;
+      while (t.first_read_cycle < 0 && now_cycle < limit) @(clk_edge);
+      if (t.first_read_cycle < 0) begin
+        fail($sformatf("end_zero probe %0d: no read after its request credit", probe));
+        return;
+      end
+      what = $sformatf("end_zero probe %0d: request in cycle %0d at phase %0d on tag %0d, status-3 line on the port in cycle %0d",
+                       probe, t.first_read_cycle, read_phase(t.first_read_cycle), t.first_read_tag, drive_at + 1);
+      $display("%s", what);
+      if (read_phase(t.first_read_cycle) != phase) fail($sformatf("%s: case not reached, phase %0d", what, phase));
+      if (t.first_read_tag != expected)
+        fail($sformatf("%s: expected tag %0d, the lowest tag not quarantined", what, expected));
+      wait_streams(32'd1 << stream, 3000);
+      if (line_drive_cycle[t.first_read_tag] != drive_at)
+        fail($sformatf("%s: case not reached, the line went out in cycle %0d", what, line_drive_cycle[t.first_read_tag] + 1));
+      release_cycle = 0;
+      flagged = drive_at + 1 >= read_fail_cycle(t.first_read_cycle, 0) - 1;
+      apb_read(REG_IRQ_STATUS, status);
+      if (status[stream] || !status[IRQ_ERROR + stream]) fail($sformatf("%s: the read did not time out", what));
+      if (status[IRQ_PROTOCOL] !== flagged)
+        fail($sformatf("%s: protocol_error %0d, expected %0d", what, status[IRQ_PROTOCOL], flagged));
+      list.push_back(t);
+      check_streams(list);
+      clear_irq();
+    endtask
+
+    // READ_TIMEOUT = 0 fails every oldest read that waits for a line at once, so
+    // no status-3 line can beat it: one-line reads at each phase of the tick,
+    // with the status-3 line 1 to 4 cycles after the request, and 16. Each tag
+    // stays quarantined until the link restarts.
+    task test_end_zero();
+      int probes;
+
+      rtt_cycles = 16;
+      spread = 0;
+      nak_every = 0;
+      configure(16'h0000, 16'h0010);
+      expect_register(REG_READ_TIMEOUT, 32'h0000_0000);
+      clear_irq();
+      restart_timer();
+      probes = 0;
+      for (int delay = 1; delay <= 4; delay++) begin
+        if (delay > 1) begin
+          expect_quarantines(16);
+          restart_timer();
+        end
+        for (int phase = 0; phase < 16; phase++) zero_probe(probes++, phase, delay);
+      end
+      expect_quarantines(16);
+      restart_timer();
+      for (int phase = 0; phase < 16; phase += 5) zero_probe(probes++, phase, 16);
+      req_credits = 4;
+      req_credit_budget = -1;
+      expect_quarantines(4);
+      reset_core(RST_CYCLES);
+      wait_link(3000);
+      check_tags_back(0);
+      apb_write(REG_READ_TIMEOUT, 32'h0000_0100);
+    endtask
+
+    // READ_TIMEOUT = 0xFFFF, 1,048,560 cycles: status-3 lines end their reads as
+    // at any other setting, one of them held 20,000 cycles on the oldest read,
+    // and a data line held as long still completes its read
+    task test_end_max();
+      transfer list[$];
+      transfer t;
+      longint limit;
+      int tag;
+
+      rtt_cycles = 150;
+      spread = 32;
+      nak_every = 0;
+      configure(16'hFFFF, 16'h0010);
+      expect_register(REG_READ_TIMEOUT, 32'h0000_FFFF);
+      clear_irq();
+
+      list.push_back(stream_transfer(0, 64'hB_0000, 64'hB_0013, 4096));
+      list[0].add_end(2, 0, 5);
+      list.push_back(stream_transfer(1, 64'hB_0040, 64'hB_0027, 4096));
+      list[1].add_end(3, 4, 2);
+      list.push_back(stream_transfer(2, 64'hB_0000, 64'hB_0005, 4096));
+      list[2].add_end(1, -1, 0);
+      list.push_back(stream_transfer(3, 64'hB_0145, 64'hB_003A, 3000));
+      list[3].add_end(0, 1, 1, 2'b01);
+      run_groups(list, 20000);
+
+      // The oldest read's status-3 line, 20,000 cycles after its two data lines
+      list.delete();
+      t = stream_transfer(0, 64'hB_8000, 64'hB_8021, 512);
+      t.add_end(0, 2, 6, 2'b11, 1, 0);
+      t.ends[0].hold = 1;
+      list.push_back(t);
+      load(t);
+      limit = now_cycle + 2000;
+      while (t.read_tags.size() == 0 && now_cycle < limit) @(clk_edge);
+      #(skew_ns);
+      if (t.read_tags.size() == 0) begin
+        fail("end_max: the read to hold was never issued");
+      end else begin
+        tag = t.read_tags[0];
+        quarantined[tag] = 0;
+        t.fail_cycle = -1;
+        release_tags.push_back(tag);
+        release_at.push_back(t.first_read_cycle + 20000);
+        wait_idle(list, 24000);
+        check_streams(list);
+        check_ended(list);
+        if (line_drive_cycle[tag] != t.first_read_cycle + 20000)
+          fail($sformatf("end_max: case not reached, the status-3 line went out %0d cycles after the request",
+                         line_drive_cycle[tag] - t.first_read_cycle));
+        if (lowest_free_tag() != 0) fail("end_max: a tag is quarantined after the held status-3 line");
+      end
+
+      // A data line held as long
+      list.delete();
+      t = stream_transfer(1, 64'hB_9000, 64'hB_9009, 64);
+      t.inject_chunk = 0;
+      t.inject = INJECT_WITHHOLD;
+      list.push_back(t);
+      load(t);
+      limit = now_cycle + 2000;
+      while (t.read_tags.size() == 0 && now_cycle < limit) @(clk_edge);
+      #(skew_ns);
+      if (t.read_tags.size() == 0) begin
+        fail("end_max: the data read to hold was never issued");
+      end else begin
+        tag = t.read_tags[0];
+        quarantined[tag] = 0;
+        t.fail_chunk = -1;
+        t.fail_cycle = -1;
+        release_cycle = t.first_read_cycle + 20000;
+        release_withheld = 1;
+        wait_idle(list, 24000);
+        release_withheld = 0;
+        release_cycle = 0;
+        check_streams(list);
+        if (line_drive_cycle[tag] != t.first_read_cycle + 20000)
+          fail($sformatf("end_max: case not reached, the data line went out %0d cycles after the request",
+                         line_drive_cycle[tag] - t.first_read_cycle));
+      end
+      expect_irq_bit(IRQ_PROTOCOL, 0);
+      check_tags_back(0);
+    endtask
+
+    // Every tag quarantined by a read timeout, each read's status-3 line held
+    // back, and then sent: each is dropped with protocol_error and ends nothing.
+    // A stream loaded then gets no read until rst_n, after which every tag is
+    // back in use.
+    task test_end_quarantine();
+      transfer list[$];
+      transfer t;
+      logic [31:0] status;
+      bit [31:0] taken;
+      int tags[$];
+      int count;
+
+      rtt_cycles = 100;
+      spread = 0;
+      nak_every = 0;
+      configure(16'h0002, 16'h0010);
+      clear_irq();
+      count = 0;
+      taken = '0;
+      while (count < 32) begin
+        list.delete();
+        for (int s = 0; s < STREAMS && count < 32; s++) begin
+          t = stream_transfer(s, 64'hF_0000 + 64'h240 * 64'(count), 64'hF_0000 + 64'h240 * 64'(count) + 64'(count), 64);
+          t.add_end(0, 0, 0, 2'b11, 1, 0);
+          t.ends[0].hold = 1;
+          list.push_back(t);
+          count++;
+        end
+        load_all(list);
+        wait_idle(list, 3000);
+        check_streams(list);
+        foreach (list[i]) begin
+          if (list[i].read_tags.size() != 1) begin
+            fail($sformatf("end_quarantine: %s issued %0d reads", list[i].name(), list[i].read_tags.size()));
+          end else begin
+            if (taken[list[i].read_tags[0]]) fail($sformatf("end_quarantine: quarantined tag %0d issued again",
+                                                             list[i].read_tags[0]));
+            taken[list[i].read_tags[0]] = 1;
+            tags.push_back(list[i].read_tags[0]);
+          end
+        end
+      end
+      expect_quarantines(32);
+      expect_irq_bit(IRQ_PROTOCOL, 0);
+
+      // A status-3 line for each quarantined tag
+      foreach (tags[i]) begin
+        longint sent;
+        sent = now_cycle;
+        release_tags.push_back(tags[i]);
+        release_at.push_back(sent);
+        wait_cycles(40);
+        if (line_drive_cycle[tags[i]] < sent)
+          fail($sformatf("end_quarantine: the status-3 line of quarantined tag %0d was not sent", tags[i]));
+        apb_read(REG_IRQ_STATUS, status);
+        if (!status[IRQ_PROTOCOL])
+          fail($sformatf("end_quarantine: a status-3 line for quarantined tag %0d set no protocol error", tags[i]));
+        if (status & ((STREAM_MASK << IRQ_ERROR) | STREAM_MASK))
+          fail($sformatf("end_quarantine: a status-3 line for quarantined tag %0d ended a stream (IRQ_STATUS %h)", tags[i],
+                         status));
+        clear_irq();
+      end
+      if (cpl_credit_level != mse_pkg::CPL_CREDITS)
+        fail($sformatf("end_quarantine: the far side holds %0d completion credits after the status-3 lines",
+                       cpl_credit_level));
+
+      // No tag left: a stream stays busy without a read until rst_n aborts it
+      list.delete();
+      t = stream_transfer(0, 64'hF_C000, 64'hF_C00D, 1024);
+      list.push_back(t);
+      load(t);
+      wait_cycles(1500);
+      if (t.first_read_cycle >= 0) fail("end_quarantine: a read was issued with every tag quarantined");
+      expect_register(REG_STREAM_BUSY, 32'd1 << t.stream, 32'd1 << t.stream);
+      reset_core(RST_CYCLES);
+      wait_link(3000);
+      t.aborted = 1;
+      wait_idle(list, 2000);
+      check_streams(list);
+      check_tags_back(0);
+    endtask
+
     // Settings of the far side back to their values at time zero, for the
     // next test of a run
     function void restore_defaults();
@@ -2815,6 +3315,7 @@
       wr_credit_pause = 0;
       hold_next = 0;
       held_seqs.delete();
+      beat_queue.delete();
       strict_x = 0;
       window_on = 0;
     endfunction
@@ -2860,6 +3361,12 @@
         "end_reset": test_end_reset(0);
         "end_power": test_end_reset(1);
         "end_sustained": test_end_sustained();
+        "cut_power": test_cut(1);
+        "cut_reset": test_cut(0);
+        "first_alone": test_first_alone();
+        "end_zero": test_end_zero();
+        "end_max": test_end_max();
+        "end_quarantine": test_end_quarantine();
         default: fail($sformatf("unknown test %s", name));
       endcase
       idle_checks();

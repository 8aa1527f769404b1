Functional ECO 3, bench. Applied after tb2.patch. Every accepted descriptor must now end in exactly one of
rejected, its stream's DONE and its stream's ERR, and check_streams reads the rejected bit with the stream
bits. rst_n after the clk side has taken a command must abort it, a stream whose last ACK came 16 cycles
before the link fell must report DONE, and both resets together must leave nothing reported. pclk's period
and phase come from +pclk_ns and +pclk_phase_ns, resets are held exactly their minimum in cycles of their
own clock, and the crossing sweeps move pclk to four phases and a longer period within the run. The reset
sweep adds both resets together, a power-down around DESC_GO, rst_n around a second DESC_GO for a stream
still running and a power-down at one offset of it, which must report rejected beside the stream's ERR, and
rst_n around DESC_GO for stream numbers 7 and 15, which must be rejected alone. mbist adds an MBIST start
cut by rst_n, rejected while it cannot have started, and one with a stream busy, rejected beside the
stream's ERR. reset_clk's test-mode part adds rst_n after a finished MBIST run, which must set no bit, and
around a zero-length descriptor's take, which must report rejected or ERR, never both. New test: reset_done
(rst_n in each cycle from a stream's end until its next descriptor's outcome has crossed).

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -19,11 +19,17 @@
    * - ``+test=rate511``
      - The same at 511 cycles, rate reported only
    * - ``+test=reset_clk``
-     - ``rst_n`` in mid-traffic, in test mode, and shortly after a stream's end
+     - ``rst_n`` in mid-traffic, in test mode (after a finished MBIST run, and across a zero-length
+       descriptor's take), and shortly after a stream's end
    * - ``+test=reset_pclk``
      - ``presetn`` in mid-traffic, with an access in the first pclk cycle after it
    * - ``+test=reset_sweep``
-     - Each reset at each cycle of a descriptor transfer, then both together
+     - Each reset alone, both together and a power-down at each cycle of a descriptor transfer, at
+       several pclk settings, ``rst_n`` across a second DESC_GO for a stream still running and across
+       DESC_GO for stream numbers the engine lacks, then both resets together in mid-traffic
+   * - ``+test=reset_done``
+     - ``rst_n`` in each cycle from a stream's end until the outcome of its next descriptor, loaded at
+       once, has crossed to pclk, at several pclk settings
    * - ``+test=power``
      - The rail switched off in mid-traffic and while idle, and a withdrawn request
    * - ``+test=protocol``
@@ -35,7 +41,8 @@
      - Short and unaligned streams, reload rules, a short reset with completions in flight, tag reuse
        and the paced round robin
    * - ``+test=mbist``
-     - MBIST cut by ``rst_n``, a full run, and starts that must be refused
+     - MBIST cut by ``rst_n``, an MBIST start cut by ``rst_n`` in each cycle around its take on an idle
+       engine and with a stream busy, a full run, and starts that must be refused
    * - ``+test=apb``
      - The register file
    * - ``+test=timeout``
@@ -96,6 +103,129 @@
 A run may name several tests separated by commas (``+test=timeout,end_timeout``), each started from
 both resets, which keeps the sign-off runs within their count of twelve.
 
+Clocks and resets
+-----------------
+
+The clocks are set by plusargs. ``+period_ns`` gives the clk period (1.0 ns unless given), ``+pclk_ns``
+the pclk period (10 ns) and ``+pclk_phase_ns`` the delay before pclk starts (2.7 ns). pclk first rises
+half a period after that delay, and its default edges never meet a clk edge. A reset that a test applies
+lasts exactly its minimum in cycles of its own clock, 32 clk cycles for ``rst_n`` and 4 pclk cycles for
+``presetn``, because it is released at the same point of the cycle at which it fell. Only the two resets
+that start each test and the ``rst_n`` during which ``test_mode`` falls are held longer. Note that delays
+are rounded to the bench's 1 ps precision, so that ``+period_ns=0.833`` runs clk at 834 ps.
+
+The crossing sweeps move pclk within their run, because the runs are fixed in number. pclk is moved by
+stretching one of its low phases, never by shortening one, and each setting is shown in the log.
+
+.. list-table:: pclk settings of the crossing sweeps
+   :header-rows: 1
+   :widths: 12 28 60
+
+   * - Setting
+     - Period
+     - Rising edge
+   * - 0
+     - ``+pclk_ns``
+     - Where ``+pclk_phase_ns`` puts it, 0.2 of a clk cycle after clk at 1 ns
+   * - 1 to 3
+     - ``+pclk_ns``
+     - 0.25, 0.5 and 0.75 of a clk cycle later than in setting 0
+   * - 4
+     - 1.037 times ``+pclk_ns``
+     - As in setting 0 at first. The period is no whole number of clk cycles at either grade, so the
+       edge moves against clk from one pclk cycle to the next.
+
+.. list-table:: Crossing sweeps
+   :header-rows: 1
+   :widths: 34 16 50
+
+   * - Sweep
+     - Settings
+     - Offsets
+   * - ``rst_n`` around DESC_GO (``reset_sweep``)
+     - 0 to 4
+     - From 4 cycles before the pclk edge that completes DESC_GO to 4 cycles after the transfer's end.
+       At settings 1 to 3 each cycle up to 23 and every third cycle after that.
+   * - ``rst_n`` around a second DESC_GO for a stream still running (``reset_sweep``)
+     - 0 to 4
+     - As for ``rst_n`` around DESC_GO
+   * - ``presetn``, and both resets together, around DESC_GO (``reset_sweep``)
+     - 0 and 4
+     - As for ``rst_n``, each cycle
+   * - A power-down around DESC_GO (``reset_sweep``)
+     - 0 and 4
+     - Each cycle from 4 before to 23 after, while the load is in flight
+   * - A power-down around a second DESC_GO for a stream still running (``reset_sweep``)
+     - 0 and 4
+     - One, at which the link falls at the pins 3 cycles after the clk side has surely taken the command
+   * - ``rst_n`` around DESC_GO for streams 7 and 15 (``reset_sweep``)
+     - 0 and 4
+     - Each cycle from 4 before to 11 after
+   * - ``rst_n`` around an MBIST start (``mbist``)
+     - 0 and 4
+     - Each cycle from 4 before to 23 after the pclk edge that completes the write, and to 11 after
+       with a stream busy
+   * - ``rst_n`` around a zero-length DESC_GO in test mode (``reset_clk``)
+     - 0
+     - Each cycle from 2 before to 8 after
+   * - ``rst_n`` after a stream's end (``reset_done``)
+     - 0 to 4
+     - From the stream's last ACK to 10 pclk cycles after it, each cycle at settings 0 and 4 and every
+       third cycle at settings 1 to 3
+
+Each failure names its reset, its offset, the pclk period and the fraction of a clk cycle by which pclk
+rose after clk.
+
+Outcomes after a reset
+----------------------
+
+Every descriptor whose DESC_GO is accepted must end in exactly one of IRQ_STATUS.rejected, its stream's
+DONE and its stream's ERR. The checks read the rejected bit together with the stream bits, and a rejected
+bit that no listed descriptor accounts for is an error. When ``rst_n`` cuts a command, the bench tells three
+cases apart by the time of the reset after the pclk edge that completes DESC_GO:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - ``rst_n`` falls
+     - Required outcome
+   * - Before that edge
+     - Rejected, since the clk side cannot have taken the command
+   * - 3 clk cycles or more after it
+     - The stream's ERR, or its DONE if it had ended, and no rejected. The clk side has taken the
+       command by then, through a two-flop synchronizer and one register.
+   * - In between
+     - Either rejected or ERR. Within one sweep, no offset may give rejected after an earlier one whose
+       command was aborted.
+
+A power-down is judged the same way by the cycle in which the link falls at the pins, which comes a
+measured number of cycles after the request, with the middle row two cycles wider.
+
+An MBIST start cut by ``rst_n`` up to 3 clk cycles after that edge must be rejected: either the clk side
+has not taken it, or it is still in flight, because the run shows in the strip only through the
+partition's input and output flops. Later it is rejected or cut without any bit, and never rejected after
+an offset at which a run was cut. It leaves no MBIST state, and a later offset must cut a run. With a
+stream busy, the start is rejected at every offset and the stream reports ERR. A DESC_GO for a stream
+number of 5 or more is rejected alone at every offset.
+
+A second DESC_GO for a stream that is still running must be rejected whenever ``rst_n`` or a power-down
+cuts it, and the running stream must report ERR. IRQ_STATUS must then read exactly these two bits. Before
+the take the command is refused because the link is down, and after the partition's reject that reject
+stands. In between, the load is still on its way to the partition when the reset reaches the clk side, and
+it is reported as rejected there, because the partition would have rejected it.
+
+In test mode the clamps stay open while ``rst_n`` resets the strip, and the partition runs on until its
+own reset arrives. A finished MBIST run whose IRQ bit software has cleared must then set nothing, and a
+zero-length descriptor cut by ``rst_n`` must report exactly one of rejected and its stream's ERR, the
+latter at one offset at least.
+
+A stream whose last ACK was on the port 16 cycles or more before the link fell had ended and must report
+DONE, while one closer than that may report either DONE or ERR, never both or neither. After both resets
+together IRQ_STATUS must read 0, and the command must not run. After ``presetn`` alone the command runs
+whole or not at all, is never rejected, and reports DONE unless it ended within 40 cycles of the reset's
+release. ``+test=mbist`` also requires rejected to stay clear after ``rst_n`` cuts a running MBIST.
+
 A read that a status-3 line ends fails its stream like any failed read, so the reference model lets the
 stream write the bytes before the failed chunk and those of the chunk's data lines that came ahead of
 the status-3 line, and nothing more. The status-3 tests also check that the stream is idle 600 cycles
--- a/tb/mse_ref_pkg.sv
+++ b/tb/mse_ref_pkg.sv
@@ -186,6 +186,12 @@
     bit may_skip = 0;
     bit idle_flagged = 0;
 
+    // The clk side has surely taken the descriptor (taken), or a reset cut it
+    // while it crossed and it may have been refused instead (cut)
+    bit taken = 0;
+    bit cut = 0;
+    string label = "";
+
     // Reads of each other stream since this one's last read, counted from its load
     int load_epoch = -1;
     bit waiting = 0;
@@ -326,6 +332,7 @@
     endfunction
 
     function string name();
+      if (label != "") return $sformatf("stream %0d func %0h (%s)", stream, func, label);
       return $sformatf("stream %0d func %0h", stream, func);
     endfunction
   endclass
@@ -385,8 +392,8 @@
   // taken. A first beat taken without its second is dropped, and it sets
   // protocol_error only while the receiver's link state is still high in the
   // cycle after it, so a line that the fall cuts between its beats sets none.
-  // rst_n stops the partition's clock and resets the strip's event path at its
-  // first edge, so nothing that it cuts is reported.
+  // rst_n stops the partition's clock at its first edge, so nothing that it
+  // cuts is reported.
   localparam int RX_LAG = 2;
 
   function automatic bit rx_takes(longint port_cycle, longint fall_cycle);
--- a/tb/mse_tb.sv
+++ b/tb/mse_tb.sv
@@ -108,10 +108,22 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
-  // pclk runs out of phase with clk so that the two never share an edge
+  // pclk runs out of phase with clk so that the two never share an edge. A
+  // test moves its edges by stretching one low phase, never shortening one.
   initial begin
-    #2.7;
-    forever #(PCLK_NS / 2.0) pclk = ~pclk;
+    if (!$value$plusargs("pclk_ns=%f", pclk_ns)) pclk_ns = 10.0;
+    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) pclk_phase_ns = 2.7;
+    #(pclk_phase_ns);
+    forever begin
+      #(pclk_ns / 2.0);
+      if (pclk_stretch_ns > 0.0) begin
+        #(pclk_stretch_ns);
+        pclk_stretch_ns = 0.0;
+      end
+      pclk = 1'b1;
+      #(pclk_ns / 2.0);
+      pclk = 1'b0;
+    end
   end
 
   always @(posedge clk) cycle <= cycle + 1;
@@ -119,6 +131,7 @@
   // Samples for the test, then its wake-up
   always @(posedge clk) begin
     now_cycle = cycle;
+    clk_edge_time = $realtime;
     seen_link = rreq_up;
     seen_pwr_off_ack = pwr_off_ack;
     seen_pwr_idle = pwr_idle;
@@ -126,6 +139,7 @@
   end
 
   always @(posedge pclk) begin
+    pclk_edge_time = $realtime;
     seen_prdata = apb_prdata;
     seen_pready = apb_pready;
     seen_pslverr = apb_pslverr;
@@ -196,13 +210,18 @@
     end
   end
 
+  // A descriptor that the clk side has taken, or may have taken, is aborted by
+  // the fall even if it has issued no read yet. A stream that ended just
+  // before the fall may report either outcome.
   function automatic void link_fell();
     link_fall_cycle = cycle;
     link_falls++;
     foreach (transfers[i]) begin
       if (transfers[i].run_epoch == epoch) begin
         if (!transfers[i].complete) transfers[i].aborted = 1;
-        else if (cycle - transfers[i].complete_cycle < 200) transfers[i].either_status = 1;
+        else if (cycle - transfers[i].complete_cycle < END_LAG) transfers[i].either_status = 1;
+      end else if ((transfers[i].taken || transfers[i].cut) && transfers[i].run_epoch < 0) begin
+        if (!transfers[i].reject) transfers[i].aborted = 1;
       end
     end
     epoch++;
--- a/tb/mse_test_pkg.sv
+++ b/tb/mse_test_pkg.sv
@@ -55,10 +55,21 @@
   localparam logic [15:0] END_TIMEOUT = 16'h0100;
   localparam int END_MARGIN = 600;
 
-  // Minimum reset lengths
+  // Minimum reset lengths, in cycles of each reset's own clock
   localparam int RST_CYCLES = 32;
   localparam int PRESET_CYCLES = 4;
-  localparam real PCLK_NS = 10.0;
+
+  // Resets that cut a command or an end. The clk side takes a command by the
+  // third clk edge after the pclk edge that completes DESC_GO, through a
+  // two-flop synchronizer and one register. A stream's end follows its last
+  // ACK on the port through the port's flop, the partition's input flop and
+  // the scoreboard, and a stream whose last ACK came END_LAG cycles or more
+  // before the link fell had surely ended and must report DONE.
+  localparam int TAKE_CYCLES = 3;
+  localparam int END_LAG = 16;
+
+  // The crossing sweeps' pclk settings
+  localparam int PCLK_SETTINGS = 5;
 
   // Inputs driven by the test
   virtual mse_drive_if drive;
@@ -79,6 +90,15 @@
   logic seen_irq = '0;
   real period_ns = 1.0;
 
+  // pclk as set by +pclk_ns and +pclk_phase_ns (its first rising edge comes
+  // half a period after that), and the stretch of its next low phase, which a
+  // test sets to move its edges
+  real pclk_ns = 10.0;
+  real pclk_phase_ns = 2.7;
+  real pclk_stretch_ns = 0.0;
+  realtime clk_edge_time = 0;
+  realtime pclk_edge_time = 0;
+
   // Kept by the port monitor
   bit checks_on = 0;
   bit link_q = 0;
@@ -90,13 +110,24 @@
   class mse_test;
     rng random;
     longint reset_cycle = 0;
+    logic [31:0] last_status = '0;
+    int last_refused = -1000;
+    int first_aborted = 1000;
+    int first_done = 1000;
+    int first_end_cut = -1;
+    int latest_outcome = 0;
     real apb_free_time = -1.0;
     real apb_edge_time = 0.0;
     logic [31:0] desc_shadow [6] = '{default: 0};
     bit desc_known [6] = '{default: 0};
 
+    real run_pclk_ns;
+    real run_pclk_phase_ns;
+
     function new();
       random = new(seed);
+      run_pclk_ns = pclk_ns;
+      run_pclk_phase_ns = pclk_phase_ns;
     endfunction
 
     function void dump_state();
@@ -130,7 +161,7 @@
       drive.paddr = addr;
       drive.pwdata = wdata;
       @(pclk_edge);
-      #1;
+      #(0.1 * pclk_ns);
       drive.penable = 1'b1;
       waits = 0;
       forever begin
@@ -142,7 +173,7 @@
       if (seen_pready !== 1'b1) fail($sformatf("APB access to %h not completed", addr));
       rdata = seen_prdata;
       error = seen_pslverr;
-      #1;
+      #(0.1 * pclk_ns);
       drive.psel = 1'b0;
       drive.penable = 1'b0;
       apb_free_time = $realtime;
@@ -264,6 +295,7 @@
       wait_desc_done();
       t.load_epoch = epoch;
       t.waiting = 1;
+      t.taken = 1;
     endtask
 
     task wait_streams(logic [31:0] mask, int max_cycles);
@@ -282,22 +314,46 @@
       end
     endtask
 
-    // Compare each stream's DONE and ERR bits with what the ports showed, then
-    // clear them. With events_lost, an APB reset may have dropped the bits.
+    // Compare each stream's DONE and ERR bits, and the rejected bit, with what
+    // the ports showed, then clear them. With events_lost, an APB reset may
+    // have dropped the bits. Every listed descriptor that was accepted ends in
+    // exactly one of rejected, its stream's DONE and its stream's ERR.
     task check_streams(transfer list[$], bit events_lost = 0);
       logic [31:0] status;
       logic [31:0] clear;
+      transfer refused;
+      string names;
       apb_read(REG_IRQ_STATUS, status);
+      last_status = status;
       clear = 0;
+      refused = null;
+      names = "";
       foreach (list[i]) begin
         transfer t;
         bit done;
         bit error;
+        bit shared;
         t = list[i];
-        if (t.reject) continue;
+        names = {names, names == "" ? "" : ", ", t.name()};
         done = status[t.stream];
         error = status[IRQ_ERROR + t.stream];
+        if (t.reject) begin
+          if (refused == null) refused = t;
+          shared = 0;
+          foreach (list[j]) if (j != i && list[j].stream == t.stream && !list[j].reject) shared = 1;
+          if (!shared && (done || error))
+            fail($sformatf("%s: DONE %0d ERR %0d, expected rejected alone", t.name(), done, error));
+          continue;
+        end
         clear |= (32'd1 << t.stream) | (32'd1 << (IRQ_ERROR + t.stream));
+
+        // Refused at the take, or taken and aborted before its first read
+        if (t.cut && t.run_epoch < 0 && !t.complete) begin
+          if (done) fail($sformatf("%s: DONE although it never ran", t.name()));
+          else if (!error && refused == null) refused = t;
+          continue;
+        end
+
         if (t.aborted || t.fail_chunk >= 0) begin
           if (done || (!error && !events_lost)) fail($sformatf("%s: DONE %0d ERR %0d, expected ERR", t.name(), done, error));
           if (!t.aborted) begin
@@ -344,6 +400,14 @@
                          t.acked_writes, t.writes.size()));
         end
       end
+
+      // An APB reset may lose the rejected bit, but never sets it
+      if (status[IRQ_REJECT]) begin
+        if (refused == null) fail($sformatf("%s: rejected set, and no descriptor was refused", names));
+        clear |= 32'd1 << IRQ_REJECT;
+      end else if (refused != null && !events_lost) begin
+        fail($sformatf("%s: rejected clear, and no DONE or ERR", refused.name()));
+      end
       if (clear != 0) apb_write(REG_IRQ_STATUS, clear);
     endtask
 
@@ -393,6 +457,107 @@
       drive.rst_n = 1'b1;
     endtask
 
+    // A reset from wherever it falls, held for exactly its minimum in cycles of
+    // its own clock by releasing it at the point of the cycle where it fell
+    task pulse_rst_n();
+      realtime into;
+      into = $realtime - clk_edge_time;
+      drive.rst_n = 1'b0;
+      reset_cycle = now_cycle;
+      repeat (RST_CYCLES) @(clk_edge);
+      #(into);
+      drive.rst_n = 1'b1;
+    endtask
+
+    task pulse_presetn();
+      realtime into;
+      into = $realtime - pclk_edge_time;
+      drive.presetn = 1'b0;
+      repeat (PRESET_CYCLES) @(pclk_edge);
+      #(into);
+      drive.presetn = 1'b1;
+    endtask
+
+    // A command write cut by rst_n at an offset in clk cycles from the pclk
+    // edge that completes it. IRQ_STATUS is read once the link is back and the
+    // command has crossed, and where tells the offset and the pclk setting.
+    task cut_command(input logic [11:0] addr, input logic [31:0] data, input int offset,
+                     output logic [31:0] status, output string where);
+      logic [31:0] unused;
+      logic error;
+      real complete_ns;
+      real reset_ns;
+
+      @(pclk_fall);
+      apb_free_time = $realtime;
+      complete_ns = $realtime + 1.5 * pclk_ns;
+      reset_ns = complete_ns + offset * period_ns + 0.3 * period_ns;
+      where = $sformatf("rst_n at %0d cycles from its write, pclk %0.2f ns at %0.2f", offset, pclk_ns,
+                        pclk_phase(2.0 * pclk_ns));
+      fork
+        apb_access(1'b1, addr, data, unused, error);
+        begin
+          #(reset_ns - $realtime);
+          pulse_rst_n();
+        end
+      join
+      wait_link(3000);
+      wait_desc_done();
+      wait_cycles(40);
+      apb_read(REG_IRQ_STATUS, status);
+    endtask
+
+    // What a descriptor whose GO access completed at go_ns must report when a
+    // reset or a power-down reaches the clk side at fall_ns: rejected before
+    // that, when the clk side cannot have taken it, and its stream's outcome
+    // from the given cycles later, when it surely has. In between it may report
+    // either.
+    function void expect_cut(transfer t, real go_ns, real fall_ns, int cycles = TAKE_CYCLES);
+      if (fall_ns < go_ns) t.reject = 1;
+      else if (fall_ns < go_ns + cycles * period_ns) t.cut = 1;
+      else t.taken = 1;
+    endfunction
+
+    // Where pclk rises within the clk cycle, as a fraction of it, at the last
+    // rising edge or at the edge the given time after it
+    function real pclk_phase(real ahead = 0.0);
+      real lead;
+      lead = pclk_edge_time + ahead - clk_edge_time;
+      while (lead < 0.0) lead += period_ns;
+      while (lead >= period_ns) lead -= period_ns;
+      return lead / period_ns;
+    endfunction
+
+    function string pclk_text();
+      return $sformatf("pclk %0.2f ns at %0.2f", pclk_ns, pclk_phase());
+    endfunction
+
+    // pclk moved to rise at the given fraction of a clk cycle after clk, with
+    // the given period from its next rising edge
+    task set_pclk(real period, real phase);
+      real rise;
+      real target;
+      @(pclk_fall);
+      rise = $realtime + pclk_ns / 2.0;
+      target = clk_edge_time + phase * period_ns;
+      while (target <= rise) target += period_ns;
+      pclk_stretch_ns = target - rise;
+      pclk_ns = period;
+      @(pclk_edge);
+    endtask
+
+    // The crossing sweeps run at the run's own pclk at four phases across a clk
+    // cycle, and at a period 3.7% longer, which is no whole number of clk
+    // cycles at either grade, so that its phase moves from edge to edge
+    task set_pclk_setting(int setting);
+      real phase;
+      phase = (run_pclk_phase_ns + run_pclk_ns / 2.0 - period_ns / 2.0) / period_ns;
+      phase = phase - $floor(phase);
+      if (setting < 4) set_pclk(run_pclk_ns, phase + 0.25 * setting - $floor(phase + 0.25 * setting));
+      else set_pclk(1.037 * run_pclk_ns, phase);
+      $display("pclk setting %0d: %s", setting, pclk_text());
+    endtask
+
     task power_off();
       longint limit;
       #(0.37 * period_ns);
@@ -429,7 +594,7 @@
       drive.rst_n = 1'b0;
       drive.presetn = 1'b0;
       repeat (PRESET_CYCLES + 1) @(pclk_edge);
-      #3;
+      #(0.3 * pclk_ns);
       drive.presetn = 1'b1;
       repeat (RST_CYCLES) @(clk_edge);
       #(skew_ns);
@@ -592,9 +757,9 @@
       wait_cycles(50);
       reset_test_mode();
 
-      // rst_n shortly after a stream's end, while its done event may still be
-      // on its way to pclk. Closer than 20 cycles after the last ACK, the
-      // first end's report may stand for both (IRQ_STATUS and IRQ_ENABLE).
+      // rst_n shortly after a stream's end, while its done event still waits
+      // behind the previous end's handshake or crosses to pclk. The stream has
+      // ended, so it must report DONE.
       rtt_cycles = 4;
       spread = 0;
       ack_min = 1;
@@ -607,16 +772,17 @@
 
     // Two one-line transfers of one stream, the second loaded just after the
     // first ends, so that the second's done event waits behind the first's
-    // handshake. The first's DONE is read and cleared, and rst_n then falls
-    // the given number of cycles after the second's last ACK. The second must
-    // report exactly one of DONE and ERR.
-    task end_then_reset(int stream, int offset);
+    // handshake. The first's outcome is read and cleared, and rst_n then falls
+    // the given number of cycles after the second's last ACK, or with from_end
+    // after the first's. Each must report exactly one outcome.
+    task end_then_reset(int stream, int offset, bit from_end = 0);
       transfer first;
       transfer second;
       transfer list[$];
       logic [31:0] unused;
       logic [31:0] status;
       logic error;
+      real go_ns;
       real ack_ns;
       int seq;
 
@@ -634,53 +800,158 @@
       // the clk side takes the second
       @(pclk_fall);
       apb_free_time = $realtime;
-      ack_ns = $realtime + 1.5 * PCLK_NS - 8 * period_ns;
+      go_ns = $realtime + 1.5 * pclk_ns;
+      ack_ns = go_ns - 8 * period_ns;
+      if (from_end) begin
+        first.label = $sformatf("first, rst_n %0d cycles after its last ACK, %s", offset, pclk_text());
+        second.label = $sformatf("second, rst_n %0d cycles after the first's last ACK, %s", offset, pclk_text());
+      end else begin
+        first.label = $sformatf("first, rst_n %0d cycles after the second's last ACK", offset);
+        second.label = $sformatf("second, rst_n %0d cycles after its last ACK", offset);
+      end
       fork
         begin
           apb_access(1'b1, REG_DESC_GO, stream, unused, error);
           status = '0;
           for (int polls = 0; polls < 10 && !status[stream]; polls++) apb_read(REG_IRQ_STATUS, status);
-          if (!status[stream]) fail($sformatf("%s: no DONE", first.name()));
-          apb_write(REG_IRQ_STATUS, 32'd1 << stream);
+          if (status[stream]) apb_write(REG_IRQ_STATUS, 32'd1 << stream);
         end
         begin
           #(ack_ns - $realtime);
           manual_ack(seq, 1);
         end
         begin
-          for (int i = 0; i < 400 && !second.complete; i++) @(clk_edge);
-          wait_cycles(offset);
-          reset_core(RST_CYCLES);
+          if (from_end) begin
+            for (int i = 0; i < 400 && !first.complete; i++) @(clk_edge);
+            wait_cycles(offset);
+            expect_cut(second, go_ns, $realtime);
+            pulse_rst_n();
+          end else begin
+            for (int i = 0; i < 400 && !second.complete; i++) @(clk_edge);
+            wait_cycles(offset);
+            reset_core(RST_CYCLES);
+          end
         end
       join
-      if (!second.complete) fail($sformatf("%s did not complete before the reset", second.name()));
+      if (!from_end && !second.complete) fail($sformatf("%s did not complete before the reset", second.name()));
       wait_link(3000);
       wait_desc_done();
+
+      // A first stream cut before its end reports ERR, and the second was then
+      // refused, so that the two never share a bit
+      if (!status[stream]) begin
+        if (from_end && first.either_status) list.push_back(first);
+        else fail($sformatf("%s: no DONE", first.name()));
+      end
       list.push_back(second);
       check_streams(list);
+
+      // Refused, then aborted, then done as the reset comes later
+      if (from_end) begin
+        int outcome;
+        outcome = last_status[IRQ_REJECT] ? 0 : last_status[IRQ_ERROR + stream] ? 1 : last_status[stream] ? 2 : -1;
+        if (outcome >= 0 && outcome < latest_outcome)
+          fail($sformatf("%s: %s, after an earlier offset's second descriptor was %s", second.name(),
+                         outcome == 0 ? "rejected" : "ERR", latest_outcome == 1 ? "aborted" : "done"));
+        if (outcome > latest_outcome) latest_outcome = outcome;
+        if (!status[stream]) first_end_cut = offset;
+        if (outcome == 0) last_refused = offset;
+        if (outcome == 1 && offset < first_aborted) first_aborted = offset;
+        if (outcome == 2 && offset < first_done) first_done = offset;
+      end
+    endtask
+
+    // rst_n in each cycle from a stream's end until its next descriptor's
+    // outcome has crossed to pclk, at the run's own pclk and at the longer
+    // period, and in every third cycle at the three extra phases
+    task test_reset_done();
+      int last;
+
+      rtt_cycles = 4;
+      spread = 0;
+      ack_min = 1;
+      ack_max = 1;
+      nak_every = 0;
+      configure(16'h0100, 16'h0010);
+      clear_irq();
+      for (int setting = 0; setting < PCLK_SETTINGS; setting++) begin
+        set_pclk_setting(setting);
+        last = int'($ceil(10.0 * pclk_ns / period_ns));
+        latest_outcome = 0;
+        first_end_cut = -1;
+        last_refused = -1;
+        first_aborted = 1000;
+        first_done = 1000;
+        for (int offset = 0; offset <= last; offset++) begin
+          if (setting % 4 == 0 || offset % 3 == setting % 3) end_then_reset((offset + setting) % STREAMS, offset, 1);
+        end
+        $display("rst_n after the first end: first aborted to %0d, second rejected to %0d, aborted from %0d, done from %0d",
+                 first_end_cut, last_refused, first_aborted, first_done);
+      end
+      set_pclk_setting(0);
     endtask
 
     // In test mode both reset synchronizers pass their pins straight through,
-    // so each reset acts at the next edge of its clock. test_mode falls again
-    // while rst_n is still low.
+    // so each reset acts at the next edge of its clock, and the clamps stay
+    // open while rst_n resets the strip and the partition still runs on. A
+    // finished MBIST run whose IRQ bit software has cleared must not set it
+    // again, and a zero-length descriptor cut around its take must report
+    // rejected or its stream's ERR, never both. test_mode falls again while
+    // the last rst_n is still low.
     task reset_test_mode();
       transfer list[$];
+      logic [31:0] status;
+      int aborted;
+      int steps;
 
       configure(16'h0200, 16'h0010);
+      run_mbist(0);
       drive.test_mode = 1'b1;
       wait_cycles(20);
       if (seen_link !== 1'b1) fail("link states fell when test_mode rose");
 
       @(pclk_edge);
-      #3;
+      #(0.3 * pclk_ns);
       drive.presetn = 1'b0;
       repeat (PRESET_CYCLES) @(pclk_edge);
-      #3;
+      #(0.3 * pclk_ns);
       drive.presetn = 1'b1;
       after_apb_reset();
       repeat (3) @(pclk_edge);
       expect_register(REG_READ_TIMEOUT, 32'h0000_0100);
       expect_register(REG_IRQ_ENABLE, 32'd0);
+      expect_register(REG_STATUS, 32'd1 << MBIST_DONE, 32'd1 << MBIST_DONE);
+
+      // The finished run's done bit still stands when rst_n comes
+      @(clk_edge);
+      #(skew_ns);
+      pulse_rst_n();
+      wait_link(3000);
+      apb_read(REG_IRQ_STATUS, status);
+      if (status != 0)
+        fail($sformatf("rst_n in test mode after a finished MBIST run: IRQ_STATUS %h, expected 0", status));
+
+      // A zero-length descriptor cut by rst_n in each cycle around its take
+      aborted = 0;
+      steps = 0;
+      for (int offset = -2; offset <= TAKE_CYCLES + 5; offset++) begin
+        transfer t;
+        string where;
+        t = new_transfer((offset + 8) % STREAMS, src_base((offset + 8) % STREAMS) + 64'h2_0000,
+                         dst_base((offset + 8) % STREAMS) + 64'h2_0000, 0);
+        if (offset < 0) t.reject = 1;
+        else t.cut = 1;
+        write_descriptor(t);
+        cut_command(REG_DESC_GO, t.stream, offset, status, where);
+        t.label = {"zero length in test mode, ", where};
+        list.delete();
+        list.push_back(t);
+        check_streams(list);
+        if (last_status[IRQ_ERROR + t.stream]) aborted++;
+        steps++;
+      end
+      if (aborted == 0) fail("zero-length descriptor in test mode: rst_n cut none of them in flight");
+      $display("zero-length descriptor in test mode: %0d of %0d cut in flight", aborted, steps);
 
       @(clk_edge);
       #(skew_ns);
@@ -725,11 +996,11 @@
 
       enable = (32'h00A5 & STREAM_MASK) | ((32'h005A & STREAM_MASK) << IRQ_ERROR);
       @(pclk_edge);
-      #3;
+      #(0.3 * pclk_ns);
       drive.presetn = 1'b0;
       asserted = now_cycle;
       repeat (PRESET_CYCLES) @(pclk_edge);
-      #3;
+      #(0.3 * pclk_ns);
       drive.presetn = 1'b1;
       released = now_cycle;
       after_apb_reset();
@@ -771,15 +1042,21 @@
       check_streams(list);
     endtask
 
-    // One step of the sweep, a reset of one kind at an offset from DESC_GO
-    task sweep_step(bit apb_side, int offset, int stream);
+    // One step of the sweep: rst_n, presetn, both or a power-down (kind 0 to 3)
+    // at an offset in clk cycles from the pclk edge that completes DESC_GO. A
+    // power-down reaches the clk side power_lead cycles after its request, and
+    // as the link's fall at the pins is all the bench sees of it, its take
+    // window is two cycles wider.
+    task sweep_step(int kind, int offset, int stream);
       transfer t;
       transfer recovery;
       transfer list[$];
       logic [31:0] unused;
+      logic [31:0] status;
       logic error;
       real complete_ns;
       real reset_ns;
+      longint released;
 
       t = new_transfer(stream, src_base(stream) + random.range(0, 1023), dst_base(stream) + random.range(0, 63),
                        100 + random.range(0, 200));
@@ -789,54 +1066,157 @@
       // The GO access completes two pclk edges after the next falling edge
       @(pclk_fall);
       apb_free_time = $realtime;
-      complete_ns = $realtime + 1.5 * PCLK_NS;
+      complete_ns = $realtime + 1.5 * pclk_ns;
       reset_ns = complete_ns + offset * period_ns + 0.3 * period_ns;
+      t.label = $sformatf("%s at %0d cycles from DESC_GO, pclk %0.2f ns at %0.2f", kind == 0 ? "rst_n" :
+                          kind == 1 ? "presetn" : kind == 2 ? "both resets" : "power-down", offset, pclk_ns,
+                          pclk_phase(2.0 * pclk_ns));
       fork
         apb_access(1'b1, REG_DESC_GO, stream, unused, error);
         begin
           #(reset_ns - $realtime);
-          if (apb_side) begin
-            drive.presetn = 1'b0;
-            repeat (PRESET_CYCLES) @(pclk_edge);
-            #3;
-            drive.presetn = 1'b1;
+          if (kind == 0 || kind == 2) expect_cut(t, complete_ns, $realtime);
+          if (kind == 3) expect_cut(t, complete_ns, $realtime + power_lead * period_ns, TAKE_CYCLES + 2);
+          if (kind == 0) pulse_rst_n();
+          else if (kind == 1) pulse_presetn();
+          else if (kind == 2) begin
+            fork
+              pulse_rst_n();
+              pulse_presetn();
+            join
           end else begin
-            drive.rst_n = 1'b0;
-            reset_cycle = now_cycle;
-            repeat (RST_CYCLES) @(clk_edge);
-            #(skew_ns);
-            drive.rst_n = 1'b1;
+            power_off();
+            wait_cycles(50);
+            power_on();
           end
+          released = now_cycle;
         end
       join
 
-      if (apb_side) begin
+      if (kind == 1 || kind == 2) begin
         after_apb_reset();
         repeat (3) @(pclk_edge);
         configure(16'h0100, 16'h0010);
-      end else begin
-        wait_link(3000);
       end
+      if (kind != 1) wait_link(3000);
       wait_desc_done();
-      wait_streams(32'd1 << stream, 4000);
-      if (t.run_epoch >= 0 && !t.complete && !t.aborted)
-        fail($sformatf("%s ran but neither completed nor aborted (offset %0d)", t.name(), offset));
       list.push_back(t);
-      check_streams(list, apb_side);
+      wait_idle(list, 4000);
+      if (t.run_epoch >= 0 && !t.complete && !t.aborted)
+        fail($sformatf("%s ran but neither completed nor aborted", t.name()));
+
+      // Both resets together: neither loaded nor reported
+      if (kind == 2) begin
+        apb_read(REG_IRQ_STATUS, status);
+        if (status != 0) fail($sformatf("%s: IRQ_STATUS %h, expected 0", t.name(), status));
+      end else begin
+        check_streams(list, kind == 1 && !(t.complete && t.complete_cycle > released + 40));
+      end
+
+      // Refused up to the take and aborted after it, never refused again later
+      if ((kind == 0 || kind == 3) && t.run_epoch < 0) begin
+        if (last_status[IRQ_REJECT]) begin
+          if (offset > first_aborted)
+            fail($sformatf("%s: rejected, although rst_n at %0d cycles aborted its descriptor", t.name(),
+                           first_aborted));
+          last_refused = offset;
+        end else if (last_status[IRQ_ERROR + stream] && offset < first_aborted) begin
+          first_aborted = offset;
+        end
+      end
 
       // The next descriptor must load
       recovery = new_transfer((stream + 1) % STREAMS, src_base(stream) + 64'h8_0000 + random.range(0, 63),
                               dst_base(stream) + 64'h8_0000 + random.range(0, 63), 64);
+      recovery.label = $sformatf("after %s", t.label);
       list.delete();
       list.push_back(recovery);
       load(recovery);
-      wait_streams(32'd1 << recovery.stream, 4000);
-      if (!recovery.complete) fail($sformatf("descriptor after the reset at offset %0d did not run", offset));
+      for (int i = 0; i < 4000 && !recovery.complete; i++) @(clk_edge);
+      wait_idle(list, 4000);
+      if (!recovery.complete) fail($sformatf("%s did not run", recovery.name()));
       check_streams(list);
     endtask
 
-    // Each reset alone at each cycle of a descriptor transfer, then both
-    // together in mid-traffic
+    // A second DESC_GO for a stream that is still running, cut by rst_n or a
+    // power-down (kind 0 or 3) at an offset in clk cycles from the pclk edge
+    // that completes it. Before the take, with the load in flight and after
+    // the partition's reject alike, the second descriptor reports rejected and
+    // the running stream its ERR, and no other bit is set.
+    task running_sweep_step(int kind, int offset, int stream);
+      transfer running;
+      transfer second;
+      logic [31:0] unused;
+      logic [31:0] status;
+      logic [31:0] expected;
+      logic error;
+      real complete_ns;
+      real reset_ns;
+
+      running = new_transfer(stream, src_base(stream) + 64'h1_0000, dst_base(stream) + 64'h1_0000, 16384);
+      load(running);
+      second = new_transfer(stream, running.src, running.dst, running.len);
+      second.reject = 1;
+      write_descriptor(second);
+
+      @(pclk_fall);
+      apb_free_time = $realtime;
+      complete_ns = $realtime + 1.5 * pclk_ns;
+      reset_ns = complete_ns + offset * period_ns + 0.3 * period_ns;
+      second.label = $sformatf("%s at %0d cycles from DESC_GO, func %0h running, pclk %0.2f ns at %0.2f",
+                               kind == 0 ? "rst_n" : "power-down", offset, running.func, pclk_ns,
+                               pclk_phase(2.0 * pclk_ns));
+      fork
+        apb_access(1'b1, REG_DESC_GO, stream, unused, error);
+        begin
+          #(reset_ns - $realtime);
+          if (kind == 0) begin
+            pulse_rst_n();
+          end else begin
+            power_off();
+            wait_cycles(50);
+            power_on();
+          end
+        end
+      join
+      if (error !== 1'b0) fail($sformatf("%s: DESC_GO answered with pslverr", second.name()));
+      wait_link(3000);
+      wait_desc_done();
+      wait_cycles(40);
+
+      apb_read(REG_IRQ_STATUS, status);
+      expected = (32'd1 << IRQ_REJECT) | (32'd1 << (IRQ_ERROR + stream));
+      if (!running.aborted) fail($sformatf("%s: the running stream had ended", second.name()));
+      if (second.run_epoch >= 0) fail($sformatf("%s: ran beside the running stream", second.name()));
+      if (status != expected) fail($sformatf("%s: IRQ_STATUS %h, expected %h", second.name(), status, expected));
+      clear_irq();
+    endtask
+
+    // DESC_GO for a stream number the engine lacks, cut by rst_n. The clk side
+    // refuses it at the take, so it is rejected alone at every offset.
+    task missing_stream_step(int number, int offset);
+      logic [31:0] status;
+      logic [31:0] busy;
+      string where;
+
+      write_desc(4, 32'd256);
+      cut_command(REG_DESC_GO, number, offset, status, where);
+      apb_read(REG_STREAM_BUSY, busy);
+      if (status != (32'd1 << IRQ_REJECT) || busy != 0)
+        fail($sformatf("DESC_GO for stream %0d, %s: IRQ_STATUS %h, STREAM_BUSY %h, expected rejected alone", number,
+                       where, status, busy));
+      clear_irq();
+    endtask
+
+    // Each reset alone and both together at each cycle of a descriptor
+    // transfer, then both together in mid-traffic. rst_n is swept at every
+    // pclk setting, in each cycle up to 20 cycles after the take and in every
+    // third cycle beyond at the three extra phases, once with the stream idle
+    // and once with it still running. The others are swept at the run's own
+    // pclk and at the longer period, a power-down only up to 20 cycles after
+    // the take, while the load is in flight, and once to a running stream, and
+    // rst_n across DESC_GO for stream numbers 7 and 15 up to 8 cycles after the
+    // take.
     task test_reset_sweep();
       transfer t;
       transfer list[$];
@@ -844,6 +1224,7 @@
       longint go_cycle;
       logic [31:0] status;
       int span;
+      int last;
 
       rtt_cycles = 60;
       spread = 8;
@@ -873,29 +1254,58 @@
       if (span > 120) span = 120;
       $display("descriptor transfer spans about %0d clk cycles; sweeping offsets -4 to %0d", span, span + 4);
 
-      for (int offset = -4; offset <= span + 4; offset++) sweep_step(0, offset, (offset + 8) % STREAMS);
-      for (int offset = -4; offset <= span + 4; offset++) sweep_step(1, offset, (offset + 8) % STREAMS);
+      // Cycles from a power-down's request to the link's fall at the pins
+      go_cycle = now_cycle;
+      power_off();
+      power_lead = int'(link_fall_cycle - go_cycle);
+      wait_cycles(50);
+      power_on();
+
+      for (int setting = 0; setting < PCLK_SETTINGS; setting++) begin
+        set_pclk_setting(setting);
+        last = int'($ceil((span + 4) * pclk_ns / run_pclk_ns));
+        last_refused = -1000;
+        first_aborted = 1000;
+        for (int offset = -4; offset <= last; offset++) begin
+          if (setting % 4 == 0 || offset <= TAKE_CYCLES + 20 || offset % 3 == setting % 3)
+            sweep_step(0, offset, (offset + 8) % STREAMS);
+        end
+        $display("rst_n: rejected up to %0d cycles from DESC_GO, aborted before a read from %0d", last_refused,
+                 first_aborted);
+
+        // The same with a second DESC_GO for a stream still running
+        for (int offset = -4; offset <= last; offset++) begin
+          if (setting % 4 == 0 || offset <= TAKE_CYCLES + 20 || offset % 3 == setting % 3)
+            running_sweep_step(0, offset, (offset + 8) % STREAMS);
+        end
+        if (setting % 4 == 0) begin
+          for (int offset = -4; offset <= last; offset++) sweep_step(1, offset, (offset + 8) % STREAMS);
+          for (int offset = -4; offset <= last; offset++) sweep_step(2, offset, (offset + 8) % STREAMS);
+          last_refused = -1000;
+          first_aborted = 1000;
+          for (int offset = -4; offset <= TAKE_CYCLES + 20; offset++) sweep_step(3, offset, (offset + 8) % STREAMS);
+          $display("power-down: rejected up to %0d cycles from DESC_GO, aborted before a read from %0d", last_refused,
+                   first_aborted);
+
+          // The link falls at the pins three cycles after the take, with the
+          // second load still on its way to the partition
+          running_sweep_step(3, TAKE_CYCLES + 3 - power_lead, 3);
+          for (int offset = -4; offset <= TAKE_CYCLES + 8; offset++) begin
+            missing_stream_step(7, offset);
+            missing_stream_step(15, offset);
+          end
+        end
+      end
+      set_pclk_setting(0);
 
       // Both resets at once, each at its minimum length
       make_streams(list, 4, 4096, 512);
       load_all(list);
       wait_cycles(400);
+      #(0.3 * period_ns);
       fork
-        begin
-          #(0.3 * period_ns);
-          drive.rst_n = 1'b0;
-          reset_cycle = now_cycle;
-          repeat (RST_CYCLES) @(clk_edge);
-          #(skew_ns);
-          drive.rst_n = 1'b1;
-        end
-        begin
-          #(0.3 * period_ns);
-          drive.presetn = 1'b0;
-          repeat (PRESET_CYCLES) @(pclk_edge);
-          #3;
-          drive.presetn = 1'b1;
-        end
+        pulse_rst_n();
+        pulse_presetn();
       join
       after_apb_reset();
       wait_link(3000);
@@ -1674,6 +2084,55 @@
       apb_write(REG_IRQ_STATUS, 32'd1 << IRQ_MBIST);
     endtask
 
+    // An MBIST start cut by rst_n at an offset in clk cycles from the pclk
+    // edge that completes its write. Up to TAKE_CYCLES it is either not taken
+    // or in flight, because the run shows in the strip only through the
+    // partition's input and output flops, so it must be rejected. Later it is
+    // rejected or cut without a bit, and once an offset has cut a run, no later
+    // one may be rejected. A cut run leaves nothing behind.
+    int mbist_started = 1000;
+
+    task mbist_cut_step(int offset);
+      logic [31:0] status;
+      string where;
+
+      cut_command(REG_MBIST_CTRL, 32'd1, offset, status, where);
+      if (status & ~(32'd1 << IRQ_REJECT)) fail($sformatf("MBIST start, %s: IRQ_STATUS %h", where, status));
+      if (status[IRQ_REJECT]) begin
+        if (offset > mbist_started)
+          fail($sformatf("MBIST start, %s: rejected, although rst_n at %0d cycles cut a run", where, mbist_started));
+      end else begin
+        if (offset <= TAKE_CYCLES) fail($sformatf("MBIST start, %s: not rejected", where));
+        if (offset < mbist_started) mbist_started = offset;
+      end
+      apb_read(REG_STATUS, status);
+      if (status[MBIST_FAIL:MBIST_BUSY] != 3'b000)
+        fail($sformatf("MBIST start, %s: STATUS %h, MBIST state left", where, status));
+      clear_irq();
+    endtask
+
+    // An MBIST start with a stream busy, cut by rst_n: whether the clk side
+    // refuses it, reports it in flight or the partition rejects it, it is
+    // rejected once, and the stream reports its ERR
+    task mbist_busy_cut_step(int offset);
+      transfer t;
+      logic [31:0] status;
+      logic [31:0] expected;
+      string where;
+      int stream;
+
+      stream = (offset + 8) % STREAMS;
+      t = new_transfer(stream, src_base(stream) + 64'h1_0000 + random.range(0, 511), dst_base(stream) + 64'h1_0000,
+                       16384);
+      load(t);
+      cut_command(REG_MBIST_CTRL, 32'd1, offset, status, where);
+      expected = (32'd1 << IRQ_REJECT) | (32'd1 << (IRQ_ERROR + stream));
+      if (!t.aborted) fail($sformatf("MBIST start with %s busy, %s: the stream was not cut", t.name(), where));
+      if (status != expected)
+        fail($sformatf("MBIST start with %s busy, %s: IRQ_STATUS %h, expected %h", t.name(), where, status, expected));
+      clear_irq();
+    endtask
+
     task test_mbist();
       transfer list[$];
       logic [31:0] status;
@@ -1692,8 +2151,22 @@
       apb_read(REG_STATUS, status);
       if (status[MBIST_FAIL:MBIST_BUSY] != 3'b000) fail($sformatf("STATUS %h: MBIST state left after rst_n", status));
       expect_irq_bit(IRQ_MBIST, 0);
+      expect_irq_bit(IRQ_REJECT, 0);
       clear_irq();
 
+      // A start cut by rst_n in each cycle around its take, on an idle engine
+      // and with a stream busy
+      for (int setting = 0; setting < PCLK_SETTINGS; setting += 4) begin
+        set_pclk_setting(setting);
+        mbist_started = 1000;
+        for (int offset = -4; offset <= TAKE_CYCLES + 20; offset++) mbist_cut_step(offset);
+        if (mbist_started > TAKE_CYCLES + 20)
+          fail($sformatf("MBIST start: rejected at every offset up to %0d cycles, %s", TAKE_CYCLES + 20, pclk_text()));
+        $display("MBIST start: rejected before %0d cycles from its write, cut without a bit from there", mbist_started);
+        for (int offset = -4; offset <= TAKE_CYCLES + 8; offset++) mbist_busy_cut_step(offset);
+      end
+      set_pclk_setting(0);
+
       run_mbist(1);
 
       make_streams(list, 2, 8192, 256);
@@ -3346,6 +3819,7 @@
         "reset_clk": test_reset_clk();
         "reset_pclk": test_reset_pclk();
         "reset_sweep": test_reset_sweep();
+        "reset_done": test_reset_done();
         "power": test_power();
         "protocol": test_protocol();
         "errors": test_errors();

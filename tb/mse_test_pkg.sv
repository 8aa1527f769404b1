// Test sequences of the migration stream engine testbench
`timescale 1ns/1ps

// Inputs that the test drives
interface mse_drive_if;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic        pwr_off_req = 1'b0;
  logic        pwr_good = 1'b1;
  logic        test_mode = 1'b0;
endinterface

package mse_test_pkg;
  import mse_ref_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_STREAM_BUSY = 12'h010;
  localparam logic [11:0] REG_READ_TIMEOUT = 12'h014;
  localparam logic [11:0] REG_ACK_TIMEOUT = 12'h018;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h01C;
  localparam logic [11:0] REG_DESC_SRC_LO = 12'h020;
  localparam logic [11:0] REG_DESC_LEN = 12'h030;
  localparam logic [11:0] REG_DESC_FUNC = 12'h034;
  localparam logic [11:0] REG_DESC_GO = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h4D53_0100;
  localparam int LINK_UP = 0;
  localparam int RAIL_ON = 1;
  localparam int DESC_PENDING = 2;
  localparam int ENGINE_IDLE = 3;
  localparam int MBIST_BUSY = 4;
  localparam int MBIST_DONE = 5;
  localparam int MBIST_FAIL = 6;
  localparam int IRQ_ERROR = 16;
  localparam int IRQ_MBIST = 28;
  localparam int IRQ_PROTOCOL = 29;
  localparam int IRQ_REJECT = 30;

  localparam int STREAMS = mse_pkg::STREAMS;
  localparam logic [31:0] STREAM_MASK = (32'd1 << STREAMS) - 1;
  localparam logic [31:0] IRQ_DEFINED = STREAM_MASK | (STREAM_MASK << IRQ_ERROR) | (32'h7 << IRQ_MBIST);
  localparam int CHAINS = mse_pkg::CORE_CHAINS + mse_pkg::STRIP_CHAINS;

  // Minimum reset lengths
  localparam int RST_CYCLES = 32;
  localparam int PRESET_CYCLES = 4;
  localparam real PCLK_NS = 10.0;

  // Inputs driven by the test
  virtual mse_drive_if drive;

  // Outputs sampled at each edge, before the test wakes up. The edges are
  // toggled bits rather than named events, which one simulator reports as
  // triggered again in a later time step.
  bit clk_edge = 0;
  bit pclk_edge = 0;
  bit pclk_fall = 0;
  longint now_cycle = 0;
  logic seen_link = '0;
  logic seen_pwr_off_ack = '0;
  logic seen_pwr_idle = '0;
  logic [31:0] seen_prdata = '0;
  logic seen_pready = '0;
  logic seen_pslverr = '0;
  logic seen_irq = '0;
  real period_ns = 1.0;

  // Kept by the port monitor
  bit checks_on = 0;
  bit link_q = 0;
  bit strict_x = 0;
  longint link_fall_cycle = -1;
  longint link_rise_cycle = -1;
  int link_falls = 0;

  class mse_test;
    rng random;
    longint reset_cycle = 0;
    real apb_free_time = -1.0;
    real apb_edge_time = 0.0;
    logic [31:0] desc_shadow [6] = '{default: 0};
    bit desc_known [6] = '{default: 0};

    function new();
      random = new(seed);
    endfunction

    function void dump_state();
      $display("  read side: %0d reads outstanding, %0d completion credits, %0d late lines, %0d credit stalls",
               outstanding_reads, cpl_credit_level, late_lines, credit_stalls);
      $display("  write side: %0d lines outstanding, %0d write credits held by the engine, next seq %0d",
               outstanding_writes, wr_credit_level, next_seq);
      foreach (transfers[i]) begin
        transfer t;
        t = transfers[i];
        if (t.run_epoch >= 0 && !t.complete && !t.aborted)
          $display("  %s: read %0d/%0d, written %0d/%0d, acknowledged %0d", t.name(), t.next_read,
                   t.chunks.size(), t.next_write, t.writes.size(), t.acked_writes);
      end
    endfunction

    task wait_cycles(int count);
      repeat (count) @(clk_edge);
      #(skew_ns);
    endtask

    // An APB access starts at once when it follows another, else at the next
    // falling edge of pclk
    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                    output logic [31:0] rdata, output logic error);
      int waits;
      if ($realtime != apb_free_time) @(pclk_fall);
      drive.psel = 1'b1;
      drive.penable = 1'b0;
      drive.pwrite = write;
      drive.paddr = addr;
      drive.pwdata = wdata;
      @(pclk_edge);
      #1;
      drive.penable = 1'b1;
      waits = 0;
      forever begin
        @(pclk_edge);
        if (seen_pready === 1'b1 || waits == 16) break;
        waits++;
      end
      apb_edge_time = $realtime;
      if (seen_pready !== 1'b1) fail($sformatf("APB access to %h not completed", addr));
      rdata = seen_prdata;
      error = seen_pslverr;
      #1;
      drive.psel = 1'b0;
      drive.penable = 1'b0;
      apb_free_time = $realtime;
    endtask

    task apb_write(logic [11:0] addr, logic [31:0] data);
      logic [31:0] unused;
      logic error;
      apb_access(1'b1, addr, data, unused, error);
      if (error !== 1'b0) fail($sformatf("APB write to %h answered with pslverr", addr));
      if (addr == REG_READ_TIMEOUT) read_timeout_cycles = 16 * int'(data[15:0]);
      if (addr == REG_ACK_TIMEOUT) ack_timeout_cycles = 16 * int'(data[15:0]);
    endtask

    task apb_read(logic [11:0] addr, output logic [31:0] data);
      logic error;
      apb_access(1'b0, addr, 32'd0, data, error);
      if (error !== 1'b0) fail($sformatf("APB read of %h answered with pslverr", addr));
      if ($isunknown(data)) fail($sformatf("APB read of %h returned unknown bits", addr));
    endtask

    task expect_register(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      apb_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
    endtask

    function void after_apb_reset();
      foreach (desc_shadow[i]) begin
        desc_shadow[i] = 32'd0;
        desc_known[i] = 1;
      end
      read_timeout_cycles = 4096;
      ack_timeout_cycles = 4096;
      apb_free_time = -1.0;
    endfunction

    // Descriptors. Address bits 63:32 are drawn for each test, and odd streams
    // take the inverse of the even ones, so that every bit is seen both ways.
    logic [31:0] src_high [6] = '{default: 32'h1};
    logic [31:0] dst_high [6] = '{default: 32'h2};

    function void draw_addresses(string name);
      rng draw;
      int unsigned key;
      logic [31:0] src_word;
      logic [31:0] dst_word;
      key = seed;
      for (int i = 0; i < name.len(); i++) key = key * 31 + int'(name[i]);
      draw = new(key);
      src_word = draw.next();
      dst_word = draw.next();
      foreach (src_high[i]) begin
        src_high[i] = i % 2 ? ~src_word : src_word;
        dst_high[i] = i % 2 ? ~dst_word : dst_word;
      end
    endfunction

    function logic [63:0] src_base(int stream);
      return {src_high[stream], 32'd0} + 64'(stream) * 64'h0010_0000;
    endfunction

    function logic [63:0] dst_base(int stream);
      return {dst_high[stream], 32'd0} + 64'(stream) * 64'h0010_0000;
    endfunction

    function transfer new_transfer(int stream, logic [63:0] src, logic [63:0] dst, int unsigned len);
      transfer t;
      t = new(stream, src, dst, len, next_func[7:0]);
      by_func[next_func] = t;
      transfers.push_back(t);
      next_func = next_func % 255 + 1;
      return t;
    endfunction

    task write_desc(int index, logic [31:0] value);
      if (!desc_known[index] || desc_shadow[index] !== value) begin
        apb_write(REG_DESC_SRC_LO + 12'(4 * index), value);
        desc_shadow[index] = value;
        desc_known[index] = 1;
      end
    endtask

    task write_descriptor(transfer t);
      write_desc(0, t.src[31:0]);
      write_desc(1, t.src[63:32]);
      write_desc(2, t.dst[31:0]);
      write_desc(3, t.dst[63:32]);
      write_desc(4, t.len);
      write_desc(5, {24'd0, t.func});
    endtask

    task wait_desc_done();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        apb_read(REG_STATUS, status);
        polls++;
      end while (status[DESC_PENDING] && polls < 200);
      if (status[DESC_PENDING]) fail("descriptor transfer still pending after 200 reads of STATUS");
    endtask

    task go(int stream);
      logic [31:0] unused;
      logic error;
      for (int tries = 0; tries < 50; tries++) begin
        apb_access(1'b1, REG_DESC_GO, stream, unused, error);
        if (!error) return;
        wait_desc_done();
      end
      fail("DESC_GO refused fifty times");
    endtask

    task load(transfer t);
      write_descriptor(t);
      go(t.stream);
      wait_desc_done();
      t.load_epoch = epoch;
      t.waiting = 1;
    endtask

    task wait_streams(logic [31:0] mask, int max_cycles);
      logic [31:0] busy;
      longint limit;
      limit = now_cycle + max_cycles;
      forever begin
        apb_read(REG_STREAM_BUSY, busy);
        if ((busy & mask) == 0) break;
        if (now_cycle > limit) begin
          fail($sformatf("streams %h still busy after %0d cycles", busy & mask, max_cycles));
          dump_state();
          break;
        end
        wait_cycles(100);
      end
    endtask

    // Compare each stream's DONE and ERR bits with what the ports showed, then
    // clear them. With events_lost, an APB reset may have dropped the bits.
    task check_streams(transfer list[$], bit events_lost = 0);
      logic [31:0] status;
      logic [31:0] clear;
      apb_read(REG_IRQ_STATUS, status);
      clear = 0;
      foreach (list[i]) begin
        transfer t;
        bit done;
        bit error;
        t = list[i];
        if (t.reject) continue;
        done = status[t.stream];
        error = status[IRQ_ERROR + t.stream];
        clear |= (32'd1 << t.stream) | (32'd1 << (IRQ_ERROR + t.stream));
        if (t.aborted || t.fail_chunk >= 0) begin
          if (done || (!error && !events_lost)) fail($sformatf("%s: DONE %0d ERR %0d, expected ERR", t.name(), done, error));
          if (!t.aborted) begin
            for (int k = 0; k < t.fail_offset(); k++) begin
              if (!t.written[k]) begin
                fail($sformatf("%s: byte %0d before the failed chunk never acknowledged", t.name(), k));
                break;
              end
            end
            for (int k = 0; k < t.fail_chunk; k++) begin
              if (!t.crc_seen[k]) fail($sformatf("%s: no CRC for good chunk %0d", t.name(), k));
            end
          end
        end else if (t.complete) begin
          if (t.either_status) begin
            if (done && error) fail($sformatf("%s: both DONE and ERR", t.name()));
            if (!done && !error && !events_lost) fail($sformatf("%s: neither DONE nor ERR", t.name()));
          end else if (error || (!done && !events_lost)) begin
            fail($sformatf("%s: DONE %0d ERR %0d, expected DONE", t.name(), done, error));
          end
          foreach (t.written[k]) begin
            if (!t.written[k]) begin
              fail($sformatf("%s: destination byte %0d never acknowledged", t.name(), k));
              break;
            end
          end
        end else if (t.run_epoch < 0 && t.may_skip) begin
          if (done) fail($sformatf("%s: DONE although it never ran", t.name()));
        end else if (t.run_epoch < 0) begin
          fail($sformatf("%s: never ran", t.name()));
        end else begin
          fail($sformatf("%s: neither complete nor aborted (%0d of %0d writes acknowledged)", t.name(),
                         t.acked_writes, t.writes.size()));
        end
      end
      if (clear != 0) apb_write(REG_IRQ_STATUS, clear);
    endtask

    task clear_irq();
      apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    endtask

    task expect_irq_bit(int index, bit value);
      logic [31:0] status;
      apb_read(REG_IRQ_STATUS, status);
      if (status[index] !== value) fail($sformatf("IRQ_STATUS[%0d] is %b, expected %b", index, status[index], value));
    endtask

    task wait_link(int max_cycles);
      longint limit;
      limit = now_cycle + max_cycles;
      while (seen_link !== 1'b1 && now_cycle < limit) @(clk_edge);
      if (seen_link !== 1'b1) fail($sformatf("link states not up after %0d cycles", max_cycles));
      #(skew_ns);
    endtask

    task wait_held(int count, int max_cycles);
      longint limit;
      limit = now_cycle + max_cycles;
      while (held_seqs.size() < count && now_cycle < limit) @(clk_edge);
      if (held_seqs.size() < count) fail($sformatf("only %0d of %0d held lines arrived", held_seqs.size(), count));
      #(skew_ns);
    endtask

    function void manual_ack(int seq, int kind);
      manual_seq.push_back(seq % SEQ_COUNT);
      manual_kind.push_back(kind);
    endfunction

    function int retransmissions(int seq);
      return retx_count.exists(seq) ? retx_count[seq] : 0;
    endfunction

    // Resets, asserted between edges
    task reset_core(int cycles);
      @(clk_edge);
      #(skew_ns);
      drive.rst_n = 1'b0;
      reset_cycle = now_cycle;
      repeat (cycles) @(clk_edge);
      #(skew_ns);
      drive.rst_n = 1'b1;
    endtask

    task power_off();
      longint limit;
      #(0.37 * period_ns);
      drive.pwr_off_req = 1'b1;
      limit = now_cycle + 2000;
      while (seen_pwr_off_ack !== 1'b1 && now_cycle < limit) @(clk_edge);
      if (seen_pwr_off_ack !== 1'b1) fail("pwr_off_ack did not rise");
      if (seen_link !== 1'b0) fail("link up when pwr_off_ack rose");
      #(0.37 * period_ns);
      drive.pwr_good = 1'b0;
    endtask

    task power_on();
      longint limit;
      #(0.37 * period_ns);
      drive.pwr_good = 1'b1;
      wait_cycles(20);
      drive.pwr_off_req = 1'b0;
      limit = now_cycle + 200;
      while (seen_pwr_off_ack !== 1'b0 && now_cycle < limit) @(clk_edge);
      if (seen_pwr_off_ack !== 1'b0) fail("pwr_off_ack did not fall after pwr_off_req");
      wait_link(3000);
    endtask

    task configure(logic [15:0] read_timeout, logic [15:0] ack_timeout);
      apb_write(REG_IRQ_ENABLE, IRQ_DEFINED);
      apb_write(REG_READ_TIMEOUT, {16'd0, read_timeout});
      apb_write(REG_ACK_TIMEOUT, {16'd0, ack_timeout});
    endtask

    // Both resets from power-up, then wait for the link
    task start_run();
      logic [31:0] status;
      drive.rst_n = 1'b0;
      drive.presetn = 1'b0;
      repeat (PRESET_CYCLES + 1) @(pclk_edge);
      #3;
      drive.presetn = 1'b1;
      repeat (RST_CYCLES) @(clk_edge);
      #(skew_ns);
      drive.rst_n = 1'b1;
      ports_on = 1;
      after_apb_reset();
      wait_link(5000);
      wait_cycles(4);
      link_q = 1;
      checks_on = 1;
      expect_register(REG_ID, ID_VALUE);
      apb_read(REG_STATUS, status);
      if (!status[LINK_UP] || !status[RAIL_ON] || !status[ENGINE_IDLE] || status[DESC_PENDING])
        fail($sformatf("STATUS %h after reset", status));
    endtask

    // Streams whose destination offset differs from the source offset modulo 64 and 32
    task make_streams(output transfer list[$], input int count, input int unsigned min_len,
                      input int unsigned extra);
      list.delete();
      for (int s = 0; s < count; s++) begin
        int src_offset;
        int delta;
        src_offset = random.range(0, 511);
        do delta = random.range(1, 63); while (delta % 32 == 0);
        list.push_back(new_transfer(s, src_base(s) + src_offset, dst_base(s) + ((src_offset + delta) % 64),
                                    min_len + random.range(0, extra)));
      end
    endtask

    task load_all(transfer list[$]);
      foreach (list[i]) load(list[i]);
    endtask

    task idle_checks();
      logic [31:0] status;
      wait_cycles(40);
      if (seen_link !== 1'b1) return;
      if (outstanding_reads == 0 && cpl_credit_level != mse_pkg::CPL_CREDITS)
        fail($sformatf("far side holds %0d completion credits at idle, expected %0d", cpl_credit_level,
                       mse_pkg::CPL_CREDITS));
      if (outstanding_writes == 0 && !wr_credit_pause && wr_credit_level != wr_credits)
        fail($sformatf("engine holds %0d write credits at idle, expected %0d", wr_credit_level, wr_credits));
      if (seen_pwr_idle !== 1'b1) fail("pwr_idle low with no stream busy");
      apb_read(REG_STATUS, status);
      if (!status[ENGINE_IDLE]) fail($sformatf("STATUS %h: engine not idle at the end", status));
    endtask

    // Sustained workload at a port-to-port round trip
    task test_workload(real rtt_ns, string read_figure, string write_figure, bit judge);
      transfer list[$];
      longint window_start;
      longint window_end;
      real start_ns;
      real end_ns;
      real read_rate;
      real write_rate;

      rtt_cycles = int'(rtt_ns / period_ns);
      spread = 64;
      req_credits = 4;
      req_credit_delay = 4;
      wr_credits = 12;
      wr_credit_delay = 3;
      ack_min = 20;
      ack_max = 60;
      nak_every = 300;
      nak_gap = 64;
      lose_line = 1600;
      configure(16'h0100, 16'h0010);

      make_streams(list, STREAMS, 32768, 2047);
      load_all(list);
      window_start = now_cycle + rtt_cycles + 300;
      while (now_cycle < window_start) @(clk_edge);
      #(skew_ns);
      window_on = 1;
      start_ns = $realtime;
      wait_cycles(2500);
      window_on = 0;
      end_ns = $realtime;
      window_end = now_cycle;
      wait_streams(STREAM_MASK, 60000);
      check_streams(list);

      read_rate = 100.0 * real'(window_cpl_bytes) / (32.0 * real'(window_cycles));
      write_rate = 100.0 * real'(window_wr_bytes) / (32.0 * real'(window_cycles));
      foreach (list[i]) begin
        if (list[i].last_read_cycle >= 0 && list[i].last_read_cycle < window_end)
          note($sformatf("%s issued its last read inside the rate window", list[i].name()));
      end
      $display("window: %0d cycles, %0d completion bytes, %0d write bytes, %0d late completion lines",
               window_cycles, window_cpl_bytes, window_wr_bytes, late_lines);
      $display("reads out of order: %0d of %0d; NAKs %0d, retransmissions %0d, ack timeouts %0d, seq wraps %0d",
               reads_out_of_order, reads, naks_sent, wr_retransmits, wr_timeouts, seq_wraps);
      if (reads_out_of_order == 0) fail("no read completed out of order");
      if (naks_sent == 0) fail("no NAK was sent");
      if (wr_timeouts == 0) fail("the lost answer was not recovered by the ack timeout");

      $display("FIGURE %s %0.2f", read_figure, read_rate);
      $display("FIGURE %s %0.2f", write_figure, write_rate);
      if (judge) begin
        $display("FIGURE steady_start_ns %0.0f", start_ns);
        $display("FIGURE steady_end_ns %0.0f", end_ns);
        $display("FIGURE cycles %0d", now_cycle);
        if (nak_worst < 0) fail("no uncontended NAK was measured");
        else $display("FIGURE nak_latency_cycles %0d", nak_worst);
        if (read_rate < 99.0) fail($sformatf("read rate %0.2f%% below 99%%", read_rate));
        if (write_rate < 99.0) fail($sformatf("write rate %0.2f%% below 99%%", write_rate));
        if (nak_worst > 8) fail($sformatf("NAK to first retransmitted beat takes %0d cycles, more than 8", nak_worst));
      end
    endtask

    // rst_n alone in mid-traffic
    task test_reset_clk();
      transfer list[$];
      longint released;

      rtt_cycles = 200;
      nak_every = 200;
      configure(16'h0200, 16'h0010);
      make_streams(list, STREAMS, 12288, 512);
      load_all(list);
      wait_cycles(300);
      foreach (list[i]) begin
        if (list[i].run_epoch != epoch || list[i].complete) note($sformatf("%s not in flight at the reset", list[i].name()));
      end
      if (seen_pwr_idle !== 1'b0) fail("pwr_idle high while streams are busy");

      // The far side still has completions and answers in flight, so the engine
      // must wait for cpl_idle and ack_idle. It then gets credits and a stale
      // ACK in the first cycle.
      cpl_idle_hold = 120;
      ack_idle_hold = 60;
      first_cycle_access = 1;
      req_credit_batch = 1;
      wr_credit_batch = 1;
      reset_core(RST_CYCLES);
      released = now_cycle;
      if (link_fall_cycle < reset_cycle || link_fall_cycle > reset_cycle + 3)
        fail($sformatf("link states fell %0d cycles after rst_n", link_fall_cycle - reset_cycle));
      wait_link(3000);
      if (link_rise_cycle <= released) fail("link states rose while rst_n was low");

      expect_register(REG_IRQ_ENABLE, IRQ_DEFINED);
      expect_register(REG_READ_TIMEOUT, 32'h0000_0200);
      expect_register(REG_ACK_TIMEOUT, 32'h0000_0010);
      expect_irq_bit(IRQ_PROTOCOL, 0);
      wait_streams(STREAM_MASK, 2000);
      check_streams(list);

      // Traffic after reload, with credits returned in batches
      make_streams(list, STREAMS, 2048, 512);
      load_all(list);
      wait_streams(STREAM_MASK, 40000);
      check_streams(list);
      first_cycle_access = 0;
      req_credit_batch = 0;
      wr_credit_batch = 0;
      wait_cycles(50);
      reset_test_mode();

      // rst_n shortly after a stream's end, while its done event may still be
      // on its way to pclk. Closer than 20 cycles after the last ACK, the
      // first end's report may stand for both (IRQ_STATUS and IRQ_ENABLE).
      rtt_cycles = 4;
      spread = 0;
      ack_min = 1;
      ack_max = 1;
      nak_every = 0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        for (int offset = 20; offset <= 38; offset += 3) end_then_reset(stream, offset);
      end
    endtask

    // Two one-line transfers of one stream, the second loaded just after the
    // first ends, so that the second's done event waits behind the first's
    // handshake. The first's DONE is read and cleared, and rst_n then falls
    // the given number of cycles after the second's last ACK. The second must
    // report exactly one of DONE and ERR.
    task end_then_reset(int stream, int offset);
      transfer first;
      transfer second;
      transfer list[$];
      logic [31:0] unused;
      logic [31:0] status;
      logic error;
      real ack_ns;
      int seq;

      first = new_transfer(stream, src_base(stream) + 64'h5_0000 + 64'(offset) * 64'h80,
                           dst_base(stream) + 64'h5_0000 + 64'(offset) * 64'h80, 64);
      second = new_transfer(stream, src_base(stream) + 64'h6_0000 + 64'(offset) * 64'h80,
                            dst_base(stream) + 64'h6_0000 + 64'(offset) * 64'h80 + 64'(offset % 64), 64);
      hold_next = 1;
      load(first);
      wait_held(1, 2000);
      seq = held_seqs.pop_front();
      write_descriptor(second);

      // The first ends 8 cycles before the GO access completes, just before
      // the clk side takes the second
      @(pclk_fall);
      apb_free_time = $realtime;
      ack_ns = $realtime + 1.5 * PCLK_NS - 8 * period_ns;
      fork
        begin
          apb_access(1'b1, REG_DESC_GO, stream, unused, error);
          status = '0;
          for (int polls = 0; polls < 10 && !status[stream]; polls++) apb_read(REG_IRQ_STATUS, status);
          if (!status[stream]) fail($sformatf("%s: no DONE", first.name()));
          apb_write(REG_IRQ_STATUS, 32'd1 << stream);
        end
        begin
          #(ack_ns - $realtime);
          manual_ack(seq, 1);
        end
        begin
          for (int i = 0; i < 400 && !second.complete; i++) @(clk_edge);
          wait_cycles(offset);
          reset_core(RST_CYCLES);
        end
      join
      if (!second.complete) fail($sformatf("%s did not complete before the reset", second.name()));
      wait_link(3000);
      wait_desc_done();
      list.push_back(second);
      check_streams(list);
    endtask

    // In test mode both reset synchronizers pass their pins straight through,
    // so each reset acts at the next edge of its clock. test_mode falls again
    // while rst_n is still low.
    task reset_test_mode();
      transfer list[$];

      configure(16'h0200, 16'h0010);
      drive.test_mode = 1'b1;
      wait_cycles(20);
      if (seen_link !== 1'b1) fail("link states fell when test_mode rose");

      @(pclk_edge);
      #3;
      drive.presetn = 1'b0;
      repeat (PRESET_CYCLES) @(pclk_edge);
      #3;
      drive.presetn = 1'b1;
      after_apb_reset();
      repeat (3) @(pclk_edge);
      expect_register(REG_READ_TIMEOUT, 32'h0000_0100);
      expect_register(REG_IRQ_ENABLE, 32'd0);

      @(clk_edge);
      #(skew_ns);
      drive.rst_n = 1'b0;
      reset_cycle = now_cycle;
      repeat (RST_CYCLES) @(clk_edge);
      #(skew_ns);
      if (link_fall_cycle < reset_cycle || link_fall_cycle > reset_cycle + 3)
        fail("link states did not fall with rst_n in test mode");
      drive.test_mode = 1'b0;
      wait_cycles(4);
      drive.rst_n = 1'b1;
      wait_link(3000);

      configure(16'h0100, 16'h0010);
      make_streams(list, 2, 1024, 256);
      load_all(list);
      wait_streams(32'h3, 20000);
      check_streams(list);
    endtask

    // presetn alone in mid-traffic, with an access in its first pclk cycle after
    task test_reset_pclk();
      transfer list[$];
      transfer early[$];
      transfer late[$];
      logic [31:0] unused;
      logic [31:0] status;
      logic [31:0] enable;
      logic error;
      int falls;
      longint asserted;
      longint released;

      rtt_cycles = 200;
      nak_every = 0;
      configure(16'h0200, 16'h0010);
      make_streams(list, STREAMS, 12288, 512);
      load_all(list);
      wait_cycles(300);
      falls = link_falls;

      enable = (32'h00A5 & STREAM_MASK) | ((32'h005A & STREAM_MASK) << IRQ_ERROR);
      @(pclk_edge);
      #3;
      drive.presetn = 1'b0;
      asserted = now_cycle;
      repeat (PRESET_CYCLES) @(pclk_edge);
      #3;
      drive.presetn = 1'b1;
      released = now_cycle;
      after_apb_reset();
      apb_free_time = $realtime;
      apb_access(1'b1, REG_IRQ_ENABLE, enable, unused, error);
      if (error !== 1'b1) fail("access in the first pclk cycle after presetn not answered with pslverr");
      apb_access(1'b1, REG_IRQ_ENABLE, enable, unused, error);
      if (error !== 1'b0) fail("access in the third pclk cycle after presetn answered with pslverr");
      expect_register(REG_IRQ_ENABLE, enable);
      apb_write(REG_IRQ_ENABLE, 32'd0);

      // Reset values
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_READ_TIMEOUT, 32'h0000_0100);
      expect_register(REG_ACK_TIMEOUT, 32'h0000_0100);
      for (int i = 0; i < 6; i++) expect_register(REG_DESC_SRC_LO + 12'(4 * i), 32'd0);
      apb_read(REG_IRQ_STATUS, status);
      if (status & ~STREAM_MASK) fail($sformatf("IRQ_STATUS %h after presetn", status));
      foreach (list[i]) begin
        if (status[list[i].stream] && !(list[i].complete && list[i].complete_cycle > asserted - 100))
          fail($sformatf("%s: DONE set by an event before presetn", list[i].name()));
      end
      if (link_falls != falls) fail("link states fell during presetn");

      wait_streams(STREAM_MASK, 40000);
      foreach (list[i]) begin
        if (!list[i].complete) fail($sformatf("%s did not complete across presetn", list[i].name()));
        if (list[i].complete_cycle > released + 40) late.push_back(list[i]);
        else early.push_back(list[i]);
      end
      check_streams(early, 1);
      check_streams(late);

      // After the reset the descriptor path works as before
      configure(16'h0100, 16'h0010);
      make_streams(list, 2, 1024, 256);
      load_all(list);
      wait_streams(STREAM_MASK, 20000);
      check_streams(list);
    endtask

    // One step of the sweep, a reset of one kind at an offset from DESC_GO
    task sweep_step(bit apb_side, int offset, int stream);
      transfer t;
      transfer recovery;
      transfer list[$];
      logic [31:0] unused;
      logic error;
      real complete_ns;
      real reset_ns;

      t = new_transfer(stream, src_base(stream) + random.range(0, 1023), dst_base(stream) + random.range(0, 63),
                       100 + random.range(0, 200));
      t.may_skip = 1;
      write_descriptor(t);

      // The GO access completes two pclk edges after the next falling edge
      @(pclk_fall);
      apb_free_time = $realtime;
      complete_ns = $realtime + 1.5 * PCLK_NS;
      reset_ns = complete_ns + offset * period_ns + 0.3 * period_ns;
      fork
        apb_access(1'b1, REG_DESC_GO, stream, unused, error);
        begin
          #(reset_ns - $realtime);
          if (apb_side) begin
            drive.presetn = 1'b0;
            repeat (PRESET_CYCLES) @(pclk_edge);
            #3;
            drive.presetn = 1'b1;
          end else begin
            drive.rst_n = 1'b0;
            reset_cycle = now_cycle;
            repeat (RST_CYCLES) @(clk_edge);
            #(skew_ns);
            drive.rst_n = 1'b1;
          end
        end
      join

      if (apb_side) begin
        after_apb_reset();
        repeat (3) @(pclk_edge);
        configure(16'h0100, 16'h0010);
      end else begin
        wait_link(3000);
      end
      wait_desc_done();
      wait_streams(32'd1 << stream, 4000);
      if (t.run_epoch >= 0 && !t.complete && !t.aborted)
        fail($sformatf("%s ran but neither completed nor aborted (offset %0d)", t.name(), offset));
      list.push_back(t);
      check_streams(list, apb_side);

      // The next descriptor must load
      recovery = new_transfer((stream + 1) % STREAMS, src_base(stream) + 64'h8_0000 + random.range(0, 63),
                              dst_base(stream) + 64'h8_0000 + random.range(0, 63), 64);
      list.delete();
      list.push_back(recovery);
      load(recovery);
      wait_streams(32'd1 << recovery.stream, 4000);
      if (!recovery.complete) fail($sformatf("descriptor after the reset at offset %0d did not run", offset));
      check_streams(list);
    endtask

    // Each reset alone at each cycle of a descriptor transfer, then both
    // together in mid-traffic
    task test_reset_sweep();
      transfer t;
      transfer list[$];
      real go_ns;
      longint go_cycle;
      logic [31:0] status;
      int span;

      rtt_cycles = 60;
      spread = 8;
      nak_every = 0;
      ack_min = 10;
      ack_max = 20;
      configure(16'h0100, 16'h0010);

      // Length of one transfer, from the GO edge to the first read or the end
      // of desc_pending, whichever is later
      t = new_transfer(0, src_base(0) + 64'h40, dst_base(0) + 64'h13, 200);
      write_descriptor(t);
      go(0);
      go_ns = apb_edge_time;
      go_cycle = now_cycle;
      for (int polls = 0; polls < 100; polls++) begin
        apb_read(REG_STATUS, status);
        if (!status[DESC_PENDING]) break;
      end
      span = int'((apb_edge_time - go_ns) / period_ns);
      for (int i = 0; i < 2000 && t.first_read_cycle < 0; i++) @(clk_edge);
      if (t.first_read_cycle < 0) fail("no read for the calibration descriptor");
      if (t.first_read_cycle - go_cycle > span) span = int'(t.first_read_cycle - go_cycle);
      wait_streams(32'd1, 4000);
      list.push_back(t);
      check_streams(list);
      if (span > 120) span = 120;
      $display("descriptor transfer spans about %0d clk cycles; sweeping offsets -4 to %0d", span, span + 4);

      for (int offset = -4; offset <= span + 4; offset++) sweep_step(0, offset, (offset + 8) % STREAMS);
      for (int offset = -4; offset <= span + 4; offset++) sweep_step(1, offset, (offset + 8) % STREAMS);

      // Both resets at once, each at its minimum length
      make_streams(list, 4, 4096, 512);
      load_all(list);
      wait_cycles(400);
      fork
        begin
          #(0.3 * period_ns);
          drive.rst_n = 1'b0;
          reset_cycle = now_cycle;
          repeat (RST_CYCLES) @(clk_edge);
          #(skew_ns);
          drive.rst_n = 1'b1;
        end
        begin
          #(0.3 * period_ns);
          drive.presetn = 1'b0;
          repeat (PRESET_CYCLES) @(pclk_edge);
          #3;
          drive.presetn = 1'b1;
        end
      join
      after_apb_reset();
      wait_link(3000);
      expect_register(REG_READ_TIMEOUT, 32'h0000_0100);
      expect_register(REG_IRQ_ENABLE, 32'd0);
      wait_desc_done();
      wait_streams(STREAM_MASK, 3000);
      check_streams(list, 1);
      configure(16'h0100, 16'h0010);
      make_streams(list, 4, 1024, 256);
      load_all(list);
      wait_streams(STREAM_MASK, 20000);
      check_streams(list);
    endtask

    // Rail off in mid-traffic and back on
    task test_power();
      transfer list[$];
      transfer rejected;
      logic [31:0] status;
      longint limit;

      rtt_cycles = 200;
      nak_every = 200;
      configure(16'h0100, 16'h0010);
      make_streams(list, STREAMS, 12288, 512);
      load_all(list);
      wait_cycles(300);
      if (seen_pwr_idle !== 1'b0) fail("pwr_idle high while streams are busy");
      strict_x = 1;

      power_off();
      apb_read(REG_STATUS, status);
      if (status[LINK_UP] || status[RAIL_ON]) fail($sformatf("STATUS %h with the rail off", status));
      expect_register(REG_IRQ_ENABLE, IRQ_DEFINED);
      apb_write(REG_IRQ_ENABLE, IRQ_DEFINED & ~32'h1);
      expect_register(REG_IRQ_ENABLE, IRQ_DEFINED & ~32'h1);
      apb_write(REG_IRQ_ENABLE, IRQ_DEFINED);
      expect_register(REG_STREAM_BUSY, 32'd0);

      // A descriptor while the rail is off is rejected
      rejected = new_transfer(0, src_base(0) + 64'h8_0000, dst_base(0) + 64'h8_0000, 256);
      rejected.reject = 1;
      load(rejected);
      wait_cycles(20);
      expect_irq_bit(IRQ_REJECT, 1);
      apb_write(REG_IRQ_STATUS, 32'd1 << IRQ_REJECT);
      wait_cycles(300);
      power_on();
      wait_streams(STREAM_MASK, 2000);
      check_streams(list);

      make_streams(list, STREAMS, 2048, 512);
      load_all(list);
      wait_streams(STREAM_MASK, 40000);
      check_streams(list);

      // Once more while idle
      power_off();
      wait_cycles(200);
      power_on();
      make_streams(list, 1, 1024, 64);
      load_all(list);
      wait_streams(STREAM_MASK, 20000);
      check_streams(list);

      // A request withdrawn before pwr_off_ack. The power-down finishes
      // without the ack and the engine powers up again by itself.
      make_streams(list, 2, 4096, 256);
      load_all(list);
      wait_cycles(300);
      #(0.37 * period_ns);
      drive.pwr_off_req = 1'b1;
      wait_cycles(10);
      drive.pwr_off_req = 1'b0;
      limit = now_cycle + 200;
      while (seen_link === 1'b1 && now_cycle < limit) @(clk_edge);
      if (seen_link === 1'b1) fail("a pwr_off_req pulse of 10 cycles did not take the link down");
      limit = now_cycle + 3000;
      while (seen_link !== 1'b1 && now_cycle < limit) begin
        @(clk_edge);
        if (seen_pwr_off_ack !== 1'b0) fail("pwr_off_ack rose after pwr_off_req had fallen");
      end
      wait_link(100);
      wait_streams(STREAM_MASK, 2000);
      check_streams(list);
      make_streams(list, 1, 1024, 64);
      load_all(list);
      wait_streams(STREAM_MASK, 20000);
      check_streams(list);
      strict_x = 0;
    endtask

    // Ack orders, stale, duplicate and malformed acks
    task protocol_ack_orders();
      transfer t;
      transfer list[$];
      int seqs[6];

      clear_irq();
      hold_next = 6;
      t = new_transfer(0, src_base(0), dst_base(0), 6 * 64);
      load(t);
      wait_held(6, 3000);
      foreach (seqs[i]) seqs[i] = held_seqs[i];
      held_seqs.delete();

      // ACK then NAK, where the NAK finds the line retired
      no_retransmit[seqs[0]] = 1;
      manual_ack(seqs[0], 1);
      manual_ack(seqs[0], 2);
      // NAK then ACK in the next cycle, at most one retransmission
      manual_ack(seqs[1], 2);
      manual_ack(seqs[1], 1);
      wait_cycles(40);
      // NAK, then ACK long after, exactly one retransmission
      manual_ack(seqs[2], 2);
      wait_cycles(30);
      if (retransmissions(seqs[2]) != 1) fail($sformatf("NAK of seq %0d gave %0d retransmissions", seqs[2], retransmissions(seqs[2])));
      manual_ack(seqs[2], 1);
      // Duplicate ACK, ACK of a seq never sent, NAK of a retired seq
      no_retransmit[seqs[4]] = 1;
      manual_ack(seqs[4], 1);
      manual_ack(seqs[4], 1);
      manual_ack(next_seq + 100, 1);
      manual_ack(seqs[0], 2);
      wait_cycles(40);
      expect_irq_bit(IRQ_PROTOCOL, 0);

      // Kinds 0 and 3 are ignored and flagged
      manual_ack(seqs[3], 0);
      manual_ack(seqs[3], 3);
      wait_cycles(40);
      expect_irq_bit(IRQ_PROTOCOL, 1);
      expect_register(REG_STREAM_BUSY, 32'd1, 32'd1);
      if (retransmissions(seqs[3]) != 0) fail("an ACK of kind 0 or 3 caused a retransmission");
      apb_write(REG_IRQ_STATUS, 32'd1 << IRQ_PROTOCOL);
      expect_irq_bit(IRQ_PROTOCOL, 0);
      manual_ack(seqs[3], 1);
      manual_ack(seqs[5], 1);

      wait_streams(32'd1, 4000);
      list.push_back(t);
      check_streams(list);
      if (retransmissions(seqs[1]) > 1) fail("NAK then ACK gave more than one retransmission");
      foreach (seqs[i]) begin
        if (i != 1 && i != 2 && retransmissions(seqs[i]) != 0)
          fail($sformatf("seq %0d retransmitted %0d times", seqs[i], retransmissions(seqs[i])));
      end
    endtask

    // More NAKs than the retransmit queue holds, with no write credit to drain it
    task protocol_nak_overflow();
      transfer t;
      transfer list[$];
      int seqs[];
      longint resumed;
      int late;

      apb_write(REG_ACK_TIMEOUT, 32'h0000_0004);
      ack_min = 4;
      ack_max = 10;
      wr_credit_pause = 1;
      hold_next = wr_credits;
      seqs = new[wr_credits];
      t = new_transfer(1, src_base(1), dst_base(1), (wr_credits + 4) * 64);
      load(t);
      wait_held(wr_credits, 3000);
      foreach (seqs[i]) seqs[i] = held_seqs[i];
      held_seqs.delete();
      wait_cycles(20);
      if (wr_credit_level != 0) fail($sformatf("engine holds %0d write credits, expected none", wr_credit_level));
      foreach (seqs[i]) manual_ack(seqs[i], 2);
      wait_cycles(40);
      wr_credit_pause = 0;
      resumed = now_cycle;

      wait_streams(32'd2, 20000);
      list.push_back(t);
      check_streams(list);
      // The queue drains within a few line times of the credits coming back,
      // so a later retransmission is the ack timeout recovering a dropped NAK
      late = 0;
      foreach (seqs[i]) begin
        if (retransmissions(seqs[i]) == 0) fail($sformatf("NAKed seq %0d never retransmitted", seqs[i]));
        else if (retx_at[seqs[i]] > resumed + 40) late++;
      end
      if (late == 0) fail("no NAK was dropped and recovered by the ack timeout");
      apb_write(REG_ACK_TIMEOUT, 32'h0000_0040);
      ack_min = 10;
      ack_max = 30;
    endtask

    // Acks out of order, so the base passes twelve retired lines at once
    task protocol_base_advance();
      transfer t;
      transfer list[$];
      int seqs[12];

      hold_next = 12;
      t = new_transfer(2, src_base(2), dst_base(2), 12 * 64);
      load(t);
      wait_held(12, 3000);
      foreach (seqs[i]) seqs[i] = held_seqs[i];
      held_seqs.delete();
      for (int i = 11; i >= 1; i--) begin
        no_retransmit[seqs[i]] = 1;
        manual_ack(seqs[i], 1);
      end
      wait_cycles(20);
      expect_register(REG_STREAM_BUSY, 32'd4, 32'd4);
      manual_ack(seqs[0], 1);
      wait_streams(32'd4, 4000);
      list.push_back(t);
      check_streams(list);
    endtask

    // The ack timer expires twice on a base line that waits in the retransmit
    // queue for a write credit, which must queue it only once. The line's slot
    // has bit 4 set, and each round takes the next of the eight queue entries.
    task protocol_queued_timeout();
      transfer t;
      transfer list[$];
      int pad;
      int target;
      longint sent;

      apb_write(REG_ACK_TIMEOUT, 32'h0000_0008);
      for (int round = 0; round < mse_pkg::RETRY_QUEUE; round++) begin
        logic [63:0] offset;
        offset = 64'h4_0000 + 64'(round) * 64'h1000;
        pad = (48 - next_seq % 32) % 32;
        if (pad > 0) begin
          t = new_transfer(0, src_base(0) + offset + 64'h800, dst_base(0) + offset + 64'h800, pad * 64);
          list.delete();
          list.push_back(t);
          load(t);
          wait_streams(32'd1, 4000);
          check_streams(list);
        end

        wr_credit_pause = 1;
        held_seqs.delete();
        hold_next = wr_credits;
        t = new_transfer(0, src_base(0) + offset, dst_base(0) + offset, 32 * 64);
        load(t);
        wait_held(1, 3000);
        sent = now_cycle;
        wait_held(wr_credits, 3000);
        target = held_seqs[0];
        if (target % 32 != 16) fail($sformatf("queued timeout: base seq %0d has slot bit 4 clear", target));
        for (int i = 1; i < wr_credits; i++) manual_ack(held_seqs[i], 1);
        held_seqs.delete();
        while (now_cycle < sent + 5 * ack_timeout_cycles / 2) @(clk_edge);
        #(skew_ns);
        if (retransmissions(target) != 0) fail($sformatf("seq %0d retransmitted without a write credit", target));

        wr_credit_pause = 0;
        for (int i = 0; i < 200 && retransmissions(target) == 0; i++) @(clk_edge);
        #(skew_ns);
        manual_ack(target, 1);
        wait_cycles(40);
        if (retransmissions(target) != 1)
          fail($sformatf("seq %0d sent %0d times after two timeouts while queued", target, retransmissions(target)));
        list.delete();
        list.push_back(t);
        wait_streams(32'd1, 4000);
        check_streams(list);
      end
      apb_write(REG_ACK_TIMEOUT, 32'h0000_0040);
    endtask

    // A full retry window. The engine stops at 256 outstanding lines, and one
    // retransmission then lets the base pass 256 retired lines.
    task protocol_window_full();
      transfer t;
      transfer list[$];
      int seqs[];
      int start_lines;

      apb_write(REG_ACK_TIMEOUT, 32'h0000_0100);
      hold_next = 256;
      start_lines = epoch_lines;
      t = new_transfer(3, src_base(3) + 64'h40, dst_base(3) + 64'h40, 300 * 64);
      load(t);
      wait_held(256, 3000);
      wait_cycles(100);
      if (epoch_lines - start_lines != 256)
        fail($sformatf("%0d lines sent into a window of 256", epoch_lines - start_lines));
      seqs = new[256];
      foreach (seqs[i]) seqs[i] = held_seqs[i];
      held_seqs.delete();
      for (int i = 255; i >= 1; i--) manual_ack(seqs[i], 1);
      manual_ack(seqs[0], 2);
      wait_streams(32'h8, 20000);
      list.push_back(t);
      check_streams(list);
      if (retransmissions(seqs[0]) == 0) fail("the NAK at the window base was not answered");
      apb_write(REG_ACK_TIMEOUT, 32'h0000_0040);
    endtask

    // A full window whose lines are acknowledged one at a time from the base,
    // each a few cycles after the new line that the last one let out. The base
    // thus stops at every slot in turn, with all lines after it unanswered.
    task protocol_window_walk();
      transfer t;
      transfer list[$];
      int start_lines;

      apb_write(REG_ACK_TIMEOUT, 32'h0000_0100);
      held_seqs.delete();
      hold_next = 512;
      start_lines = epoch_lines;
      t = new_transfer(4 % STREAMS, src_base(4) + 64'h80, dst_base(4) + 64'h80, 512 * 64);
      load(t);
      wait_held(256, 3000);
      wait_cycles(50);
      if (epoch_lines - start_lines != 256)
        fail($sformatf("%0d lines sent into a window of 256", epoch_lines - start_lines));
      for (int i = 0; i < 256; i++) begin
        manual_ack(held_seqs[i], 1);
        wait_held(257 + i, 200);
        wait_cycles(4);
      end
      for (int i = 256; i < 512; i++) manual_ack(held_seqs[i], 1);
      held_seqs.delete();
      wait_streams(32'd1 << (4 % STREAMS), 20000);
      list.push_back(t);
      check_streams(list);
      apb_write(REG_ACK_TIMEOUT, 32'h0000_0040);
    endtask

    // Sequence numbers wrap past 4095 with lines in flight across the wrap
    task protocol_wrap();
      transfer list[$];
      int seqs[8];
      int lines;

      nak_every = 40;
      nak_gap = 32;
      lines = SEQ_COUNT + 64 - epoch_lines;
      make_streams(list, STREAMS, lines * 64 / STREAMS, 256);
      load_all(list);
      for (int i = 0; i < 20000 && epoch_lines < SEQ_COUNT - 7; i++) @(clk_edge);
      if (epoch_lines < SEQ_COUNT - 7) fail($sformatf("only %0d lines sent before the wrap", epoch_lines));
      #(skew_ns);
      hold_next = 8;
      wait_held(8, 2000);
      foreach (seqs[i]) seqs[i] = held_seqs[i];
      held_seqs.delete();
      foreach (seqs[i]) begin
        if (seqs[i] == SEQ_COUNT - 1 || seqs[i] == 0) manual_ack(seqs[i], 2);
      end
      wait_cycles(40);
      for (int i = 7; i >= 0; i--) manual_ack(seqs[i], 1);
      wait_streams(STREAM_MASK, 40000);
      check_streams(list);
      if (seq_wraps == 0) fail("sequence numbers did not wrap");
      if (retransmissions(SEQ_COUNT - 1) == 0 || retransmissions(0) == 0)
        fail("no retransmission of seq 4095 and 0 across the wrap");
      nak_every = 0;
    endtask

    task test_protocol();
      rtt_cycles = 100;
      nak_every = 0;
      ack_min = 10;
      ack_max = 30;
      configure(16'h0100, 16'h0040);
      protocol_ack_orders();
      protocol_nak_overflow();
      protocol_base_advance();
      protocol_queued_timeout();
      protocol_window_full();
      protocol_window_walk();
      protocol_wrap();
    endtask

    // Failed reads, stray and duplicate completions
    task test_errors();
      transfer list[$];
      transfer t;
      int tag;

      rtt_cycles = 150;
      nak_every = 0;
      configure(16'h0100, 16'h0010);
      clear_irq();

      // Error status, bad parity, duplicate line. The streams without a failed
      // read are loaded first and are still busy when the others fail.
      make_streams(list, STREAMS, 3072, 256);
      list[0].inject_chunk = 2;
      list[0].inject = INJECT_STATUS;
      list[1].inject_chunk = 3;
      list[1].inject = INJECT_PARITY;
      list[2] = new_transfer(2, src_base(2) + 64'h33, dst_base(2) + 64'h1D, 16384);
      list[2].inject_chunk = 1;
      list[2].inject = INJECT_DUPLICATE;
      list[3] = new_transfer(3, src_base(3) + 64'h145, dst_base(3) + 64'h0C, 16000);
      list[3].inject_chunk = 0;
      list[3].inject = INJECT_OUTSIDE;
      for (int i = 4; i < STREAMS; i++) list[i] = new_transfer(i, src_base(i) + 64'h2A0, dst_base(i) + 64'h11, 16384);
      for (int i = 2; i < STREAMS; i++) load(list[i]);
      load(list[0]);
      load(list[1]);
      wait_streams(STREAM_MASK, 30000);
      check_streams(list);
      expect_irq_bit(IRQ_PROTOCOL, 1);
      clear_irq();
      idle_checks();
      for (int i = 2; i < STREAMS; i++) begin
        for (int k = 0; k < 2; k++) begin
          if (list[i].complete_cycle <= list[k].fail_cycle)
            fail($sformatf("%s was not busy when %s failed", list[i].name(), list[k].name()));
        end
      end

      // A read timeout, with the late completion dropped and the tag kept out of
      // use. One stream is loaded ahead of the failing one and the rest after it.
      apb_write(REG_READ_TIMEOUT, 32'h0000_0020);
      make_streams(list, STREAMS, 12288, 256);
      list[0].inject_chunk = 1;
      list[0].inject = INJECT_WITHHOLD;
      load(list[1]);
      load(list[0]);
      for (int i = 2; i < STREAMS; i++) load(list[i]);
      for (int i = 0; i < 20000 && (list[0].fail_cycle < 0 || now_cycle < list[0].fail_cycle + 100); i++) @(clk_edge);
      if (list[0].fail_cycle < 0) fail("the withheld read was never issued");
      #(skew_ns);
      apb_write(REG_IRQ_STATUS, 32'd1 << IRQ_PROTOCOL);
      release_withheld = 1;
      wait_streams(STREAM_MASK, 30000);
      check_streams(list);
      expect_irq_bit(IRQ_PROTOCOL, 1);
      clear_irq();
      idle_checks();
      for (int i = 1; i < STREAMS; i++) begin
        if (list[i].complete_cycle <= list[0].fail_cycle)
          fail($sformatf("%s was not busy when %s timed out", list[i].name(), list[0].name()));
      end
      apb_write(REG_READ_TIMEOUT, 32'h0000_0100);

      // A completion for a tag with no read is dropped and flagged, and the
      // next read on that tag and line gets its own data
      tag = 0;
      while (tag < 31 && quarantined[tag]) tag++;
      inject_tag.push_back(tag);
      inject_line.push_back(5);
      wait_cycles(60);
      expect_irq_bit(IRQ_PROTOCOL, 1);
      clear_irq();
      idle_checks();
      t = new_transfer(3, src_base(3) + 5 * 64 + 7, dst_base(3) + 33, 2048);
      list.delete();
      list.push_back(t);
      load(t);
      wait_streams(32'h8, 20000);
      check_streams(list);
    endtask

    // Small and awkward streams, reload rules, stale completions after a reset
    task test_edges();
      transfer list[$];
      transfer t;
      transfer rejected;
      transfer group[$];
      int seqs[4];
      int busy_stream;
      int reset_stream;

      // Streams at the top of the range, apart from those of the first group
      busy_stream = STREAMS - 1;
      reset_stream = STREAMS - 2;

      rtt_cycles = 100;
      nak_every = 0;
      configure(16'h0100, 16'h0010);
      clear_irq();

      list.push_back(new_transfer(0, src_base(0) + 64'h1FF, dst_base(0) + 64'h107, 1));
      list.push_back(new_transfer(1, src_base(1) + 64'h3FF, dst_base(1) + 64'h03F, 3));
      list.push_back(new_transfer(2, 64'h0000_0003_0000_0E10, 64'h0000_0004_0000_0123, 3000));
      list.push_back(new_transfer(3, src_base(3) + 64'h200, dst_base(3) + 20, 517));
      list.push_back(new_transfer(4 % STREAMS, src_base(4) + 64'h3E, dst_base(4) + 64'h05, 3));

      // The reference must show the cases it is meant to cover
      if (list[1].chunks.size() != 2 || list[1].writes.size() != 2)
        fail("reference: 3 bytes across a 512-byte source and a line boundary need two reads and two writes");
      if (list[2].chunks[0].addr[11:0] != 12'hE10 || list[2].chunks[0].len != 496 || list[2].chunks[1].addr[11:0] != 12'h000)
        fail("reference: a stream from 0x0E10 must first read up to the 4 KB boundary");
      if (list[3].writes.size() != 10 || list[3].writes[8].addr != list[3].writes[9].addr ||
          list[3].writes[8].stop != 19 || list[3].writes[9].start != 20 ||
          !list[3].writes[8].crc_valid || !list[3].writes[9].crc_valid || !list[3].writes[9].last)
        fail("reference: offset 20 and length 517 must end in two partial writes of one line");

      // In groups of distinct streams, for a build with fewer than five
      foreach (list[i]) begin
        group.push_back(list[i]);
        if (group.size() == STREAMS || i == list.size() - 1) begin
          load_all(group);
          wait_streams(STREAM_MASK, 20000);
          check_streams(group);
          group.delete();
        end
      end

      // A descriptor for a busy stream is rejected until its last line is acknowledged
      hold_next = 4;
      t = new_transfer(busy_stream, src_base(busy_stream), dst_base(busy_stream), 200);
      load(t);
      wait_held(4, 3000);
      foreach (seqs[i]) seqs[i] = held_seqs[i];
      held_seqs.delete();
      for (int i = 0; i < 3; i++) manual_ack(seqs[i], 1);
      wait_cycles(60);
      expect_register(REG_STREAM_BUSY, 32'd1 << busy_stream, 32'd1 << busy_stream);
      clear_irq();
      rejected = new_transfer(busy_stream, src_base(busy_stream) + 64'h1000, dst_base(busy_stream) + 64'h1000, 100);
      rejected.reject = 1;
      load(rejected);
      wait_cycles(50);
      expect_irq_bit(IRQ_REJECT, 1);
      expect_register(REG_STREAM_BUSY, 32'd1 << busy_stream, 32'd1 << busy_stream);
      apb_write(REG_IRQ_STATUS, 32'd1 << IRQ_REJECT);
      manual_ack(seqs[3], 1);
      wait_streams(32'd1 << busy_stream, 4000);
      list.delete();
      list.push_back(t);
      check_streams(list);
      t = new_transfer(busy_stream, src_base(busy_stream) + 64'h2000, dst_base(busy_stream) + 64'h2001, 300);
      list.delete();
      list.push_back(t);
      load(t);
      wait_streams(32'd1 << busy_stream, 4000);
      check_streams(list);

      // The far side keeps cpl_idle low for 300 cycles after a short reset, so
      // the link waits and old completions never reach the restarted engine
      rtt_cycles = 400;
      cpl_idle_hold = 300;
      t = new_transfer(reset_stream, src_base(reset_stream) + 64'h15, dst_base(reset_stream) + 64'h2A, 4096);
      list.delete();
      list.push_back(t);
      load(t);
      for (int i = 0; i < 4000 && (t.first_read_cycle < 0 || now_cycle < t.first_read_cycle + 60); i++) @(clk_edge);
      if (t.first_read_cycle < 0) fail("no read before the short reset");
      reset_core(RST_CYCLES);
      wait_link(4000);
      if (link_rise_cycle < link_fall_cycle + 300) fail("link rose before the far side's completions were dropped");
      wait_streams(32'd1 << reset_stream, 2000);
      check_streams(list);
      rtt_cycles = 100;
      cpl_idle_hold = 20;
      t = new_transfer(reset_stream, src_base(reset_stream) + 64'h4000, dst_base(reset_stream) + 64'h4000 + 9, 2048);
      list.delete();
      list.push_back(t);
      load(t);
      wait_streams(32'd1 << reset_stream, 20000);
      check_streams(list);
      edges_tag_in_flight();
      edges_paced_order();
    endtask

    // Round robin with request credits given one at a time. Streams 1 to 3
    // take turns, and stream 0 joins while the engine holds no credit, just
    // after stream 1 is picked, so stream 2 must still come before it.
    task edges_paced_order();
      transfer list[$];
      int joined;

      req_credit_budget = 0;
      for (int s = 1; s <= 3; s++)
        list.push_back(new_transfer(s, src_base(s) + 64'h2_0000, dst_base(s) + 64'h2_0000 + s, 8192));
      foreach (list[i]) load(list[i]);
      wait_cycles(30);
      rr_paced = 1;
      joined = -1;
      for (int round = 0; round < 40 && (joined < 0 || round < joined + 12); round++) begin
        longint count;
        count = reads;
        req_credit_budget = 1;
        for (int i = 0; i < 60 && reads == count; i++) @(clk_edge);
        wait_cycles(24);
        if (joined < 0 && prior_read_stream == 1 && last_read_stream == 2) begin
          list.push_back(new_transfer(0, src_base(0) + 64'h2_0000, dst_base(0) + 64'h2_0000 + 5, 8192));
          load(list[3]);
          wait_cycles(30);
          joined = round;
        end
      end
      if (joined < 0) fail("paced order case not reached: streams 1 and 2 never read in turn");
      rr_paced = 0;
      req_credit_budget = -1;
      wait_streams(32'hF, 20000);
      check_streams(list);
    endtask

    // Tags 0 to 24 in flight, then a one-line read on tag 25 and, two cycles
    // later, another read, which must not take tag 25 again. Request credits
    // are held back until both waiting reads are planned.
    task edges_tag_in_flight();
      transfer list[$];
      transfer first;
      transfer single;
      transfer next;

      rtt_cycles = 1200;
      req_credit_budget = 25 - req_credits;
      first = new_transfer(0, src_base(0) + 64'h1_0000, dst_base(0) + 64'h1_0000, 25 * 512);
      single = new_transfer(1, src_base(1) + 64'h1_01C0, dst_base(1) + 64'h1_0007, 64);
      next = new_transfer(2, src_base(2) + 64'h1_0000, dst_base(2) + 64'h1_0003, 1024);
      load(first);
      for (int i = 0; i < 3000 && first.next_read < 25; i++) @(clk_edge);
      #(skew_ns);
      load(single);
      load(next);
      wait_cycles(20);
      if (single.first_read_cycle >= 0) fail("a read was issued without a request credit");
      req_credit_budget = -1;
      list.push_back(first);
      list.push_back(single);
      list.push_back(next);
      wait_streams(32'h7, 20000);
      check_streams(list);
      if (single.first_read_tag != 25 || next.first_read_cycle != single.first_read_cycle + 2)
        fail($sformatf("tag case not reached: one-line read on tag %0d, next read %0d cycles later",
                       single.first_read_tag, next.first_read_cycle - single.first_read_cycle));
      rtt_cycles = 100;
    endtask

    // One read of one line, whose line is held back until the cycle that
    // decides its timeout. The read issues on a request credit granted so that
    // its request falls at the given phase of the timer's tick and, for
    // first_tick >= 0, at that tick count modulo 64. The line's beat 0 is then
    // on the port in the last cycle that beats the timeout, or in the next.
    task timeout_probe(int probe, int ticks, int phase, int first_tick, bit late);
      transfer t;
      transfer list[$];
      logic [31:0] status;
      longint grant;
      longint due;
      longint limit;
      string what;
      int stream;

      stream = probe % STREAMS;
      t = new_transfer(stream, src_base(stream) + 64'h3_0000 + 64'(probe) * 64'h240,
                       dst_base(stream) + 64'h3_0000 + 64'(probe) * 64'h240 + 64'(probe % 64), 64);
      t.inject_chunk = 0;
      t.inject = INJECT_WITHHOLD;
      load(t);

      // A credit seen in cycle c gives a request in cycle c + CREDIT_TO_REQUEST
      grant = now_cycle + 4;
      while (read_phase(grant + CREDIT_TO_REQUEST) != phase ||
             (first_tick >= 0 && (grant + CREDIT_TO_REQUEST - 2 - tick_origin) / 16 % 64 != first_tick))
        grant++;
      credit_at.push_back(grant);
      limit = grant + 200;
      while (t.first_read_cycle < 0 && now_cycle < limit) @(clk_edge);
      if (t.first_read_cycle < 0) begin
        fail($sformatf("timeout probe %0d: no read after its request credit", probe));
        return;
      end

      if (read_phase(t.first_read_cycle) != phase ||
          (first_tick >= 0 && (t.first_read_cycle - 2 - tick_origin) / 16 % 64 != first_tick))
        fail($sformatf("timeout probe %0d: case not reached, request in cycle %0d", probe, t.first_read_cycle));

      // The far side drives a beat in the cycle after it picks the line
      due = read_timeout_cycle(t.first_read_cycle, ticks);
      release_cycle = due - LINE_LEAD - 1 + late;
      release_withheld = 1;
      if (!late) begin
        t.fail_chunk = -1;
        t.fail_cycle = -1;
        quarantined[t.first_read_tag] = 0;
      end
      what = $sformatf("timeout probe %0d: request in cycle %0d at phase %0d, tick %0d, timeout due in cycle %0d, line on the port in cycle %0d",
                       probe, t.first_read_cycle, read_phase(t.first_read_cycle),
                       (t.first_read_cycle - 2 - tick_origin) / 16, due, release_cycle + 1);
      $display("%s", what);
      wait_streams(32'd1 << stream, 3000);
      apb_read(REG_IRQ_STATUS, status);
      if (!late && (status[IRQ_ERROR + stream] || status[IRQ_PROTOCOL]))
        fail($sformatf("%s: the read timed out before its line", what));
      if (late && (status[stream] || !status[IRQ_ERROR + stream]))
        fail($sformatf("%s: the read did not time out", what));
      list.push_back(t);
      check_streams(list);
      clear_irq();
      release_cycle = 0;
    endtask

    // Read timeouts at each phase of the timer's tick, each held to its exact
    // cycle, and two whose wait spans a carry out of bit 5 of the tick count
    task test_timeout();
      int ticks;

      rtt_cycles = 60;
      spread = 0;
      nak_every = 0;
      ticks = 4;
      configure(ticks, 16'h0010);
      clear_irq();

      // Restart the link with no request credit, and grant each one in a
      // chosen cycle. The far side is idle, so the link rises at the earliest
      // and fixes the timer's phase.
      req_credits = 0;
      req_credit_budget = 0;
      reset_core(RST_CYCLES);
      wait_link(3000);
      tick_origin = link_rise_cycle - TICK_LEAD;

      for (int probe = 0; probe < 32; probe++) timeout_probe(probe, ticks, probe % 16, -1, probe >= 16);
      timeout_probe(32, ticks, 9, 61, 0);
      timeout_probe(33, ticks, 2, 63, 0);
      req_credits = 4;
      req_credit_budget = -1;
    endtask

    // MBIST cut short by rst_n, a full run, and starts refused while MBIST or
    // traffic runs
    task run_mbist(bit restart);
      logic [31:0] status;
      longint started;
      bit seen_busy;
      apb_write(REG_MBIST_CTRL, 32'd1);
      started = now_cycle;
      seen_busy = 0;
      do begin
        wait_cycles(200);
        apb_read(REG_STATUS, status);
        seen_busy |= status[MBIST_BUSY];
        if (restart && status[MBIST_BUSY]) begin
          apb_write(REG_MBIST_CTRL, 32'd1);
          wait_desc_done();
          wait_cycles(50);
          expect_irq_bit(IRQ_REJECT, 1);
          apb_write(REG_IRQ_STATUS, 32'd1 << IRQ_REJECT);
          restart = 0;
        end
      end while (!status[MBIST_DONE] && now_cycle < started + 200000);
      if (!status[MBIST_DONE]) fail("MBIST did not finish");
      if (status[MBIST_FAIL]) fail("MBIST reports a failure");
      if (!seen_busy) fail("STATUS never showed MBIST busy");
      $display("MBIST finished within %0d cycles", now_cycle - started);
      expect_irq_bit(IRQ_MBIST, 1);
      apb_write(REG_IRQ_STATUS, 32'd1 << IRQ_MBIST);
    endtask

    task test_mbist();
      transfer list[$];
      logic [31:0] status;

      rtt_cycles = 100;
      configure(16'h0100, 16'h0010);
      clear_irq();

      apb_write(REG_MBIST_CTRL, 32'd1);
      wait_cycles(600);
      apb_read(REG_STATUS, status);
      if (!status[MBIST_BUSY]) fail($sformatf("STATUS %h: MBIST not running 600 cycles after its start", status));
      reset_core(RST_CYCLES);
      wait_link(3000);
      wait_cycles(40);
      apb_read(REG_STATUS, status);
      if (status[MBIST_FAIL:MBIST_BUSY] != 3'b000) fail($sformatf("STATUS %h: MBIST state left after rst_n", status));
      expect_irq_bit(IRQ_MBIST, 0);
      clear_irq();

      run_mbist(1);

      make_streams(list, 2, 8192, 256);
      load_all(list);
      wait_cycles(300);
      apb_read(REG_STATUS, status);
      if (status[ENGINE_IDLE]) fail("STATUS shows the engine idle while streams are busy");
      apb_write(REG_MBIST_CTRL, 32'd1);
      wait_desc_done();
      wait_cycles(50);
      expect_irq_bit(IRQ_REJECT, 1);
      apb_read(REG_STATUS, status);
      if (status[MBIST_BUSY]) fail("MBIST started while streams were busy");
      apb_write(REG_IRQ_STATUS, 32'd1 << IRQ_REJECT);
      wait_streams(32'h3, 40000);
      check_streams(list);
    endtask

    // Register file
    task test_apb();
      transfer list[$];
      transfer t;
      logic [31:0] data;
      logic [31:0] status;
      logic error;
      logic [11:0] unmapped [5];
      logic [31:0] patterns [2];

      rtt_cycles = 100;

      // Reset values
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_STATUS, 32'h0000_000B, 32'h0000_007F);
      expect_register(REG_IRQ_STATUS, 32'd0);
      expect_register(REG_IRQ_ENABLE, 32'd0);
      expect_register(REG_STREAM_BUSY, 32'd0);
      expect_register(REG_READ_TIMEOUT, 32'h0000_0100);
      expect_register(REG_ACK_TIMEOUT, 32'h0000_0100);
      expect_register(REG_MBIST_CTRL, 32'd0);
      for (int i = 0; i < 6; i++) expect_register(REG_DESC_SRC_LO + 12'(4 * i), 32'd0);
      expect_register(REG_DESC_GO, 32'd0);
      if (seen_irq !== 1'b0) fail("irq high after reset");

      // Read and write
      patterns[0] = 32'hA5C3_5A3C;
      patterns[1] = ~patterns[0];
      foreach (patterns[p]) begin
        for (int i = 0; i < 4; i++) begin
          apb_write(REG_DESC_SRC_LO + 12'(4 * i), patterns[p] ^ i);
          expect_register(REG_DESC_SRC_LO + 12'(4 * i), patterns[p] ^ i);
        end
        apb_write(REG_DESC_LEN, patterns[p]);
        expect_register(REG_DESC_LEN, patterns[p]);
        apb_write(REG_DESC_FUNC, patterns[p]);
        expect_register(REG_DESC_FUNC, patterns[p] & 32'hFF);
        apb_write(REG_READ_TIMEOUT, patterns[p]);
        expect_register(REG_READ_TIMEOUT, patterns[p] & 32'hFFFF);
        apb_write(REG_ACK_TIMEOUT, patterns[p]);
        expect_register(REG_ACK_TIMEOUT, patterns[p] & 32'hFFFF);
        apb_write(REG_IRQ_ENABLE, patterns[p]);
        expect_register(REG_IRQ_ENABLE, patterns[p] & IRQ_DEFINED);
      end
      foreach (desc_known[i]) desc_known[i] = 0;
      apb_write(REG_IRQ_ENABLE, 32'd0);
      configure(16'h0100, 16'h0010);
      apb_write(REG_IRQ_ENABLE, 32'd0);

      // Unmapped addresses
      unmapped[0] = 12'h03C;
      unmapped[1] = 12'h040;
      unmapped[2] = 12'h100;
      unmapped[3] = 12'hFFC;
      unmapped[4] = 12'h006;
      foreach (unmapped[i]) begin
        apb_access(1'b0, unmapped[i], 32'd0, data, error);
        if (error !== 1'b1 || data !== 32'd0)
          fail($sformatf("read of unmapped %h: pslverr %b data %h", unmapped[i], error, data));
        apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, error);
        if (error !== 1'b1) fail($sformatf("write to unmapped %h without pslverr", unmapped[i]));
      end
      expect_register(REG_IRQ_ENABLE, 32'd0);
      apb_write(REG_ID, 32'h0);
      apb_write(REG_STREAM_BUSY, 32'hFF);
      expect_register(REG_ID, ID_VALUE);
      expect_register(REG_STREAM_BUSY, 32'd0);

      // W1C and irq, after two streams finish
      make_streams(list, 2, 512, 64);
      load_all(list);
      wait_streams(32'h3, 20000);
      expect_register(REG_IRQ_STATUS, 32'h3, IRQ_DEFINED);
      if (seen_irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");
      apb_write(REG_IRQ_STATUS, 32'd0);
      expect_register(REG_IRQ_STATUS, 32'h3, IRQ_DEFINED);
      apb_write(REG_IRQ_ENABLE, 32'h2);
      repeat (2) @(pclk_edge);
      if (seen_irq !== 1'b1) fail("irq low with an enabled status bit set");
      apb_write(REG_IRQ_STATUS, 32'h1);
      expect_register(REG_IRQ_STATUS, 32'h2, IRQ_DEFINED);
      if (seen_irq !== 1'b1) fail("irq dropped when another bit was cleared");
      apb_write(REG_IRQ_STATUS, 32'h2);
      expect_register(REG_IRQ_STATUS, 32'h0, IRQ_DEFINED);
      repeat (2) @(pclk_edge);
      if (seen_irq !== 1'b0) fail("irq high after its status bit was cleared");
      foreach (list[i]) begin
        if (!list[i].complete) fail($sformatf("%s did not complete", list[i].name()));
      end
      apb_write(REG_IRQ_ENABLE, IRQ_DEFINED);

      // DESC_GO while a transfer is pending ends with pslverr and is ignored
      t = new_transfer(2, src_base(2) + 64'h11, dst_base(2) + 64'h22, 700);
      write_descriptor(t);
      apb_access(1'b1, REG_DESC_GO, 32'd2, data, error);
      if (error !== 1'b0) fail("DESC_GO refused with nothing pending");
      apb_access(1'b1, REG_DESC_GO, 32'd3, data, error);
      if (error !== 1'b1) fail("second DESC_GO while pending not answered with pslverr");
      wait_desc_done();
      wait_cycles(50);
      expect_register(REG_STREAM_BUSY, 32'd0, 32'h8);
      list.delete();
      list.push_back(t);
      wait_streams(32'h4, 20000);
      check_streams(list);
      expect_irq_bit(3, 0);

      // Zero length and a stream number out of range are rejected
      clear_irq();
      t = new_transfer(4, src_base(4), dst_base(4), 0);
      t.reject = 1;
      load(t);
      wait_cycles(50);
      expect_irq_bit(IRQ_REJECT, 1);
      expect_register(REG_STREAM_BUSY, 32'd0);
      apb_read(REG_IRQ_STATUS, status);
      if (status[4] || status[IRQ_ERROR + 4]) fail("zero-length descriptor reported DONE or ERR");
      clear_irq();
      t = new_transfer(STREAMS, src_base(5), dst_base(5), 100);
      t.reject = 1;
      load(t);
      wait_cycles(50);
      expect_irq_bit(IRQ_REJECT, 1);
      expect_register(REG_STREAM_BUSY, 32'd0);
      clear_irq();
    endtask

    task run(string name);
      draw_addresses(name);
      start_run();
      case (name)
        "workload": test_workload(490.0, "read_rate_pct", "write_rate_pct", 1);
        "rate511": test_workload(511.0, "read_rate_511_pct", "write_rate_511_pct", 0);
        "reset_clk": test_reset_clk();
        "reset_pclk": test_reset_pclk();
        "reset_sweep": test_reset_sweep();
        "power": test_power();
        "protocol": test_protocol();
        "errors": test_errors();
        "edges": test_edges();
        "mbist": test_mbist();
        "apb": test_apb();
        "timeout": test_timeout();
        default: fail($sformatf("unknown test %s", name));
      endcase
      idle_checks();
    endtask
  endclass

endpackage

// Top-level testbench of the migration stream engine
`timescale 1ns/1ps

module mse_tb;
  import mse_ref_pkg::*;
  import mse_test_pkg::*;

  localparam int CHAINS = mse_pkg::CORE_CHAINS + mse_pkg::STRIP_CHAINS;

  // Read requests
  logic                      rreq_valid;
  logic [mse_pkg::TAG_W-1:0] rreq_tag;
  logic [63:0]               rreq_addr;
  logic [9:0]                rreq_len;
  logic [7:0]                rreq_func;
  logic                      rreq_credit;
  logic                      rreq_up;

  // Completions
  logic                      cpl_valid;
  logic [mse_pkg::TAG_W-1:0] cpl_tag;
  logic [3:0]                cpl_beat;
  logic [1:0]                cpl_status;
  logic [255:0]              cpl_data;
  logic [31:0]               cpl_parity;
  logic                      cpl_idle;
  logic                      cpl_credit;
  logic                      cpl_up;

  // Clocks, resets, APB, power, test
  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      pclk = 1'b0;
  logic                      presetn = 1'b0;
  logic                      apb_psel = 1'b0;
  logic                      apb_penable = 1'b0;
  logic                      apb_pwrite = 1'b0;
  logic [11:0]               apb_paddr = '0;
  logic [31:0]               apb_pwdata = '0;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic                      irq;
  logic                      pwr_off_req = 1'b0;
  logic                      pwr_good = 1'b1;
  logic                      pwr_off_ack;
  logic                      pwr_idle;
  logic                      test_mode = 1'b0;
  logic                      scan_en = 1'b0;
  logic [CHAINS-1:0]         scan_in = '0;
  logic [CHAINS-1:0]         scan_out;

  // Writes and acknowledgments
  logic                      wr_valid;
  logic                      wr_beat;
  logic [11:0]               wr_seq;
  logic [63:0]               wr_addr;
  logic [7:0]                wr_func;
  logic                      wr_first;
  logic                      wr_last;
  logic                      wr_retry;
  logic [255:0]              wr_data;
  logic [31:0]               wr_be;
  logic [31:0]               wr_parity;
  logic                      wr_crc_valid;
  logic [5:0]                wr_crc_pos;
  logic [31:0]               wr_crc;
  logic                      wr_credit;
  logic                      wr_up;
  logic                      ack_valid;
  logic [63:0]               ack_data;
  logic                      ack_idle;
  logic                      ack_up;

  longint cycle = 0;
  bit pwr_idle_q = 1;
  mse_test test;

  mse_top dut (.*);

  mse_read_responder u_reader (.*);

  mse_write_receiver u_writer (.*);

  // Inputs from the test, copied with nonblocking assignments. Verilator
  // evaluates logic fed only by blocking writes from the test once, at time 0,
  // so the design would never see these inputs change.
  mse_drive_if u_drive ();

  always @(u_drive.rst_n, u_drive.presetn, u_drive.psel, u_drive.penable, u_drive.pwrite, u_drive.paddr,
           u_drive.pwdata, u_drive.pwr_off_req, u_drive.pwr_good, u_drive.test_mode) begin
    rst_n <= u_drive.rst_n;
    presetn <= u_drive.presetn;
    apb_psel <= u_drive.psel;
    apb_penable <= u_drive.penable;
    apb_pwrite <= u_drive.pwrite;
    apb_paddr <= u_drive.paddr;
    apb_pwdata <= u_drive.pwdata;
    pwr_off_req <= u_drive.pwr_off_req;
    pwr_good <= u_drive.pwr_good;
    test_mode <= u_drive.test_mode;
  end

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    skew_ns = period_ns / 5.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk runs out of phase with clk so that the two never share an edge
  initial begin
    #2.7;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Samples for the test, then its wake-up
  always @(posedge clk) begin
    now_cycle = cycle;
    seen_link = rreq_up;
    seen_pwr_off_ack = pwr_off_ack;
    seen_pwr_idle = pwr_idle;
    clk_edge = ~clk_edge;
  end

  always @(posedge pclk) begin
    seen_prdata = apb_prdata;
    seen_pready = apb_pready;
    seen_pslverr = apb_pslverr;
    seen_irq = irq;
    pclk_edge = ~pclk_edge;
  end

  always @(negedge pclk) pclk_fall = ~pclk_fall;

  // Watchdog
  initial begin
    #1_000_000;
    fail("watchdog: run did not finish in 1 ms of simulated time");
    finish_run();
  end

  // Port monitors
  always @(posedge clk) begin
    if (checks_on) begin
      if (rreq_up !== cpl_up || cpl_up !== wr_up || wr_up !== ack_up)
        fail($sformatf("link states differ: rreq %b cpl %b wr %b ack %b", rreq_up, cpl_up, wr_up, ack_up));
      if ($isunknown({rreq_valid, rreq_up, cpl_credit, cpl_up, wr_valid, wr_up, ack_up, pwr_off_ack, pwr_idle}))
        fail("control output unknown");
      if (rreq_valid === 1'b1 && $isunknown({rreq_tag, rreq_addr, rreq_len, rreq_func}))
        fail("read request fields unknown");
      if (wr_valid === 1'b1 && $isunknown({wr_beat, wr_seq, wr_addr, wr_func, wr_first, wr_last, wr_retry,
                                           wr_data, wr_be, wr_parity, wr_crc_valid}))
        fail("write fields unknown");
      if (wr_valid === 1'b1 && wr_crc_valid === 1'b1 && $isunknown({wr_crc_pos, wr_crc}))
        fail("write CRC fields unknown");
      if (strict_x && $isunknown({rreq_valid, rreq_tag, rreq_addr, rreq_len, rreq_func, rreq_up, cpl_credit,
                                  cpl_up, apb_prdata, apb_pready, apb_pslverr, irq, pwr_off_ack, pwr_idle,
                                  wr_valid, wr_beat, wr_seq, wr_addr, wr_func, wr_first, wr_last, wr_retry,
                                  wr_data, wr_be, wr_parity, wr_crc_valid, wr_crc_pos, wr_crc, wr_up, ack_up}))
        fail("output unknown");
      if (pwr_off_ack === 1'b1 && rreq_up === 1'b1) fail("pwr_off_ack high while the link is up");
      if (link_q && rreq_up !== 1'b1) link_fell();
      if (!link_q && rreq_up === 1'b1) link_rise_cycle = cycle;
      link_q = rreq_up === 1'b1;
      if (link_q && pwr_idle === 1'b1 && !pwr_idle_q) idle_rose();
      pwr_idle_q = pwr_idle === 1'b1;
      if (window_on) window_cycles++;
    end
    if (errors > error_limit) begin
      $display("too many errors, stopping");
      finish_run();
    end
  end

  always @(posedge pclk) begin
    if (checks_on && presetn && $isunknown({irq, apb_pready})) fail("APB output unknown");
  end

  // The multicycle from scan_en outside shift mode rests on scan_en staying low
  // whenever test_mode is low, so every run checks that from time zero
  always @(posedge clk) begin
    if (test_mode !== 1'b1 && scan_en !== 1'b0) fail("scan_en high while test_mode is low");
  end

  // Planted fault for that check: +plant_scan_en=N raises scan_en for one cycle
  initial begin : plant
    longint plant_cycle;
    if ($value$plusargs("plant_scan_en=%d", plant_cycle)) begin
      wait (cycle == plant_cycle);
      scan_en <= 1'b1;
      @(posedge clk);
      scan_en <= 1'b0;
    end
  end

  function automatic void link_fell();
    link_fall_cycle = cycle;
    link_falls++;
    foreach (transfers[i]) begin
      if (transfers[i].run_epoch == epoch) begin
        if (!transfers[i].complete) transfers[i].aborted = 1;
        else if (cycle - transfers[i].complete_cycle < 200) transfers[i].either_status = 1;
      end
    end
    epoch++;
  endfunction

  // A stream stays busy until its last line is retired, so pwr_idle must not
  // rise while a running stream has lines without an ACK
  function automatic void idle_rose();
    foreach (transfers[i]) begin
      transfer t;
      t = transfers[i];
      if (t.run_epoch != epoch || t.aborted || t.reject || t.fail_chunk >= 0 || t.idle_flagged) continue;
      if (t.acked_writes < t.writes.size()) begin
        fail($sformatf("pwr_idle rose with %0d of %0d writes of %s acknowledged", t.acked_writes, t.writes.size(),
                       t.name()));
        t.idle_flagged = 1;
      end
    end
  endfunction

  function automatic void finish_run();
    $display("summary: %0d reads, %0d completion lines, %0d write lines, %0d retransmissions, %0d timeouts, %0d NAKs, %0d cycles",
             reads, cpl_lines, wr_lines, wr_retransmits, wr_timeouts, naks_sent, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "testbench failed");
    end
  endfunction

  initial begin : main
    string name;
    drive = u_drive;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    salt = seed * 32'h9E37_79B1 + 32'h5EED;
    if (!crc_self_test()) fail("CRC-32C reference gives the wrong check value");
    $display("test %s, seed %0d", name, seed);
    #1;
    test = new();
    test.run(name);
    finish_run();
  end

endmodule

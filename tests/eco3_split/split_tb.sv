// rst_n taken by the strip's flops one clk edge apart, forced inside mse_top
`timescale 1ns/1ps

module split_tb;
  import mse_pkg::*;

  localparam int CHAINS = CORE_CHAINS + STRIP_CHAINS;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_STREAM_BUSY = 12'h010;
  localparam logic [11:0] REG_MBIST_CTRL = 12'h01C;
  localparam logic [11:0] REG_DESC_LEN = 12'h030;
  localparam logic [11:0] REG_DESC_GO = 12'h038;
  localparam int MBIST_DONE = 5;
  localparam int IRQ_ERROR = 16;
  localparam int IRQ_MBIST = 28;

  // Ports. The far side grants no read credit, so a loaded stream stays busy.
  logic                 rreq_valid;
  logic [TAG_W-1:0]     rreq_tag;
  logic [ADDR_W-1:0]    rreq_addr;
  logic [9:0]           rreq_len;
  logic [FUNC_W-1:0]    rreq_func;
  logic                 rreq_credit = 1'b0;
  logic                 rreq_up;
  logic                 cpl_valid = 1'b0;
  logic [TAG_W-1:0]     cpl_tag = '0;
  logic [3:0]           cpl_beat = '0;
  logic [1:0]           cpl_status = '0;
  logic [BEAT_BITS-1:0] cpl_data = '0;
  logic [31:0]          cpl_parity = '0;
  logic                 cpl_idle = 1'b1;
  logic                 cpl_credit;
  logic                 cpl_up;
  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 pclk = 1'b0;
  logic                 presetn = 1'b0;
  logic                 apb_psel = 1'b0;
  logic                 apb_penable = 1'b0;
  logic                 apb_pwrite = 1'b0;
  logic [11:0]          apb_paddr = '0;
  logic [31:0]          apb_pwdata = '0;
  logic [31:0]          apb_prdata;
  logic                 apb_pready;
  logic                 apb_pslverr;
  logic                 irq;
  logic                 pwr_off_req = 1'b0;
  logic                 pwr_good = 1'b1;
  logic                 pwr_off_ack;
  logic                 pwr_idle;
  logic                 test_mode = 1'b0;
  logic                 scan_en = 1'b0;
  logic [CHAINS-1:0]    scan_in = '0;
  logic [CHAINS-1:0]    scan_out;
  logic                 wr_valid;
  logic                 wr_beat;
  logic [SEQ_W-1:0]     wr_seq;
  logic [ADDR_W-1:0]    wr_addr;
  logic [FUNC_W-1:0]    wr_func;
  logic                 wr_first;
  logic                 wr_last;
  logic                 wr_retry;
  logic [BEAT_BITS-1:0] wr_data;
  logic [31:0]          wr_be;
  logic [31:0]          wr_parity;
  logic                 wr_crc_valid;
  logic [5:0]           wr_crc_pos;
  logic [31:0]          wr_crc;
  logic                 wr_credit = 1'b0;
  logic                 wr_up;
  logic                 ack_valid = 1'b0;
  logic [63:0]          ack_data = '0;
  logic                 ack_idle = 1'b1;
  logic                 ack_up;

  mse_top dut (.*);

  real period_ns = 1.0;
  int findings = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #2.7;
    forever #5.0 pclk = ~pclk;
  end

  function automatic void finding(string text);
    findings++;
    $error("split: %s", text);
  endfunction

  // APB
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge pclk);
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) finding($sformatf("APB access to %h answered with pslverr", addr));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb(1'b1, addr, data, unused);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    apb(1'b0, addr, 32'd0, data);
  endtask

  task automatic wait_link();
    for (int i = 0; i < 5000 && rreq_up !== 1'b1; i++) @(posedge clk);
    if (rreq_up !== 1'b1) finding("link states not up after 5000 cycles");
    repeat (10) @(posedge pclk);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (5) @(posedge pclk);
    #3;
    presetn = 1'b1;
    repeat (40) @(posedge clk);
    #(period_ns / 5.0);
    rst_n = 1'b1;
    wait_link();
  endtask

  // rst_n falls just after a clk edge. The flops that take it late are held
  // out of reset across the next edge (R1) by forcing their reset or input,
  // and released after it, so that they take it at the edge after (R2).
  task automatic split_reset(bit cdc_late);
    @(negedge clk);
    if (cdc_late) begin
      force dut.u_cdc.rst_n = 1'b1;
      force dut.u_cdc.link_up = 1'b1;
    end else begin
      force dut.u_pwr_ctrl.rst_n = 1'b1;
    end
    rst_n = 1'b0;
    @(posedge clk);
    #(period_ns / 10.0);
    if (cdc_late && (dut.u_cdc.rail_on !== 1'b0 || dut.u_cdc.busy_q[0] !== 1'b1))
      finding($sformatf("no split at R1: rail_on %b, busy_q %b", dut.u_cdc.rail_on, dut.u_cdc.busy_q));
    if (!cdc_late && dut.u_cdc.rail_on !== 1'b1) finding("no split at R1: rail_on fell with mse_cdc's flops");
    if (cdc_late) release dut.u_cdc.rst_n;
    else release dut.u_pwr_ctrl.rst_n;
    @(posedge clk);
    #(period_ns / 10.0);
    if (cdc_late) release dut.u_cdc.link_up;
    repeat (30) @(posedge clk);
    #(period_ns / 5.0);
    rst_n = 1'b1;
    wait_link();
    #500;
  endtask

  // Stream 0 busy. The clamp flop (rail_on) takes rst_n at R1, and link_up
  // and mse_cdc's flops (busy_q) at R2, so that busy_q still stands beside a
  // clamped, idle stream_busy. The stream must report ERR and no DONE.
  task automatic case_busy_stream();
    logic [31:0] data;
    write(REG_DESC_LEN, 32'd64);
    write(REG_DESC_GO, 32'd0);
    #500;
    read(REG_STREAM_BUSY, data);
    if (data !== 32'd1) finding($sformatf("busy stream: STREAM_BUSY %h before the reset, expected 1", data));
    write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    split_reset(1'b1);
    read(REG_IRQ_STATUS, data);
    $display("split: busy stream, clamp at R1 and mse_cdc at R2: IRQ_STATUS %h", data);
    if (data[0]) finding("busy stream: DONE set for a stream cut by rst_n");
    if (data !== 32'd1 << IRQ_ERROR) finding($sformatf("busy stream: IRQ_STATUS %h, expected ERR alone", data));
    write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
  endtask

  // A finished MBIST run whose IRQ bit software has cleared. mse_cdc's flops
  // take rst_n at R1 and the power controller (the clamps) at R2, so that
  // the partition's mbist_done is still open to the strip for one cycle after
  // the strip's reset. No second mbist_done may be reported.
  task automatic case_mbist_standing();
    logic [31:0] data;
    write(REG_MBIST_CTRL, 32'd1);
    for (int polls = 0; polls < 100; polls++) begin
      #500;
      read(REG_STATUS, data);
      if (data[MBIST_DONE]) break;
    end
    if (!data[MBIST_DONE]) finding("standing MBIST run: mbist_done not set after 50 us");
    read(REG_IRQ_STATUS, data);
    if (!data[IRQ_MBIST]) finding($sformatf("standing MBIST run: IRQ_STATUS %h after the run", data));
    write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    split_reset(1'b0);
    read(REG_IRQ_STATUS, data);
    $display("split: standing MBIST run, mse_cdc at R1 and clamp at R2: IRQ_STATUS %h", data);
    if (data[IRQ_MBIST]) finding("standing MBIST run: mbist_done set again by rst_n");
    if (data !== 32'd0) finding($sformatf("standing MBIST run: IRQ_STATUS %h, expected 0", data));
  endtask

  initial begin
    power_up();
    case_busy_stream();
    case_mbist_standing();
    if (findings == 0) $display("eco3 split: PASS");
    else $display("eco3 split: FAIL: %0d findings", findings);
    $finish;
  end

  initial begin
    #200_000;
    finding("watchdog: not finished after 200 us");
    $display("eco3 split: FAIL: %0d findings", findings);
    $finish;
  end

endmodule

// Power-on with clk starting late, on the routed netlists
`timescale 1ns/1ps

module mse_power_on_tb;

  localparam int CHAINS = mse_pkg::CORE_CHAINS + mse_pkg::STRIP_CHAINS;
  localparam int REPORT_LIMIT = 20;
  localparam int CONTROL_OUTPUTS = 13;

  // Registers of the APB map
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;

  // Both resets fall while clk is held low; pclk runs throughout. Each release lies a quarter clk cycle
  // after a clk edge, and pclk's edges (x.7 ns) never meet either.
  localparam real CLK_NS = 1.0;
  localparam real PCLK_NS = 10.0;
  localparam real PCLK_PHASE_NS = 2.7;
  localparam real RESET_NS = 5.0;
  localparam real CLK_START_NS = 200.0;
  localparam real RELEASE_OFFSET_NS = 0.25;

  // Checks begin once each reset is through its synchronizers: two edges of its own clock, and for presetn
  // two more clk edges in mse_cdc. SETTLE_CYCLES clk cycles follow before the first check.
  localparam int SETTLE_CYCLES = 4;

  // The run ends this many clk cycles after the link states rise, once the APB transfers are done
  localparam int LINK_CYCLES = 32;
  localparam int END_CYCLES = 400;

  // Read requests
  logic                            rreq_valid;
  logic [mse_pkg::TAG_W-1:0]       rreq_tag;
  logic [mse_pkg::ADDR_W-1:0]      rreq_addr;
  logic [9:0]                      rreq_len;
  logic [mse_pkg::FUNC_W-1:0]      rreq_func;
  logic                            rreq_credit = 1'b0;
  logic                            rreq_up;

  // Completions
  logic                            cpl_valid = 1'b0;
  logic [mse_pkg::TAG_W-1:0]       cpl_tag = '0;
  logic [3:0]                      cpl_beat = '0;
  logic [1:0]                      cpl_status = '0;
  logic [mse_pkg::BEAT_BITS-1:0]   cpl_data = '0;
  logic [mse_pkg::BEAT_BITS/8-1:0] cpl_parity = '0;
  logic                            cpl_idle = 1'b1;
  logic                            cpl_credit;
  logic                            cpl_up;

  // Clocks, resets, APB, power, test
  logic                            clk = 1'b0;
  logic                            rst_n = 1'bx;
  logic                            pclk = 1'b0;
  logic                            presetn = 1'bx;
  logic                            apb_psel = 1'b0;
  logic                            apb_penable = 1'b0;
  logic                            apb_pwrite = 1'b0;
  logic [11:0]                     apb_paddr = '0;
  logic [31:0]                     apb_pwdata = '0;
  logic [31:0]                     apb_prdata;
  logic                            apb_pready;
  logic                            apb_pslverr;
  logic                            irq;
  logic                            pwr_off_req = 1'b0;
  logic                            pwr_good = 1'b1;
  logic                            pwr_off_ack;
  logic                            pwr_idle;
  logic                            test_mode = 1'b0;
  logic                            scan_en = 1'b0;
  logic [CHAINS-1:0]               scan_in = '0;
  logic [CHAINS-1:0]               scan_out;

  // Writes and acknowledgments
  logic                            wr_valid;
  logic                            wr_beat;
  logic [mse_pkg::SEQ_W-1:0]       wr_seq;
  logic [mse_pkg::ADDR_W-1:0]      wr_addr;
  logic [mse_pkg::FUNC_W-1:0]      wr_func;
  logic                            wr_first;
  logic                            wr_last;
  logic                            wr_retry;
  logic [mse_pkg::BEAT_BITS-1:0]   wr_data;
  logic [mse_pkg::BEAT_BITS/8-1:0] wr_be;
  logic [mse_pkg::BEAT_BITS/8-1:0] wr_parity;
  logic                            wr_crc_valid;
  logic [5:0]                      wr_crc_pos;
  logic [31:0]                     wr_crc;
  logic                            wr_credit = 1'b0;
  logic                            wr_up;
  logic                            ack_valid = 1'b0;
  logic [63:0]                     ack_data = '0;
  logic                            ack_idle = 1'b1;
  logic                            ack_up;

  mse_top dut (.*);

  mse_rail_probe probe ();

  // Reset lengths in clk cycles from clk's first rising edge. A negative presetn count releases it that
  // many clk periods before clk starts.
  int presetn_cycles;
  int rst_cycles;
  int edges = 0;
  real first_edge_ns = -1.0;
  real presetn_rise_ns = -1.0;
  real rst_rise_ns = -1.0;

  bit checking = 0;
  bit apb_done = 0;
  longint check_start = 0;
  int clk_checks = 0;
  int pclk_checks = 0;
  int reads = 0;
  int link_edge = -1;
  int unknowns = 0;
  int faults = 0;
  string first_unknown = "";
  int start_known_strip = -1;
  int start_known_core = -1;
  bit outputs_seen [string];
  bit strip_seen [int];

  function automatic void unknown(string what);
    unknowns++;
    if (first_unknown == "") first_unknown = what;
    if (unknowns <= REPORT_LIMIT) $error("power-on: %s unknown at clk edge %0d", what, edges);
  endfunction

  function automatic void output_unknown(string name, string clock);
    outputs_seen[name] = 1;
    unknown($sformatf("output %s (%s)", name, clock));
  endfunction

  function automatic void problem(string what);
    faults++;
    $error("power-on: %s", what);
  endfunction

  // Control outputs: valid, credit and link-state bits, the power handshake, APB status and scan_out
  function automatic void check_outputs(string clock);
    if ($isunknown(rreq_valid)) output_unknown("rreq_valid", clock);
    if ($isunknown(rreq_up)) output_unknown("rreq_up", clock);
    if ($isunknown(cpl_credit)) output_unknown("cpl_credit", clock);
    if ($isunknown(cpl_up)) output_unknown("cpl_up", clock);
    if ($isunknown(wr_valid)) output_unknown("wr_valid", clock);
    if ($isunknown(wr_up)) output_unknown("wr_up", clock);
    if ($isunknown(ack_up)) output_unknown("ack_up", clock);
    if ($isunknown(pwr_off_ack)) output_unknown("pwr_off_ack", clock);
    if ($isunknown(pwr_idle)) output_unknown("pwr_idle", clock);
    if ($isunknown(irq)) output_unknown("irq", clock);
    if ($isunknown(apb_pready)) output_unknown("apb_pready", clock);
    if ($isunknown(apb_pslverr)) output_unknown("apb_pslverr", clock);
    if (scan_out !== '0) output_unknown("scan_out (not low)", clock);
  endfunction

  function automatic void check_known(string clock);
    check_outputs(clock);
    if ($isunknown(probe.strip_state)) begin
      for (int i = 0; i < probe.STRIP_STATES; i++) begin
        if ($isunknown(probe.strip_state[i])) begin
          strip_seen[i] = 1;
          unknown($sformatf("strip flop %s (%s)", probe.strip_name(i), clock));
        end
      end
    end
  endfunction

  // Unknown strip flops by instance at the top, such as "u_cdc 130"
  function automatic string strip_units();
    int count [string];
    string name;
    string units;
    foreach (strip_seen[i]) begin
      name = probe.strip_name(i);
      for (int k = 0; k < name.len(); k++) begin
        if (name[k] == ".") begin
          name = name.substr(0, k - 1);
          break;
        end
      end
      if (count.exists(name)) count[name]++;
      else count[name] = 1;
    end
    units = "";
    foreach (count[unit]) units = {units, units == "" ? "" : ", ", $sformatf("%s %0d", unit, count[unit])};
    return units;
  endfunction

  function automatic string output_names();
    string names;
    names = "";
    foreach (outputs_seen[name]) names = {names, names == "" ? "" : " ", name};
    return names;
  endfunction

  // One APB transfer, read data taken in the access phase
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    @(negedge pclk);
    if (!write) begin
      reads++;
      if ($isunknown(apb_prdata)) output_unknown($sformatf("apb_prdata (read of %h)", address), "pclk");
    end
    if (apb_pslverr !== 1'b0) problem($sformatf("error response to the APB transfer at %h", address));
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Clocks
  initial begin
    #(PCLK_PHASE_NS);
    forever begin
      #(PCLK_NS / 2.0);
      pclk = 1'b1;
      #(PCLK_NS / 2.0);
      pclk = 1'b0;
    end
  end

  initial begin
    #(CLK_START_NS);
    forever begin
      clk = 1'b1;
      #(CLK_NS / 2.0);
      clk = 1'b0;
      #(CLK_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    edges++;
    if (edges == 1) first_edge_ns = $realtime;
  end

  // Start state: every flop of both levels unknown before the resets fall
  initial begin
    #(RESET_NS - 1.0);
    start_known_strip = 0;
    for (int i = 0; i < probe.STRIP_STATES; i++) begin
      if (!$isunknown(probe.strip_state[i])) start_known_strip++;
    end
    start_known_core = 0;
    for (int i = 0; i < probe.CORE_STATES; i++) begin
      if (!$isunknown(probe.core_state[i])) start_known_core++;
    end
    if (start_known_strip != 0 || start_known_core != 0)
      problem($sformatf("%0d strip and %0d partition state elements known before reset", start_known_strip,
                        start_known_core));
  end

  // Resets
  initial begin
    if (!$value$plusargs("presetn_cycles=%d", presetn_cycles)) presetn_cycles = 0;
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) rst_cycles = 32;
    if (rst_cycles < 0) problem("rst_n must be released after clk starts");
    if (CLK_START_NS + presetn_cycles * CLK_NS <= RESET_NS) problem("presetn would rise before it falls");
    fork
      begin
        #(RESET_NS);
        rst_n = 1'b0;
        presetn = 1'b0;
      end
      begin
        #(CLK_START_NS + presetn_cycles * CLK_NS + RELEASE_OFFSET_NS);
        presetn = 1'b1;
        presetn_rise_ns = $realtime;
      end
      begin
        #(CLK_START_NS + rst_cycles * CLK_NS + RELEASE_OFFSET_NS);
        rst_n = 1'b1;
        rst_rise_ns = $realtime;
      end
    join
  end

  // Settle, then every clk and pclk edge to the end, each checked between its edges. Software's first
  // steps follow: every interrupt enabled, IRQ_STATUS cleared, then IRQ_STATUS and STATUS read.
  initial begin
    fork
      begin
        wait (presetn === 1'b1);
        repeat (2) @(posedge pclk);
        repeat (2 + SETTLE_CYCLES) @(posedge clk);
      end
      begin
        wait (rst_n === 1'b1);
        repeat (2 + SETTLE_CYCLES) @(posedge clk);
      end
    join
    checking = 1;
    check_start = edges;

    apb_transfer(1'b1, IRQ_ENABLE, '1);
    apb_transfer(1'b1, IRQ_STATUS, '1);
    apb_transfer(1'b0, IRQ_STATUS, '0);
    apb_transfer(1'b0, STATUS, '0);
    apb_done = 1;
  end

  always @(negedge clk) begin
    if (link_edge < 0 && rreq_up === 1'b1) link_edge = edges;
    if (checking) begin
      clk_checks++;
      check_known("clk");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      pclk_checks++;
      check_known("pclk");
    end
  end

  always @(posedge clk) begin
    if (apb_done && link_edge >= 0 && edges >= link_edge + LINK_CYCLES) $finish;
    if (edges >= END_CYCLES) begin
      problem($sformatf("the run did not end within %0d clk cycles", END_CYCLES));
      $finish;
    end
  end

  initial begin
    #(CLK_START_NS + 2.0 * END_CYCLES * CLK_NS);
    problem("clk did not reach the end of the run");
    $finish;
  end

  final begin
    string verdict;
    $display("power-on: resets fall at %0.2f ns with clk held low, clk's first rising edge at %0.2f ns",
             RESET_NS, first_edge_ns);
    $display("power-on: presetn rises at %0.2f ns (%0d clk cycles after the first rising edge), rst_n at %0.2f ns (%0d)",
             presetn_rise_ns, presetn_cycles, rst_rise_ns, rst_cycles);
    $display("power-on: before reset %0d of %0d strip and %0d of %0d partition state elements known",
             start_known_strip, probe.STRIP_STATES, start_known_core, probe.CORE_STATES);
    $display("power-on: checks from clk edge %0d, %0d clk and %0d pclk edges, %0d control outputs and %0d strip state elements, %0d APB reads",
             check_start, clk_checks, pclk_checks, CONTROL_OUTPUTS, probe.STRIP_STATES, reads);
    if (outputs_seen.size() > 0) $display("power-on: unknown outputs: %s", output_names());
    if (strip_seen.size() > 0) begin
      $display("power-on: %0d strip flops unknown (%s):", strip_seen.size(), strip_units());
      foreach (strip_seen[i]) $display("power-on:   %s", probe.strip_name(i));
    end
    if (link_edge >= 0)
      $display("power-on: link states high at clk edge %0d, %0d edges after rst_n", link_edge,
               link_edge - rst_cycles - 1);
    else
      problem("the link states never rose");
    if (clk_checks < LINK_CYCLES || pclk_checks < 4 || reads < 2) problem("too few edges checked or reads made");
    verdict = "";
    if (unknowns > 0)
      verdict = $sformatf("%0d unknown values; outputs: %s; strip flops: %0d (%s); first %s", unknowns,
                          outputs_seen.size() > 0 ? output_names() : "none", strip_seen.size(), strip_units(),
                          first_unknown);
    if (faults > 0)
      verdict = {verdict, verdict == "" ? "" : "; ", $sformatf("%0d check failures", faults)};
    if (verdict != "")
      verdict = {"FAIL: ", verdict};
    else
      verdict = $sformatf("PASS: presetn released %0d clk cycles after the first clk edge, no control output or strip flop unknown at %0d clk and %0d pclk edges, %0d APB reads known",
                          presetn_cycles, clk_checks, pclk_checks, reads);
    $display("netlist power-on: %s", verdict);
  end

endmodule

// Scan shift through every chain of a routed netlist, checked against the chain trace's includes
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"
  `include "chain_flops.svh"

  // Both clocks shift at 100 MHz, in phase
  localparam realtime PERIOD = 10ns;
  localparam int FLUSH = SCAN_LONGEST + 8;
  localparam int PATTERN = SCAN_LONGEST + 64;
  localparam int CYCLES = FLUSH + PATTERN + SCAN_LONGEST;
  localparam int FLOP_CHECKS = 32;
  localparam int SHOWN = 4;

`ifdef SCAN_TOP
  localparam string LEVEL = "mse_top";
`else
  localparam string LEVEL = "mse_core";
`endif

  logic                   clk = 1'b0;
  logic                   pclk = 1'b0;
  logic                   test_mode = 1'b1;
  logic                   scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  always #(PERIOD / 2) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // Functional inputs are held at rest (resets released, rail good, far side idle) and outputs other than
  // scan_out are left open. test_mode alone opens the scan clamps and the partition clock gate.
`ifdef SCAN_TOP
  mse_top dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .pclk             (pclk),
    .presetn          (1'b1),
    .pwr_off_req      (1'b0),
    .pwr_good         (1'b1),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .rreq_credit      (1'b0),
    .cpl_valid        (1'b0),
    .cpl_tag          ('0),
    .cpl_beat         ('0),
    .cpl_status       ('0),
    .cpl_data         ('0),
    .cpl_parity       ('0),
    .cpl_idle         (1'b1),
    .apb_psel         (1'b0),
    .apb_penable      (1'b0),
    .apb_pwrite       (1'b0),
    .apb_paddr        ('0),
    .apb_pwdata       ('0),
    .wr_credit        (1'b0),
    .ack_valid        (1'b0),
    .ack_data         ('0),
    .ack_idle         (1'b1)
  );
`else
  mse_core dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .link_up          (1'b0),
    .desc_valid       (1'b0),
    .desc_stream      ('0),
    .desc_src         ('0),
    .desc_dst         ('0),
    .desc_len         ('0),
    .desc_func        ('0),
    .cfg_read_timeout ('0),
    .cfg_ack_timeout  ('0),
    .mbist_start      (1'b0),
    .rreq_credit      (1'b0),
    .cpl_valid        (1'b0),
    .cpl_tag          ('0),
    .cpl_beat         ('0),
    .cpl_status       ('0),
    .cpl_data         ('0),
    .cpl_parity       ('0),
    .wr_credit        (1'b0),
    .ack_valid        (1'b0),
    .ack_data         ('0)
  );
`endif

  // Pattern: a xorshift generator for each chain, so that no two chains carry the same bits
  bit   [31:0] state [SCAN_CHAINS];
  bit          sent [SCAN_CHAINS][CYCLES];
  int          wrong [SCAN_CHAINS];
  int          wrong_flops [SCAN_CHAINS];
  int          failures = 0;

  function automatic bit next_bit(input int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Every flop against its place in the chain, after the cycle-th shift edge. A few cycles in a row are
  // checked, so that two flops in the wrong order show even where neighbouring bits are equal.
  task automatic check_flops(input int cycle);
    logic [SCAN_FLOPS-1:0] states;
    states = scan_flop_states();
    for (int index = 0; index < SCAN_FLOPS; index++) begin
      int chain;
      logic expected;
      chain = SCAN_FLOP_CHAIN[index];
      expected = sent[chain][cycle - SCAN_FLOP_PLACE[index]] ^ SCAN_FLOP_INVERTED[index];
      if (states[index] !== expected) begin
        if (wrong_flops[chain] < SHOWN)
          $display("FAIL chain %0d flop %0d (%s) holds %b at cycle %0d, expected %b", chain, SCAN_FLOP_PLACE[index],
                   scan_flop_name(index), states[index], cycle, expected);
        wrong_flops[chain]++;
      end
    end
  endtask

  task automatic check_known(input string when);
    logic [SCAN_FLOPS-1:0] states;
    int unknown;
    states = scan_flop_states();
    unknown = 0;
    for (int index = 0; index < SCAN_FLOPS; index++) begin
      if ($isunknown(states[index])) begin
        if (unknown < SHOWN)
          $display("FAIL chain %0d flop %0d (%s) is unknown %s", SCAN_FLOP_CHAIN[index], SCAN_FLOP_PLACE[index],
                   scan_flop_name(index), when);
        unknown++;
      end
    end
    if (unknown > 0) begin
      $display("FAIL %0d flops unknown %s", unknown, when);
      failures++;
    end
  endtask

  initial begin
    int cycle;
    int origin;
    logic expected;
    int unknown_outputs;

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101) ^ 32'h1;
      wrong[chain] = 0;
      wrong_flops[chain] = 0;
    end
    $display("scan: %s, %0d chains, longest %0d, pattern %0d bits", LEVEL, SCAN_CHAINS, SCAN_LONGEST, PATTERN);

    // Flush, then the checked pattern and its shift-out. Bits change at the falling edge, and scan_out
    // is read there too, so the bit sent at cycle n is due at cycle n + length.
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      if (cycle == FLUSH) begin
        check_known("after the flush");
        if ($isunknown(scan_out)) begin
          $display("FAIL scan_out is %b after the flush", scan_out);
          failures++;
        end
        // The flush leaves the macros' words unknown, which a tester would mask. They are cleared here, so
        // that every captured bit must come out known.
        scan_clear_macros();
      end
      if (cycle > FLUSH + PATTERN - FLOP_CHECKS && cycle <= FLUSH + PATTERN)
        check_flops(cycle);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        origin = cycle - SCAN_LENGTH[chain];
        if (origin >= FLUSH && origin < FLUSH + PATTERN) begin
          expected = sent[chain][origin] ^ SCAN_INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < SHOWN)
              $display("FAIL chain %0d scan_out at cycle %0d is %b, expected %b (bit of cycle %0d)", chain,
                       cycle, scan_out[chain], expected, origin);
            wrong[chain]++;
          end
        end
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Capture: one clock with scan_en low, then every captured bit must reach scan_out known
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    check_known("after the capture");
    unknown_outputs = 0;
    for (int shift = 0; shift < SCAN_LONGEST; shift++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        if (shift < SCAN_LENGTH[chain] && $isunknown(scan_out[chain]))
          unknown_outputs++;
      @(negedge clk);
    end
    if (unknown_outputs > 0) begin
      $display("FAIL %0d unknown bits at scan_out after the capture", unknown_outputs);
      failures++;
    end

    // Verdict
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (wrong[chain] > 0 || wrong_flops[chain] > 0) begin
        $display("FAIL chain %0d: %0d wrong bits at scan_out, %0d wrong flop states", chain, wrong[chain],
                 wrong_flops[chain]);
        failures++;
      end
    end
    if (failures > 0) begin
      $display("scan: FAIL %s, %0d faults", LEVEL, failures);
      $fatal(1, "scan shift failed");
    end
    $display("scan: PASS %s, %0d chains shifted %0d bits each and captured once, %0d cycles at %0.0f MHz", LEVEL,
             SCAN_CHAINS, PATTERN, CYCLES + SCAN_LONGEST + 2, 1000.0 / PERIOD);
    $finish;
  end

endmodule

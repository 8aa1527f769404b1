// Rail-off check on the routed netlists, beside the bench's power test
`timescale 1ns/1ps

module mse_rail_off_check;
  import mse_ref_pkg::*;

  // The off time must span a few hundred clk cycles, several pclk cycles and APB reads
  localparam int MIN_OFF_CYCLES = 300;
  localparam int MIN_OFF_PCLK = 8;
  localparam int MIN_OFF_READS = 2;
  localparam int REPORT_LIMIT = 20;

  mse_rail_probe probe ();

  bit rail_off = 0;
  bit powering_up = 0;
  int unknowns = 0;
  int faults = 0;
  string first_unknown = "";

  // Per off period
  longint off_start [$];
  longint off_end [$];
  int off_pclk [$];
  int off_reads [$];
  int state_known [$];
  int words_known [$];
  longint link_cycle [$];

  function automatic void unknown(string what);
    unknowns++;
    if (first_unknown == "") first_unknown = what;
    if (unknowns <= REPORT_LIMIT) $error("rail off: %s unknown at cycle %0d", what, mse_tb.cycle);
  endfunction

  function automatic void problem(string what);
    faults++;
    $error("rail off: %s", what);
  endfunction

  // Every output port and every strip state element
  function automatic void check_known(string phase);
    string outputs;
    outputs = {probe.unknown_outputs(0), probe.unknown_outputs(1)};
    if (outputs != "") unknown($sformatf("output%s (%s)", outputs, phase));
    if ($isunknown(probe.strip_state)) begin
      for (int i = 0; i < probe.STRIP_STATES; i++) begin
        if ($isunknown(probe.strip_state[i])) unknown($sformatf("strip flop %s (%s)", probe.strip_name(i), phase));
      end
    end
  endfunction

  function automatic int known_states();
    int count;
    count = 0;
    for (int i = 0; i < probe.CORE_STATES; i++) begin
      if (!$isunknown(probe.core_state[i])) count++;
    end
    return count;
  endfunction

  // The rail follows pwr_good as the bench drives it. The forces go on when it falls and come off
  // exactly when it rises, so the partition powers up from unknown state. This runs in an initial
  // block because a release from a level-sensitive block can miss later moves of the released nets.
  initial begin
    forever begin
      @(negedge mse_tb.dut.pwr_good);
      probe.rail_off();
      rail_off = 1;
      powering_up = 0;
      off_start.push_back(mse_tb.cycle);
      off_pclk.push_back(0);
      off_reads.push_back(0);

      @(posedge mse_tb.dut.pwr_good);
      probe.rail_on();
      rail_off = 0;
      powering_up = 1;
      off_end.push_back(mse_tb.cycle);
      #0.001;
      state_known.push_back(known_states());
      words_known.push_back(probe.macro_words_known());
    end
  end

  // Checks between the edges from the first power-down to the end of the run
  function automatic string phase();
    return rail_off ? "rail off" : powering_up ? "power-up" : "after power-up";
  endfunction

  always @(negedge mse_tb.clk) begin
    if (off_start.size() > 0) check_known(phase());
    if (powering_up && mse_tb.dut.rreq_up === 1'b1) begin
      powering_up = 0;
      link_cycle.push_back(mse_tb.cycle);
    end
  end

  always @(negedge mse_tb.pclk) begin
    if (off_start.size() > 0) check_known({phase(), ", pclk"});
  end

  // Outside test mode every scan output is held low. This holds from time zero and in every mode,
  // so each edge of either clock is checked, on the values sampled before it.
  localparam int SCAN_OUTPUTS = mse_pkg::CORE_CHAINS + mse_pkg::STRIP_CHAINS;
  longint scan_out_edges = 0;
  int scan_out_high = 0;
  string first_scan_out_high = "";
  bit [SCAN_OUTPUTS-1:0] scan_out_seen = '0;

  function automatic string scan_out_bits(logic [SCAN_OUTPUTS-1:0] bits);
    string names;
    names = "";
    for (int i = 0; i < SCAN_OUTPUTS; i++) begin
      if (bits[i] !== 1'b0) names = {names, names == "" ? "" : ", ", $sformatf("scan_out[%0d]", i)};
    end
    return names;
  endfunction

  function automatic void scan_out_not_low(logic [SCAN_OUTPUTS-1:0] value);
    scan_out_high++;
    for (int i = 0; i < SCAN_OUTPUTS; i++) begin
      if (value[i] !== 1'b0) scan_out_seen[i] = 1'b1;
    end
    if (first_scan_out_high == "")
      first_scan_out_high = $sformatf("%b at cycle %0d", value, mse_tb.cycle);
    if (scan_out_high <= REPORT_LIMIT)
      $error("rail off: scan_out %b while test_mode is low at cycle %0d", value, mse_tb.cycle);
  endfunction

  always @(mse_tb.clk or mse_tb.pclk) begin
    if (mse_tb.test_mode === 1'b0) scan_out_edges++;
  end

  scan_out_low: assert property (@(mse_tb.clk or mse_tb.pclk)
                                 mse_tb.test_mode === 1'b0 |-> mse_tb.scan_out === '0)
    else scan_out_not_low($sampled(mse_tb.scan_out));

  // APB reads while the rail is off, taken at the end of the access phase
  always @(posedge mse_tb.pclk) begin
    if (rail_off) begin
      off_pclk[off_pclk.size() - 1]++;
      if (mse_tb.apb_psel === 1'b1 && mse_tb.apb_penable === 1'b1 && mse_tb.apb_pwrite === 1'b0) begin
        off_reads[off_reads.size() - 1]++;
        if ($isunknown(mse_tb.dut.apb_prdata))
          unknown($sformatf("APB read data of %h", mse_tb.apb_paddr));
      end
    end
  end

  final begin
    int longest;
    int transfers_after;
    int lines_after;
    int crcs_after;
    string verdict;

    longest = -1;
    foreach (off_end[p]) begin
      longint cycles;
      cycles = off_end[p] - off_start[p];
      $display("rail off %0d: cycles %0d to %0d (%0d clk cycles, %0d pclk cycles, %0d APB reads)", p, off_start[p],
               off_end[p], cycles, off_pclk[p], off_reads[p]);
      $display("rail off %0d: at release %0d of %0d partition state elements known, %0d of %0d macro words known",
               p, state_known[p], probe.CORE_STATES, words_known[p], 256 * probe.MACROS);
      if (state_known[p] != 0 || words_known[p] != 0)
        problem($sformatf("period %0d: the partition was not unknown when the rail returned", p));
      if (longest < 0 || cycles > off_end[longest] - off_start[longest]) longest = p;

      // Complete transfers after this power-up and before the next power-down
      transfers_after = 0;
      lines_after = 0;
      crcs_after = 0;
      foreach (transfers[i]) begin
        transfer t;
        t = transfers[i];
        if (!t.complete || t.complete_cycle <= off_end[p]) continue;
        if (p + 1 < off_start.size() && t.complete_cycle >= off_start[p + 1]) continue;
        transfers_after++;
        lines_after += t.writes.size();
        foreach (t.crc_seen[k]) crcs_after += t.crc_seen[k];
      end
      if (p < link_cycle.size())
        $display("rail off %0d: link up %0d cycles after the release", p, link_cycle[p] - off_end[p]);
      else
        problem($sformatf("period %0d: the link states did not rise after power-up", p));
      $display("rail off %0d: after power-up %0d transfers complete, %0d lines and %0d chunk CRCs checked", p,
               transfers_after, lines_after, crcs_after);
      if (transfers_after == 0) problem($sformatf("period %0d: no transfer completed after power-up", p));
    end
    if (off_start.size() == 0) problem("the rail never went off");
    else if (off_start.size() != off_end.size()) problem("the rail was still off at the end");
    if (longest >= 0) begin
      if (off_end[longest] - off_start[longest] < MIN_OFF_CYCLES || off_pclk[longest] < MIN_OFF_PCLK ||
          off_reads[longest] < MIN_OFF_READS)
        problem($sformatf("longest off time %0d clk cycles, %0d pclk cycles, %0d APB reads: too short",
                          off_end[longest] - off_start[longest], off_pclk[longest], off_reads[longest]));
    end
    $display("rail off: %0d nets forced, %0d partition state elements (%0d clock gates), %0d macros",
             probe.FORCED_NETS, probe.CORE_STATES, probe.CORE_GATES, probe.MACROS);
    $display("rail off: %0d output ports and %0d strip state elements checked between every clk and pclk edge",
             probe.OUTPUTS, probe.STRIP_STATES);
    $display("rail off: every output and strip flop checked from the first power-down to the end");
    $display("rail off: scan_out (%0d bits) checked at %0d clock edges with test_mode low, %0d not low%s",
             SCAN_OUTPUTS, scan_out_edges, scan_out_high,
             scan_out_high > 0 ? {": ", scan_out_bits(scan_out_seen)} : "");
    if (scan_out_edges == 0) problem("scan_out was never checked with test_mode low");
    verdict = "";
    if (unknowns > 0)
      verdict = $sformatf("%0d unknown values, first %s", unknowns, first_unknown);
    if (scan_out_high > 0)
      verdict = {verdict, verdict == "" ? "" : "; ",
                 $sformatf("scan_out not low at %0d clock edges with test_mode low (%s), first %s",
                           scan_out_high, scan_out_bits(scan_out_seen), first_scan_out_high)};
    if (faults > 0 || errors > 0)
      verdict = {verdict, verdict == "" ? "" : "; ",
                 $sformatf("%0d check failures, %0d bench errors", faults, errors)};
    if (verdict != "")
      verdict = {"FAIL: ", verdict};
    else
      verdict = $sformatf("PASS: %0d rail-off periods, longest %0d clk and %0d pclk cycles with %0d APB reads",
                          off_end.size(), off_end[longest] - off_start[longest], off_pclk[longest], off_reads[longest]);
    $display("netlist rail-off: %s", verdict);
  end

endmodule

// MBIST check on the routed netlists, beside the bench's MBIST test
`timescale 1ns/1ps

module mse_mbist_check;
  import mse_ref_pkg::*;

  // The released block has nine macros and the deep-window derivative thirteen
  int EXPECTED_MACROS = 9;

  initial begin
    void'($value$plusargs("expected_macros=%d", EXPECTED_MACROS));
  end

  mse_macro_probe probe ();

  // Runs as the partition's status ports show them, sampled between the edges
  longint busy_cycle = -1;
  int runs = 0;
  int full_runs = 0;
  int run_cycles = 0;
  logic busy_q = 1'b0;

  always @(negedge mse_tb.clk) begin
    if (probe.busy === 1'b1 && busy_q !== 1'b1) begin
      busy_cycle = mse_tb.cycle;
      runs++;
    end
    if (probe.busy !== 1'b1 && busy_q === 1'b1 && probe.done === 1'b1) begin
      full_runs++;
      run_cycles = int'(mse_tb.cycle - busy_cycle);
      $display("mbist: run %0d finished %0d cycles after busy rose at the partition's port", runs, run_cycles);
    end
    busy_q = probe.busy;
  end

  final begin
    int tested;
    int failed;
    int flagged;
    string verdict;
    probe.totals(tested, failed, flagged);
    $display("mbist: %0d runs started, %0d finished, %0d macros in the netlist", runs, full_runs, probe.MACROS);
    if (probe.MACROS != EXPECTED_MACROS || probe.FLAGS != EXPECTED_MACROS)
      verdict = $sformatf("FAIL: %0d macros and %0d compare flags found, expected %0d", probe.MACROS, probe.FLAGS,
                          EXPECTED_MACROS);
    else if (failed > 0 || flagged > 0)
      verdict = $sformatf("FAIL: %0d of %0d macros failed (%s), MBIST compare flag set on %0d", failed, probe.MACROS,
                          probe.failed_names(), flagged);
    else if (tested != EXPECTED_MACROS)
      verdict = $sformatf("FAIL: %0d of %0d macros went through a full run", tested, EXPECTED_MACROS);
    else if (errors > 0)
      verdict = $sformatf("FAIL: %0d bench errors", errors);
    else
      verdict = $sformatf("PASS: %0d of %0d macros tested in a full run of %0d cycles, 2560 operations each",
                          tested, EXPECTED_MACROS, run_cycles);
    if (verdict.substr(0, 3) == "FAIL") $error("mbist: %s", verdict);
    $display("netlist mbist: %s", verdict);
  end

endmodule

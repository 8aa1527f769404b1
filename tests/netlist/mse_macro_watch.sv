// March C- seen at the pins of one macro while MBIST runs, against a copy of the array
`timescale 1ns/1ps

module mse_macro_watch #(
  parameter int    WIDTH = 128,
  parameter string NAME = "macro"
) (
  input logic             clk,
  input logic             ce,
  input logic             we,
  input logic [7:0]       addr,
  input logic [WIDTH-1:0] wdata,
  input logic [WIDTH-1:0] rdata,
  input logic             window,
  input logic             finished,
  input logic             flag
);

  // March C- over 256 words: five elements read and five write every word
  localparam int WORDS = 256;
  localparam int RUN_READS = 5 * WORDS;
  localparam int RUN_WRITES = 5 * WORDS;
  localparam logic [WIDTH-1:0] ZERO_WORD = {(WIDTH / 2){2'b01}};
  localparam logic [WIDTH-1:0] ONE_WORD = ~ZERO_WORD;
  localparam int REPORT_LIMIT = 4;

  logic [WIDTH-1:0] shadow [WORDS];
  bit [WORDS-1:0] wrote_zero;
  bit [WORDS-1:0] wrote_one;
  bit [WORDS-1:0] read_word;
  int reads = 0;
  int writes = 0;
  int mismatches = 0;
  int unknown_controls = 0;
  int flagged = 0;

  // Over the whole run
  int passed_runs = 0;
  int failed = 0;
  int flagged_total = 0;

  bit in_window = 0;
  bit read_pending = 0;
  logic [WIDTH-1:0] expected;
  logic [7:0] read_address;

  // Pins sampled between edges, for the next rising edge
  logic ce_q;
  logic we_q;
  logic [7:0] addr_q;
  logic [WIDTH-1:0] wdata_q;

  function automatic void start_run();
    wrote_zero = '0;
    wrote_one = '0;
    read_word = '0;
    reads = 0;
    writes = 0;
    mismatches = 0;
    unknown_controls = 0;
    flagged = 0;
    foreach (shadow[i]) shadow[i] = 'x;
  endfunction

  function automatic void end_run(bit complete);
    bit covered;
    bit pass;
    covered = &wrote_zero && &wrote_one && &read_word;
    pass = reads == RUN_READS && writes == RUN_WRITES && covered && mismatches == 0 && unknown_controls == 0 &&
           flagged == 0;
    flagged_total += flagged;
    if (!complete) begin
      $display("mbist %s: run cut short after %0d reads and %0d writes, %0d mismatches", NAME, reads, writes,
               mismatches);
      if (mismatches > 0 || flagged > 0) failed = 1;
      return;
    end
    $display("mbist %s: %0d reads, %0d writes, all words written 0 and 1 and read: %0d, %0d mismatches, MBIST compare flag %0s: %s",
             NAME, reads, writes, covered, mismatches, flagged > 0 ? "set" : "clear", pass ? "pass" : "FAIL");
    if (pass) passed_runs++;
    else failed = 1;
  endfunction

  always @(negedge clk) begin
    if (read_pending) begin
      read_pending = 0;
      if (rdata !== expected) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $display("mbist %s: word %0d reads %h, written %h", NAME, read_address, rdata, expected);
      end
    end
    if (window === 1'b1 && !in_window) start_run();
    if (window !== 1'b1 && in_window) end_run(finished === 1'b1);
    in_window = window === 1'b1;
    if (in_window && flag === 1'b1) flagged++;
    ce_q = ce;
    we_q = we;
    addr_q = addr;
    wdata_q = wdata;
  end

  always @(posedge clk) begin
    if (in_window && ce_q !== 1'b0) begin
      if (ce_q !== 1'b1 || $isunknown({we_q, addr_q})) begin
        unknown_controls++;
      end else if (we_q) begin
        writes++;
        shadow[addr_q] = wdata_q;
        if (wdata_q === ZERO_WORD) wrote_zero[addr_q] = 1;
        if (wdata_q === ONE_WORD) wrote_one[addr_q] = 1;
      end else begin
        reads++;
        read_word[addr_q] = 1;
        expected = shadow[addr_q];
        read_address = addr_q;
        read_pending = 1;
      end
    end
  end

endmodule

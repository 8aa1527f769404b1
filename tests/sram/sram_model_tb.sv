// Checks a 256x128 macro model: a write replaces the word, and the array is lost while the rail is off
`timescale 1ns/1ps

module sram_model_tb;

  logic         clk = 1'b0;
  logic         ce_in = 1'b0;
  logic         we_in = 1'b0;
  logic [7:0]   addr_in = '0;
  logic [127:0] wd_in = '0;
  logic [127:0] rd_out;
  int           errors = 0;

  fakeram_256x128 u_ram (.*);

  always #0.5 clk = ~clk;

  task automatic access(input logic write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    ce_in = 1'b1;
    we_in = write;
    addr_in = address;
    wd_in = data;
    @(negedge clk);
    ce_in = 1'b0;
    we_in = 1'b0;
  endtask

  task automatic expect_word(input logic [7:0] address, input logic [127:0] expected, input string what);
    access(1'b0, address, '0);
    if (rd_out !== expected) begin
      $display("FAIL %s: word %0d reads %h, expected %h", what, address, rd_out, expected);
      errors++;
    end
  endtask

  // Watchdog
  initial begin
    #1000;
    $display("sram model: FAIL (watchdog)");
    $finish;
  end

  initial begin
    // Write replaces the word
    access(1'b1, 8'd3, {4{32'hFFFF_FFFF}});
    access(1'b1, 8'd3, {4{32'h0000_0000}});
    expect_word(8'd3, '0, "write of zeros over ones");
    access(1'b1, 8'd9, {4{32'h5555_5555}});
    access(1'b1, 8'd9, {4{32'hAAAA_AAAA}});
    expect_word(8'd9, {4{32'hAAAA_AAAA}}, "March background change");

    // Rail off: the clock and controls of the partition go unknown
    force clk = 1'bx;
    force ce_in = 1'bx;
    #5;
    release clk;
    release ce_in;
    clk = 1'b0;
    ce_in = 1'b0;
    expect_word(8'd9, 'x, "array after the rail was off");

    if (errors == 0) $display("sram model: PASS");
    else $display("sram model: FAIL (%0d)", errors);
    $finish;
  end

endmodule

// Simulation model of the fakeram_256x64 macro. A write replaces the word, a
// read loads rd_out one clock later, and rd_out holds otherwise. A rail that is
// off shows as an unknown clock or enable, and the whole array is lost then.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];
  reg        clk_last;
  integer i;

  // Both edges of clk and ce_in are watched, because a power-off is a step to
  // x on these pins and need not come with a rising clock edge.
  always @(posedge clk or negedge clk or posedge ce_in or negedge ce_in) begin
    if ((clk !== 1'b0 && clk !== 1'b1) || (ce_in !== 1'b0 && ce_in !== 1'b1)) begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end else if (clk === 1'b1 && clk_last === 1'b0 && ce_in === 1'b1) begin
      // Unknown write enable or address on an enabled edge
      if ((^{we_in, addr_in} !== 1'b0) && (^{we_in, addr_in} !== 1'b1)) begin
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= {64{1'bx}};
        rd_out <= {64{1'bx}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
    // Blocking, so that an enable edge later in the same time step sees it
    clk_last = clk;
  end

endmodule

// Clock gate with test enable
module mse_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Kit cell, so that gate-level and RTL simulation see the same latch
  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule

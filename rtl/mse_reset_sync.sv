// Reset synchronizer: asserts at once, releases on the second clock edge
module mse_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic sync;

  // The only flops of the block with an asynchronous reset
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Scan takes the reset straight from the pin, so that the tester controls it
  assign rst_n = test_mode ? arst_n : sync;

endmodule

// Line rotation towards higher bytes by one of eight steps
module mse_byte_rotate
  import mse_pkg::*;
#(
  parameter int STEP = 1
) (
  input  logic [LINE_BITS-1:0] line_in,
  input  logic [7:0]           select,
  output logic [LINE_BITS-1:0] line_out
);

  logic [2*LINE_BITS-1:0] doubled;

  assign doubled = {line_in, line_in};

  // Byte j of the result is byte j - STEP*k of the input
  always_comb begin
    line_out = '0;
    for (int k = 0; k < 8; k++) begin
      line_out = line_out | (doubled[LINE_BITS - 8*STEP*k +: LINE_BITS] & {LINE_BITS{select[k]}});
    end
  end

endmodule

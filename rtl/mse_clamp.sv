// Clamp on switched-domain outputs: low while clamp_n is low
module mse_clamp #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] d,
  input  logic             clamp_n,
  output logic [WIDTH-1:0] q
);

  assign q = d & {WIDTH{clamp_n}};

endmodule

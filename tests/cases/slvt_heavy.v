// Planted netlist for the SLVT share check: three of four cells are SLVT
module slvt_heavy (
  input  a,
  output y
);
  wire n0, n1, n2;
  INVx1_ASAP7_75t_SL u_first (
    .A(a),
    .Y(n0)
  );
  INVx1_ASAP7_75t_SL u_second (
    .A(n0),
    .Y(n1)
  );
  INVx1_ASAP7_75t_SL u_third (
    .A(n1),
    .Y(n2)
  );
  INVx1_ASAP7_75t_L u_fourth (
    .A(n2),
    .Y(y)
  );
endmodule

module banned_cells_xp (
  input  a,
  input  b,
  output y
);
  wire n;
  NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n));
  INVxp33_ASAP7_75t_L u_inverter (.A(n), .Y(y));
endmodule

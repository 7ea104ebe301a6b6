module kvsched(clk_core, west_valid, west_ready);
  input clk_core;
  input west_valid;
  output west_ready;
  wire ready_next;
  INVx1_ASAP7_75t_L u_invert (
    .A(west_valid),
    .Y(ready_next)
  );
  DFFHQx9_ASAP7_75t_L u_ready (
    .CLK(clk_core),
    .D(ready_next),
    .Q(west_ready)
  );
endmodule

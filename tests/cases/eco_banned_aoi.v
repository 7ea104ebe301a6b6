module select_slice (clk, ready, older, pick, wake);
 input clk;
 input [2:0] ready;
 input [1:0] older;
 output pick;
 output wake;

 wire ready_low;
 wire pick_n;
 wire pick_d;

 AOI21x1_ASAP7_75t_L pick_gate (.A1(ready[0]), .A2(older[0]), .B(ready[1]), .Y(ready_low));
 OAI21x1_ASAP7_75t_L wake_gate (.A1(ready[2]), .A2(older[1]), .B(ready_low), .Y(pick_n));
 INVxp33_ASAP7_75t_SL pick_inverter (.A(pick_n), .Y(pick_d));
 DFFHQNx1_ASAP7_75t_L pick_flop (.CLK(clk), .D(pick_d), .QN(pick));
 BUFx4_ASAP7_75t_L wake_buffer (.A(ready_low), .Y(wake));
endmodule

module views_case (clk_core,
    d_in,
    q_out);
 input clk_core;
 input d_in;
 output q_out;

endmodule

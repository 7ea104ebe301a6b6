module clock_report_bad (clk_core, data_in, data_out);
  input clk_core;
  input data_in;
  output data_out;

  // the macro's clock pins are left open, and no tree is built
  SDFHx1_ASAP7_75t_L register (.CLK(clk_core), .D(data_in), .SE(1'b0), .SI(1'b0), .QN(data_out));
  fakeregfile_64x64 memory ();
endmodule

// bad input for the testbench: the port list alone, which never takes a
// request, so every run must end in BENCH FAIL
module kvsched (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         west_valid,
  input  logic [575:0] west_data,
  output logic         west_ready,
  output logic         east_valid,
  output logic [575:0] east_data,
  input  logic         east_ready,
  output logic         south_req_valid,
  output logic [831:0] south_req_data,
  input  logic         south_req_ready,
  input  logic         south_rsp_valid,
  input  logic [575:0] south_rsp_data,
  output logic         south_rsp_ready
);

  assign scan_out = '0;
  assign west_ready = 1'b0;
  assign east_valid = 1'b0;
  assign east_data = '0;
  assign south_req_valid = 1'b0;
  assign south_req_data = '0;
  assign south_rsp_ready = 1'b0;

endmodule

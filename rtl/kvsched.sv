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

  localparam int ENTRIES = 64;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule

module kvs_atomic (
  input  logic [2:0]  opcode,
  input  logic [63:0] word,
  input  logic [63:0] operand,
  input  logic [63:0] swap,
  output logic [63:0] result,
  output logic        equal
);

  localparam logic [2:0] OPCODE_INCR = 3'd2;
  localparam logic [2:0] OPCODE_DECR = 3'd3;

  logic [63:0] sum;
  logic [64:0] difference;

  assign sum = word + operand;
  assign difference = {1'b0, word} - {1'b0, operand};
  assign equal = word == operand;

  // decrement stops at zero
  always_comb begin
    if (opcode == OPCODE_INCR) begin
      result = sum;
    end else if (opcode == OPCODE_DECR) begin
      result = difference[64] ? 64'd0 : difference[63:0];
    end else begin
      result = equal ? swap : word;
    end
  end

endmodule

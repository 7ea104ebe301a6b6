module kvs_hash (
  input  logic [255:0] key,
  input  logic [5:0]   length,
  input  logic [269:0] seed,
  output logic [8:0]   bucket
);

  logic [261:0] hash_input;

  assign hash_input = {length, key};

  always_comb begin
    bucket = '0;
    for (int i = 0; i < 262; i++) begin
      bucket = bucket ^ (seed[i +: 9] & {9{hash_input[i]}});
    end
  end

endmodule

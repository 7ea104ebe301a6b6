module kvs_link (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         advance,
  input  logic         fresh,
  input  logic         forward_enable,

  input  logic [255:0] p2_key,
  input  logic [5:0]   p2_length,
  input  logic [8:0]   p2_bucket,
  input  logic [5:0]   p2_tail,
  input  logic [255:0] p3_key,
  input  logic [5:0]   p3_length,
  input  logic [8:0]   p3_bucket,
  input  logic [5:0]   p3_tail,
  input  logic [255:0] p4_key,
  input  logic [5:0]   p4_length,
  input  logic [8:0]   p4_bucket,
  input  logic         p4_entry_op,
  input  logic [2:0]   p4_opcode,
  input  logic [255:0] p5_key,
  input  logic [5:0]   p5_length,
  input  logic [8:0]   p5_bucket,
  input  logic         p5_reserve,

  // key memory read port, the read stage first
  input  logic         read_valid,
  input  logic [5:0]   read_index,
  output logic [5:0]   key_read_address,
  input  logic [255:0] key_read_data,

  // station
  input  logic         tail_live,
  input  logic         tail_live_static,
  input  logic         tail_responding,
  input  logic [2:0]   tail_opcode,
  output logic [5:0]   length_index,
  input  logic [5:0]   length_of_index,
  input  logic         alloc_free,

  output logic         p4_forward,
  output logic         p4_link,
  output logic         p4_new_head,
  output logic         p4_reserve,
  output logic         p4_wants_entry,
  output logic         p4_forward_static,
  output logic         p4_full,
  output logic         p4_link_forward
);

  localparam logic [2:0] OPCODE_GET = 3'd0;
  localparam logic [2:0] OPCODE_SET = 3'd1;

  logic p3_override_valid;
  logic p3_override;
  logic p3_memory_match;
  logic p4_override_valid;
  logic p4_override;
  logic p4_memory_match;

  logic p2_same_as_p4;
  logic p2_same_as_p5;
  logic p3_same_as_p4;
  logic p3_memory_current;
  logic p4_same_key;

  assign key_read_address = read_valid ? read_index : p2_tail;
  assign length_index = p3_tail;

  // keys not yet in the key memory are compared in the pipeline
  assign p2_same_as_p4 = p2_key == p4_key && p2_length == p4_length;
  assign p2_same_as_p5 = p2_key == p5_key && p2_length == p5_length;
  assign p3_same_as_p4 = p3_key == p4_key && p3_length == p4_length;
  assign p3_memory_current = fresh ? (key_read_data == p3_key && length_of_index == p3_length) : p3_memory_match;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      p3_override_valid <= 1'b0;
      p3_override <= 1'b0;
      p3_memory_match <= 1'b0;
      p4_override_valid <= 1'b0;
      p4_override <= 1'b0;
      p4_memory_match <= 1'b0;
    end else if (advance) begin
      if (p4_wants_entry && p2_bucket == p4_bucket) begin
        p3_override_valid <= 1'b1;
        p3_override <= p2_same_as_p4;
      end else if (fresh && p5_reserve && p2_bucket == p5_bucket) begin
        p3_override_valid <= 1'b1;
        p3_override <= p2_same_as_p5;
      end else begin
        p3_override_valid <= 1'b0;
        p3_override <= 1'b0;
      end
      if (p4_wants_entry && p3_bucket == p4_bucket) begin
        p4_override_valid <= 1'b1;
        p4_override <= p3_same_as_p4;
      end else begin
        p4_override_valid <= p3_override_valid;
        p4_override <= p3_override;
      end
      p4_memory_match <= p3_memory_current;
    end else begin
      p3_memory_match <= p3_memory_current;
    end
  end

  // P4 outcome
  assign p4_same_key = p4_override_valid ? p4_override : p4_memory_match;
  // A get does not forward from a set that has a response in this cycle. It holds P4 for that cycle and decides
  // again, so whether P4 wants an entry depends on flops alone.
  assign p4_forward_static = p4_entry_op && p4_opcode == OPCODE_GET && forward_enable && tail_live_static && p4_same_key
                          && tail_opcode == OPCODE_SET;
  assign p4_forward = p4_forward_static && !tail_responding;
  assign p4_wants_entry = p4_entry_op && !p4_forward_static;
  assign p4_link = p4_wants_entry && tail_live;
  assign p4_new_head = p4_wants_entry && !tail_live;
  assign p4_full = p4_wants_entry && !alloc_free;
  assign p4_reserve = p4_wants_entry && advance;

  // a same-key successor that is not a set takes its head's word
  assign p4_link_forward = forward_enable && p4_same_key && p4_opcode != OPCODE_SET;

endmodule

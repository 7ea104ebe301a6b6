module kvs_bucket (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        advance,
  input  logic        fresh,

  input  logic [8:0]  read_bucket,
  input  logic [8:0]  p2_bucket,
  input  logic [8:0]  p3_bucket,
  input  logic [8:0]  p4_bucket,
  input  logic [8:0]  p5_bucket,

  // P4 decision and the operation in P5
  input  logic        p4_wants_entry,
  input  logic [5:0]  p4_entry,
  input  logic        p5_reserve,
  input  logic [5:0]  p5_entry,

  // zero words during the drain window
  input  logic        scrub_valid,

  output logic [5:0]  table_read_address,
  input  logic [63:0] table_read_data,
  output logic        table_write_enable,
  output logic [5:0]  table_write_address,
  output logic [63:0] table_write_data,
  output logic [63:0] table_write_mask,

  output logic [5:0]  p2_tail,
  output logic        p2_tail_valid,
  output logic [5:0]  p3_tail,
  output logic        p3_tail_valid,
  output logic [5:0]  p4_tail,
  output logic        p4_tail_valid
);

  logic [63:0] image_p2;
  logic [63:0] image_p3;
  logic [63:0] image_p4;
  logic [63:0] image_p5;
  logic [63:0] bypass;
  logic        collision;

  logic [63:0] read_word;
  logic [63:0] p2_current;
  logic [63:0] p4_after;
  logic [63:0] p5_after;
  logic [7:0]  p4_byte;
  logic [7:0]  p5_byte;
  logic        p5_write;
  logic [5:0]  scrub_address;
  logic        hold_clock;
  logic        advance_clock;

  function automatic logic [7:0] tail_byte(input logic [5:0] entry);
    tail_byte = {~^{1'b1, entry}, 1'b1, entry};
  endfunction

  // Each byte is selected by a decode of its position. A part-select written at a variable position reads as a shift
  // with undefined fill bits, which a two-state simulation of the netlist evaluated as dropping the new byte.
  function automatic logic [63:0] place(input logic [63:0] image, input logic [2:0] position, input logic [7:0] value);
    for (int n = 0; n < 8; n++) begin
      place[n * 8 +: 8] = position == 3'(n) ? value : image[n * 8 +: 8];
    end
  endfunction

  function automatic logic [63:0] correct(input logic [63:0] image, input logic [8:0] own_bucket, input logic enable,
                                          input logic [8:0] writer_bucket, input logic [7:0] value);
    correct = image;
    if (enable && own_bucket[8:3] == writer_bucket[8:3]) begin
      correct = place(image, writer_bucket[2:0], value);
    end
  endfunction

  assign p4_byte = tail_byte(p4_entry);
  assign p5_byte = tail_byte(p5_entry);
  assign p5_write = fresh && p5_reserve;

  // table ports
  assign table_read_address = read_bucket[8:3];
  assign table_write_enable = scrub_valid || p5_write;
  assign table_write_address = scrub_valid ? scrub_address : p5_bucket[8:3];
  assign table_write_data = scrub_valid ? 64'd0 : {8{p5_byte}};
  assign table_write_mask = scrub_valid ? {64{1'b1}} : (64'hFF << (p5_bucket[2:0] * 8));

  // P2 takes the word read on the last edge, or the bypass when P5 wrote that word on the same edge
  assign read_word = collision ? bypass : table_read_data;
  assign p2_current = fresh ? correct(read_word, p2_bucket, p5_reserve, p5_bucket, p5_byte) : image_p2;
  assign p4_after = place(image_p4, p4_bucket[2:0], p4_byte);
  assign p5_after = place(image_p5, p5_bucket[2:0], p5_byte);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      scrub_address <= '0;
      bypass <= '0;
      collision <= 1'b0;
    end else begin
      scrub_address <= scrub_address + 6'd1;
      collision <= p5_write && read_bucket[8:3] == p5_bucket[8:3];
      bypass <= p5_after;
    end
  end

  // P2 keeps its word while the pipeline holds, and the images move on the advance, each through a clock gate.
  // The P2 image loads in every first cycle, because after an advance the next cycle reads the table word again.
  kvs_clock_gate u_hold_gate (
    .clock       (clock),
    .enable      (fresh || !reset_n),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (!reset_n) begin
      image_p2 <= '0;
    end else begin
      image_p2 <= p2_current;
    end
  end

  // a reservation in P4 happens exactly when the pipeline advances with an operation that wants an entry
  kvs_clock_gate u_advance_gate (
    .clock       (clock),
    .enable      (advance || !reset_n),
    .test_enable (scan_en),
    .gated_clock (advance_clock)
  );

  always_ff @(posedge advance_clock) begin
    if (!reset_n) begin
      image_p3 <= '0;
      image_p4 <= '0;
      image_p5 <= '0;
    end else begin
      image_p3 <= correct(p2_current, p2_bucket, p4_wants_entry, p4_bucket, p4_byte);
      image_p4 <= correct(image_p3, p3_bucket, p4_wants_entry, p4_bucket, p4_byte);
      image_p5 <= p4_after;
    end
  end

  assign p2_tail = p2_current[p2_bucket[2:0] * 8 +: 6];
  assign p2_tail_valid = p2_current[p2_bucket[2:0] * 8 + 6] && ^p2_current[p2_bucket[2:0] * 8 +: 8];
  assign p3_tail = image_p3[p3_bucket[2:0] * 8 +: 6];
  assign p3_tail_valid = image_p3[p3_bucket[2:0] * 8 + 6] && ^image_p3[p3_bucket[2:0] * 8 +: 8];
  assign p4_tail = image_p4[p4_bucket[2:0] * 8 +: 6];
  assign p4_tail_valid = image_p4[p4_bucket[2:0] * 8 + 6] && ^image_p4[p4_bucket[2:0] * 8 +: 8];

endmodule

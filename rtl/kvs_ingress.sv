module kvs_ingress (
  input  logic         clock,
  input  logic         port_reset_n,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         west_valid,
  input  logic [575:0] west_data,
  output logic         west_ready,
  input  logic         drain_done,

  // hash of P1
  output logic [255:0] hash_key,
  output logic [5:0]   hash_length,
  input  logic [8:0]   hash_bucket,

  // configuration barrier
  input  logic         station_empty,
  output logic         seed_write_valid,
  output logic [269:0] seed_write_data,
  output logic         enables_write_valid,
  output logic [1:0]   enables_write_data,

  // stage views
  output logic         advance,
  output logic         fresh,
  output logic [255:0] p2_key,
  output logic [5:0]   p2_length,
  output logic [8:0]   p2_bucket,
  output logic [255:0] p3_key,
  output logic [5:0]   p3_length,
  output logic [8:0]   p3_bucket,
  output logic [255:0] p4_key,
  output logic [5:0]   p4_length,
  output logic [8:0]   p4_bucket,
  output logic         p4_entry_op,
  output logic [2:0]   p4_opcode,
  output logic [255:0] p5_key,
  output logic [5:0]   p5_length,
  output logic [8:0]   p5_bucket,
  output logic         p5_reserve,
  output logic [5:0]   p5_entry,

  // P4 decision
  input  logic         p4_forward,
  input  logic         p4_link,
  input  logic         p4_new_head,
  input  logic         p4_reserve,
  input  logic         p4_wants_entry,
  input  logic         p4_forward_static,
  input  logic         p4_full,
  input  logic         entry_released,
  input  logic         tail_responding,
  input  logic [5:0]   p4_tail,
  input  logic [5:0]   alloc_index,

  // station events
  output logic         reserve_valid,
  output logic [2:0]   reserve_opcode,
  output logic [8:0]   reserve_bucket,
  output logic [5:0]   reserve_length,
  output logic [2:0]   reserve_state,
  output logic         link_valid,
  output logic         loaded_valid,
  output logic [5:0]   loaded_index,
  output logic         hold_set_valid,
  output logic [5:0]   hold_set_index,
  output logic         hold_clear_valid,
  output logic [5:0]   hold_clear_index,

  // new chain head straight to the south request register
  output logic         direct_valid,
  output logic         direct_candidate,
  output logic         direct_write,
  output logic [5:0]   direct_length,
  output logic [255:0] direct_key,
  output logic [511:0] direct_value,
  input  logic         direct_loaded,
  input  logic         direct_free,

  // shared ports
  input  logic         read_valid,
  input  logic         value_port_busy,
  input  logic         result_write_valid,

  // memory writes of the new owner
  output logic         key_write_enable,
  output logic [5:0]   key_write_address,
  output logic [255:0] key_write_data,
  output logic         header_write_enable,
  output logic [5:0]   header_write_address,
  output logic [63:0]  header_write_data,
  output logic         beat_write_valid,
  output logic [5:0]   beat_write_index,
  output logic [511:0] beat_write_data,
  output logic         forward_read_valid,
  output logic [5:0]   forward_read_index,
  input  logic [511:0] value_read_data,

  output logic [3:0]   counter_index,
  input  logic [31:0]  counter_value,

  // answers that need no entry
  output logic         pipe_valid,
  output logic [575:0] pipe_data,
  input  logic         pipe_taken,

  output logic         count_request,
  output logic         count_get,
  output logic         count_set,
  output logic         count_atomic,
  output logic         count_bad,
  output logic         count_framing,
  output logic         count_configuration,
  output logic         count_forwarded
);

  localparam logic [3:0] OPCODE_GET     = 4'd0;
  localparam logic [3:0] OPCODE_SET     = 4'd1;
  localparam logic [3:0] OPCODE_CAS     = 4'd4;
  localparam logic [3:0] OPCODE_SEED    = 4'd8;
  localparam logic [3:0] OPCODE_ENABLES = 4'd9;
  localparam logic [3:0] OPCODE_COUNTER = 4'd10;

  localparam logic [1:0] ERROR_NONE    = 2'd0;
  localparam logic [1:0] ERROR_FRAMING = 2'd1;
  localparam logic [1:0] ERROR_BAD     = 2'd2;

  localparam logic [2:0] STATE_WAIT   = 3'd1;
  localparam logic [2:0] STATE_READY  = 3'd2;
  localparam logic [2:0] STATE_ISSUED = 3'd4;

  localparam logic [3:0] STATUS_HIT     = 4'd0;
  localparam logic [3:0] STATUS_STORED  = 4'd2;
  localparam logic [3:0] STATUS_FRAMING = 4'd5;
  localparam logic [3:0] STATUS_BAD     = 4'd6;

  localparam int LAST = 6;

  // skid entry and beat register
  logic         skid_valid;
  logic [575:0] skid_data;
  logic         beat_valid;
  logic [575:0] beat_data;

  // stage registers P1 to P6
  logic         stage_valid    [1:LAST];
  logic         p1_beat_one;
  logic [3:0]   p1_opcode;
  logic [5:0]   p1_length;
  logic [7:0]   p1_flow;
  logic [31:0]  p1_tag;
  logic [1:0]   p1_error;
  logic         stage_beat_one [2:LAST];
  logic [3:0]   stage_opcode   [2:LAST];
  logic [5:0]   stage_length   [2:LAST];
  logic [7:0]   stage_flow     [2:LAST];
  logic [31:0]  stage_tag      [2:LAST];
  logic [1:0]   stage_error    [2:LAST];
  logic [8:0]   stage_bucket   [2:LAST];
  logic [5:0]   stage_entry    [5:LAST];
  logic         stage_reserve  [5:LAST];
  logic         stage_forward  [5:LAST];
  logic [5:0]   stage_tail     [5:LAST];
  logic [511:0] stage_data     [1:LAST];
  logic [511:0] p1_data;
  logic [511:0] middle_data    [2:5];
  logic [511:0] p6_data;

  logic         p5_written;
  logic         p6_captured;
  logic         p6_sent;

  logic         accept;
  logic         beat_free;
  logic         load_skid;
  logic         skid_valid_d;
  logic [63:0]  beat_header;
  logic [1:0]   beat_type;
  logic [3:0]   beat_opcode;
  logic [5:0]   beat_length;
  logic         beat_reserved;
  logic         beat_entry_op;
  logic         beat_bad;
  logic [255:0] beat_key;

  logic         p1_two_beat;
  logic         p1_value_ok;
  logic         p1_framing;
  logic         p1_load_now;
  logic         p1_load_on_advance;
  logic         beat_free_now;
  logic         beat_free_on_advance;
  logic         p1_config;
  logic         barrier_clear;
  logic         p1_ready;
  logic         p1_leave;
  logic         p1_free;
  logic         beat_stray;
  logic         beat_consumed;
  logic         beat_to_p1_value;
  logic         beat_to_p1_one;
  logic         beat_to_p1;

  logic         p5_beat_needs_write;
  logic         p6_forward_capture;
  logic [3:0]   p6_counter_index;
  logic         key_conflict;
  logic         value_conflict;
  logic         write_conflict;
  logic         p6_blocked;
  logic         advance_other;
  logic         advance_free;
  logic         advance_forward;
  logic         advance_full;
  logic         advance_or_reset;
  logic [3:0]   p6_status;
  logic [511:0] p6_value;

  logic         skid_clock;
  logic         beat_enable;
  logic         beat_clock;
  logic         p1_enable;
  logic         p1_clock;
  logic         middle_enable;
  logic         middle_clock;
  logic         p6_clock;

  function automatic logic two_beat(input logic [3:0] opcode);
    two_beat = (opcode >= 4'd1 && opcode <= 4'd4) || opcode == OPCODE_SEED;
  endfunction

  function automatic logic entry_op(input logic valid, input logic beat_one, input logic [3:0] opcode,
                                    input logic [1:0] error);
    entry_op = valid && beat_one && error == ERROR_NONE && opcode <= OPCODE_CAS;
  endfunction

  // west port, one skid entry behind a registered ready
  assign accept = west_valid && west_ready;
  assign load_skid = accept && !beat_free;
  assign skid_valid_d = (skid_valid && !beat_free) || load_skid;

  always_ff @(posedge clock) begin
    if (!port_reset_n) begin
      west_ready <= 1'b0;
    end else begin
      west_ready <= reset_n && drain_done && !skid_valid_d;
    end
  end

  // The skid data loads on every accepted beat that the beat register may not take, since a load whose beat goes
  // on to the beat register is harmless, so the gate enable does not wait for the pipeline advance.
  kvs_clock_gate u_skid_gate (
    .clock       (clock),
    .enable      ((accept && !beat_free_now) || !reset_n),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (!reset_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= west_data;
    end
  end

  // The wide registers behind the advance take a gate for every 64 or 72 bits, because the tree clocks a gate ahead
  // of its registers by the depth of its own branch, and a small branch leaves the enable more of the cycle.
  assign beat_enable = (beat_free_now && (skid_valid || accept)) || !reset_n
                    || (beat_free_on_advance && (skid_valid || accept) && advance);

  for (genvar slice = 0; slice < 8; slice++) begin : g_beat_slice
    logic        slice_clock;
    logic [71:0] slice_data;

    kvs_clock_gate u_gate (
      .clock       (clock),
      .enable      (beat_enable),
      .test_enable (scan_en),
      .gated_clock (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      if (!reset_n) begin
        slice_data <= '0;
      end else begin
        slice_data <= skid_valid ? skid_data[slice * 72 +: 72] : west_data[slice * 72 +: 72];
      end
    end

    assign beat_data[slice * 72 +: 72] = slice_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_d;
      if (beat_free) begin
        beat_valid <= skid_valid || accept;
      end
    end
  end

  // decode of the beat register
  assign beat_header = beat_data[575:512];
  assign beat_type = beat_header[1:0];
  assign beat_opcode = beat_header[5:2];
  assign beat_length = beat_header[11:6];
  assign beat_reserved = (beat_opcode >= 4'd5 && beat_opcode <= 4'd7) || beat_opcode >= 4'd11;
  assign beat_entry_op = beat_opcode <= OPCODE_CAS;
  assign beat_bad = beat_reserved || (beat_entry_op && (beat_length == 6'd0 || beat_length > 6'd32));

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      beat_key[i * 8 +: 8] = 6'(i) < beat_length ? beat_data[i * 8 +: 8] : 8'd0;
    end
  end

  // framing check of P1 against the beat register
  assign p1_two_beat = stage_valid[1] && p1_beat_one && two_beat(p1_opcode)
                    && p1_error != ERROR_FRAMING;
  assign p1_value_ok = beat_valid && beat_type == 2'd2 && beat_header[63:32] == p1_tag;
  assign p1_framing = p1_two_beat && beat_valid && !p1_value_ok;
  assign p1_config = stage_valid[1] && p1_beat_one && p1_error == ERROR_NONE
                  && (p1_opcode == OPCODE_SEED || p1_opcode == OPCODE_ENABLES);
  assign barrier_clear = station_empty && !stage_valid[2] && !stage_valid[3] && !stage_valid[4]
                      && !stage_valid[5] && !stage_valid[6];
  assign p1_ready = stage_valid[1] && (!p1_two_beat || beat_valid) && (!p1_config || p1_framing || barrier_clear);
  assign p1_leave = p1_ready && advance;
  assign p1_free = !stage_valid[1] || p1_leave;

  assign beat_stray = beat_valid && beat_type != 2'd1 && !p1_two_beat;
  assign beat_consumed = p1_two_beat && p1_leave && beat_type != 2'd1;
  assign beat_to_p1_value = p1_two_beat && p1_leave && p1_value_ok && p1_opcode != OPCODE_SEED;
  assign beat_to_p1_one = beat_valid && beat_type == 2'd1 && p1_free;
  assign beat_to_p1 = beat_to_p1_value || beat_to_p1_one;
  assign beat_free = !beat_valid || beat_to_p1_one || beat_consumed || beat_stray;

  // the loads of P1 and of the beat register apart from the advance, so the gates see the advance last
  assign p1_load_now = beat_valid && beat_type == 2'd1 && !stage_valid[1];
  assign p1_load_on_advance = p1_ready && ((p1_two_beat && p1_value_ok && p1_opcode != OPCODE_SEED)
                                           || (beat_valid && beat_type == 2'd1));
  assign beat_free_now = !beat_valid || p1_load_now || beat_stray;
  assign beat_free_on_advance = p1_ready && beat_valid && (beat_type == 2'd1 || p1_two_beat);

  // A configuration write leaves P1 only with P2 to P6 and the station empty, when nothing can stop the advance,
  // so its writes do not wait for the advance.
  assign seed_write_valid = p1_ready && p1_config && !p1_framing && p1_opcode == OPCODE_SEED;
  assign seed_write_data = beat_data[269:0];
  assign enables_write_valid = p1_ready && p1_config && p1_opcode == OPCODE_ENABLES;
  assign enables_write_data = stage_data[1][1:0];

  assign hash_key = stage_data[1][255:0];
  assign hash_length = p1_length;

  // counting points
  assign count_request = beat_to_p1_one;
  assign count_get = beat_to_p1_one && beat_opcode == OPCODE_GET;
  assign count_set = beat_to_p1_one && beat_opcode == OPCODE_SET;
  assign count_atomic = beat_to_p1_one && beat_opcode >= 4'd2 && beat_opcode <= OPCODE_CAS;
  assign count_bad = beat_to_p1_one && beat_bad;
  assign count_framing = (p1_leave && p1_framing) || beat_stray;
  assign count_configuration = seed_write_valid || enables_write_valid;
  assign count_forwarded = advance_other && p4_forward;

  // pipeline advance
  assign p5_beat_needs_write = stage_valid[5] && !stage_beat_one[5] && stage_valid[6] && stage_reserve[6]
                            && !p5_written;
  assign key_conflict = read_valid && entry_op(stage_valid[2], stage_beat_one[2], stage_opcode[2], stage_error[2]);
  assign value_conflict = stage_valid[5] && stage_beat_one[5] && stage_forward[5] && value_port_busy;
  assign write_conflict = p5_beat_needs_write && result_write_valid;
  assign p6_blocked = pipe_valid && !pipe_taken;
  assign advance_other = !(p6_blocked || key_conflict || value_conflict || write_conflict);

  // The pins reach the advance through the last two terms alone: the tail compare of a get that would forward,
  // and the release that a full station waits for.
  assign advance_free = advance_other && !p4_full && !p4_forward_static;
  assign advance_forward = advance_other && p4_forward_static;
  assign advance_full = advance_other && p4_full;
  assign advance = advance_free || (advance_forward && !tail_responding) || (advance_full && entry_released);

  // the same for the gate enables, with the reset in the term known from flops
  assign advance_or_reset = advance_free || !reset_n || (advance_forward && !tail_responding)
                         || (advance_full && entry_released);

  // stage registers
  assign p1_enable = p1_load_now || !reset_n || (p1_load_on_advance && advance);

  kvs_clock_gate u_p1_gate (
    .clock       (clock),
    .enable      (p1_enable),
    .test_enable (scan_en),
    .gated_clock (p1_clock)
  );

  // the beat type tells the two loads apart, so no late signal selects the data
  for (genvar slice = 0; slice < 8; slice++) begin : g_p1_slice
    logic        slice_clock;
    logic [63:0] slice_data;
    logic [63:0] slice_key;

    if (slice < 4) begin : g_key
      assign slice_key = beat_key[slice * 64 +: 64];
    end else begin : g_above_key
      assign slice_key = '0;
    end

    kvs_clock_gate u_gate (
      .clock       (clock),
      .enable      (p1_enable),
      .test_enable (scan_en),
      .gated_clock (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      if (!reset_n) begin
        slice_data <= '0;
      end else if (beat_type == 2'd1) begin
        slice_data <= slice_key;
      end else begin
        slice_data <= beat_data[slice * 64 +: 64];
      end
    end

    assign p1_data[slice * 64 +: 64] = slice_data;
  end

  always_ff @(posedge p1_clock) begin
    if (!reset_n) begin
      p1_beat_one <= 1'b0;
      p1_opcode <= '0;
      p1_length <= '0;
      p1_flow <= '0;
      p1_tag <= '0;
      p1_error <= ERROR_NONE;
    end else begin
      p1_beat_one <= beat_type == 2'd1;
      p1_opcode <= beat_opcode;
      p1_length <= beat_length;
      p1_flow <= beat_header[19:12];
      p1_tag <= beat_header[63:32];
      p1_error <= beat_bad ? ERROR_BAD : ERROR_NONE;
    end
  end

  assign middle_enable = advance_or_reset;

  kvs_clock_gate u_middle_gate (
    .clock       (clock),
    .enable      (middle_enable),
    .test_enable (scan_en),
    .gated_clock (middle_clock)
  );

  // data of P2 to P5, eight gates a stage
  for (genvar k = 2; k <= 5; k++) begin : g_stage
    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
      logic        slice_clock;
      logic [63:0] slice_data;

      kvs_clock_gate u_data_gate (
        .clock       (clock),
        .enable      (middle_enable),
        .test_enable (scan_en),
        .gated_clock (slice_clock)
      );

      always_ff @(posedge slice_clock) begin
        if (!reset_n) begin
          slice_data <= '0;
        end else begin
          slice_data <= stage_data[k - 1][slice * 64 +: 64];
        end
      end

      assign middle_data[k][slice * 64 +: 64] = slice_data;
    end
  end

  // P2 to P6 move on the gated clocks, so the advance drives a few gate enables instead of a hold on every bit
  always_ff @(posedge middle_clock) begin
    if (!reset_n) begin
      for (int k = 2; k <= LAST; k++) begin
        stage_beat_one[k] <= 1'b0;
        stage_opcode[k] <= '0;
        stage_length[k] <= '0;
        stage_flow[k] <= '0;
        stage_tag[k] <= '0;
        stage_error[k] <= ERROR_NONE;
        stage_bucket[k] <= '0;
      end
      for (int k = 5; k <= LAST; k++) begin
        stage_entry[k] <= '0;
        stage_reserve[k] <= 1'b0;
        stage_forward[k] <= 1'b0;
        stage_tail[k] <= '0;
      end
      p6_counter_index <= '0;
    end else begin
      stage_beat_one[2] <= p1_beat_one;
      stage_opcode[2] <= p1_opcode;
      stage_length[2] <= p1_length;
      stage_flow[2] <= p1_flow;
      stage_tag[2] <= p1_tag;
      stage_error[2] <= p1_framing ? ERROR_FRAMING : p1_error;
      stage_bucket[2] <= hash_bucket;
      for (int k = 3; k <= LAST; k++) begin
        stage_beat_one[k] <= stage_beat_one[k - 1];
        stage_opcode[k] <= stage_opcode[k - 1];
        stage_length[k] <= stage_length[k - 1];
        stage_flow[k] <= stage_flow[k - 1];
        stage_tag[k] <= stage_tag[k - 1];
        stage_error[k] <= stage_error[k - 1];
        stage_bucket[k] <= stage_bucket[k - 1];
      end
      stage_entry[5] <= alloc_index;
      stage_reserve[5] <= p4_wants_entry;
      stage_forward[5] <= p4_forward;
      stage_tail[5] <= p4_tail;
      stage_entry[LAST] <= stage_entry[5];
      stage_reserve[LAST] <= stage_reserve[5];
      stage_forward[LAST] <= stage_forward[5];
      stage_tail[LAST] <= stage_tail[5];
      p6_counter_index <= stage_data[5][3:0];
    end
  end

  // P6 keeps only a forwarded value that the east register could not take. A counter read answers from its counter
  // directly, so the gate does not wait for the advance.
  kvs_clock_gate u_p6_gate (
    .clock       (clock),
    .enable      (p6_forward_capture || !reset_n),
    .test_enable (scan_en),
    .gated_clock (p6_clock)
  );

  always_ff @(posedge p6_clock) begin
    if (!reset_n) begin
      p6_data <= '0;
    end else begin
      p6_data <= value_read_data;
    end
  end

  always_comb begin
    stage_data[1] = p1_data;
    for (int k = 2; k <= 5; k++) begin
      stage_data[k] = middle_data[k];
    end
    stage_data[LAST] = p6_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      for (int k = 1; k <= LAST; k++) begin
        stage_valid[k] <= 1'b0;
      end
      fresh <= 1'b0;
      p5_written <= 1'b0;
      p6_captured <= 1'b0;
      p6_sent <= 1'b0;
    end else begin
      fresh <= advance;

      if (beat_to_p1) begin
        stage_valid[1] <= 1'b1;
      end else if (p1_leave) begin
        stage_valid[1] <= 1'b0;
      end

      if (advance) begin
        stage_valid[2] <= p1_leave;
        for (int k = 3; k <= LAST; k++) begin
          stage_valid[k] <= stage_valid[k - 1];
        end
        p5_written <= 1'b0;
        p6_captured <= 1'b0;
        p6_sent <= 1'b0;
      end else begin
        p5_written <= p5_written || beat_write_valid;
        p6_captured <= p6_captured || p6_forward_capture;
        p6_sent <= p6_sent || pipe_taken;
      end
    end
  end

  // stage views
  assign p2_key = stage_data[2][255:0];
  assign p2_length = stage_length[2];
  assign p2_bucket = stage_bucket[2];
  assign p3_key = stage_data[3][255:0];
  assign p3_length = stage_length[3];
  assign p3_bucket = stage_bucket[3];
  assign p4_key = stage_data[4][255:0];
  assign p4_length = stage_length[4];
  assign p4_bucket = stage_bucket[4];
  assign p4_entry_op = entry_op(stage_valid[4], stage_beat_one[4], stage_opcode[4], stage_error[4]);
  assign p4_opcode = stage_opcode[4][2:0];
  assign p5_key = stage_data[5][255:0];
  assign p5_length = stage_length[5];
  assign p5_bucket = stage_bucket[5];
  assign p5_reserve = stage_valid[5] && stage_reserve[5];
  assign p5_entry = stage_entry[5];

  // P4 events. The station reserves only the entry it offers, so the reservation and the state of the new entry
  // need not wait for the allocation result of the response fast path.
  assign reserve_valid = p4_wants_entry && advance_other;
  assign reserve_opcode = stage_opcode[4][2:0];
  assign reserve_bucket = stage_bucket[4];
  assign reserve_length = stage_length[4];
  assign link_valid = p4_reserve && p4_link;
  assign hold_set_valid = advance_other && p4_forward;
  assign hold_set_index = p4_tail;

  always_comb begin
    if (p4_new_head && stage_opcode[4] <= OPCODE_SET && direct_free) begin
      reserve_state = STATE_ISSUED;
    end else if (p4_link) begin
      reserve_state = STATE_WAIT;
    end else begin
      reserve_state = STATE_READY;
    end
  end

  // Atomics go through the station, which issues an entry only once its slot is loaded, so an atomic's read
  // response always finds its operands. The station also holds the CAS register for a CAS.
  assign direct_valid = p4_new_head && advance && stage_opcode[4] <= OPCODE_SET;
  assign direct_candidate = p4_wants_entry && stage_opcode[4] <= OPCODE_SET;
  assign direct_write = stage_opcode[4] == OPCODE_SET;
  assign direct_length = stage_length[4];
  assign direct_key = stage_data[4][255:0];
  assign direct_value = stage_data[3];

  // P5 writes in its first cycle
  assign key_write_enable = fresh && p5_reserve;
  assign key_write_address = stage_entry[5];
  assign key_write_data = stage_data[5][255:0];
  assign header_write_enable = fresh && p5_reserve;
  assign header_write_address = stage_entry[5];
  assign header_write_data = {20'd0, stage_opcode[5], stage_flow[5], stage_tag[5]};
  assign beat_write_valid = p5_beat_needs_write && !result_write_valid;
  assign beat_write_index = stage_entry[LAST];
  assign beat_write_data = stage_data[5];

  always_comb begin
    loaded_valid = 1'b0;
    loaded_index = stage_entry[5];
    if (beat_write_valid) begin
      loaded_valid = 1'b1;
      loaded_index = stage_entry[LAST];
    end else if (fresh && p5_reserve && stage_opcode[5] == OPCODE_GET) begin
      loaded_valid = 1'b1;
    end
  end

  assign forward_read_valid = stage_valid[5] && stage_forward[5];
  assign forward_read_index = stage_tail[5];
  // A forwarded get releases its hold in its first cycle in P6, from flops, unless the get behind it reads the same
  // slot. The set it read from is therefore freed one cycle later than the read requires.
  assign hold_clear_valid = fresh && stage_valid[LAST] && stage_forward[LAST]
                         && !(stage_valid[5] && stage_forward[5] && stage_tail[5] == stage_tail[LAST]);
  assign hold_clear_index = stage_tail[LAST];
  assign counter_index = p6_counter_index;

  // P6 answers
  assign p6_forward_capture = fresh && pipe_valid && stage_forward[LAST] && !pipe_taken;
  assign pipe_valid = stage_valid[LAST] && stage_beat_one[LAST] && !stage_reserve[LAST] && !p6_sent;

  always_comb begin
    p6_value = '0;
    if (stage_error[LAST] == ERROR_FRAMING) begin
      p6_status = STATUS_FRAMING;
    end else if (stage_error[LAST] == ERROR_BAD) begin
      p6_status = STATUS_BAD;
    end else if (stage_forward[LAST]) begin
      p6_status = STATUS_HIT;
      p6_value = p6_captured ? stage_data[LAST] : value_read_data;
    end else if (stage_opcode[LAST] == OPCODE_COUNTER) begin
      p6_status = STATUS_HIT;
      p6_value = {480'd0, counter_value};
    end else begin
      p6_status = STATUS_STORED;
    end
  end

  assign pipe_data = {stage_tag[LAST], 12'd0, stage_flow[LAST], 2'd0, p6_status, stage_opcode[LAST], 2'b11, p6_value};

endmodule

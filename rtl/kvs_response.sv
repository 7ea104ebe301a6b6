module kvs_response (
  input  logic         clock,
  input  logic         port_reset_n,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         south_rsp_valid,
  input  logic [575:0] south_rsp_data,
  output logic         south_rsp_ready,

  // fast path, pins through buffers only
  output logic         response_fire,
  output logic [5:0]   response_tag,
  output logic [1:0]   response_status,
  input  logic [11:0]  response_kinds,
  input  logic         response_forward,
  output logic         header_read_enable,
  output logic [5:0]   header_read_address,
  input  logic [63:0]  header_read_data,

  // slot reads and writes
  input  logic         early_lane_read,
  output logic         lane_read_valid,
  output logic [5:0]   lane_read_index,
  input  logic [511:0] lane_read_data,
  output logic         result_write_valid,
  output logic [5:0]   result_write_index,
  output logic [511:0] result_write_data,
  input  logic [63:0]  cas_value,
  output logic         cas_release,
  output logic         cas_load_valid,
  output logic [63:0]  cas_load_value,
  input  logic         cas_two_free,
  input  logic         cas_read_waiting,
  output logic         cas_forward_claim,

  // station events
  output logic         compute_ready_valid,
  output logic         compute_done_valid,
  output logic         free_valid,
  output logic         pass_valid,
  output logic         take_valid,
  output logic         park_valid,
  output logic [5:0]   event_index,
  input  logic         event_forward_next,
  output logic [5:0]   skid_index,
  input  logic         skid_forward_next,
  input  logic         successor_valid,
  input  logic [5:0]   successor_index,
  input  logic [2:0]   successor_opcode,
  input  logic         successor_loaded,
  input  logic         header_write_enable,
  input  logic [5:0]   header_write_address,
  input  logic [43:0]  header_write_data,
  input  logic         resume_ready,
  input  logic [5:0]   resume_head,
  input  logic         request_outstanding,
  output logic         resume_attempt,
  output logic         resume_valid,

  output logic         answer_valid,
  output logic         answer_pending,
  output logic [575:0] answer_data,
  input  logic         answer_taken
);

  localparam logic [2:0] KIND_NONE   = 3'd0;
  localparam logic [2:0] KIND_PLAIN  = 3'd1;
  localparam logic [2:0] KIND_ERROR  = 3'd2;
  localparam logic [2:0] KIND_ATOMIC = 3'd3;
  localparam logic [2:0] KIND_DONE   = 3'd4;

  localparam logic [2:0] OPCODE_GET = 3'd0;
  localparam logic [2:0] OPCODE_SET = 3'd1;
  localparam logic [2:0] OPCODE_CAS = 3'd4;

  localparam logic [3:0] STATUS_HIT         = 4'd0;
  localparam logic [3:0] STATUS_MISS        = 4'd1;
  localparam logic [3:0] STATUS_STORED      = 4'd2;
  localparam logic [3:0] STATUS_NOT_SWAPPED = 4'd3;
  localparam logic [3:0] STATUS_ENGINE      = 4'd4;

  // cycles with the response port closed, while another operation waits on it, after which the port opens
  localparam int CLOSED_LIMIT = 32;

  localparam logic [1:0] STEP_FIRST  = 2'd0;
  localparam logic [1:0] STEP_SECOND = 2'd1;
  localparam logic [1:0] STEP_FORMED = 2'd2;
  localparam logic [1:0] STEP_THIRD  = 2'd3;

  // skid entry
  logic         skid_valid;
  logic [11:0]  skid_kinds;
  logic [1:0]   skid_status;
  logic [5:0]   skid_tag;
  logic [511:0] skid_value;
  logic [43:0]  skid_header;
  logic         skid_header_pending;
  logic         skid_forward;

  // capture register
  logic         capture_valid;
  logic [11:0]  capture_kinds;
  logic [2:0]   capture_kind;
  logic [1:0]   capture_status;
  logic [5:0]   capture_tag;
  logic [511:0] capture_value;
  logic [43:0]  capture_header;
  logic         capture_header_pending;
  logic [1:0]   capture_step;
  logic [3:0]   capture_answer_status;
  logic [63:0]  capture_result;
  logic         capture_equal;
  logic         capture_forward;
  logic         capture_taken;
  logic         capture_value_pending;
  logic         capture_forward_d;
  logic         capture_first;
  logic         capture_lane_early;
  logic         passing;
  logic         skid_forward_now;
  logic         response_waiting;

  logic         capture_free;
  logic         capture_leave;
  logic         load_from_skid;
  logic         load_from_pins;
  logic         load_skid;
  logic         skid_valid_d;
  logic         forming;
  logic         answer_leaves;
  logic         complete_step;
  logic         word_miss;
  logic         word_in_slot;
  logic         take;
  logic [2:0]   take_kind;
  logic         resume;
  logic         resume_try;
  logic         resume_hold;
  logic         resume_turn;
  logic [4:0]   closed_count;
  logic         port_due;
  logic         resume_owed;
  logic         header_bypass;
  logic [2:0]   resume_kind;
  logic         word_write;

  logic [43:0]  header;
  logic [2:0]   opcode;
  logic         is_cas;
  logic [63:0]  word;
  logic [63:0]  result;
  logic         equal;
  logic         compute_step;
  logic         done_step;
  logic         not_swapped;
  logic [3:0]   status;
  logic [511:0] value;
  logic [511:0] word_value;

  logic         skid_clock;
  logic         capture_clock;

  assign response_fire = south_rsp_valid && south_rsp_ready;
  assign response_tag = south_rsp_data[5:0];
  assign response_status = south_rsp_data[7:6];
  // While south_rsp_ready is low no response can arrive, and the header port reads the successor that C would take.
  assign header_read_enable = response_fire || !south_rsp_ready;
  assign header_read_address = south_rsp_ready ? south_rsp_data[5:0] : successor_index;
  assign capture_kind = capture_kinds[capture_status * 3 +: 3];

  // answer of the capture register
  assign header = capture_header_pending ? header_read_data[43:0] : capture_header;
  assign opcode = header[42:40];
  assign is_cas = opcode == OPCODE_CAS;
  // A response's forward flag is read from the station in the cycle after its transfer, when it is exact: the head
  // is held while it has the flag, and an entry released by the transfer has no successor linked yet.
  assign capture_first = capture_header_pending && !capture_taken;
  // An atomic in compute is live, so a successor can be linked behind it while it is in C, and its flag is read in
  // every cycle.
  assign passing = capture_taken || (capture_first || (capture_valid && capture_kind == KIND_ATOMIC) ? event_forward_next
                                                                                                 : capture_forward);
  assign skid_index = skid_tag;
  assign skid_forward_now = skid_header_pending ? skid_forward_next : skid_forward;

  assign word_value = capture_value_pending ? lane_read_data : capture_value;
  assign word = capture_value[63:0];
  assign compute_step = capture_valid && capture_step == STEP_THIRD && capture_kind == KIND_ATOMIC;
  // An atomic write answers in its first cycle when the early lane read at its transfer gave lane 0 of its slot.
  assign done_step = capture_valid && capture_kind == KIND_DONE
                  && (capture_step == STEP_SECOND || (capture_step == STEP_FIRST && capture_lane_early));
  assign not_swapped = is_cas && !capture_equal;

  // The atomic computes in the second step, on the operands as the slot read gives them, and its result is
  // registered, so the write into the value memory in the third step starts from a register.
  kvs_atomic u_atomic (
    .opcode  (opcode),
    .word    (word),
    .operand (lane_read_data[63:0]),
    .swap    (lane_read_data[127:64]),
    .result  (result),
    .equal   (equal)
  );

  always_comb begin
    answer_valid = 1'b0;
    status = STATUS_HIT;
    value = '0;
    if (capture_valid) begin
      if (capture_step == STEP_FORMED) begin
        answer_valid = 1'b1;
        status = capture_answer_status;
        value = capture_kind == KIND_ATOMIC ? {448'd0, word} : capture_value;
      end else if (capture_step == STEP_FIRST && capture_kind == KIND_PLAIN) begin
        answer_valid = 1'b1;
        if (opcode == OPCODE_GET) begin
          status = capture_status == 2'd0 ? STATUS_HIT : STATUS_MISS;
          value = capture_status == 2'd0 ? word_value : 512'd0;
        end else if (opcode == OPCODE_SET) begin
          status = STATUS_STORED;
        end else begin
          status = STATUS_MISS;
        end
      end else if (capture_step == STEP_FIRST && capture_kind == KIND_ERROR) begin
        answer_valid = 1'b1;
        status = STATUS_ENGINE;
      end else if (compute_step && not_swapped) begin
        answer_valid = 1'b1;
        status = STATUS_NOT_SWAPPED;
        value = {448'd0, word};
      end else if (done_step) begin
        answer_valid = 1'b1;
        status = STATUS_STORED;
        value = {448'd0, is_cas ? cas_value : lane_read_data[63:0]};
      end
    end
  end

  assign answer_pending = capture_valid;
  assign answer_data = {header[31:0], 12'd0, header[39:32], 2'd0, status, header[43:40], 2'b11, value};

  // side effects of the capture register, once per response
  // A set or an atomic write that hands its word on reads its slot in every cycle it spends in C, so that the word
  // is on the read port's output in the successor's first cycle. A get that hands its word on reads its slot too,
  // for nothing, so that the port's users and the pipeline advance do not wait for the opcode from the header memory.
  assign word_in_slot = capture_kind == KIND_DONE || (capture_kind == KIND_PLAIN && opcode == OPCODE_SET);
  assign lane_read_valid = resume_try
                        || (capture_valid && ((capture_step == STEP_FIRST
                                               && (capture_kind == KIND_ATOMIC
                                                   || (capture_kind == KIND_DONE && !capture_lane_early)))
                                              || (passing && !capture_taken
                                                  && (capture_kind == KIND_DONE || capture_kind == KIND_PLAIN))));
  assign lane_read_index = event_index;

  // The word that a parked successor will take is left in a slot. A CAS writes its word whether it swaps or not. A
  // get that parks its successor writes its returned word in the next cycle, from the value register, which has
  // taken a word still on the read port by then. Nothing loads C at the parking edge, since the response port is
  // closed and the skid entry empty while C holds a get with the forward flag, so the register and the tag are still
  // the get's. A plain kind with a hit status is always a get, so the enable waits on no opcode.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      word_write <= 1'b0;
    end else begin
      word_write <= park_valid && capture_kind == KIND_PLAIN && capture_status == 2'd0;
    end
  end

  assign result_write_valid = compute_step || word_write;
  assign result_write_index = capture_tag;
  assign result_write_data = {capture_value[511:64], compute_step && !not_swapped ? capture_result : capture_value[63:0]};
  assign cas_load_valid = compute_step && is_cas && capture_equal;
  assign cas_load_value = word;
  assign compute_ready_valid = compute_step && !not_swapped;
  assign free_valid = done_step && !passing;
  assign event_index = capture_valid ? capture_tag : resume_head;

  // Completions in C happen when the answer leaves: a CAS that does not swap, and a successor that C took. A head
  // held for its hand-over passes its word on in the same cycle.
  assign answer_leaves = capture_valid && answer_valid && answer_taken;
  assign complete_step = answer_leaves && (capture_kind == KIND_ATOMIC || (capture_taken && capture_kind == KIND_PLAIN));
  assign compute_done_valid = complete_step;
  assign pass_valid = answer_leaves && passing && !capture_taken
                   && (capture_kind == KIND_PLAIN || capture_kind == KIND_DONE);
  assign word_miss = capture_kind == KIND_PLAIN && opcode != OPCODE_SET && capture_status != 2'd0;

  // hand-over of the word to a same-key successor, or its parking while the word stays in the head's slot
  // A CAS successor claims a CAS register here only while two are free and no CAS waits for its table read, and one
  // that is not taken is woken to read the table, so that every CAS that waits for a register is picked by age.
  assign take = (complete_step || pass_valid) && event_forward_next && successor_valid && successor_loaded
             && !south_rsp_ready && !response_waiting && !port_due && !resume_owed && !skid_valid
             && (successor_opcode != OPCODE_CAS || word_miss || (cas_two_free && !cas_read_waiting));
  assign take_valid = take || resume;
  assign take_kind = successor_opcode == OPCODE_GET || word_miss ? KIND_PLAIN : KIND_ATOMIC;
  assign park_valid = (complete_step || pass_valid) && event_forward_next && successor_valid && !take && !word_miss
                   && successor_opcode != OPCODE_CAS;

  // A parked successor is resumed while C and the skid entry are empty and the response port is closed, so the
  // header read port is free. The candidate head is then the event entry, so the station's lookup gives its
  // successor, and the value read port reads the head's slot in every attempt. No attempt falls in the cycle of a
  // returned-word write, whose slot may be the candidate's, and none while the port is due to open.
  assign resume_try = resume_ready && !capture_valid && !skid_valid && !south_rsp_ready && !word_write && !port_due;
  assign resume = resume_try && successor_valid && successor_loaded;
  assign resume_attempt = resume_try;
  assign resume_valid = resume;
  assign resume_kind = successor_opcode == OPCODE_GET ? KIND_PLAIN : KIND_ATOMIC;
  assign resume_hold = resume_ready && !resume_try && !port_due && (resume_turn || response_fire || !south_rsp_valid);

  // A get successor whose header P5 writes at the hand-over edge takes it from P5, because the read of that edge
  // gives no defined word.
  assign header_bypass = header_write_enable && header_write_address == successor_index;
  assign cas_forward_claim = take && !word_miss && successor_opcode == OPCODE_CAS;
  assign cas_release = is_cas && ((capture_valid && capture_step == STEP_FIRST
                                   && (capture_kind == KIND_PLAIN || capture_kind == KIND_ERROR))
                                  || (compute_step && not_swapped) || done_step);

  // A dropped response passes through the skid entry and the capture register with kind none and leaves C in its
  // first cycle, so that no load waits for the classification of the response.
  assign capture_leave = capture_valid && ((answer_valid && answer_taken) || (compute_step && !not_swapped)
                                           || capture_kind == KIND_NONE);
  assign forming = capture_valid && !capture_leave && answer_valid && capture_step != STEP_FORMED;

  // movement through the skid entry and the capture register
  assign capture_free = !capture_valid || capture_leave;
  assign load_from_skid = skid_valid && capture_free;
  assign load_from_pins = response_fire && !skid_valid && capture_free;
  assign load_skid = response_fire && !capture_free;
  assign skid_valid_d = (skid_valid && !capture_free) || load_skid;

  // C keeps the response port closed while it holds a head that hands its word on or a successor it took
  always_comb begin
    if (take || resume) begin
      capture_forward_d = 1'b1;
    end else if (load_from_skid) begin
      capture_forward_d = skid_forward_now;
    end else if (load_from_pins) begin
      capture_forward_d = response_forward;
    end else if (capture_leave) begin
      capture_forward_d = 1'b0;
    end else begin
      capture_forward_d = passing;
    end
  end

  always_ff @(posedge clock) begin
    if (!port_reset_n) begin
      south_rsp_ready <= 1'b0;
    end else begin
      south_rsp_ready <= reset_n && !skid_valid_d && !capture_forward_d && !resume_hold;
    end
  end

  // A response presented and refused ends a chain at its next hand-over. Once a response has entered, or none
  // waits, a registered resume candidate keeps the response port closed until C resumes it, so the two take turns.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      response_waiting <= 1'b0;
      resume_turn <= 1'b0;
    end else begin
      response_waiting <= south_rsp_valid && !south_rsp_ready;
      resume_turn <= resume_hold;
    end
  end

  // The port opens after CLOSED_LIMIT closed cycles in which a table request is outstanding or a resume candidate
  // waits, whatever the engine presents: the next hand-over parks its successor, no resume is tried, and the port
  // opens once C and the skid entry are empty. A cycle with the port open starts the count again. A resume candidate
  // that waited through the count is owed the next attempt, so hand-overs park until C has tried it.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      closed_count <= '0;
      port_due <= 1'b0;
      resume_owed <= 1'b0;
    end else begin
      if (south_rsp_ready) begin
        closed_count <= '0;
        port_due <= 1'b0;
      end else if ((request_outstanding || resume_ready) && !port_due) begin
        closed_count <= closed_count + 5'd1;
        port_due <= closed_count == 5'(CLOSED_LIMIT - 1);
      end
      if (resume_attempt || !resume_ready) begin
        resume_owed <= 1'b0;
      end else if (port_due) begin
        resume_owed <= 1'b1;
      end
    end
  end

  kvs_clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (load_skid || !reset_n),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (!reset_n) begin
      skid_value <= '0;
    end else begin
      skid_value <= south_rsp_data[575:64];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      skid_valid <= 1'b0;
      skid_kinds <= '0;
      skid_status <= '0;
      skid_tag <= '0;
      skid_header_pending <= 1'b0;
      skid_forward <= 1'b0;
    end else begin
      skid_valid <= skid_valid_d;
      if (skid_header_pending) begin
        skid_forward <= skid_forward_next;
      end
      if (load_skid) begin
        skid_kinds <= response_kinds;
        skid_status <= response_status;
        skid_tag <= response_tag;
        skid_header_pending <= 1'b1;
      end else if (skid_header_pending) begin
        skid_header_pending <= 1'b0;
      end
    end
  end

  // the skid entry is never loaded in the cycle after its load, so its header follows the pending flag alone
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      skid_header <= '0;
    end else if (skid_header_pending) begin
      skid_header <= header_read_data[43:0];
    end
  end

  kvs_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (load_from_skid || load_from_pins || forming || (capture_valid && capture_value_pending) || !reset_n),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    if (!reset_n) begin
      capture_value <= '0;
    end else if (capture_valid && capture_value_pending) begin
      capture_value <= lane_read_data;
    end else if (!capture_free) begin
      capture_value <= capture_kind == KIND_ATOMIC ? capture_value : value;
    end else if (skid_valid) begin
      capture_value <= skid_value;
    end else begin
      capture_value <= south_rsp_data[575:64];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
      capture_kinds <= '0;
      capture_status <= '0;
      capture_tag <= '0;
      capture_header_pending <= 1'b0;
      capture_step <= STEP_FIRST;
      capture_forward <= 1'b0;
      capture_taken <= 1'b0;
      capture_value_pending <= 1'b0;
      capture_lane_early <= 1'b0;
    end else if (take) begin
      capture_valid <= 1'b1;
      capture_kinds <= {4{take_kind}};
      capture_status <= word_miss ? 2'd1 : 2'd0;
      capture_tag <= successor_index;
      capture_header_pending <= !header_bypass;
      capture_step <= STEP_FIRST;
      capture_forward <= 1'b1;
      capture_taken <= 1'b1;
      capture_value_pending <= word_in_slot && !capture_taken;
      capture_lane_early <= 1'b0;
    end else if (resume) begin
      capture_valid <= 1'b1;
      capture_kinds <= {4{resume_kind}};
      capture_status <= 2'd0;
      capture_tag <= successor_index;
      capture_header_pending <= !header_bypass;
      capture_step <= STEP_FIRST;
      capture_forward <= 1'b1;
      capture_taken <= 1'b1;
      capture_value_pending <= 1'b1;
      capture_lane_early <= 1'b0;
    end else if (load_from_skid) begin
      capture_valid <= 1'b1;
      capture_kinds <= skid_kinds;
      capture_status <= skid_status;
      capture_tag <= skid_tag;
      capture_header_pending <= 1'b0;
      capture_step <= STEP_FIRST;
      capture_forward <= skid_forward_now;
      capture_taken <= 1'b0;
      capture_value_pending <= 1'b0;
      capture_lane_early <= 1'b0;
    end else if (load_from_pins) begin
      capture_valid <= 1'b1;
      capture_kinds <= response_kinds;
      capture_status <= response_status;
      capture_tag <= response_tag;
      capture_header_pending <= 1'b1;
      capture_step <= STEP_FIRST;
      capture_forward <= response_forward;
      capture_taken <= 1'b0;
      capture_value_pending <= 1'b0;
      capture_lane_early <= early_lane_read;
    end else if (capture_leave) begin
      capture_valid <= 1'b0;
      capture_header_pending <= 1'b0;
      capture_forward <= 1'b0;
      capture_taken <= 1'b0;
      capture_value_pending <= 1'b0;
      capture_lane_early <= 1'b0;
    end else if (capture_valid) begin
      capture_header_pending <= 1'b0;
      capture_value_pending <= 1'b0;
      capture_forward <= passing;
      if (capture_step == STEP_FIRST && !answer_valid) begin
        capture_step <= STEP_SECOND;
      end else if (capture_step == STEP_SECOND && capture_kind == KIND_ATOMIC) begin
        capture_step <= STEP_THIRD;
      end else if (answer_valid) begin
        capture_step <= STEP_FORMED;
      end
    end
  end

  // A load from the pins needs a free capture register and a staying one is not free, so the wider fields below
  // need not wait for the response fast path.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      capture_header <= '0;
      capture_answer_status <= '0;
      capture_result <= '0;
      capture_equal <= 1'b0;
    end else if (take || resume) begin
      capture_header <= header_write_data;
    end else if (load_from_skid) begin
      capture_header <= skid_header_pending ? header_read_data[43:0] : skid_header;
    end else if (capture_valid && !capture_leave) begin
      capture_header <= header;
      if (capture_step == STEP_SECOND && capture_kind == KIND_ATOMIC) begin
        capture_result <= result;
        capture_equal <= equal;
      end else if (answer_valid) begin
        capture_answer_status <= status;
      end
    end
  end

endmodule

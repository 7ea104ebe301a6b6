module kvs_station #(
  parameter int ENTRIES = 64
) (
  input  logic               clock,
  input  logic               reset_n,

  input  logic               retry_enable,
  input  logic               cas_free,

  // response fast path, straight from the pins
  input  logic               response_fire,
  input  logic [5:0]         response_tag,
  input  logic [1:0]         response_status,
  output logic [2:0]         response_kind,
  output logic               response_dropped,
  output logic               response_error,
  output logic               response_final_error,
  output logic               response_cas_retry,

  // allocation and tail check for P4
  output logic               alloc_available,
  output logic [5:0]         alloc_index,
  output logic [ENTRIES-1:0] reserve_onehot,
  input  logic [5:0]         tail_index,
  input  logic               tail_valid,
  input  logic [8:0]         tail_bucket,
  output logic               tail_live,
  output logic               tail_live_static,
  output logic [2:0]         tail_opcode,
  input  logic [5:0]         length_index,
  output logic [5:0]         length_of_index,

  // P4 and P5 events
  input  logic               reserve_valid,
  input  logic [2:0]         reserve_opcode,
  input  logic [8:0]         reserve_bucket,
  input  logic [5:0]         reserve_length,
  input  logic [2:0]         reserve_state,
  input  logic               link_valid,
  input  logic               loaded_valid,
  input  logic [5:0]         loaded_index,
  input  logic               hold_set_valid,
  input  logic [5:0]         hold_set_index,
  input  logic               hold_clear_valid,
  input  logic [5:0]         hold_clear_index,

  // select
  output logic [ENTRIES-1:0] eligible,
  input  logic               pick_valid,
  input  logic [ENTRIES-1:0] pick_onehot,
  output logic [2:0]         pick_opcode,
  output logic               pick_phase,
  output logic [5:0]         pick_length,
  input  logic               read_replay_valid,
  input  logic [5:0]         read_replay_index,
  input  logic               data_replay_valid,
  input  logic [5:0]         data_replay_index,
  input  logic               issued_valid,
  input  logic [5:0]         issued_index,

  // response path
  input  logic               compute_ready_valid,
  input  logic               compute_done_valid,
  input  logic               free_valid,
  input  logic [5:0]         event_index,

  output logic               empty
);

  localparam logic [2:0] STATE_FREE    = 3'd0;
  localparam logic [2:0] STATE_WAIT    = 3'd1;
  localparam logic [2:0] STATE_READY   = 3'd2;
  localparam logic [2:0] STATE_PICKED  = 3'd3;
  localparam logic [2:0] STATE_ISSUED  = 3'd4;
  localparam logic [2:0] STATE_COMPUTE = 3'd5;
  localparam logic [2:0] STATE_DONE    = 3'd6;

  localparam logic [2:0] OPCODE_SET = 3'd1;
  localparam logic [2:0] OPCODE_CAS = 3'd4;

  localparam logic [2:0] KIND_NONE   = 3'd0;
  localparam logic [2:0] KIND_PLAIN  = 3'd1;
  localparam logic [2:0] KIND_ERROR  = 3'd2;
  localparam logic [2:0] KIND_ATOMIC = 3'd3;
  localparam logic [2:0] KIND_DONE   = 3'd4;

  logic [2:0] state     [ENTRIES];
  logic [2:0] opcode    [ENTRIES];
  logic       phase     [ENTRIES];
  logic       loaded    [ENTRIES];
  logic [8:0] bucket    [ENTRIES];
  logic [5:0] length    [ENTRIES];
  logic [5:0] previous  [ENTRIES];
  logic       has_next  [ENTRIES];
  logic [1:0] retries   [ENTRIES];
  logic       holding   [ENTRIES];

  logic [2:0] state_d    [ENTRIES];
  logic [2:0] opcode_d   [ENTRIES];
  logic       phase_d    [ENTRIES];
  logic       loaded_d   [ENTRIES];
  logic [8:0] bucket_d   [ENTRIES];
  logic [5:0] length_d   [ENTRIES];
  logic [5:0] previous_d [ENTRIES];
  logic       has_next_d [ENTRIES];
  logic [1:0] retries_d  [ENTRIES];
  logic       holding_d  [ENTRIES];

  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] live_vector;
  logic [ENTRIES-1:0] tag_onehot;
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] retry_hit;
  logic [ENTRIES-1:0] final_hit;
  logic [ENTRIES-1:0] atomic_hit;
  logic [ENTRIES-1:0] atomic_done_hit;
  logic [ENTRIES-1:0] plain_hit;
  logic [ENTRIES-1:0] complete;
  logic [ENTRIES-1:0] release_now;
  logic [ENTRIES-1:0] done_now;
  logic [ENTRIES-1:0] wake;
  logic [ENTRIES-1:0] first_free_onehot;
  logic [ENTRIES-1:0] tail_onehot;
  logic [ENTRIES-1:0] length_onehot;
  logic [ENTRIES-1:0] event_onehot;
  logic [ENTRIES-1:0] is_atomic;
  logic [ENTRIES-1:0] retry_allowed;
  logic [ENTRIES-1:0] is_write;
  logic [ENTRIES-1:0] status_error;

  logic       response_is_error;
  logic       any_free;
  logic [5:0] first_free_index;
  logic       complete_any;
  logic       tail_static_any;
  logic       tail_completing;
  logic [8:0] tail_bucket_of;

  // entry vectors
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_vector[e] = state[e] == STATE_FREE;
      live_vector[e] = state[e] != STATE_FREE && state[e] != STATE_DONE;
      tag_onehot[e] = response_fire && response_tag == 6'(e);
      tail_onehot[e] = tail_index == 6'(e);
      length_onehot[e] = length_index == 6'(e);
      event_onehot[e] = event_index == 6'(e);
      eligible[e] = state[e] == STATE_READY && loaded[e] && (opcode[e] != OPCODE_CAS || phase[e] || cas_free);
    end
  end

  // response fast path
  assign response_is_error = response_status == 2'd3;

  // a status that does not fit the request (stored to a read, hit or miss to a write) is taken as an error
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      is_atomic[e] = opcode[e] >= 3'd2;
      retry_allowed[e] = retry_enable && retries[e] != 2'd3;
      is_write[e] = opcode[e] == OPCODE_SET || (is_atomic[e] && phase[e]);
      status_error[e] = response_is_error || (is_write[e] ? response_status != 2'd2 : response_status == 2'd2);
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      hit[e] = tag_onehot[e] && state[e] == STATE_ISSUED;
      retry_hit[e] = hit[e] && status_error[e] && retry_allowed[e];
      final_hit[e] = hit[e] && status_error[e] && !retry_allowed[e];
      atomic_hit[e] = hit[e] && !status_error[e] && is_atomic[e] && !phase[e] && response_status == 2'd0;
      atomic_done_hit[e] = hit[e] && !status_error[e] && is_atomic[e] && phase[e];
      plain_hit[e] = hit[e] && !status_error[e] && !(is_atomic[e] && (phase[e] || response_status == 2'd0));
      complete[e] = final_hit[e] || atomic_done_hit[e] || plain_hit[e];
      release_now[e] = (final_hit[e] || plain_hit[e]) && !holding[e];
      done_now[e] = ((final_hit[e] || plain_hit[e]) && holding[e]) || atomic_done_hit[e];
    end
  end

  always_comb begin
    response_kind = KIND_NONE;
    if (|final_hit) begin
      response_kind = KIND_ERROR;
    end
    if (|plain_hit) begin
      response_kind = KIND_PLAIN;
    end
    if (|atomic_hit) begin
      response_kind = KIND_ATOMIC;
    end
    if (|atomic_done_hit) begin
      response_kind = KIND_DONE;
    end
  end

  assign response_dropped = response_fire && !(|hit);
  assign response_error = |(hit & status_error);
  assign response_final_error = |final_hit;

  // a CAS whose table read is retried gives the CAS register back and claims it again when picked
  always_comb begin
    response_cas_retry = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      response_cas_retry = response_cas_retry | (retry_hit[e] && opcode[e] == OPCODE_CAS && !phase[e]);
    end
  end
  assign complete_any = |complete;

  // a waiting entry is woken when its predecessor completes, found by comparing the pin tag with its predecessor
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      wake[e] = state[e] == STATE_WAIT
             && ((complete_any && previous[e] == response_tag) || (compute_done_valid && previous[e] == event_index));
    end
  end

  // allocation, a released entry is taken from the pins when none is free
  always_comb begin
    first_free_onehot = '0;
    first_free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free_vector[e]) begin
        first_free_onehot = '0;
        first_free_onehot[e] = 1'b1;
        first_free_index = 6'(e);
      end
    end
  end

  assign any_free = |free_vector;
  assign alloc_available = any_free || (|release_now);
  assign alloc_index = any_free ? first_free_index : response_tag;
  assign reserve_onehot = any_free ? first_free_onehot : release_now;

  // tail check
  always_comb begin
    tail_static_any = 1'b0;
    tail_completing = 1'b0;
    tail_bucket_of = '0;
    tail_opcode = '0;
    length_of_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      tail_static_any = tail_static_any | (tail_onehot[e] && live_vector[e] && !has_next[e]);
      tail_completing = tail_completing | (tail_onehot[e] && (complete[e] || (compute_done_valid && event_onehot[e])));
      tail_bucket_of = tail_bucket_of | (bucket[e] & {9{tail_onehot[e]}});
      tail_opcode = tail_opcode | (opcode[e] & {3{tail_onehot[e]}});
      length_of_index = length_of_index | (length[e] & {6{length_onehot[e]}});
    end
  end

  assign tail_live_static = tail_valid && tail_static_any && tail_bucket_of == tail_bucket;
  assign tail_live = tail_live_static && !tail_completing;

  // winner fields for the read stage
  always_comb begin
    pick_opcode = '0;
    pick_phase = 1'b0;
    pick_length = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_opcode = pick_opcode | (opcode[e] & {3{pick_onehot[e]}});
      pick_phase = pick_phase | (phase[e] && pick_onehot[e]);
      pick_length = pick_length | (length[e] & {6{pick_onehot[e]}});
    end
  end

  assign empty = &free_vector;

  // next state of every entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      state_d[e] = state[e];
      opcode_d[e] = opcode[e];
      phase_d[e] = phase[e];
      loaded_d[e] = loaded[e];
      bucket_d[e] = bucket[e];
      length_d[e] = length[e];
      previous_d[e] = previous[e];
      has_next_d[e] = has_next[e];
      retries_d[e] = retries[e];
      holding_d[e] = holding[e];

      // events of the stored state first, the late events of the response fast path last
      if (pick_valid && pick_onehot[e]) begin
        state_d[e] = STATE_PICKED;
      end
      if ((read_replay_valid && read_replay_index == 6'(e)) || (data_replay_valid && data_replay_index == 6'(e))) begin
        state_d[e] = STATE_READY;
      end
      if (issued_valid && issued_index == 6'(e)) begin
        state_d[e] = STATE_ISSUED;
      end
      if (compute_ready_valid && event_onehot[e]) begin
        state_d[e] = STATE_READY;
        phase_d[e] = 1'b1;
        retries_d[e] = '0;
      end
      if ((compute_done_valid || free_valid) && event_onehot[e]) begin
        state_d[e] = STATE_FREE;
      end
      if (hold_clear_valid && hold_clear_index == 6'(e)) begin
        holding_d[e] = 1'b0;
      end
      if (hold_set_valid && hold_set_index == 6'(e)) begin
        holding_d[e] = 1'b1;
      end

      // a held set that is done goes free once its last forwarded read has ended
      if (state[e] == STATE_DONE && !holding_d[e] && !is_atomic[e]) begin
        state_d[e] = STATE_FREE;
      end

      if (link_valid && tail_onehot[e]) begin
        has_next_d[e] = 1'b1;
      end
      if (loaded_valid && loaded_index == 6'(e)) begin
        loaded_d[e] = 1'b1;
      end
      if (retry_hit[e]) begin
        state_d[e] = STATE_READY;
        retries_d[e] = retries[e] + 2'd1;
      end
      if (atomic_hit[e]) begin
        state_d[e] = STATE_COMPUTE;
      end
      if (release_now[e] || (done_now[e] && !holding_d[e] && !is_atomic[e])) begin
        state_d[e] = STATE_FREE;
      end else if (done_now[e]) begin
        state_d[e] = STATE_DONE;
      end
      if (wake[e]) begin
        state_d[e] = STATE_READY;
      end

      if (reserve_valid && reserve_onehot[e]) begin
        state_d[e] = reserve_state;
        opcode_d[e] = reserve_opcode;
        phase_d[e] = 1'b0;
        loaded_d[e] = 1'b0;
        bucket_d[e] = reserve_bucket;
        length_d[e] = reserve_length;
        previous_d[e] = tail_index;
        has_next_d[e] = 1'b0;
        retries_d[e] = '0;
        holding_d[e] = 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!reset_n) begin
        state[e] <= STATE_FREE;
        opcode[e] <= '0;
        phase[e] <= 1'b0;
        loaded[e] <= 1'b0;
        bucket[e] <= '0;
        length[e] <= '0;
        previous[e] <= '0;
        has_next[e] <= 1'b0;
        retries[e] <= '0;
        holding[e] <= 1'b0;
      end else begin
        state[e] <= state_d[e];
        opcode[e] <= opcode_d[e];
        phase[e] <= phase_d[e];
        loaded[e] <= loaded_d[e];
        bucket[e] <= bucket_d[e];
        length[e] <= length_d[e];
        previous[e] <= previous_d[e];
        has_next[e] <= has_next_d[e];
        retries[e] <= retries_d[e];
        holding[e] <= holding_d[e];
      end
    end
  end

endmodule

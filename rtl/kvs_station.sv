module kvs_station #(
  parameter int ENTRIES = 64
) (
  input  logic               clock,
  input  logic               reset_n,

  input  logic               retry_enable,
  input  logic               cas_free,
  output logic               cas_read_waiting,

  // response fast path, straight from the pins
  input  logic               response_fire,
  input  logic [5:0]         response_tag,
  input  logic [1:0]         response_status,
  output logic [11:0]        response_kinds,
  output logic               response_dropped,
  output logic               response_error,
  output logic               response_final_error,
  output logic               response_cas_retry,
  output logic               response_forward,

  // allocation and tail check for P4
  output logic               alloc_free,
  output logic               alloc_released,
  output logic [5:0]         alloc_index,
  output logic [ENTRIES-1:0] reserve_onehot,
  input  logic [5:0]         tail_index,
  input  logic               tail_valid,
  input  logic [8:0]         tail_bucket,
  output logic               tail_live,
  output logic               tail_live_static,
  output logic               tail_responding,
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
  input  logic               link_forward,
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
  input  logic               pass_valid,
  input  logic               take_valid,
  input  logic               park_valid,
  input  logic [5:0]         event_index,
  output logic               event_forward_next,
  input  logic [5:0]         skid_index,
  output logic               skid_forward_next,
  output logic               successor_valid,
  output logic [5:0]         successor_index,
  output logic [2:0]         successor_opcode,
  output logic               successor_loaded,

  // resume of a parked successor, found from its head
  output logic               resume_ready,
  output logic [5:0]         resume_head,
  input  logic               resume_attempt,
  input  logic               resume_valid,

  // a table request in the south request register or taken, its response due
  output logic               request_outstanding,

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

  localparam int GROUPS = (ENTRIES + 7) / 8;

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
  logic       forward_next [ENTRIES];
  logic       forward_next_now [ENTRIES];
  logic       has_next_now [ENTRIES];
  logic       takes_forward [ENTRIES];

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
  logic       forward_next_d [ENTRIES];
  logic       takes_forward_d [ENTRIES];

  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] live_vector;
  logic [ENTRIES-1:0] tag_onehot;
  logic [ENTRIES-1:0] retry_hit;
  logic [ENTRIES-1:0] atomic_hit;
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
  logic [ENTRIES-1:0] issued;

  // outcome of a response to each entry, by status, from the status flops
  logic [3:0]         error_if        [ENTRIES];
  logic [3:0]         retry_if        [ENTRIES];
  logic [3:0]         final_if        [ENTRIES];
  logic [3:0]         atomic_if       [ENTRIES];
  logic [3:0]         atomic_done_if  [ENTRIES];
  logic [3:0]         plain_if        [ENTRIES];
  logic [3:0]         complete_if     [ENTRIES];
  logic [3:0]         release_if      [ENTRIES];
  logic [3:0]         done_if         [ENTRIES];
  logic [3:0]         cas_retry_if    [ENTRIES];

  // the same outcomes for the entry that the pin tag names, one bit a status
  logic [7:0] tag_low;
  logic       tag_high        [GROUPS];
  logic [3:0] tag_high_status [GROUPS];
  logic       issued_group      [GROUPS];
  logic       forward_group     [GROUPS];
  logic [3:0] error_group       [GROUPS];
  logic [3:0] final_group       [GROUPS];
  logic [3:0] plain_group       [GROUPS];
  logic [3:0] atomic_group      [GROUPS];
  logic [3:0] atomic_done_group [GROUPS];
  logic [3:0] release_group     [GROUPS];
  logic [3:0] cas_retry_group   [GROUPS];
  logic [3:0] complete_group    [GROUPS];
  logic [3:0] final_by_status;
  logic [3:0] plain_by_status;
  logic [3:0] atomic_by_status;
  logic [3:0] atomic_done_by_status;
  logic [2:0] kind_by_status [4];
  logic       issued_by_tag;
  logic       forward_by_tag;
  logic       error_selected;
  logic       final_selected;
  logic       release_selected;
  logic       cas_retry_selected;
  logic       complete_selected;
  logic       wake_final;
  logic       released_any;
  logic       wake_valid;
  logic [ENTRIES-1:0] wake_match;
  logic [ENTRIES-1:0] woken;
  logic [ENTRIES-1:0] successor_onehot;
  logic [ENTRIES-1:0] taken;
  logic               resume_any;
  logic               head_free;
  logic               link_pending;
  logic               link_pending_forward;
  logic [5:0]         link_pending_tail;
  logic               head_parked;
  logic               head_released;
  logic [5:0]         resume_first;
  logic               resume_after;
  logic [5:0]         resume_next;
  logic [5:0]         resume_last;
  logic [ENTRIES-1:0] parked_vector;
  logic [ENTRIES-1:0] cas_read_ready;

  logic       any_free;
  logic [5:0] first_free_index;
  logic       tail_static_any;
  logic [3:0] tail_complete_if;
  logic       tail_compute_done;
  logic       tail_completing;
  logic [8:0] tail_bucket_of;

  // The link of P4 comes late from the pins, so it sets the tail's has next and forward next from a register in the
  // next cycle. Every reader takes that register's entry into account in the cycle between.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      link_pending <= 1'b0;
      link_pending_forward <= 1'b0;
      link_pending_tail <= '0;
    end else begin
      link_pending <= link_valid;
      link_pending_forward <= link_forward;
      link_pending_tail <= tail_index;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      has_next_now[e] = has_next[e] || (link_pending && link_pending_tail == 6'(e));
      forward_next_now[e] = forward_next[e] || (link_pending && link_pending_forward && link_pending_tail == 6'(e));
    end
  end

  // entry vectors
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      free_vector[e] = state[e] == STATE_FREE;
      live_vector[e] = state[e] != STATE_FREE && state[e] != STATE_DONE;
      tag_onehot[e] = response_fire && response_tag == 6'(e);
      tail_onehot[e] = tail_index == 6'(e);
      length_onehot[e] = length_index == 6'(e);
      event_onehot[e] = event_index == 6'(e);
      woken[e] = state[e] == STATE_WAIT && !(takes_forward[e] && !wake_final) && wake_valid && wake_match[e];
      eligible[e] = (state[e] == STATE_READY || woken[e]) && loaded[e]
                 && (opcode[e] != OPCODE_CAS || phase[e] || cas_free);
      cas_read_ready[e] = state[e] == STATE_READY && loaded[e] && opcode[e] == OPCODE_CAS && !phase[e];
    end
  end

  assign cas_read_waiting = |cas_read_ready;

  // response fast path. Every outcome is prepared for each status from the flops, so the pins only select it.
  // A status that does not fit the request (stored to a read, hit or miss to a write) is taken as an error.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      is_atomic[e] = opcode[e] >= 3'd2;
      retry_allowed[e] = retry_enable && retries[e] != 2'd3;
      is_write[e] = opcode[e] == OPCODE_SET || (is_atomic[e] && phase[e]);
      issued[e] = state[e] == STATE_ISSUED;
      for (int s = 0; s < 4; s++) begin
        error_if[e][s] = issued[e] && (s == 3 || (is_write[e] ? s != 2 : s == 2));
        retry_if[e][s] = error_if[e][s] && retry_allowed[e];
        final_if[e][s] = error_if[e][s] && !retry_allowed[e];
        atomic_if[e][s] = issued[e] && !error_if[e][s] && is_atomic[e] && !phase[e] && s == 0;
        atomic_done_if[e][s] = issued[e] && !error_if[e][s] && is_atomic[e] && phase[e];
        plain_if[e][s] = issued[e] && !error_if[e][s] && !(is_atomic[e] && (phase[e] || s == 0));
        complete_if[e][s] = final_if[e][s] || atomic_done_if[e][s] || plain_if[e][s];
        release_if[e][s] = (final_if[e][s] || (plain_if[e][s] && !forward_next_now[e])) && !holding[e];
        done_if[e][s] = ((final_if[e][s] || plain_if[e][s]) && holding[e]) || atomic_done_if[e][s]
                     || (plain_if[e][s] && forward_next_now[e]);
        cas_retry_if[e][s] = retry_if[e][s] && opcode[e] == OPCODE_CAS && !phase[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      retry_hit[e] = tag_onehot[e] && retry_if[e][response_status];
      atomic_hit[e] = tag_onehot[e] && atomic_if[e][response_status];
      release_now[e] = tag_onehot[e] && release_if[e][response_status];
      done_now[e] = tag_onehot[e] && done_if[e][response_status];
    end
  end

  // The pin tag selects in two levels. Its low bits pick one entry of each group of eight, and its high bits,
  // decoded together with the status and the transfer, pick the group last. No pin then drives a reduction over all the entries,
  // and the release that the stall of a full station waits for is a few gate levels behind the pins.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tag_low[i] = response_tag[2:0] == 3'(i);
    end
    for (int g = 0; g < GROUPS; g++) begin
      tag_high[g] = response_tag[5:3] == 3'(g);
      for (int s = 0; s < 4; s++) begin
        tag_high_status[g][s] = response_fire && tag_high[g] && response_status == 2'(s);
      end
    end
  end

  // outcomes of the entry in each group that the low tag bits name
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      issued_group[g] = 1'b0;
      forward_group[g] = 1'b0;
      error_group[g] = '0;
      final_group[g] = '0;
      plain_group[g] = '0;
      atomic_group[g] = '0;
      atomic_done_group[g] = '0;
      release_group[g] = '0;
      cas_retry_group[g] = '0;
      complete_group[g] = '0;
      for (int i = 0; i < 8; i++) begin
        if (8 * g + i < ENTRIES) begin
          issued_group[g] = issued_group[g] | (tag_low[i] && issued[8 * g + i]);
          forward_group[g] = forward_group[g] | (tag_low[i] && forward_next_now[8 * g + i]);
          error_group[g] = error_group[g] | (error_if[8 * g + i] & {4{tag_low[i]}});
          final_group[g] = final_group[g] | (final_if[8 * g + i] & {4{tag_low[i]}});
          plain_group[g] = plain_group[g] | (plain_if[8 * g + i] & {4{tag_low[i]}});
          atomic_group[g] = atomic_group[g] | (atomic_if[8 * g + i] & {4{tag_low[i]}});
          atomic_done_group[g] = atomic_done_group[g] | (atomic_done_if[8 * g + i] & {4{tag_low[i]}});
          release_group[g] = release_group[g] | (release_if[8 * g + i] & {4{tag_low[i]}});
          cas_retry_group[g] = cas_retry_group[g] | (cas_retry_if[8 * g + i] & {4{tag_low[i]}});
          complete_group[g] = complete_group[g] | (complete_if[8 * g + i] & {4{tag_low[i]}});
        end
      end
    end
  end

  // the group by the high tag bits, and for a single outcome by the status at the same level
  always_comb begin
    issued_by_tag = 1'b0;
    forward_by_tag = 1'b0;
    final_by_status = '0;
    plain_by_status = '0;
    atomic_by_status = '0;
    atomic_done_by_status = '0;
    error_selected = 1'b0;
    final_selected = 1'b0;
    release_selected = 1'b0;
    cas_retry_selected = 1'b0;
    complete_selected = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      issued_by_tag = issued_by_tag | (tag_high[g] && issued_group[g]);
      forward_by_tag = forward_by_tag | (tag_high[g] && forward_group[g]);
      final_by_status = final_by_status | (final_group[g] & {4{tag_high[g]}});
      plain_by_status = plain_by_status | (plain_group[g] & {4{tag_high[g]}});
      atomic_by_status = atomic_by_status | (atomic_group[g] & {4{tag_high[g]}});
      atomic_done_by_status = atomic_done_by_status | (atomic_done_group[g] & {4{tag_high[g]}});
      error_selected = error_selected | (|(error_group[g] & tag_high_status[g]));
      final_selected = final_selected | (|(final_group[g] & tag_high_status[g]));
      release_selected = release_selected | (|(release_group[g] & tag_high_status[g]));
      cas_retry_selected = cas_retry_selected | (|(cas_retry_group[g] & tag_high_status[g]));
      complete_selected = complete_selected | (|(complete_group[g] & tag_high_status[g]));
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      kind_by_status[s] = KIND_NONE;
      if (final_by_status[s]) begin
        kind_by_status[s] = KIND_ERROR;
      end
      if (plain_by_status[s]) begin
        kind_by_status[s] = KIND_PLAIN;
      end
      if (atomic_by_status[s]) begin
        kind_by_status[s] = KIND_ATOMIC;
      end
      if (atomic_done_by_status[s]) begin
        kind_by_status[s] = KIND_DONE;
      end
    end
  end

  // the kind for every status is stored with a captured response and selected there by its stored status
  assign response_kinds = {kind_by_status[3], kind_by_status[2], kind_by_status[1], kind_by_status[0]};
  assign response_dropped = response_fire && !issued_by_tag;
  assign response_error = error_selected;
  assign response_final_error = final_selected;

  // a CAS whose table read is retried gives the CAS register back and claims it again when picked
  assign response_cas_retry = cas_retry_selected;

  // A head with a same-key successor that takes its word stays done, and the capture register hands the word on.
  // The capture register reads the flag of a response from the flops in the cycle after its transfer. In the
  // transfer cycle the pin tag selects the entry's forward next alone, whatever the status, and that one bit only
  // closes the response port for the next cycle.
  assign response_forward = response_fire && forward_by_tag;

  always_comb begin
    skid_forward_next = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      skid_forward_next = skid_forward_next | (forward_next_now[e] && skid_index == 6'(e));
    end
  end
  assign released_any = release_selected;

  // A completion from the pins is registered, and so is the compare of each predecessor with the pin tag. In the
  // next cycle a waiting entry that matched is eligible at once, so the successor is still picked in the cycle after
  // the completion, while the pins reach no state flop through the reduction over the entries and the select loop
  // sees flops only. An entry reserved in the completion cycle has a new predecessor and takes no match. A
  // successor that takes its head's word is left to the capture register unless the head ended in engine error.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      wake_valid <= 1'b0;
      wake_final <= 1'b0;
      wake_match <= '0;
    end else begin
      wake_valid <= complete_selected;
      wake_final <= final_selected;
      for (int e = 0; e < ENTRIES; e++) begin
        wake_match[e] <= previous[e] == response_tag && !(reserve_valid && reserve_onehot[e]);
      end
    end
  end

  // A head that completes or hands its word on in the capture register wakes its successor directly, or the
  // capture register takes the successor with the word.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      successor_onehot[e] = state[e] == STATE_WAIT && previous[e] == event_index;
    end
  end

  // A successor that the capture register cannot take while its head's word is in a slot stays waiting, and its
  // head stays done with forward next. A resume takes it through the same lookup, with the head as the event entry.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      wake[e] = successor_onehot[e] && (compute_done_valid || pass_valid) && !take_valid && !park_valid;
      taken[e] = successor_onehot[e] && (compute_done_valid || pass_valid || resume_valid) && take_valid;
    end
  end

  // Resume candidate, registered and cleared in the cycle after an attempt: the first parked head after the head
  // last attempted, in index order from there round to it, so that every parked head is attempted within one round
  // of attempts. A done head with forward next outside C and the skid entry is parked. One inside them is passed
  // over by the resume, which waits for both to be empty, and it leaves them with forward next cleared or parked.
  always_comb begin
    resume_any = 1'b0;
    resume_after = 1'b0;
    resume_first = '0;
    resume_next = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      parked_vector[e] = state[e] == STATE_DONE && forward_next_now[e];
      if (parked_vector[e]) begin
        resume_any = 1'b1;
        resume_first = 6'(e);
      end
      if (parked_vector[e] && 6'(e) > resume_last) begin
        resume_after = 1'b1;
        resume_next = 6'(e);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      resume_ready <= 1'b0;
      resume_head <= '0;
      resume_last <= 6'(ENTRIES - 1);
    end else begin
      resume_ready <= resume_any && !resume_attempt;
      resume_head <= resume_after ? resume_next : resume_first;
      if (resume_attempt) begin
        resume_last <= resume_head;
      end
    end
  end

  assign request_outstanding = |issued;

  always_comb begin
    successor_index = '0;
    successor_opcode = '0;
    successor_loaded = 1'b0;
    event_forward_next = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      successor_index = successor_index | (6'(e) & {6{successor_onehot[e]}});
      successor_opcode = successor_opcode | (opcode[e] & {3{successor_onehot[e]}});
      successor_loaded = successor_loaded | ((loaded[e] || (loaded_valid && loaded_index == 6'(e))) && successor_onehot[e]);
      event_forward_next = event_forward_next | (forward_next_now[e] && event_onehot[e]);
    end
  end

  assign successor_valid = |successor_onehot;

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
  assign alloc_free = any_free;
  assign alloc_released = released_any;
  assign alloc_index = any_free ? first_free_index : response_tag;
  assign reserve_onehot = any_free ? first_free_onehot : release_now;

  // tail check, with the completion of the tail prepared from the flops and selected by the pin status
  always_comb begin
    tail_static_any = 1'b0;
    tail_complete_if = '0;
    tail_compute_done = 1'b0;
    tail_bucket_of = '0;
    tail_opcode = '0;
    length_of_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      tail_static_any = tail_static_any | (tail_onehot[e] && live_vector[e] && !has_next_now[e]);
      tail_complete_if = tail_complete_if | (complete_if[e] & {4{tail_onehot[e]}});
      tail_compute_done = tail_compute_done | (tail_onehot[e] && compute_done_valid && event_onehot[e]);
      tail_bucket_of = tail_bucket_of | (bucket[e] & {9{tail_onehot[e]}});
      tail_opcode = tail_opcode | (opcode[e] & {3{tail_onehot[e]}});
      length_of_index = length_of_index | (length[e] & {6{length_onehot[e]}});
    end
  end

  assign tail_responding = response_fire && response_tag == tail_index;
  assign tail_completing = (tail_responding && tail_complete_if[response_status]) || tail_compute_done;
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

  // A head whose successor is parked keeps forward next and stays done until the resume. These events are decided
  // once for the event entry, so that each entry's next state has no more late terms than before.
  assign head_free = compute_done_valid && !park_valid;
  assign head_parked = compute_done_valid && park_valid;
  assign head_released = (pass_valid && !park_valid) || resume_valid;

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
      has_next_d[e] = has_next_now[e];
      retries_d[e] = retries[e];
      holding_d[e] = holding[e];
      forward_next_d[e] = forward_next_now[e];
      takes_forward_d[e] = takes_forward[e];

      // events of the stored state first, the late events of the response fast path last
      if (woken[e]) begin
        state_d[e] = STATE_READY;
      end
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
      if ((head_free || free_valid) && event_onehot[e]) begin
        state_d[e] = STATE_FREE;
      end
      if (head_released && event_onehot[e]) begin
        forward_next_d[e] = 1'b0;
        if (is_atomic[e]) begin
          state_d[e] = STATE_FREE;
        end
      end
      if (head_parked && event_onehot[e]) begin
        state_d[e] = STATE_DONE;
      end
      if (hold_clear_valid && hold_clear_index == 6'(e)) begin
        holding_d[e] = 1'b0;
      end
      if (hold_set_valid && hold_set_index == 6'(e)) begin
        holding_d[e] = 1'b1;
      end

      // a done get or set goes free in the cycle after its last forwarded read and its hand-over have ended
      if (state[e] == STATE_DONE && !holding[e] && !is_atomic[e] && !forward_next_now[e]) begin
        state_d[e] = STATE_FREE;
      end

      if (loaded_valid && loaded_index == 6'(e)) begin
        loaded_d[e] = 1'b1;
      end
      if (wake[e]) begin
        state_d[e] = STATE_READY;
      end
      if (taken[e]) begin
        state_d[e] = STATE_COMPUTE;
      end
      if (retry_hit[e]) begin
        state_d[e] = STATE_READY;
        retries_d[e] = retries[e] + 2'd1;
      end
      if (atomic_hit[e]) begin
        state_d[e] = STATE_COMPUTE;
      end
      if (release_now[e]) begin
        state_d[e] = STATE_FREE;
      end else if (done_now[e]) begin
        state_d[e] = STATE_DONE;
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
        forward_next_d[e] = 1'b0;
        takes_forward_d[e] = link_forward;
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
        forward_next[e] <= 1'b0;
        takes_forward[e] <= 1'b0;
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
        forward_next[e] <= forward_next_d[e];
        takes_forward[e] <= takes_forward_d[e];
      end
    end
  end

endmodule

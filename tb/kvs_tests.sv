package kvs_tests_pkg;

  import kvs_bench_pkg::*;
  import kvs_reference_pkg::*;
  import kvs_engine_pkg::*;

  // stimulus and directed cases; the bench top drives the ports from the
  // state kept here
  class kvs_bench;

    kvs_reference reference;
    kvs_reference shadow;
    kvs_engine    engine;
    event         tick_event;

    logic [575:0] west_queue[$];
    bit           west_presenting;
    bit           response_presented;
    int           west_valid_percent = 100;
    int           east_ready_percent = 100;
    logic         reset_level = 1'b0;
    logic [31:0]  next_tag = 32'h0000_1000;
    bit           use_shadow;
    longint       accepted_operations;
    int unsigned  reset_exit;
    int unsigned  first_west_after_reset;
    string        test_name;

    // port records for the directed cases
    bit           record_ready;
    bit           ready_low[int unsigned];
    int unsigned  response_wait_limit;

    // runs of cycles with the response port closed while a table request is
    // outstanding
    int unsigned  closed_run;
    int unsigned  closed_longest;
    int unsigned  closed_longest_end;
    bit           record_refused;
    bit           refused[int unsigned];

    function new();
      reference = new();
      shadow = new(1);
      engine = new(reference);
    endfunction

    // the engine's record of one key, to go with a failure
    function void show_key_history(string name);
      foreach (engine.requests[i]) begin
        if (engine.requests[i].key == name) begin
          $display("  table %s from station tag %0d presented %0d taken %0d%s, low lane %016h", engine.requests[i].write ? "write" : "read ",
                   engine.requests[i].tag, engine.requests[i].presented, engine.requests[i].transferred,
                   engine.requests[i].error ? ", answered error" : "", engine.requests[i].value[63:0]);
        end
      end
      foreach (engine.responses[i]) begin
        if (engine.responses[i].key == name) begin
          $display("  response to station tag %0d status %0d taken %0d", engine.responses[i].tag, engine.responses[i].status, engine.responses[i].transferred);
        end
      end
    endfunction

    function void list_outstanding();
      int shown = 0;
      foreach (reference.expected[tag]) begin
        if (shown < 20) begin
          check_fail($sformatf("no answer for %s %s accepted in cycle %0d", operation_name(reference.expected[tag].opcode),
                               reference.expected[tag].key, reference.expected[tag].accept_cycle), tag);
          if (shown < 2 && reference.expected[tag].key_full != "") begin
            show_key_history(reference.expected[tag].key_full);
          end
        end else begin
          failures++;
        end
        shown++;
      end
      for (int tag = 0; tag < 64; tag++) begin
        if (engine.owed[tag]) begin
          check_fail($sformatf("the engine still owes an answer to station tag %0d", tag));
        end
      end
    endfunction

    // An east stall neither adds to a run nor ends it. A cycle in reset ends it.
    function void port_cycle(bit running, bit open, bit outstanding, bit east_stall);
      if (!running) begin
        closed_run = 0;
      end else if (east_stall) begin
        return;
      end else if (!open && outstanding) begin
        closed_run++;
        if (closed_run > closed_longest) begin
          closed_longest = closed_run;
          closed_longest_end = cycle;
        end
      end else begin
        closed_run = 0;
      end
    endfunction

    // stimulus helpers

    task tick();
      @(tick_event);
    endtask

    task wait_cycles(int count);
      repeat (count) tick();
    endtask

    task wait_until(int unsigned edge_number);
      while (cycle < edge_number) begin
        tick();
      end
    endtask

    function void push_beat(logic [575:0] beat);
      west_queue.push_back(beat);
      if (use_shadow) begin
        shadow.accept_beat(beat);
      end
    endfunction

    function logic [31:0] take_tag();
      next_tag++;
      return next_tag;
    endfunction

    function logic [31:0] send(int opcode, key_t key, logic [511:0] value = '0);
      logic [31:0] tag;
      tag = take_tag();
      push_beat(beat_one(opcode, key, tag, random32()));
      if (two_beat(opcode)) begin
        push_beat(value_beat(tag, value));
      end
      return tag;
    endfunction

    function logic [31:0] send_failing(int opcode, key_t key, logic [511:0] value = '0);
      reference.planned_failure[next_tag + 1] = 1;
      return send(opcode, key, value);
    endfunction

    function logic [511:0] cas_operands(logic [63:0] compare, logic [63:0] swap);
      logic [511:0] word;
      word = random512();
      word[127:0] = {swap, compare};
      return word;
    endfunction

    function logic [511:0] delta_operand(logic [63:0] delta);
      logic [511:0] word;
      word = random512();
      word[63:0] = delta;
      return word;
    endfunction

    function key_t config_key(logic [7:0] byte_zero);
      key_t key;
      key.length = 6'd1;
      key.bytes = '0;
      key.bytes[7:0] = byte_zero;
      return key;
    endfunction

    task wait_answer(logic [31:0] tag, int limit = 3000);
      int unsigned start;
      start = cycle;
      while (reference.expected.exists(tag) || !reference.answer_cycle.exists(tag)) begin
        tick();
        if (cycle - start > limit) begin
          if (reference.expected.exists(tag)) begin
            check_fail($sformatf("no answer within %0d cycles for %s %s accepted in cycle %0d", limit, operation_name(reference.expected[tag].opcode),
                                 reference.expected[tag].key, reference.expected[tag].accept_cycle), tag);
            show_key_history(reference.expected[tag].key_full);
          end else begin
            check_fail($sformatf("no answer within %0d cycles", limit), tag);
          end
          return;
        end
      end
    endtask

    task wait_accepted(logic [31:0] tag, int limit = 3000);
      int unsigned start;
      start = cycle;
      while (!reference.beat_one_cycle.exists(tag)) begin
        tick();
        if (cycle - start > limit) begin
          check_fail($sformatf("beat one not accepted within %0d cycles", limit), tag);
          return;
        end
      end
    endtask

    function bit bench_idle();
      return reference.expected.num() == 0 && west_queue.size() == 0 && !west_presenting && engine.idle() && !response_presented;
    endfunction

    task wait_idle(int limit = 4000);
      int unsigned start;
      start = cycle;
      while (!bench_idle()) begin
        tick();
        if (cycle - start > limit) begin
          check_fail($sformatf("not at rest after %0d cycles (%0d responses waiting at the engine, %0d beats to send)", limit, engine.waiting.size(), west_queue.size()));
          foreach (engine.waiting[i]) begin
            $display("  waiting response: station tag %0d due %0d held %0d", engine.waiting[i].data[5:0], engine.waiting[i].due, engine.waiting[i].held);
          end
          list_outstanding();
          return;
        end
      end
    endtask

    // at rest: everything answered and the counters settled
    task wait_rest();
      wait_idle();
      wait_cycles(8);
    endtask

    task wait_request(string name, int limit = 1000);
      int unsigned start;
      int count_before;
      start = cycle;
      while (engine.request_count(name, 0, 0) + engine.request_count(name, 1, 0) == 0) begin
        tick();
        if (cycle - start > limit) begin
          check_fail($sformatf("no table request for key %s within %0d cycles", name, limit));
          return;
        end
      end
    endtask

    logic [31:0] forwarded_read;
    logic [31:0] successors_read;
    longint      word_sources;

    task read_counters();
      logic [31:0] tag;
      wait_rest();
      word_sources = reference.word_operations - reference.first_reads;
      tag = send(OPCODE_COUNTER, config_key(COUNTER_REQUESTS));
      wait_answer(tag);
      for (int index = 1; index < 16; index++) begin
        tag = send(OPCODE_COUNTER, config_key(index));
        if (index == COUNTER_FORWARDED) begin
          forwarded_read = tag;
        end
        if (index == COUNTER_SUCCESSORS) begin
          successors_read = tag;
        end
      end
      wait_rest();
      check_word_sources();
    endtask

    // at rest, each get and atomic took its word from exactly one source
    function void check_word_sources();
      longint forwarded;
      longint successors;
      if (!reference.answer_value.exists(forwarded_read) || !reference.answer_value.exists(successors_read)) begin
        check_fail("bench: a counter read for the word sources has no answer");
        return;
      end
      forwarded = reference.answer_value[forwarded_read][31:0];
      successors = reference.answer_value[successors_read][31:0];
      if (forwarded + successors != word_sources) begin
        check_fail($sformatf("at rest, forwarded gets %0d and forwarded successors %0d add up to %0d, expected %0d (%0d gets and atomics, %0d of them read the table)",
                             forwarded, successors, forwarded + successors, word_sources, reference.word_operations, reference.first_reads));
      end
    endfunction

    task write_enables(logic [1:0] enables);
      logic [31:0] tag;
      tag = send(OPCODE_ENABLES, config_key({6'd0, enables}));
      wait_answer(tag);
      engine.retry_enabled = enables[1];
    endtask

    task write_seed(logic [269:0] seed);
      logic [31:0] tag;
      tag = send(OPCODE_SEED, config_key(0), {242'd0, seed});
      wait_answer(tag);
    endtask

    // rst_n follows reset_level at the next falling edge, so edge R is the
    // next rising edge
    task reset_block(int low_cycles);
      reset_level = 1'b0;
      wait_cycles(low_cycles);
      reset_level = 1'b1;
      tick();
    endtask

    task wait_drain_end();
      wait_until(reset_exit + 3 + DRAIN_WINDOW);
    endtask

    function key_t fresh_key(int length = 0);
      return random_key(length == 0 ? random_range(4, 32) : length);
    endfunction

    function key_t fresh_key_in_bucket(int bucket, int length = 0);
      return key_in_bucket(bucket, length == 0 ? random_range(4, 32) : length, reference.seed);
    endfunction

    function string name_of(key_t key);
      return key_name(key);
    endfunction


    // operand words

    function logic [511:0] operand_for(int opcode, key_t key);
      string name;
      logic [63:0] current;
      logic [63:0] compare;
      logic [63:0] swap;
      name = key_name(key);
      current = random64();
      if (reference.words.exists(name)) begin
        current = reference.words[name][63:0];
      end
      case (opcode)
        OPCODE_SET: return random512();
        OPCODE_INCR: return delta_operand(random_below(1000));
        OPCODE_DECR: return delta_operand(random_below(1000));
        OPCODE_CAS: begin
          compare = chance(50) ? current : random64();
          swap = random64();
          return cas_operands(compare, swap);
        end
        default: return '0;
      endcase
    endfunction

    // random mix on a key pool; the shadow model tracks the words as sent, so
    // that compare operands hit and decrements reach zero

    key_t pool[$];

    function void random_operation(int get_weight, int set_weight, int atomic_weight);
      key_t key;
      string name;
      logic [63:0] current;
      logic [63:0] compare;
      logic [63:0] swap;
      int pick;
      key = pool[random_below(pool.size())];
      name = key_name(key);
      current = random64();
      if (shadow.words.exists(name)) begin
        current = shadow.words[name][63:0];
      end
      pick = random_below(get_weight + set_weight + atomic_weight);
      if (pick < get_weight) begin
        void'(send(OPCODE_GET, key));
      end else if (pick < get_weight + set_weight) begin
        void'(send(OPCODE_SET, key, random512()));
      end else begin
        case (random_below(4))
          0: void'(send(OPCODE_INCR, key, delta_operand(chance(20) ? random64() : random_below(5000))));
          1: void'(send(OPCODE_DECR, key, delta_operand(chance(30) ? current + random_below(3) : random_below(5000))));
          default: begin
            compare = chance(60) ? current : random64();
            swap = random64();
            void'(send(OPCODE_CAS, key, cas_operands(compare, swap)));
          end
        endcase
      end
    endfunction

    task start_shadow();
      shadow.restart();
      shadow.words = reference.words;
      shadow.seed = reference.seed;
      shadow.enables = reference.enables;
      use_shadow = 1;
    endtask

    // workload: alternating get and set, one beat in every cycle, a round trip
    // of 1.5 times the entry count, and buckets that differ among the
    // operations in flight

    task test_workload();
      key_t bucket_key[512];
      int bucket;
      longint first_count;
      longint last_count;
      int unsigned start;

      for (int b = 0; b < 512; b++) begin
        bucket_key[b] = key_in_bucket(b, random_range(8, 32), reference.seed);
        engine.preload(bucket_key[b], random512());
      end

      // operation i takes bucket i + i / 512 (mod 512), so two operations
      // share a bucket only when they are 511 operations apart
      for (int i = 0; i < 4800; i++) begin
        bucket = (i + i / 512) % 512;
        if (i % 2 == 0) begin
          void'(send(OPCODE_GET, bucket_key[bucket]));
        end else begin
          void'(send(OPCODE_SET, bucket_key[bucket], random512()));
        end
      end

      while (accepted_operations == 0) begin
        tick();
      end
      start = cycle + 400;
      wait_until(start);
      first_count = accepted_operations;
      wait_until(start + 6000);
      last_count = accepted_operations;
      $display("FIGURE mops %0.2f", real'(last_count - first_count) * 800.0 / 6000.0);
    endtask

    // random: uniformly drawn keys, the same mix and round trip

    task test_random();
      key_t key;
      longint first_count;
      longint last_count;
      int unsigned start;

      for (int i = 0; i < 3000; i++) begin
        pool.push_back(fresh_key());
        if (i % 5 != 0) begin
          engine.preload(pool[i], random512());
        end
      end
      for (int i = 0; i < 3000; i++) begin
        if (i % 2 == 0) begin
          void'(send(OPCODE_GET, pool[random_below(3000)]));
        end else begin
          key = pool[random_below(3000)];
          void'(send(OPCODE_SET, key, random512()));
        end
      end

      while (accepted_operations == 0) begin
        tick();
      end
      start = cycle + 300;
      wait_until(start);
      first_count = accepted_operations;
      wait_until(start + 3500);
      last_count = accepted_operations;
      $display("FIGURE random_mops %0.2f", real'(last_count - first_count) * 800.0 / 3500.0);
    endtask

    // forward: latency of a forwarded get, successors at the ports, and
    // chains on one key that hand their word along

    // The optimizer of Verilator 5.046 can lose the value of a variable that
    // a loop with waits writes and the code after the loop reads, so every
    // loop body with waits is a task of its own and results go to member
    // queues.
    int latencies[$];
    int reached[$];

    function int largest(int values[$]);
      int result;
      result = values.size() > 0 ? values[0] : 0;
      foreach (values[i]) begin
        if (values[i] > result) result = values[i];
      end
      return result;
    endfunction

    function int smallest(int values[$]);
      int result;
      result = values.size() > 0 ? values[0] : 0;
      foreach (values[i]) begin
        if (values[i] < result) result = values[i];
      end
      return result;
    endfunction

    // forwarded get without contention, gap cycles after the set's value beat
    task forwarded_get_case(int gap);
      key_t key;
      string name;
      logic [31:0] get_tag;
      int unsigned since;
      int latency;
      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      wait_accepted(send(OPCODE_SET, key, random512()));
      wait_cycles(1 + gap);
      since = cycle;
      get_tag = send(OPCODE_GET, key);
      wait_answer(get_tag);
      latency = reference.answer_cycle[get_tag] - reference.beat_one_cycle[get_tag];
      latencies.push_back(latency);
      if (latency > 9) begin
        check_fail($sformatf("forwarded get answered %0d cycles after its beat one, the limit is 9", latency), get_tag);
      end
      if (engine.request_count(name, 0, since) != 0) begin
        check_fail("a get behind a set in flight read the table instead of forwarding", get_tag);
      end
      wait_idle();
    endtask

    function int unsigned first_response_cycle(string name);
      foreach (engine.responses[j]) begin
        if (engine.responses[j].key == name && !engine.responses[j].extra) begin
          return engine.responses[j].transferred;
        end
      end
      return 0;
    endfunction

    // forwarded gets and forwarded successors that the directed cases of the
    // forward run must show in the counters
    int expected_forwarded;
    int expected_successors;
    logic [31:0] chain_tags[$];

    // Counter reads at rest with forwarded gets and forwarded successors
    // exact, as the directed cases add them up. The figures read are the
    // base of the next read, so that a miss is reported by the read after
    // its case alone.
    task exact_counters();
      reference.forwarded_known = 1;
      reference.forwarded_exact = expected_forwarded;
      reference.successors_known = 1;
      reference.successors_exact = expected_successors;
      rebase_counters();
      reference.forwarded_known = 0;
      reference.successors_known = 0;
    endtask

    task rebase_counters();
      read_counters();
      if (reference.answer_value.exists(forwarded_read) && reference.answer_value.exists(successors_read)) begin
        expected_forwarded = reference.answer_value[forwarded_read][31:0];
        expected_successors = reference.answer_value[successors_read][31:0];
      end
    endtask

    // until the reference has taken every beat sent so far
    task settle();
      while (west_queue.size() > 0 || west_presenting) begin
        tick();
      end
      tick();
    endtask

    function logic [511:0] distinct_lanes();
      logic [511:0] word;
      bit repeated;
      do begin
        word = random512();
        repeated = 0;
        for (int i = 0; i < 8; i++) begin
          for (int j = 0; j < i; j++) begin
            if (word[64 * i +: 64] == word[64 * j +: 64]) begin
              repeated = 1;
            end
          end
        end
      end while (repeated);
      return word;
    endfunction

    // operands that make an atomic write: a CAS compares equal to the lane
    function logic [511:0] writing_operand(int opcode, logic [63:0] lane);
      case (opcode)
        OPCODE_SET: return distinct_lanes();
        OPCODE_INCR: return delta_operand(random64());
        OPCODE_DECR: return delta_operand(random_below(1000));
        OPCODE_CAS: return cas_operands(lane, random64());
        default: return '0;
      endcase
    endfunction

    // the response that completes a head: its first response for a get or a
    // set, the response to its write for an atomic
    function int unsigned head_response(string name, int opcode, int unsigned since);
      int index;
      if (opcode == OPCODE_GET || opcode == OPCODE_SET) begin
        foreach (engine.responses[i]) begin
          if (engine.responses[i].key == name && !engine.responses[i].extra && engine.responses[i].transferred > since) begin
            return engine.responses[i].transferred;
          end
        end
        return 0;
      end
      index = engine.first_request(name, 1, since);
      if (index < 0) begin
        return 0;
      end
      return engine.response_after(engine.requests[index].tag, engine.requests[index].transferred);
    endfunction

    function void request_indices(string name, bit write, int unsigned since, ref int indices[$]);
      indices.delete();
      foreach (engine.requests[i]) begin
        if (engine.requests[i].key == name && engine.requests[i].write == write && engine.requests[i].transferred >= since) begin
          indices.push_back(i);
        end
      end
    endfunction

    // One head and one successor without contention, at the cycle of the
    // interface manual's latency table. t is the cycle of the head's
    // response transfer, and for a CAS head that does not swap two cycles
    // before its answer's east_valid, which is t + 2 for every head. Such a
    // head completes in t + 1, so a successor that reads or writes the table
    // behind it sends its request in t + 5 instead of t + 4.
    task successor_timing(int head_opcode, int successor_opcode, bit same_key, bit head_swaps = 1);
      key_t head_key;
      key_t other_key;
      key_t successor_key;
      string head_name;
      string successor_name;
      string head_label;
      string label;
      logic [511:0] operand;
      logic [31:0] head_tag;
      logic [31:0] successor_tag;
      int unsigned since;
      int unsigned t;
      int unsigned expected;
      bit completes_in_capture;
      int index;

      head_key = fresh_key();
      other_key = fresh_key_in_bucket(bucket_of(head_key, reference.seed));
      successor_key = same_key ? head_key : other_key;
      head_name = key_name(head_key);
      successor_name = key_name(successor_key);
      engine.preload(head_key, random512());
      engine.preload(other_key, random512());
      engine.round_trip_key[head_name] = 40;
      engine.round_trip_key[key_name(other_key)] = 40;
      completes_in_capture = head_opcode == OPCODE_CAS && !head_swaps;
      head_label = completes_in_capture ? string'("cas that does not swap") : operation_name(head_opcode);
      label = $sformatf("%s behind %s on %s", operation_name(successor_opcode), head_label,
                        same_key ? string'("the same key") : string'("another key of its bucket"));

      since = cycle;
      operand = writing_operand(head_opcode, reference.words[head_name][63:0]);
      if (completes_in_capture) begin
        operand = cas_operands(~reference.words[head_name][63:0], random64());
      end
      head_tag = send(head_opcode, head_key, operand);
      settle();
      operand = writing_operand(successor_opcode, reference.words[successor_name][63:0]);
      successor_tag = send(successor_opcode, successor_key, operand);
      wait_idle();

      if (!reference.answer_cycle.exists(head_tag)) begin
        check_fail($sformatf("%s: the head has no answer", label), head_tag);
        return;
      end
      if (completes_in_capture) begin
        t = reference.answer_cycle[head_tag] - 2;
      end else begin
        t = head_response(head_name, head_opcode, since);
      end
      if (t == 0) begin
        check_fail($sformatf("%s: the head has no response", label));
        return;
      end
      if (reference.answer_cycle[head_tag] != t + 2) begin
        check_fail($sformatf("%s: the head answered in cycle t + %0d, expected t + 2 (t = %0d)", label,
                             int'(reference.answer_cycle[head_tag]) - int'(t), t), head_tag);
      end
      if (same_key && successor_opcode == OPCODE_GET) begin
        expected = t + 3;
        expected_successors++;
        if (engine.request_count(head_name, 0, t) != 0) begin
          check_fail($sformatf("%s read the table instead of taking the head's word", label), successor_tag);
        end
        if (!reference.answer_cycle.exists(successor_tag)) begin
          check_fail($sformatf("%s has no answer", label), successor_tag);
        end else if (reference.answer_cycle[successor_tag] != expected) begin
          check_fail($sformatf("%s answered in cycle t + %0d, expected t + %0d (t = %0d)", label,
                               int'(reference.answer_cycle[successor_tag]) - int'(t), expected - t, t), successor_tag);
        end
        return;
      end
      if (same_key && successor_opcode != OPCODE_SET) begin
        expected = t + 8;
        expected_successors++;
        if (engine.request_count(head_name, 0, t) != 0) begin
          check_fail($sformatf("%s read the table instead of taking the head's word", label), successor_tag);
        end
      end else if (completes_in_capture) begin
        expected = t + 5;
      end else begin
        expected = t + 4;
      end
      index = engine.first_request_after(successor_name, t);
      if (index < 0) begin
        check_fail($sformatf("%s sent no table request", label), successor_tag);
      end else if (engine.requests[index].presented != expected) begin
        check_fail($sformatf("%s: table %s presented in cycle t + %0d, expected t + %0d (t = %0d)", label,
                             engine.requests[index].write ? string'("write") : string'("read"), int'(engine.requests[index].presented) - int'(t), expected - t, t),
                   successor_tag);
      end
    endtask

    // Every successor of the latency table behind one kind of head. A get
    // behind a set on its key is a forwarded get and never its successor.
    task successor_row(int head_opcode, bit head_swaps);
      if (head_opcode != OPCODE_SET) begin
        successor_timing(head_opcode, OPCODE_GET, 1, head_swaps);
      end
      successor_timing(head_opcode, OPCODE_INCR, 1, head_swaps);
      successor_timing(head_opcode, OPCODE_DECR, 1, head_swaps);
      successor_timing(head_opcode, OPCODE_CAS, 1, head_swaps);
      successor_timing(head_opcode, OPCODE_SET, 1, head_swaps);
      successor_timing(head_opcode, OPCODE_GET, 0, head_swaps);
      successor_timing(head_opcode, OPCODE_INCR, 0, head_swaps);
      successor_timing(head_opcode, OPCODE_SET, 0, head_swaps);
    endtask

    // a chain of gets behind a head on one key
    task get_chain_case(int head_opcode);
      key_t key;
      key = fresh_key();
      engine.preload(key, random512());
      engine.round_trip_key[key_name(key)] = 60;
      void'(send(head_opcode, key, operand_for(head_opcode, key)));
      repeat (6) begin
        void'(send(OPCODE_GET, key));
      end
      wait_idle();
    endtask

    // A hot key: gets behind one get head answer one a cycle from t + 3, and
    // south_rsp_ready stays low while the word is handed along, up to the
    // cycle in which the last successor leaves the capture register.
    task hot_chain_case(int length);
      key_t key;
      string name;
      logic [31:0] tags[$];
      int unsigned since;
      int unsigned t;
      int unsigned first;
      int unsigned last;
      int answered;
      int late;
      real rate;

      key = fresh_key();
      name = key_name(key);
      engine.preload(key, distinct_lanes());
      engine.round_trip_key[name] = 60;
      since = cycle;
      void'(send(OPCODE_GET, key));
      for (int i = 0; i < length; i++) begin
        tags.push_back(send(OPCODE_GET, key));
      end
      ready_low.delete();
      record_ready = 1;
      wait_idle();
      record_ready = 0;

      t = head_response(name, OPCODE_GET, since);
      if (engine.request_count(name, 0, since) != 1 || engine.request_count(name, 1, since) != 0) begin
        check_fail($sformatf("a chain of %0d gets behind one head sent %0d table reads and %0d writes, expected the head's read alone", length,
                             engine.request_count(name, 0, since), engine.request_count(name, 1, since)));
      end
      answered = 0;
      first = 0;
      last = 0;
      late = 0;
      foreach (tags[i]) begin
        if (reference.answer_cycle.exists(tags[i])) begin
          answered++;
          if (first == 0 || reference.answer_cycle[tags[i]] < first) begin
            first = reference.answer_cycle[tags[i]];
          end
          if (reference.answer_cycle[tags[i]] > last) begin
            last = reference.answer_cycle[tags[i]];
          end
          if (reference.answer_cycle[tags[i]] != t + 3 + i) begin
            if (late == 0) begin
              check_fail($sformatf("get %0d of a hot-key chain answered in cycle t + %0d, expected t + %0d (t = %0d)", i + 1,
                                   int'(reference.answer_cycle[tags[i]]) - int'(t), 3 + i, t), tags[i]);
            end
            late++;
          end
        end
      end
      rate = answered > 0 ? real'(answered) / real'(last - first + 1) : 0.0;
      $display("FIGURE chain_gets_per_cycle %0.2f", rate);
      if (answered != length || rate < 1.0) begin
        check_fail($sformatf("a hot-key chain of %0d gets answered %0.2f a cycle, the specification's rate is one a cycle", length, rate));
      end
      for (int unsigned c = t + 1; c <= t + length + 1; c++) begin
        if (!ready_low.exists(c)) begin
          check_fail($sformatf("south_rsp_ready high in cycle t + %0d while a chain of %0d gets hands its word along (t = %0d)", c - t, length, t));
          break;
        end
      end
      expected_successors += length;
    endtask

    // Responses of other keys presented while a chain of gets hands its word
    // along stop the chain at the next hand-over. The successor there waits
    // and takes the word later without a table request, so only the head
    // reads the table. A response waits at most for the answers of the head
    // and of one successor in the capture register. Eight cycles leave room
    // for the turn of the east register and the ready flop. The first
    // response is presented delay cycles after the head's, and count - 1
    // more follow spacing cycles apart. With errors, every other one of them
    // is an error, retried, as in the model's case of a resume overtaken by
    // responses.
    task interrupted_chain_case(int length, int delay, int count = 1, int spacing = 0, bit errors = 0);
      int unsigned last_chain;
      int unsigned last_other;
      key_t key;
      key_t other_key;
      key_t others[$];
      string name;
      string other_name;
      int unsigned since;
      int unsigned start;
      int reads;

      key = fresh_key();
      name = key_name(key);
      engine.preload(key, distinct_lanes());
      engine.hold_key[name] = 1;
      for (int i = 0; i < count; i++) begin
        other_key = fresh_key_in_bucket((bucket_of(key, reference.seed) + 256 + 17 * i) % 512);
        engine.preload(other_key, random512());
        engine.hold_key[key_name(other_key)] = 1;
        if (errors && i % 2 == 0) begin
          engine.add_error_rule(other_key, 0, 1);
        end
        others.push_back(other_key);
      end
      since = cycle;
      void'(send(OPCODE_GET, key));
      chain_tags.delete();
      repeat (length) begin
        chain_tags.push_back(send(OPCODE_GET, key));
      end
      foreach (others[i]) begin
        void'(send(OPCODE_GET, others[i]));
      end
      settle();
      wait_owed(count + 1);
      wait_cycles(8);
      start = cycle;
      engine.release_key(name, start + 2);
      foreach (others[i]) begin
        engine.release_key(key_name(others[i]), start + 2 + delay + spacing * i);
      end
      response_wait_limit = 8;
      wait_idle();
      response_wait_limit = 0;

      reads = engine.request_count(name, 0, since);
      if (reads != 1) begin
        check_fail($sformatf("a chain of %0d gets met %0d waiting responses, the first %0d cycles after its head's: %0d table reads, expected the head's alone",
                             length, count, delay, reads));
        show_key_history(name);
      end
      other_name = key_name(others[0]);
      foreach (engine.responses[i]) begin
        if (engine.responses[i].key == other_name) begin
          if (engine.responses[i].transferred == engine.responses[i].presented) begin
            check_fail("the response of another key was taken at once, so no chain held south_rsp_ready low");
          end
          break;
        end
      end

      // responses and resumes alternate, so a stream of twice as many
      // responses as the chain has gets does not keep the chain out
      if (count >= 2 * length) begin
        last_chain = 0;
        foreach (chain_tags[i]) begin
          if (reference.answer_cycle.exists(chain_tags[i]) && reference.answer_cycle[chain_tags[i]] > last_chain) begin
            last_chain = reference.answer_cycle[chain_tags[i]];
          end
        end
        last_other = 0;
        foreach (others[i]) begin
          if (first_response_cycle(key_name(others[i])) > last_other) begin
            last_other = first_response_cycle(key_name(others[i]));
          end
        end
        if (last_chain >= last_other) begin
          check_fail($sformatf("a chain of %0d gets answered its last get in cycle %0d, after a stream of %0d responses of other keys ended (cycle %0d)",
                               length, last_chain, count, last_other));
        end
      end
      expected_successors += length;
    endtask

    // Responses to other keys, presented one after another while a head with
    // a forward successor is outstanding, are taken one a cycle: only a
    // response with the forward flag, and C holding one or a successor that
    // it took, hold south_rsp_ready low.
    task wait_owed(int count, int limit = 1000);
      int unsigned start;
      start = cycle;
      while (engine.owed_count() < count) begin
        tick();
        if (cycle - start > limit) begin
          check_fail($sformatf("bench: %0d table requests outstanding after %0d cycles, expected %0d", engine.owed_count(), limit, count));
          return;
        end
      end
    endtask

    task response_rate_case(int count);
      key_t head_key;
      key_t key;
      key_t others[$];
      string head_name;
      int bucket;
      int waited;
      int first_waiting;

      head_key = fresh_key();
      head_name = key_name(head_key);
      engine.preload(head_key, random512());
      engine.hold_key[head_name] = 1;
      void'(send(OPCODE_GET, head_key));
      void'(send(OPCODE_GET, head_key));
      bucket = bucket_of(head_key, reference.seed);
      for (int i = 0; i < count; i++) begin
        key = fresh_key_in_bucket((bucket + 1 + 13 * i) % 512);
        engine.preload(key, random512());
        engine.hold_key[key_name(key)] = 1;
        others.push_back(key);
        void'(send(OPCODE_GET, key));
      end
      settle();
      wait_owed(count + 1);
      foreach (others[i]) begin
        engine.release_key(key_name(others[i]), cycle + 2);
      end
      wait_cycles(count + 20);
      engine.release_key(head_name, cycle + 1);
      wait_idle();

      waited = 0;
      first_waiting = 0;
      foreach (engine.responses[i]) begin
        foreach (others[j]) begin
          if (engine.responses[i].key == key_name(others[j]) && engine.responses[i].transferred != engine.responses[i].presented) begin
            if (waited == 0) begin
              first_waiting = i;
            end
            waited++;
          end
        end
      end
      if (waited > 0) begin
        check_fail($sformatf("%0d of %0d responses presented back to back waited for south_rsp_ready while a head with a forward successor was outstanding, the first presented in cycle %0d and taken in cycle %0d",
                             waited, count, engine.responses[first_waiting].presented, engine.responses[first_waiting].transferred));
      end
      expected_successors++;
    endtask

    // set, mismatching CAS and get on one key: the set's whole word reaches
    // the get through the CAS without a table access
    task cas_word_case();
      key_t key;
      string name;
      logic [511:0] value;
      logic [31:0] cas_tag;
      logic [31:0] get_tag;
      int unsigned since;

      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      engine.round_trip_key[name] = 40;
      value = distinct_lanes();
      since = cycle;
      void'(send(OPCODE_SET, key, value));
      cas_tag = send(OPCODE_CAS, key, cas_operands(~value[63:0], random64()));
      get_tag = send(OPCODE_GET, key);
      wait_idle();

      if (engine.request_count(name, 0, since) != 0 || engine.request_count(name, 1, since) != 1) begin
        check_fail($sformatf("set, mismatching CAS, get: %0d table reads and %0d writes, expected the set's write alone",
                             engine.request_count(name, 0, since), engine.request_count(name, 1, since)), cas_tag);
      end
      if (!reference.answer_value.exists(cas_tag) || reference.answer_status[cas_tag] != STATUS_NOT_SWAPPED ||
          reference.answer_value[cas_tag] != {448'd0, value[63:0]}) begin
        check_fail("set, mismatching CAS, get: the CAS did not answer not swapped with the set's lane 0", cas_tag);
      end
      if (!reference.answer_value.exists(get_tag) || reference.answer_status[get_tag] != STATUS_HIT || reference.answer_value[get_tag] != value) begin
        check_fail("set, mismatching CAS, get: the get did not answer hit with the set's whole word", get_tag);
      end
      expected_successors += 2;
    endtask

    // set, incr, incr, get on one key: each incr writes the whole word, lane
    // 0 its result and lanes 1 to 7 the set's
    task incr_word_case();
      key_t key;
      string name;
      logic [511:0] words[3];
      logic [63:0] deltas[2];
      logic [31:0] tags[4];
      int writes[$];
      int reads[$];
      int unsigned since;

      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      engine.round_trip_key[name] = 40;
      words[0] = distinct_lanes();
      deltas[0] = random64();
      deltas[1] = random64();
      words[1] = words[0];
      words[1][63:0] = words[0][63:0] + deltas[0];
      words[2] = words[1];
      words[2][63:0] = words[1][63:0] + deltas[1];
      since = cycle;
      tags[0] = send(OPCODE_SET, key, words[0]);
      tags[1] = send(OPCODE_INCR, key, delta_operand(deltas[0]));
      tags[2] = send(OPCODE_INCR, key, delta_operand(deltas[1]));
      tags[3] = send(OPCODE_GET, key);
      wait_idle();

      request_indices(name, 0, since, reads);
      request_indices(name, 1, since, writes);
      if (reads.size() != 0) begin
        check_fail($sformatf("set, incr, incr, get: %0d table reads, expected none", reads.size()), tags[1]);
      end
      if (writes.size() != 3) begin
        check_fail($sformatf("set, incr, incr, get: %0d table writes, expected 3", writes.size()), tags[1]);
      end else begin
        for (int i = 0; i < 3; i++) begin
          if (engine.requests[writes[i]].value != words[i]) begin
            for (int lane = 0; lane < 8; lane++) begin
              if (engine.requests[writes[i]].value[64 * lane +: 64] != words[i][64 * lane +: 64]) begin
                check_fail($sformatf("set, incr, incr, get: write %0d has lane %0d %016h, expected %016h", i + 1, lane,
                                     engine.requests[writes[i]].value[64 * lane +: 64], words[i][64 * lane +: 64]), tags[i]);
                break;
              end
            end
          end
        end
      end
      for (int i = 1; i < 3; i++) begin
        if (!reference.answer_value.exists(tags[i]) || reference.answer_status[tags[i]] != STATUS_STORED ||
            reference.answer_value[tags[i]] != {448'd0, words[i][63:0]}) begin
          check_fail($sformatf("set, incr, incr, get: incr %0d did not answer stored with its result", i), tags[i]);
        end
      end
      if (!reference.answer_value.exists(tags[3]) || reference.answer_status[tags[3]] != STATUS_HIT || reference.answer_value[tags[3]] != words[2]) begin
        check_fail("set, incr, incr, get: the get did not answer hit with the second incr's whole word", tags[3]);
      end
      expected_successors += 3;
    endtask

    // A get or an atomic that misses hands the miss along, so the gets and
    // atomics behind it answer miss without a table request. A get right behind the
    // head answers in t + 3.
    task miss_chain_case(int head_opcode = OPCODE_GET, int first_opcode = OPCODE_GET);
      key_t key;
      string name;
      int opcodes[7] = '{OPCODE_GET, OPCODE_GET, OPCODE_INCR, OPCODE_GET, OPCODE_DECR, OPCODE_CAS, OPCODE_GET};
      logic [31:0] tags[$];
      int unsigned since;
      int unsigned t;

      key = fresh_key();
      name = key_name(key);
      engine.round_trip_key[name] = 40;
      since = cycle;
      tags.push_back(send(head_opcode, key, writing_operand(head_opcode, random64())));
      tags.push_back(send(first_opcode, key, writing_operand(first_opcode, random64())));
      foreach (opcodes[i]) begin
        tags.push_back(send(opcodes[i], key, writing_operand(opcodes[i], random64())));
      end
      wait_idle();

      if (engine.request_count(name, 0, since) != 1 || engine.request_count(name, 1, since) != 0) begin
        check_fail($sformatf("a %s miss and %0d operations behind it: %0d table reads and %0d writes, expected the head's read alone",
                             operation_name(head_opcode), tags.size() - 1, engine.request_count(name, 0, since), engine.request_count(name, 1, since)));
        show_key_history(name);
      end
      foreach (tags[i]) begin
        if (!reference.answer_status.exists(tags[i]) || reference.answer_status[tags[i]] != STATUS_MISS) begin
          check_fail($sformatf("operation %0d behind a %s miss did not answer miss", i, operation_name(head_opcode)), tags[i]);
        end
      end
      t = head_response(name, OPCODE_GET, since);
      if (first_opcode == OPCODE_GET && reference.answer_cycle.exists(tags[1]) && reference.answer_cycle[tags[1]] != t + 3) begin
        check_fail($sformatf("get successor of a %s miss answered in cycle t + %0d, expected t + 3 (t = %0d)", operation_name(head_opcode),
                             int'(reference.answer_cycle[tags[1]]) - int'(t), t), tags[1]);
      end
      expected_successors += tags.size() - 1;
    endtask

    // A head answered with engine error leaves no word: its successor reads
    // the table in cycle t + 4. The first successor fails on every attempt
    // too, so the second one also reads; the two behind it take its word.
    // Every response on the key goes to the head of a chain, so
    // south_rsp_ready is low in the cycle after each, errors included.
    task failed_head_case();
      key_t key;
      string name;
      logic [31:0] head_tag;
      int reads[$];
      int unsigned cycles[$];
      int unsigned since;

      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      engine.round_trip_key[name] = 30;
      engine.add_error_rule(key, 0, 2 * (RETRY_LIMIT + 1));
      since = cycle;
      head_tag = send_failing(OPCODE_GET, key);
      void'(send_failing(OPCODE_GET, key));
      void'(send(OPCODE_GET, key));
      void'(send(OPCODE_INCR, key, delta_operand(random64())));
      void'(send(OPCODE_GET, key));
      ready_low.delete();
      record_ready = 1;
      wait_idle();
      record_ready = 0;

      request_indices(name, 0, since, reads);
      engine.response_cycles(name, since, cycles);
      foreach (cycles[i]) begin
        if (!ready_low.exists(cycles[i] + 1)) begin
          check_fail($sformatf("south_rsp_ready high in the cycle after response %0d of %0d to the head of a chain (cycle %0d)", i + 1, cycles.size(),
                               cycles[i]), head_tag);
          break;
        end
      end
      if (reads.size() != 2 * (RETRY_LIMIT + 1) + 1 || cycles.size() < 2 * (RETRY_LIMIT + 1) + 1) begin
        check_fail($sformatf("a failed head and a failed successor: %0d table reads and %0d responses, expected %0d reads",
                             reads.size(), cycles.size(), 2 * (RETRY_LIMIT + 1) + 1), head_tag);
        return;
      end
      for (int k = 1; k <= 2; k++) begin
        if (engine.requests[reads[k * (RETRY_LIMIT + 1)]].presented != cycles[k * (RETRY_LIMIT + 1) - 1] + 4) begin
          check_fail($sformatf("successor %0d behind a head answered engine error: table read presented in cycle t + %0d, expected t + 4", k,
                               int'(engine.requests[reads[k * (RETRY_LIMIT + 1)]].presented) - int'(cycles[k * (RETRY_LIMIT + 1) - 1])), head_tag);
        end
      end
      if (engine.request_count(name, 1, since) != 1) begin
        check_fail($sformatf("a failed head and a failed successor: %0d table writes, expected the incr's alone", engine.request_count(name, 1, since)), head_tag);
      end
      expected_successors += 2;
    endtask

    // A chain of atomics and gets on one key hands its word along while sets
    // on other keys write their value beats in P5, gets forwarded from them
    // read in P5, and set successors on other keys are read by the station
    // for their table writes. Responses of those keys that wait stop the
    // chain. A get or decr successor there takes the word later, and the CAS,
    // when C does not take it at its hand-over, is woken and reads the table,
    // so the chain's one table read can only be the CAS's, followed by its
    // write from the same station entry. Each get behind a set on a fresh key
    // is a forwarded get.
    int hand_over_reads;
    int hand_over_operations;

    task hand_over_point(int offset);
      key_t key;
      key_t other;
      key_t woken[$];
      string name;
      logic [511:0] value;
      logic [63:0] deltas[2];
      logic [63:0] lane;
      int unsigned since;
      int unsigned start;
      int reads;
      int indices[$];
      int next;

      key = fresh_key();
      name = key_name(key);
      engine.hold_key[name] = 1;
      engine.round_trip_key[name] = 12;
      value = distinct_lanes();
      deltas[0] = random64();
      deltas[1] = random_below(1000);
      lane = value[63:0] + deltas[0];
      since = cycle;
      void'(send(OPCODE_SET, key, value));
      void'(send(OPCODE_INCR, key, delta_operand(deltas[0])));
      void'(send(OPCODE_GET, key));
      void'(send(OPCODE_CAS, key, cas_operands(lane, random64())));
      void'(send(OPCODE_GET, key));
      void'(send(OPCODE_DECR, key, delta_operand(deltas[1])));
      void'(send(OPCODE_GET, key));
      for (int j = 0; j < 4; j++) begin
        other = fresh_key();
        engine.preload(other, random512());
        engine.hold_key[key_name(other)] = 1;
        engine.round_trip_key[key_name(other)] = 12;
        woken.push_back(other);
        void'(send(OPCODE_GET, other));
        void'(send(OPCODE_SET, other, random512()));
      end
      settle();
      wait_cycles(10);

      start = cycle;
      engine.release_key(name, start + 1 + offset);
      foreach (woken[j]) begin
        engine.release_key(key_name(woken[j]), start + 4 + offset + 6 * j);
      end
      for (int i = 0; i < 30; i++) begin
        other = fresh_key();
        void'(send(OPCODE_SET, other, random512()));
        void'(send(OPCODE_GET, other));
      end
      wait_idle();
      reads = engine.request_count(name, 0, since);
      request_indices(name, 0, since, indices);
      if (reads > 1) begin
        check_fail($sformatf("a chain of six operations behind a set, released %0d cycles on, sent %0d table reads, expected at most the CAS's",
                             offset, reads));
        show_key_history(name);
      end else if (reads == 1) begin
        next = engine.first_request_after(name, engine.requests[indices[0]].presented);
        if (next < 0 || !engine.requests[next].write || engine.requests[next].tag != engine.requests[indices[0]].tag ||
            engine.request_count(name, 1, since) != 4) begin
          check_fail($sformatf("a chain of six operations behind a set, released %0d cycles on, sent a table read that is not the CAS's, which is followed by its write from the same station entry",
                               offset));
          show_key_history(name);
        end
      end
      hand_over_reads += reads;
      hand_over_operations += 6;
      expected_successors += 6 - reads;
      expected_forwarded += 30;
    endtask

    // An operation in P4 in the cycle in which a successor that C took
    // completes there: that successor is not live, so the operation becomes a
    // new chain head. With its head's response in cycle t, the successor's
    // answer leaves C in cycle t + 2. The offset places t against the beat one
    // of the operation, which is in P4 four cycles after its beat register.
    task capture_completion_point(int second_opcode, bit same_key, int offset);
      key_t key;
      key_t other;
      key_t second_key;
      string name;
      logic [31:0] tag;
      logic [511:0] operand;

      key = fresh_key();
      other = fresh_key_in_bucket(bucket_of(key, reference.seed));
      second_key = same_key ? key : other;
      name = key_name(key);
      engine.preload(key, random512());
      engine.preload(other, random512());
      engine.hold_key[name] = 1;
      void'(send(OPCODE_GET, key));
      void'(send(OPCODE_GET, key));
      wait_request(name);
      settle();
      wait_cycles(4);
      operand = writing_operand(second_opcode, reference.words[key_name(second_key)][63:0]);
      release_against_next_beat(name, offset, 0);
      tag = send(second_opcode, second_key, operand);
      wait_answer(tag);
      wait_idle();
      reached.push_back(int'(first_response_cycle(name)) + 2 - int'(reference.beat_one_cycle[tag]) - 5);
    endtask

    task capture_completion_sweep(int second_opcode, bit same_key);
      reached.delete();
      for (int offset = -2; offset <= 10; offset++) begin
        capture_completion_point(second_opcode, same_key, offset);
      end
      $display("BENCH forward: %s %s behind a completion in the capture register, %0d to %0d cycles after its P4 cycle", operation_name(second_opcode),
               same_key ? string'("on the same key") : string'("on another key of the bucket"), smallest(reached), largest(reached));
    endtask

    // A get linked behind a CAS that does not swap while the CAS is in the
    // capture register after its read hit in cycle r. Its compare is in
    // r + 2, and its answer leaves C in r + 3, so t = r + 2. A get linked in
    // P4 by r + 1 is taken when the CAS completes and answers in t + 3, the
    // gets behind it one a cycle after. One linked in r + 2 takes the word
    // later. One in P4 in r + 3, when the CAS completes, is a new chain head
    // and reads the table. The offset places r against the first get's beat
    // one c, whose P4 cycle is c + 5.
    task capture_link_point(int offset);
      key_t key;
      string name;
      logic [511:0] word;
      logic [31:0] cas_tag;
      logic [31:0] tags[$];
      int unsigned since;
      int unsigned r;
      int unsigned t;
      int link;
      int reads;

      key = fresh_key();
      name = key_name(key);
      word = distinct_lanes();
      engine.preload(key, word);
      engine.hold_key[name] = 1;
      engine.round_trip_key[name] = 20;
      since = cycle;
      cas_tag = send(OPCODE_CAS, key, cas_operands(~word[63:0], random64()));
      wait_request(name);
      settle();
      wait_cycles(4);
      release_against_next_beat(name, offset, 0);
      for (int i = 0; i < 4; i++) begin
        tags.push_back(send(OPCODE_GET, key));
      end
      wait_idle();

      r = first_response_cycle(name);
      link = int'(reference.beat_one_cycle[tags[0]]) + 5 - int'(r);
      reads = engine.request_count(name, 0, since);
      if (!reference.answer_cycle.exists(cas_tag) || reference.answer_cycle[cas_tag] != r + 4) begin
        check_fail($sformatf("cas that does not swap, read response in cycle r = %0d: answered in cycle r + %0d, expected r + 4", r,
                             int'(reference.answer_cycle[cas_tag]) - int'(r)), cas_tag);
      end
      t = reference.answer_cycle[cas_tag] - 2;
      if (link <= 2) begin
        if (reads != 1) begin
          check_fail($sformatf("gets linked behind a cas in the capture register (P4 in cycle r + %0d): %0d table reads, expected the cas's alone",
                               link, reads), tags[0]);
          show_key_history(name);
        end
        expected_successors += 4;
      end else begin
        if (reads != 2) begin
          check_fail($sformatf("gets behind a cas that completes in P4 cycle r + %0d of the first: %0d table reads, expected 2", link, reads), tags[0]);
          show_key_history(name);
        end
        expected_successors += 3;
      end
      if (link <= 1) begin
        foreach (tags[i]) begin
          if (reference.answer_cycle.exists(tags[i]) && reference.answer_cycle[tags[i]] != t + 3 + i) begin
            check_fail($sformatf("get %0d linked behind a cas in the capture register (P4 in cycle r + %0d) answered in cycle t + %0d, expected t + %0d (t = %0d)",
                                 i + 1, link, int'(reference.answer_cycle[tags[i]]) - int'(t), 3 + i, t), tags[i]);
            break;
          end
        end
      end
      reached.push_back(link);
    endtask

    task capture_link_sweep();
      reached.delete();
      for (int offset = 1; offset <= 9; offset++) begin
        capture_link_point(offset);
        exact_counters();
      end
      $display("BENCH forward: gets linked behind a cas in the capture register, P4 from r + %0d to r + %0d", smallest(reached), largest(reached));
    endtask

    // A get stream one a cycle behind a CAS successor that does not swap,
    // which C takes from a set head whose response is transferred in cycle
    // t. The CAS is in C from t + 2 to t + 4, and its answer leaves in t + 4.
    // A get linked in P4 in t + 3 is loaded by P5 at the edge of that
    // hand-over, and every get behind it is linked one cycle before the
    // hand-over of the get ahead. Each one is taken there, so the gets answer
    // one a cycle from t + 6, three cycles after the CAS's own t. One in P4
    // in t + 4 finds the CAS completing and is a new chain head.
    task capture_stream_point(int offset, int length);
      key_t key;
      string name;
      logic [511:0] word;
      logic [31:0] cas_tag;
      logic [31:0] tags[$];
      int unsigned since;
      int unsigned t;
      int link;
      int reads;

      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      engine.hold_key[name] = 1;
      engine.round_trip_key[name] = 20;
      word = distinct_lanes();
      since = cycle;
      void'(send(OPCODE_SET, key, word));
      cas_tag = send(OPCODE_CAS, key, cas_operands(~word[63:0], random64()));
      wait_request(name);
      settle();
      wait_cycles(4);
      release_against_next_beat(name, offset, 0);
      for (int i = 0; i < length; i++) begin
        tags.push_back(send(OPCODE_GET, key));
      end
      wait_idle();

      t = first_response_cycle(name);
      link = int'(reference.beat_one_cycle[tags[0]]) + 5 - int'(t);
      reads = engine.request_count(name, 0, since);
      if (!reference.answer_cycle.exists(cas_tag) || reference.answer_cycle[cas_tag] != t + 5) begin
        check_fail($sformatf("cas that does not swap behind a set: answered in cycle t + %0d, expected t + 5 (t = %0d)",
                             int'(reference.answer_cycle[cas_tag]) - int'(t), t), cas_tag);
      end
      if (link <= 3) begin
        if (reads != 0) begin
          check_fail($sformatf("a get stream linked behind a cas in the capture register (P4 in cycle t + %0d): %0d table reads, expected none",
                               link, reads), tags[0]);
          show_key_history(name);
        end
        foreach (tags[i]) begin
          if (reference.answer_cycle.exists(tags[i]) && reference.answer_cycle[tags[i]] != t + 6 + i) begin
            check_fail($sformatf("get %0d of a stream linked behind a cas in the capture register (P4 in cycle t + %0d) answered in cycle t + %0d, expected t + %0d (t = %0d)",
                                 i + 1, link, int'(reference.answer_cycle[tags[i]]) - int'(t), 6 + i, t), tags[i]);
            break;
          end
        end
        expected_successors += length + 1;
      end else begin
        if (reads != 1) begin
          check_fail($sformatf("a get stream behind a cas that completes in P4 cycle t + %0d of the first get: %0d table reads, expected 1", link, reads),
                     tags[0]);
          show_key_history(name);
        end
        expected_successors += length;
      end
      reached.push_back(link);
    endtask

    task capture_stream_sweep();
      reached.delete();
      for (int offset = 0; offset <= 6; offset++) begin
        capture_stream_point(offset, 12);
        exact_counters();
      end
      $display("BENCH forward: get streams behind a cas in the capture register, P4 of the first from t + %0d to t + %0d", smallest(reached),
               largest(reached));
    endtask

    // An atomic successor linked just before its head's response in cycle
    // t. Linked in P4 in t - 1, its value beat is written at the edge of the
    // hand-over in t + 1, and it is taken there, so its write comes in t + 8
    // as from any linked atomic. In P4 in t it is a new chain head.
    task atomic_link_point(int successor_opcode, int offset);
      key_t key;
      string name;
      logic [511:0] operand;
      logic [31:0] tag;
      int unsigned since;
      int unsigned t;
      int link;
      int index;

      key = fresh_key();
      name = key_name(key);
      engine.preload(key, distinct_lanes());
      engine.hold_key[name] = 1;
      engine.round_trip_key[name] = 20;
      since = cycle;
      void'(send(OPCODE_GET, key));
      wait_request(name);
      settle();
      wait_cycles(4);
      operand = writing_operand(successor_opcode, reference.words[name][63:0]);
      release_against_next_beat(name, offset, 0);
      tag = send(successor_opcode, key, operand);
      wait_idle();

      t = first_response_cycle(name);
      link = int'(reference.beat_one_cycle[tag]) + 5 - int'(t);
      if (link <= -1) begin
        index = engine.first_request_after(name, t);
        if (engine.request_count(name, 0, t) != 0) begin
          check_fail($sformatf("%s linked behind a get in P4 cycle t + %0d read the table instead of taking the head's word", operation_name(successor_opcode),
                               link), tag);
        end
        if (index < 0) begin
          check_fail($sformatf("%s linked behind a get in P4 cycle t + %0d sent no table write", operation_name(successor_opcode), link), tag);
        end else if (engine.requests[index].presented != t + 8) begin
          check_fail($sformatf("%s linked behind a get in P4 cycle t + %0d: table write presented in cycle t + %0d, expected t + 8 (t = %0d)",
                               operation_name(successor_opcode), link, int'(engine.requests[index].presented) - int'(t), t), tag);
        end
        expected_successors++;
      end
      reached.push_back(link);
    endtask

    task atomic_link_sweep(int successor_opcode);
      reached.delete();
      for (int offset = 4; offset <= 9; offset++) begin
        atomic_link_point(successor_opcode, offset);
        exact_counters();
      end
      $display("BENCH forward: %s linked behind a get, P4 from t + %0d to t + %0d", operation_name(successor_opcode), smallest(reached), largest(reached));
    endtask

    // Hand-overs at every station entry. Held gets on buckets of their own
    // take the entries below, so that a get head takes entry k with its get
    // successor in k + 1. An incr on another key, whose read response comes
    // the cycle before the head's, holds the capture register, so the head's
    // response waits in the skid entry and must still hand its word on. Then
    // a get head in entry k takes an incr successor in entry k + 1 linked in
    // P4 in t - 1, whose value beat P5 writes at the hand-over edge, and
    // whose write must come in t + 8.
    int unsigned entry_base;

    function key_t entry_key(int slot, logic [511:0] word);
      key_t key;
      key = fresh_key_in_bucket((entry_base + 1 + 2 * slot) % 512);
      engine.preload(key, word);
      engine.hold_key[key_name(key)] = 1;
      engine.round_trip_key[key_name(key)] = 8;
      return key;
    endfunction

    task entry_hand_over_round(int entry);
      key_t key;
      key_t head_key;
      key_t busy_key;
      string name;
      logic [511:0] operand;
      logic [31:0] tags[$];
      logic [31:0] tag;
      int unsigned since;
      int unsigned t;
      int link;
      int index;

      entry_base = random_below(512);
      for (int i = 0; i < entry; i++) begin
        key = fresh_key_in_bucket((entry_base + 2 * i) % 512);
        engine.preload(key, random512());
        engine.hold_key[key_name(key)] = 1;
        void'(send(OPCODE_GET, key));
      end
      settle();
      wait_owed(entry);

      // head response in the skid entry
      head_key = entry_key(0, distinct_lanes());
      busy_key = entry_key(1, random512());
      name = key_name(head_key);
      since = cycle;
      tags.push_back(send(OPCODE_GET, head_key));
      tags.push_back(send(OPCODE_GET, head_key));
      operand = delta_operand(random_below(1000));
      tags.push_back(send(OPCODE_INCR, busy_key, operand));
      settle();
      wait_owed(entry + 2);
      wait_cycles(4);
      engine.release_key(key_name(busy_key), cycle + 2);
      engine.release_key(name, cycle + 3);
      foreach (tags[i]) begin
        wait_answer(tags[i]);
      end
      if (engine.request_count(name, 0, since) != 1) begin
        check_fail($sformatf("a get head in entry %0d whose response waited in the skid entry: %0d table reads on its key, expected its own alone",
                             entry, engine.request_count(name, 0, since)), tags[1]);
        show_key_history(name);
      end
      expected_successors++;

      // atomic successor loaded at the hand-over edge
      head_key = entry_key(2, distinct_lanes());
      name = key_name(head_key);
      since = cycle;
      tags.delete();
      tags.push_back(send(OPCODE_GET, head_key));
      settle();
      wait_owed(entry + 1);
      wait_cycles(4);
      operand = writing_operand(OPCODE_INCR, reference.words[name][63:0]);
      release_against_next_beat(name, 6, 0);
      tag = send(OPCODE_INCR, head_key, operand);
      tags.push_back(tag);
      foreach (tags[i]) begin
        wait_answer(tags[i]);
      end
      t = first_response_cycle(name);
      link = int'(reference.beat_one_cycle[tag]) + 5 - int'(t);
      if (link <= -1) begin
        index = engine.first_request_after(name, t);
        if (engine.request_count(name, 0, t) != 0) begin
          check_fail($sformatf("incr in entry %0d linked in P4 cycle t + %0d read the table instead of taking the head's word", entry + 1, link), tag);
        end else if (index < 0 || engine.requests[index].presented != t + 8) begin
          check_fail($sformatf("incr in entry %0d linked in P4 cycle t + %0d: table write presented in cycle t + %0d, expected t + 8 (t = %0d)", entry + 1,
                               link, index < 0 ? -1 : int'(engine.requests[index].presented) - int'(t), t), tag);
        end
        expected_successors++;
      end
      reached.push_back(link);
      engine.release_all(cycle + 1);
      wait_idle();
    endtask

    task entry_hand_over_sweep();
      reached.delete();
      for (int entry = 0; entry < ENTRIES - 2; entry++) begin
        entry_hand_over_round(entry);
      end
      $display("BENCH forward: hand-overs from a skid entry and to a successor loaded at the hand-over edge in entries 0 to %0d, P4 of the incr from t + %0d to t + %0d",
               ENTRIES - 2, smallest(reached), largest(reached));
      exact_counters();
    endtask

    task test_forward();
      forwarded_get_case(0);
      forwarded_get_case(1);
      forwarded_get_case(3);
      forwarded_get_case(12);
      $display("FIGURE fwd_get_cycles %0d", largest(latencies));
      expected_forwarded = 4;

      // successor selection at the ports, behind every kind of head
      successor_row(OPCODE_GET, 1);
      successor_row(OPCODE_SET, 1);
      successor_row(OPCODE_INCR, 1);
      successor_row(OPCODE_DECR, 1);
      successor_row(OPCODE_CAS, 1);
      successor_row(OPCODE_CAS, 0);
      exact_counters();

      // chains on one key
      get_chain_case(OPCODE_GET);
      get_chain_case(OPCODE_INCR);
      get_chain_case(OPCODE_SET);
      expected_successors += 12;
      expected_forwarded += 6;
      hot_chain_case(20);
      response_rate_case(20);
      cas_word_case();
      incr_word_case();
      miss_chain_case();
      failed_head_case();
      exact_counters();
      miss_chain_case(OPCODE_INCR, OPCODE_INCR);
      exact_counters();
      miss_chain_case(OPCODE_CAS, OPCODE_CAS);
      exact_counters();

      // chains that meet waiting responses of other keys
      interrupted_chain_case(20, 8);
      exact_counters();
      interrupted_chain_case(20, 1);
      exact_counters();
      interrupted_chain_case(20, 2);
      exact_counters();
      interrupted_chain_case(20, 3, 4, 5);
      exact_counters();
      interrupted_chain_case(8, 1, 16, 1);
      exact_counters();

      // the model's resume overtaken by responses, errors among them
      interrupted_chain_case(8, 1, 16, 1, 1);
      exact_counters();
      interrupted_chain_case(3, 1, 12, 1, 1);
      exact_counters();

      // successors linked late, and a CAS that completes in the capture register
      capture_link_sweep();
      capture_stream_sweep();
      atomic_link_sweep(OPCODE_INCR);
      atomic_link_sweep(OPCODE_CAS);

      // CAS successors against held CAS registers
      cas_register_case(OPCODE_GET, 1, 4);
      exact_counters();
      cas_register_case(OPCODE_SET, 1, 4);
      exact_counters();
      cas_register_case(OPCODE_INCR, 1, 4);
      exact_counters();
      cas_register_case(OPCODE_DECR, 1, 3);
      exact_counters();
      cas_register_case(OPCODE_CAS, 0, 3);
      exact_counters();
      cas_register_case(OPCODE_CAS, 1, 3);
      exact_counters();
      cas_register_case(OPCODE_GET, 1, 3);
      exact_counters();
      cas_register_case(OPCODE_SET, 1, 2);
      exact_counters();
      cas_register_case(OPCODE_GET, 1, 2);
      exact_counters();
      cas_register_case(OPCODE_CAS, 0, 1);
      exact_counters();
      cas_register_case(OPCODE_CAS, 1, 1);
      exact_counters();
      cas_register_case(OPCODE_GET, 1, 4, 8);
      exact_counters();
      cas_register_case(OPCODE_SET, 1, 4, 8);
      exact_counters();

      // hand-overs at every entry
      entry_hand_over_sweep();

      // completions in the capture register against P4
      engine.round_trip_low = 30;
      engine.round_trip_high = 30;
      capture_completion_sweep(OPCODE_GET, 1);
      capture_completion_sweep(OPCODE_GET, 0);
      capture_completion_sweep(OPCODE_SET, 1);
      capture_completion_sweep(OPCODE_INCR, 1);
      engine.round_trip_low = ROUND_TRIP;
      engine.round_trip_high = ROUND_TRIP;
      rebase_counters();

      // hand-overs against the value ports
      hand_over_reads = 0;
      hand_over_operations = 0;
      for (int offset = 0; offset < 9; offset++) begin
        hand_over_point(offset);
      end
      $display("BENCH forward: %0d of %0d chain operations took their head's word against value port traffic", hand_over_operations - hand_over_reads,
               hand_over_operations);
      exact_counters();
    endtask

    // review: a directed case for each finding of the design review that the
    // bench can reach; the throughput finding is the workload run, the reset
    // epoch the reset run, errors on a set the errors run, and the floorplan,
    // clock and size findings are not bench matters

    key_t parked[$];
    int unsigned parked_since;

    // entries - 1 gets on distinct buckets whose answers the engine holds, so
    // that the next operation takes the last free entry
    task park_station(int avoid_bucket);
      key_t key;
      int unsigned start;
      parked.delete();
      for (int i = 0; i < ENTRIES - 1; i++) begin
        key = fresh_key_in_bucket((avoid_bucket + 1 + 7 * i) % 512);
        engine.preload(key, random512());
        engine.hold_key[key_name(key)] = 1;
        parked.push_back(key);
        void'(send(OPCODE_GET, key));
      end
      start = cycle;
      while (engine.owed_count() < ENTRIES - 1) begin
        tick();
        if (cycle - start > 1000) begin
          check_fail("bench: the parked gets were not all sent to the engine");
          break;
        end
      end
      parked_since = cycle;
    endtask

    task unpark_station();
      foreach (parked[i]) begin
        engine.release_key(key_name(parked[i]), cycle + 1 + i);
      end
      parked.delete();
      wait_idle();
    endtask

    // The first operation's response is transferred in cycle c + offset, where
    // c is the cycle of the second operation's beat one. With the stages of
    // the specification (beat register, decode and hash, bucket read, tail
    // check, decide), offsets 4 and 5 land the completion in the tail-check
    // and decide cycles of the second operation; the sweep from -2 to 10
    // also covers a pipeline shifted by a few cycles.
    // Releases the held response of a key so that it is transferred offset
    // cycles after the beat one that the caller queues next (beat_delay
    // cycles after it, for a value beat); a negative offset holds the beat
    // back instead.
    task release_against_next_beat(string name, int offset, int beat_delay);
      if (offset + beat_delay >= 0) begin
        engine.release_key(name, longint'(cycle) + 1 + beat_delay + offset);
      end else begin
        engine.release_key(name, longint'(cycle) + 1);
        wait_cycles(-(offset + beat_delay));
      end
    endtask

    task completion_point(int first_opcode, int second_opcode, bit same_key, bit full, int bucket, int offset);
      key_t first_key;
      key_t second_key;
      key_t other_key;
      key_t third_key;
      logic [511:0] third_value;
      string first_name;
      logic [31:0] first_tag;
      logic [31:0] second_tag;
      logic [31:0] third_tag;

      if (full && cycle - parked_since > 300) begin
        unpark_station();
        park_station(bucket);
      end
      first_key = fresh_key_in_bucket(bucket);
      // The other key is drawn at every point, because Verilator 5.046 makes a call on both sides of a conditional
      // wider than 64 bits, also of an if and else that assign one variable.
      other_key = fresh_key_in_bucket(bucket);
      second_key = same_key ? first_key : other_key;
      first_name = key_name(first_key);
      engine.preload(first_key, random512());
      if (!same_key) begin
        engine.preload(second_key, random512());
      end
      engine.hold_key[first_name] = 1;
      first_tag = send(first_opcode, first_key, operand_for(first_opcode, first_key));
      wait_request(first_name);
      wait_cycles(2);
      release_against_next_beat(first_name, offset, 0);
      second_tag = send(second_opcode, second_key, operand_for(second_opcode, second_key));
      if (full) begin
        // a third operation in a free bucket takes the entry that completes
        third_value = random512();
        third_key = fresh_key_in_bucket((bucket + 256) % 512);
        third_tag = send(OPCODE_SET, third_key, third_value);
      end
      wait_answer(first_tag);
      wait_answer(second_tag);
      if (full) begin
        wait_answer(third_tag);
      end
      reached.push_back(int'(first_response_cycle(first_name)) - int'(reference.beat_one_cycle[second_tag]));
    endtask

    task completion_sweep(int first_opcode, int second_opcode, bit same_key, bit full);
      int bucket;
      bucket = random_below(512);
      reached.delete();
      if (full) begin
        park_station(bucket);
      end
      for (int offset = -2; offset <= 10; offset++) begin
        completion_point(first_opcode, second_opcode, same_key, full, bucket, offset);
      end
      if (full) begin
        unpark_station();
      end
      wait_idle();
      $display("BENCH review: %s then %s, %s, %s: completion offsets %0d to %0d reached", operation_name(first_opcode),
               operation_name(second_opcode), same_key ? string'("same key") : string'("same bucket"), full ? string'("station full") : string'("station free"),
               smallest(reached), largest(reached));
    endtask

    // three operations on one key, with the head's response swept against the
    // beat one of the last
    task chain_point(int first_opcode, int second_opcode, int third_opcode, int offset);
      key_t key;
      string name;
      logic [31:0] third_tag;
      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      engine.hold_key[name] = 1;
      void'(send(first_opcode, key, operand_for(first_opcode, key)));
      void'(send(second_opcode, key, operand_for(second_opcode, key)));
      third_tag = send(third_opcode, key, operand_for(third_opcode, key));
      wait_request(name);
      wait_accepted(third_tag);
      engine.release_key(name, longint'(reference.beat_one_cycle[third_tag]) + offset);
      wait_idle();
    endtask

    task chain_sweep(int first_opcode, int second_opcode, int third_opcode);
      for (int offset = 0; offset <= 8; offset++) begin
        chain_point(first_opcode, second_opcode, third_opcode, offset);
      end
    endtask

    // a set's value beat in the cycle in which a head with a waiting successor
    // completes, and in the cycles around it
    task value_beat_point(int successor_opcode, int offset);
      key_t key;
      string name;
      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      engine.hold_key[name] = 1;
      void'(send(OPCODE_GET, key));
      void'(send(successor_opcode, key, operand_for(successor_opcode, key)));
      wait_request(name);
      wait_cycles(4);
      release_against_next_beat(name, offset, 1);
      key = fresh_key();
      void'(send(OPCODE_SET, key, random512()));
      wait_idle();
    endtask

    task value_beat_sweep(int successor_opcode);
      for (int offset = -3; offset <= 3; offset++) begin
        value_beat_point(successor_opcode, offset);
      end
    endtask

    // A set's value beat reaches P5 in the cycle in which the capture
    // register writes a returned word into a slot. With the head of a chain
    // of gets answered in cycle t, the set's value beat transferred in cycle
    // t - offset is in P5 in t + 6 - offset. A response of another key
    // presented in t + park, while the chain holds south_rsp_ready low,
    // parks the successor at the hand-over in t + park + 1, and C writes the
    // word of the get ahead of it into that get's slot in the next cycle.
    // The parked get takes the word from there, so a lost returned word shows
    // in its answer, and the get behind the set is forwarded from its slot,
    // so a lost value beat shows in that answer. Without park the other
    // response comes after the chain.
    task value_write_point(int offset, int park);
      key_t key;
      key_t other_key;
      key_t set_key;
      string name;
      logic [511:0] value;
      logic [31:0] get_tag;
      int unsigned since;
      int bucket;

      key = fresh_key();
      name = key_name(key);
      bucket = bucket_of(key, reference.seed);
      engine.preload(key, distinct_lanes());
      engine.hold_key[name] = 1;
      other_key = fresh_key_in_bucket((bucket + 256) % 512);
      engine.preload(other_key, random512());
      engine.hold_key[key_name(other_key)] = 1;
      set_key = fresh_key_in_bucket((bucket + 128) % 512);
      engine.preload(set_key, random512());
      engine.round_trip_key[key_name(set_key)] = 40;
      since = cycle;
      chain_tags.delete();
      for (int i = 0; i < 5; i++) begin
        chain_tags.push_back(send(OPCODE_GET, key));
      end
      void'(send(OPCODE_GET, other_key));
      settle();
      wait_owed(2);
      wait_cycles(4);
      if (park > 0) begin
        engine.release_key(key_name(other_key), longint'(cycle) + 2 + offset + park);
      end
      release_against_next_beat(name, offset, 1);
      value = distinct_lanes();
      void'(send(OPCODE_SET, set_key, value));
      get_tag = send(OPCODE_GET, set_key);
      wait_answer(get_tag);
      foreach (chain_tags[i]) begin
        wait_answer(chain_tags[i]);
      end
      if (park == 0) begin
        engine.release_key(key_name(other_key), cycle + 1);
      end
      wait_idle();

      if (engine.request_count(name, 0, since) != 1) begin
        check_fail($sformatf("a chain of 4 gets against a value beat due in P5 in cycle t + %0d, with a response waiting from t + %0d: %0d table reads, expected the head's alone",
                             6 - offset, park, engine.request_count(name, 0, since)));
        show_key_history(name);
      end
      if (!reference.answer_value.exists(get_tag) || reference.answer_value[get_tag] != value) begin
        check_fail($sformatf("the get behind a set whose value beat was due in P5 in cycle t + %0d did not answer the set's value", 6 - offset),
                   get_tag);
      end
      expected_successors += 4;
      expected_forwarded++;
    endtask

    task value_write_sweep();
      rebase_counters();
      for (int offset = 0; offset <= 7; offset++) begin
        for (int park = 0; park <= 3; park++) begin
          value_write_point(offset, park);
          exact_counters();
        end
      end
    endtask

    task framing_case();
      key_t key;
      logic [31:0] tag;
      logic [575:0] beat;

      key = fresh_key();
      engine.preload(key, random512());

      // a set whose value beat is missing: the next beat one is a new request
      tag = take_tag();
      push_beat(beat_one(OPCODE_SET, key, tag, random32()));
      void'(send(OPCODE_GET, key));

      // a value beat with another tag is consumed
      tag = take_tag();
      push_beat(beat_one(OPCODE_SET, key, tag, random32()));
      push_beat(value_beat(tag ^ 32'h0100_0000, random512()));
      void'(send(OPCODE_GET, key));

      // an extra value beat whose low control bits read as a seed write
      beat = value_beat(take_tag(), random512());
      beat[517:514] = OPCODE_SEED;
      push_beat(beat);
      void'(send(OPCODE_GET, key));

      // beats of type 0 and 3
      push_beat(typed_beat(2'd0, take_tag(), random512()));
      push_beat(typed_beat(2'd3, take_tag(), random512()));
      void'(send(OPCODE_SET, key, random512()));
      void'(send(OPCODE_GET, key));
      wait_rest();
      read_counters();

      // a set followed by a beat of type 0
      tag = take_tag();
      push_beat(beat_one(OPCODE_SET, key, tag, random32()));
      push_beat(typed_beat(2'd0, take_tag(), random512()));

      // good traffic after the framing faults
      void'(send(OPCODE_SET, key, random512()));
      void'(send(OPCODE_INCR, key, delta_operand(7)));
      void'(send(OPCODE_GET, key));
      void'(send(OPCODE_GET, fresh_key()));
      wait_rest();
    endtask

    task length_case();
      key_t short_key;
      key_t long_key;
      key_t full_key;
      key_t cut_key;

      short_key = text_key("ab", 2);
      long_key = text_key("ab", 3);
      void'(send(OPCODE_SET, short_key, random512()));
      void'(send(OPCODE_GET, long_key));
      void'(send(OPCODE_SET, long_key, random512()));
      void'(send(OPCODE_GET, short_key));
      void'(send(OPCODE_GET, long_key));
      void'(send(OPCODE_INCR, short_key, delta_operand(3)));
      void'(send(OPCODE_GET, long_key));

      full_key = fresh_key(32);
      full_key.bytes[255:248] = 8'h00;
      cut_key = full_key;
      cut_key.length = 6'd31;
      void'(send(OPCODE_SET, full_key, random512()));
      void'(send(OPCODE_GET, cut_key));
      void'(send(OPCODE_INCR, cut_key, delta_operand(1)));
      void'(send(OPCODE_SET, cut_key, random512()));
      void'(send(OPCODE_GET, full_key));
      void'(send(OPCODE_GET, cut_key));
      wait_idle();
    endtask

    // a seed write right behind operations on one key waits for their last
    // engine access, and the operations after it see their results
    task seed_barrier_case();
      key_t key;
      string name;
      logic [511:0] word;
      logic [511:0] incremented;
      logic [31:0] seed_tag;
      int index;
      int unsigned incr_response;

      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      word = random512();
      incremented = word;
      incremented[63:0] = word[63:0] + 64'd11;
      void'(send(OPCODE_SET, key, word));
      void'(send(OPCODE_INCR, key, delta_operand(11)));
      seed_tag = send(OPCODE_SEED, config_key(0), {242'd0, random_seed_word()});
      void'(send(OPCODE_GET, key));
      void'(send(OPCODE_INCR, key, delta_operand(5)));
      void'(send(OPCODE_GET, key));
      wait_idle();

      index = -1;
      foreach (engine.requests[i]) begin
        if (engine.requests[i].key == name && engine.requests[i].write && engine.requests[i].value == incremented) begin
          index = i;
        end
      end
      if (index < 0) begin
        check_fail("the incr before the seed write never wrote its result", seed_tag);
      end else begin
        incr_response = engine.response_after(engine.requests[index].tag, engine.requests[index].transferred);
        if (reference.answer_cycle[seed_tag] <= incr_response) begin
          check_fail($sformatf("seed write answered in cycle %0d, before the last engine access of an earlier request (cycle %0d)",
                               reference.answer_cycle[seed_tag], incr_response), seed_tag);
        end
      end
    endtask

    // a second response to a released station tag is dropped and counted
    task duplicate_point(int delay);
      key_t key;
      key = fresh_key();
      engine.preload(key, random512());
      engine.duplicate_delay[key_name(key)] = delay;
      void'(send(OPCODE_GET, key));
      wait_idle();
      void'(send(OPCODE_SET, key, random512()));
      void'(send(OPCODE_GET, key));
      wait_idle();
    endtask

    task duplicate_case();
      duplicate_point(1);
      duplicate_point(4);
      duplicate_point(20);
      read_counters();
    endtask

    // Two operations on buckets of one bucket-table word, the second gap
    // cycles behind the first. The bucket images of the stages between them
    // must take the first operation's new tail in its own byte only. The
    // second operation is a get on a key whose set waits behind a held head,
    // so it must link behind that set and answer its value.
    task bucket_word_point(int get_position, int other_position, int gap);
      key_t head_key;
      key_t key;
      key_t other_key;
      logic [31:0] tag;
      int word_index;

      word_index = random_below(64);
      head_key = fresh_key_in_bucket(8 * word_index + get_position);
      key = fresh_key_in_bucket(8 * word_index + get_position);
      other_key = fresh_key_in_bucket(8 * word_index + other_position);
      engine.preload(head_key, random512());
      engine.preload(key, random512());
      engine.preload(other_key, random512());
      engine.hold_key[key_name(head_key)] = 1;
      void'(send(OPCODE_GET, head_key));
      tag = send(OPCODE_SET, key, random512());
      wait_accepted(tag);
      wait_cycles(8);
      tag = send(OPCODE_GET, other_key);
      wait_accepted(tag);
      wait_cycles(gap);
      tag = send(OPCODE_GET, key);
      wait_accepted(tag);
      wait_cycles(8);
      engine.release_key(key_name(head_key), cycle + 1);
      wait_idle();
    endtask

    task bucket_word_sweep();
      for (int position = 0; position < 8; position++) begin
        for (int gap = 0; gap < 4; gap++) begin
          bucket_word_point(position, position, gap);
          bucket_word_point(position, (position + 1 + random_below(7)) % 8, gap);
        end
      end
    endtask

    task test_review();
      engine.round_trip_low = 30;
      engine.round_trip_high = 30;

      // finding 1: completion in the tail-check and decide cycles
      completion_sweep(OPCODE_GET, OPCODE_GET, 1, 0);
      completion_sweep(OPCODE_GET, OPCODE_GET, 0, 0);
      completion_sweep(OPCODE_SET, OPCODE_GET, 1, 0);
      completion_sweep(OPCODE_GET, OPCODE_GET, 1, 1);
      completion_sweep(OPCODE_GET, OPCODE_GET, 0, 1);
      completion_sweep(OPCODE_SET, OPCODE_GET, 1, 1);

      // findings 2 and 3: chains on one key
      chain_sweep(OPCODE_GET, OPCODE_GET, OPCODE_GET);
      chain_sweep(OPCODE_GET, OPCODE_GET, OPCODE_INCR);
      chain_sweep(OPCODE_SET, OPCODE_GET, OPCODE_GET);
      chain_sweep(OPCODE_GET, OPCODE_SET, OPCODE_GET);

      // finding 5: value beat in the completion cycle
      value_beat_sweep(OPCODE_GET);
      value_beat_sweep(OPCODE_INCR);

      // value beat against the returned words that the capture register writes
      value_write_sweep();

      // finding 8: missing and extra value beats
      framing_case();

      // finding 9: keys that differ only in length
      length_case();

      // finding 13: seed write behind operations on one key
      seed_barrier_case();

      // finding 14: duplicate response to a released tag
      duplicate_case();

      // bucket images: new tails of two buckets in one table word
      bucket_word_sweep();
    endtask

    // issues: forwarding into atomics, an error on a set while a get on its
    // key is deciding, and starvation of a set behind a bucket head

    task starvation_case();
      key_t first_key;
      key_t second_key;
      int bucket;
      int index;
      int unsigned head_response;

      bucket = random_below(512);
      second_key = fresh_key_in_bucket(bucket);
      first_key = fresh_key_in_bucket(bucket);
      engine.preload(first_key, random512());
      engine.preload(second_key, random512());
      engine.round_trip_key[key_name(second_key)] = 100;
      void'(send(OPCODE_GET, second_key));
      void'(send(OPCODE_SET, first_key, random512()));
      repeat (200) begin
        void'(send(OPCODE_GET, first_key));
      end
      wait_idle();

      head_response = engine.last_response_cycle(key_name(second_key));
      index = engine.first_request(key_name(first_key), 1, 0);
      if (index < 0) begin
        check_fail("a set waiting behind another key of its bucket never reached the engine");
      end else if (engine.requests[index].presented > head_response + 64) begin
        check_fail($sformatf("a set behind another key of its bucket was presented %0d cycles after that head completed, under gets of its own key every cycle; the bound is 64",
                             engine.requests[index].presented - head_response));
      end
    endtask

    // forwarding to an atomic keeps the whole word; spaced waits for each
    // set to complete first, so the atomic reads the table instead
    task atomic_word_case(bit spaced);
      key_t key;
      logic [511:0] word;
      key = fresh_key();
      engine.preload(key, random512());
      word = random512();
      void'(send(OPCODE_SET, key, word));
      if (spaced) wait_idle();
      void'(send(OPCODE_CAS, key, cas_operands(~word[63:0], random64())));
      void'(send(OPCODE_GET, key));
      word = random512();
      void'(send(OPCODE_SET, key, word));
      if (spaced) wait_idle();
      void'(send(OPCODE_INCR, key, delta_operand(random_below(100000))));
      void'(send(OPCODE_GET, key));
      word = random512();
      void'(send(OPCODE_SET, key, word));
      if (spaced) wait_idle();
      void'(send(OPCODE_DECR, key, delta_operand(word[63:0] + 64'd9)));
      void'(send(OPCODE_GET, key));
      word = random512();
      void'(send(OPCODE_SET, key, word));
      if (spaced) wait_idle();
      void'(send(OPCODE_CAS, key, cas_operands(word[63:0], random64())));
      void'(send(OPCODE_GET, key));
      void'(send(OPCODE_DECR, key, delta_operand(3)));
      void'(send(OPCODE_GET, key));
      wait_idle();
    endtask

    // error on a set in flight, its response offset cycles after the beat
    // one of a get on its key; the retry must succeed and the get answer the
    // set's value
    task set_error_point(int offset);
      key_t key;
      string name;
      logic [31:0] set_tag;
      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      engine.add_error_rule(key, 1, 1);
      engine.hold_key[name] = 1;
      set_tag = send(OPCODE_SET, key, random512());
      wait_request(name);
      wait_cycles(2);
      release_against_next_beat(name, offset, 0);
      void'(send(OPCODE_GET, key));
      wait_idle();
      if (engine.request_count(name, 1, 0) != 2) begin
        check_fail($sformatf("a set with one error response was sent %0d times, expected 2", engine.request_count(name, 1, 0)), set_tag);
      end
    endtask

    // A CAS successor at a hand-over while CAS operations on other keys hold
    // CAS registers between their table read and their answer. With two
    // registers free it takes the word at once and writes in t + 8, without
    // a table read. With fewer it is woken and reads the table, which holds
    // the head's word because the head completed. C wakes it at the
    // hand-over in t + 1, so with a register free then it is selected in
    // t + 2 and sends its read in t + 5, as behind a CAS that does not swap.
    // With every register held it waits in the station, and the answer of
    // the first holder frees the register that it takes, so its read follows
    // that answer within CAS_PICK_CYCLES. Each response presented meanwhile
    // is taken within eight cycles. With extras, more CAS operations on other
    // keys, accepted after the successor, wait for a register too, and none
    // of them reads the table before the successor does.
    task cas_register_case(int head_opcode, bit head_swaps, int holders, int extras = 0);
      key_t key;
      key_t holder;
      key_t holder_keys[$];
      string name;
      string label;
      logic [511:0] word;
      logic [511:0] operand;
      logic [31:0] head_tag;
      logic [31:0] cas_tag;
      logic [31:0] holder_tags[$];
      key_t extra_keys[$];
      logic [63:0] compare;
      logic [63:0] swap;
      int index;
      int unsigned since;
      int unsigned t;
      int unsigned freed;
      int unsigned read_cycle;
      int unsigned expected_read;
      int reads[$];
      int writes[$];
      int bucket;
      int held;
      bit woken_case;
      bit waiting_case;
      int turns;

      key = fresh_key();
      name = key_name(key);
      bucket = bucket_of(key, reference.seed);
      word = distinct_lanes();
      engine.preload(key, word);
      engine.hold_key[name] = 1;
      engine.round_trip_key[name] = 20;
      label = $sformatf("cas behind %s%s with %0d CAS registers held by other keys and %0d CAS waiting", operation_name(head_opcode),
                        head_opcode == OPCODE_CAS && !head_swaps ? string'(" that does not swap") : string'(""), holders, extras);
      // A CAS head gives its own register back at its answer, in the cycle of
      // the hand-over, so the cases behind one hold one or three registers
      // and never leave the count of free ones to that cycle. Behind three
      // holders and a CAS head the successor is woken, and the head's
      // register is free by its pick.
      held = holders + (head_opcode == OPCODE_CAS ? 1 : 0);
      woken_case = holders > CAS_REGISTERS - 2;
      waiting_case = woken_case && head_opcode != OPCODE_CAS && holders == CAS_REGISTERS;

      since = cycle;
      operand = writing_operand(head_opcode, word[63:0]);
      if (head_opcode == OPCODE_CAS && !head_swaps) begin
        operand = cas_operands(~word[63:0], random64());
      end
      head_tag = send(head_opcode, key, operand);
      settle();
      cas_tag = send(OPCODE_CAS, key, cas_operands(reference.words[name][63:0], random64()));
      for (int i = 0; i < holders; i++) begin
        holder = fresh_key_in_bucket((bucket + 64 * (i + 1)) % 512);
        engine.preload(holder, random512());
        engine.hold_key[key_name(holder)] = 1;
        engine.round_trip_key[key_name(holder)] = 20;
        holder_keys.push_back(holder);
        compare = random64();
        swap = random64();
        holder_tags.push_back(send(OPCODE_CAS, holder, cas_operands(compare, swap)));
      end
      settle();
      wait_owed(holders + 1);
      for (int i = 0; i < extras; i++) begin
        holder = fresh_key_in_bucket((bucket + 64 * (holders + 1) + 5 * (i + 1)) % 512);
        engine.preload(holder, random512());
        engine.round_trip_key[key_name(holder)] = 20;
        extra_keys.push_back(holder);
        compare = random64();
        swap = random64();
        void'(send(OPCODE_CAS, holder, cas_operands(compare, swap)));
      end
      settle();
      wait_cycles(4);

      engine.release_key(name, cycle + 1);
      wait_answer(head_tag);
      wait_cycles(40);
      foreach (holder_keys[i]) begin
        engine.release_key(key_name(holder_keys[i]), cycle + 1 + 8 * i);
      end
      wait_idle();

      if (head_opcode == OPCODE_CAS && !head_swaps) begin
        t = reference.answer_cycle[head_tag] - 2;
      end else begin
        t = head_response(name, head_opcode, since);
      end
      request_indices(name, 0, t, reads);
      request_indices(name, 1, t, writes);
      if (!woken_case) begin
        if (reads.size() != 0) begin
          check_fail($sformatf("%s read the table instead of taking the head's word", label), cas_tag);
          show_key_history(name);
        end
        if (writes.size() != 1) begin
          check_fail($sformatf("%s: %0d table writes after its head, expected 1", label, writes.size()), cas_tag);
          show_key_history(name);
        end else if (engine.requests[writes[0]].presented != t + 8) begin
          check_fail($sformatf("%s: table write presented in cycle t + %0d, expected t + 8 (t = %0d)", label,
                               int'(engine.requests[writes[0]].presented) - int'(t), t), cas_tag);
        end
        expected_successors++;
        return;
      end

      // woken: one read of the head's word, then its write
      if (reads.size() != 1 || writes.size() != 1) begin
        check_fail($sformatf("%s: %0d table reads and %0d writes after its head, expected one of each, since with %0d of %0d CAS registers held C does not take it",
                             label, reads.size(), writes.size(), held, CAS_REGISTERS), cas_tag);
        show_key_history(name);
        return;
      end
      read_cycle = engine.requests[reads[0]].presented;
      if (engine.requests[writes[0]].presented < read_cycle) begin
        check_fail($sformatf("%s: table write presented in cycle %0d, before its table read in cycle %0d", label,
                             engine.requests[writes[0]].presented, read_cycle), cas_tag);
      end
      if (!waiting_case) begin
        expected_read = t + 5;
        if (read_cycle != expected_read) begin
          check_fail($sformatf("%s: table read presented in cycle t + %0d, expected t + %0d with a CAS register free (t = %0d)", label,
                               int'(read_cycle) - int'(t), expected_read - t, t), cas_tag);
        end
        return;
      end

      // every register held: the first holder's answer frees the one it takes
      freed = reference.answer_cycle[holder_tags[0]];
      if (read_cycle <= freed) begin
        check_fail($sformatf("%s: table read presented in cycle %0d, before a CAS register was free (cycle %0d)", label, read_cycle, freed), cas_tag);
      end else if (read_cycle > freed + CAS_PICK_CYCLES) begin
        check_fail($sformatf("%s: table read presented in cycle %0d, %0d cycles after the answer that freed a CAS register (cycle %0d), the bound is %0d",
                             label, read_cycle, read_cycle - freed, freed, CAS_PICK_CYCLES), cas_tag);
      end
      foreach (extra_keys[i]) begin
        index = engine.first_request(key_name(extra_keys[i]), 0, since);
        if (index >= 0 && engine.requests[index].presented < read_cycle) begin
          check_fail($sformatf("%s: a CAS on another key accepted after the successor read the table in cycle %0d, before the successor (cycle %0d)",
                               label, engine.requests[index].presented, read_cycle), cas_tag);
          break;
        end
      end
      turns = 0;
      foreach (engine.responses[i]) begin
        if (engine.responses[i].presented >= t + 4 && engine.responses[i].presented < read_cycle) begin
          turns++;
          if (engine.responses[i].transferred - engine.responses[i].presented > 8) begin
            check_fail($sformatf("%s: a response presented in cycle t + %0d while the successor waits was taken in t + %0d, the bound is 8 cycles (t = %0d)",
                                 label, engine.responses[i].presented - t, engine.responses[i].transferred - t, t), cas_tag);
          end
        end
      end
      if (turns == 0) begin
        check_fail($sformatf("bench: %s: no response was presented while the successor waits", label), cas_tag);
      end
      $display("BENCH forward: %s, read presented at t + %0d, %0d cycles after the first holder's answer", label, read_cycle - t, read_cycle - freed);
    endtask

    // The model's case of the value read port lost three cycles in a row. A
    // set and two incr on one key, the first incr's write answered error
    // once, and an incr on another key whose read response comes while the
    // capture register holds the first incr's write response, so that the
    // response waits in the skid entry and reads its slot in the capture
    // register, and the station read of the other incr's write replays. The
    // delay moves the other incr against the chain. Every answer and every
    // table write must keep the order of arrival.
    task value_read_point(int delay);
      key_t key;
      key_t other_key;
      string name;
      logic [511:0] value;
      logic [31:0] tags[$];
      int bucket;

      bucket = random_below(512);
      key = fresh_key_in_bucket(bucket);
      other_key = fresh_key_in_bucket((bucket + 256) % 512);
      name = key_name(key);
      engine.preload(other_key, random512());
      engine.round_trip_key[name] = 4;
      engine.round_trip_key[key_name(other_key)] = 4;
      value = distinct_lanes();
      tags.push_back(send(OPCODE_SET, key, value));
      tags.push_back(send(OPCODE_INCR, key, delta_operand(1)));
      tags.push_back(send(OPCODE_INCR, key, delta_operand(1)));
      wait_request(name);
      engine.add_error_rule(key, 1, 1);
      wait_cycles(delay);
      tags.push_back(send(OPCODE_INCR, other_key, delta_operand(1)));
      foreach (tags[i]) begin
        wait_answer(tags[i]);
      end
      wait_idle();
      if (engine.request_count(name, 1, 0) != 4 || engine.request_count(name, 0, 0) != 0) begin
        check_fail($sformatf("set, incr, incr with one failed incr write, another incr %0d cycles on: %0d table writes and %0d reads, expected 4 writes",
                             delay, engine.request_count(name, 1, 0), engine.request_count(name, 0, 0)), tags[1]);
        show_key_history(name);
      end
    endtask

    task value_read_sweep();
      for (int delay = 0; delay <= 16; delay++) begin
        value_read_point(delay);
      end
    endtask

    // CAS order: CAS operations alone on a few keys, every one present, with
    // compare and swap operands of 0 or 1, so that same-key CAS successors
    // form on every key while the CAS registers are all held and new CAS
    // operations keep arriving. A CAS successor that C does not take at its
    // head's hand-over waits for a register from its head's answer. No CAS
    // accepted after it may be picked or taken later than that and send its
    // first table request (a read, or the write of a successor taken
    // without one) before the waiting successor sends its own, and each
    // waiting successor is answered within the interface manual's bound.
    // A pick is taken as three cycles before its read reaches the port, and
    // a take as seven before its write, and CAS_ORDER_SLACK allows for picks
    // that wait behind older ones.

    logic [31:0] cas_order_tags[$];
    string       cas_order_names[$];

    task cas_order_offer();
      key_t key;
      if (west_queue.size() == 0 && !west_presenting && reference.expected.num() < random_range(36, 47)) begin
        key = pool[random_below(pool.size())];
        cas_order_tags.push_back(send(OPCODE_CAS, key, cas_operands(64'(random_below(2)), 64'(random_below(2)))));
        cas_order_names.push_back(key_name(key));
      end
      tick();
    endtask

    task cas_order_case();
      key_t key;
      logic [511:0] word;
      int base;
      int unsigned since;
      int unsigned start;

      engine.round_trip_low = CAS_ORDER_LATENCY_LOW;
      engine.round_trip_high = CAS_ORDER_LATENCY_HIGH;
      base = random_below(512);
      pool.delete();
      for (int i = 0; i < CAS_ORDER_KEYS; i++) begin
        key = fresh_key_in_bucket((base + 11 * i) % 512);
        word = random512();
        word[63:0] = 64'(random_below(2));
        engine.preload(key, word);
        pool.push_back(key);
      end
      cas_order_tags.delete();
      cas_order_names.delete();
      since = cycle;
      start = cycle;
      while (cycle < start + CAS_ORDER_CYCLES) begin
        cas_order_offer();
      end
      wait_idle(2 * CAS_WAIT_LIMIT);
      cas_order_check(since);
    endtask

    function void cas_order_check(int unsigned since);
      int          operations[string][$];
      int          previous[string];
      int          first_cycle[$];
      bit          first_write[$];
      int          requests_of[$];
      int          waiting[$];
      int unsigned wait_start[$];
      int unsigned wait_end[$];
      int unsigned head_answer;
      int          pointer[string];
      int          index;
      int          reads;
      int          writes;
      int          violations;
      int          shown;
      int          taken_cycle;
      int unsigned round_trip;
      int unsigned round_trip_longest;
      int unsigned hold;
      int unsigned hold_longest;
      int unsigned register_wait;
      int unsigned answer_wait_cycles;
      int unsigned register_longest;
      int unsigned answer_longest;
      int          late;
      string       name;
      logic [31:0] tag;
      logic [31:0] head_tag;
      bit          incomplete;

      // the table requests of each CAS: those of its key sent before its
      // answer and after the answer of the CAS before it on the key
      incomplete = 0;
      round_trip_longest = 0;
      hold_longest = 0;
      register_longest = 0;
      answer_longest = 0;
      foreach (cas_order_tags[i]) begin
        first_cycle.push_back(-1);
        first_write.push_back(0);
        requests_of.push_back(0);
        if (!reference.answer_cycle.exists(cas_order_tags[i])) begin
          incomplete = 1;
        end
      end
      if (incomplete) begin
        check_fail("CAS order: a CAS of the case has no answer, so the order is not checked");
        return;
      end
      foreach (cas_order_tags[i]) begin
        operations[cas_order_names[i]].push_back(i);
        pointer[cas_order_names[i]] = 0;
      end
      foreach (engine.requests[r]) begin
        if (engine.requests[r].presented < since) begin
          continue;
        end
        name = engine.requests[r].key;
        if (!operations.exists(name)) begin
          check_fail($sformatf("CAS order: a table request from station tag %0d for a key of no CAS of the case", engine.requests[r].tag));
          continue;
        end
        while (pointer[name] < operations[name].size() &&
               reference.answer_cycle[cas_order_tags[operations[name][pointer[name]]]] <= engine.requests[r].presented) begin
          pointer[name]++;
        end
        if (pointer[name] >= operations[name].size()) begin
          check_fail($sformatf("CAS order: a table request from station tag %0d in cycle %0d after the answer of every CAS on its key",
                               engine.requests[r].tag, engine.requests[r].presented));
          continue;
        end
        index = operations[name][pointer[name]];
        if (requests_of[index] == 0) begin
          first_cycle[index] = engine.requests[r].presented;
          first_write[index] = engine.requests[r].write;
        end
        requests_of[index]++;
        round_trip = engine.response_after(engine.requests[r].tag, engine.requests[r].transferred);
        if (round_trip == 0) begin
          check_fail($sformatf("CAS order: no response to the table request from station tag %0d in cycle %0d", engine.requests[r].tag,
                               engine.requests[r].transferred));
        end else if (round_trip - engine.requests[r].transferred + 1 > round_trip_longest) begin
          round_trip_longest = round_trip - engine.requests[r].transferred + 1;
        end
      end

      // each CAS: a read, a read and a write, a write alone or nothing, and
      // a write exactly when it answers stored
      foreach (cas_order_tags[i]) begin
        tag = cas_order_tags[i];
        writes = reference.answer_status[tag] == STATUS_STORED;
        reads = requests_of[i] - writes;
        if (reads < 0 || reads > 1 || (requests_of[i] == 1 && first_write[i] != writes)) begin
          check_fail($sformatf("CAS order: the CAS accepted in cycle %0d answered status %0d after %0d table requests, which fit no CAS",
                               reference.beat_one_cycle[tag], reference.answer_status[tag], requests_of[i]), tag);
        end
        if (requests_of[i] > 0 && !first_write[i]) begin
          hold = reference.answer_cycle[tag] - (first_cycle[i] - 3);
          if (hold > hold_longest) begin
            hold_longest = hold;
          end
        end
      end

      // waiting successors: linked behind the CAS before them on their key
      // and not taken at its hand-over
      foreach (cas_order_tags[i]) begin
        tag = cas_order_tags[i];
        name = cas_order_names[i];
        if (previous.exists(name)) begin
          head_tag = cas_order_tags[previous[name]];
          head_answer = reference.answer_cycle[head_tag];
          if (head_answer > reference.beat_one_cycle[tag] + 8 &&
              !(requests_of[i] > 0 && first_write[i] && first_cycle[i] <= head_answer + CAS_TAKE_WINDOW) &&
              !(requests_of[i] == 0 && reference.answer_cycle[tag] <= head_answer + CAS_TAKE_WINDOW)) begin
            waiting.push_back(i);
            wait_start.push_back(head_answer);
            wait_end.push_back(requests_of[i] > 0 ? first_cycle[i] : reference.answer_cycle[tag] - 4);
          end
        end
        previous[name] = i;
      end

      // order
      violations = 0;
      shown = 0;
      foreach (waiting[w]) begin
        for (int x = waiting[w] + 1; x < cas_order_tags.size(); x++) begin
          if (requests_of[x] == 0) begin
            continue;
          end
          taken_cycle = first_cycle[x] - (first_write[x] ? 7 : 3);
          if (taken_cycle > int'(wait_start[w]) + CAS_ORDER_SLACK && first_cycle[x] < int'(wait_end[w])) begin
            violations++;
            if (shown < 3) begin
              check_fail($sformatf("CAS order: a CAS accepted in cycle %0d sent its table %s in cycle %0d, before the CAS successor accepted in cycle %0d, which waited for a CAS register from its head's answer in cycle %0d and sent its first table request in cycle %0d",
                                   reference.beat_one_cycle[cas_order_tags[x]], first_write[x] ? string'("write") : string'("read"), first_cycle[x],
                                   reference.beat_one_cycle[cas_order_tags[waiting[w]]], wait_start[w], wait_end[w]), cas_order_tags[waiting[w]]);
              shown++;
            end
          end
        end
      end
      if (violations > 0) begin
        check_fail($sformatf("CAS order: %0d table requests of CAS operations were sent before that of a CAS successor accepted before them and waiting for a CAS register",
                             violations));
      end

      // bound
      late = 0;
      foreach (waiting[w]) begin
        tag = cas_order_tags[waiting[w]];
        register_wait = wait_end[w] - wait_start[w];
        answer_wait_cycles = reference.answer_cycle[tag] - wait_start[w];
        if (register_wait > register_longest) begin
          register_longest = register_wait;
        end
        if (answer_wait_cycles > answer_longest) begin
          answer_longest = answer_wait_cycles;
        end
        if (register_wait > CAS_WAIT_LIMIT || answer_wait_cycles > CAS_WAIT_LIMIT + CAS_HOLD_CYCLES) begin
          if (late == 0) begin
            check_fail($sformatf("CAS order: the CAS successor accepted in cycle %0d sent its first table request %0d cycles and was answered %0d cycles after its head's answer, the bounds are %0d and %0d",
                                 reference.beat_one_cycle[tag], register_wait, answer_wait_cycles, CAS_WAIT_LIMIT, CAS_WAIT_LIMIT + CAS_HOLD_CYCLES), tag);
          end
          late++;
        end
      end
      if (late > 1) begin
        check_fail($sformatf("CAS order: %0d CAS successors waited past the bound", late));
      end

      // the premises of the bound
      if (round_trip_longest > CAS_ORDER_ROUND_TRIP) begin
        check_fail($sformatf("CAS order: a table round trip of %0d cycles, the holding time assumes %0d at most", round_trip_longest, CAS_ORDER_ROUND_TRIP));
      end
      if (hold_longest > CAS_HOLD_CYCLES) begin
        check_fail($sformatf("CAS order: a CAS held its register for %0d cycles from its pick to its answer, the holding time is %0d", hold_longest, CAS_HOLD_CYCLES));
      end
      if (waiting.size() < 20) begin
        check_fail($sformatf("bench: the CAS order case made %0d CAS successors that wait for a register, it needs 20", waiting.size()));
      end

      $display("BENCH issues: CAS order, %0d CAS operations, %0d successors waited for a CAS register, the longest round trip %0d cycles, the longest holding time %0d cycles (holding time %0d, bound %0d times that)",
               cas_order_tags.size(), waiting.size(), round_trip_longest, hold_longest, CAS_HOLD_CYCLES, CAS_WAIT_HOLDS);
      $display("FIGURE cas_register_wait %0d", register_longest);
      $display("FIGURE cas_successor_wait %0d", answer_longest);
      $display("FIGURE cas_successor_bound %0d", CAS_WAIT_LIMIT + CAS_HOLD_CYCLES);
    endfunction

    task test_issues();
      engine.round_trip_low = 40;
      engine.round_trip_high = 40;

      atomic_word_case(0);
      atomic_word_case(1);

      for (int offset = -2; offset <= 9; offset++) begin
        set_error_point(offset);
      end

      starvation_case();

      // the value read port lost three cycles in a row
      value_read_sweep();
    endtask

    // reset: mid-traffic with requests outstanding, late responses in the
    // drain window, the first access after the window, and resets in a row

    task reset_traffic(int operations);
      for (int i = 0; i < operations; i++) begin
        random_operation(50, 50, 0);
      end
    endtask

    task check_first_access();
      if (first_west_after_reset != reset_exit + 4 + DRAIN_WINDOW) begin
        check_fail($sformatf("first west transfer after the reset at edge E + %0d, expected E + 4 + W", first_west_after_reset - reset_exit));
      end
    endtask

    // west_ready stays high up to edge R + 2, so enough gets wait that one
    // is still presented through the reset and the drain window
    task reset_in_traffic(int low_cycles);
      west_queue.delete();
      for (int i = 0; i < 6; i++) begin
        void'(send(OPCODE_GET, pool[i]));
      end
      reset_block(low_cycles);
    endtask

    // reset while a chain of gets hands its word along, with table requests
    // of other keys outstanding whose responses come in the drain window
    int chain_answered;

    task wait_response(string name, int limit = 1000);
      int unsigned start;
      start = cycle;
      while (engine.last_response_cycle(name) == 0) begin
        tick();
        if (cycle - start > limit) begin
          check_fail($sformatf("no table response for key %s within %0d cycles", name, limit));
          return;
        end
      end
    endtask

    task chain_reset_case(int length);
      key_t key;
      string name;
      logic [31:0] tags[$];
      int unsigned t;
      int unsigned since;

      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      east_ready_percent = 100;
      engine.round_trip_low = 150;
      engine.round_trip_high = 300;
      start_shadow();
      reset_traffic(40);
      engine.hold_key[name] = 1;
      void'(send(OPCODE_GET, key));
      for (int i = 0; i < length; i++) begin
        tags.push_back(send(OPCODE_GET, key));
      end
      wait_request(name);
      settle();
      wait_cycles(8);
      engine.release_key(name, cycle + 1);
      wait_response(name);
      t = engine.last_response_cycle(name);
      use_shadow = 0;

      // The reset register samples rst_n low at edge R = t + 7, so the
      // answers of the chain at edges t + 3 to R + 2 are the last ones.
      wait_until(t + 6);
      if (engine.owed_count() == 0) begin
        check_fail("bench: no table request outstanding at the reset in a chain");
      end
      reset_in_traffic(4);
      chain_answered = 0;
      foreach (tags[i]) begin
        if (reference.answer_cycle.exists(tags[i])) begin
          chain_answered++;
        end
      end
      if (chain_answered != 7) begin
        check_fail($sformatf("%0d of a chain's %0d gets answered before a reset at edge t + 7, expected 7 (edges t + 3 to t + 9)",
                             chain_answered, length));
      end
      wait_drain_end();
      wait_cycles(3);
      check_first_access();
      wait_idle();

      // the same chain after the reset, alone, then other traffic
      engine.round_trip_low = 20;
      engine.round_trip_high = 80;
      since = cycle;
      void'(send(OPCODE_GET, key));
      repeat (length) begin
        void'(send(OPCODE_GET, key));
      end
      wait_idle();
      if (engine.request_count(name, 0, since) != 1) begin
        check_fail($sformatf("after the reset, a chain of %0d gets behind one head sent %0d table reads, expected 1", length,
                             engine.request_count(name, 0, since)));
      end
      read_counters();
      start_shadow();
      reset_traffic(200);
      wait_idle();
      use_shadow = 0;
    endtask

    task test_reset();
      for (int i = 0; i < 200; i++) begin
        pool.push_back(fresh_key());
        if (i % 2 == 0) begin
          engine.preload(pool[i], random512());
        end
      end
      start_shadow();
      engine.round_trip_low = 150;
      engine.round_trip_high = 300;
      east_ready_percent = 70;

      // reset in mid-traffic with requests outstanding at the engine
      reset_traffic(300);
      wait_cycles(260);
      if (engine.owed_count() == 0) begin
        check_fail("bench: no table request outstanding at the reset");
      end
      use_shadow = 0;
      reset_in_traffic(6);
      wait_drain_end();
      wait_cycles(3);
      check_first_access();
      wait_idle();
      read_counters();

      // traffic after the reset
      start_shadow();
      engine.round_trip_low = 20;
      engine.round_trip_high = 80;
      reset_traffic(200);
      wait_idle();

      // four resets in a row with responses from before the first
      engine.round_trip_low = 350;
      engine.round_trip_high = 420;
      reset_traffic(100);
      wait_cycles(120);
      use_shadow = 0;
      for (int i = 0; i < 3; i++) begin
        reset_in_traffic(3);
        wait_cycles(8);
      end
      reset_in_traffic(4);
      wait_drain_end();
      wait_cycles(3);
      check_first_access();
      wait_idle();
      read_counters();

      start_shadow();
      engine.round_trip_low = 20;
      engine.round_trip_high = 80;
      reset_traffic(200);
      wait_idle();
      use_shadow = 0;

      // reset in the middle of a chain
      chain_reset_case(20);
    endtask

    // backpressure: random valid and ready on every port, late responses,
    // a small key pool with same-bucket keys, chains and forwarding

    task test_backpressure();
      key_t key;
      for (int b = 0; b < 24; b++) begin
        for (int k = 0; k < 2; k++) begin
          key = fresh_key_in_bucket((61 * b) % 512);
          pool.push_back(key);
          if (chance(75)) begin
            engine.preload(key, random512());
          end
        end
      end
      start_shadow();
      west_valid_percent = 70;
      east_ready_percent = 40;
      engine.request_ready_percent = 50;
      engine.round_trip_low = 5;
      engine.round_trip_high = 100;
      for (int i = 0; i < 800; i++) begin
        random_operation(40, 25, 35);
      end
      wait_idle(8000);
      use_shadow = 0;
    endtask

    // errors: single errors under traffic, failures beyond the retry limit,
    // retry disabled, and responses with a tag nobody waits for

    task test_errors();
      key_t key;
      int opcode;
      string name;
      logic [511:0] word;
      logic [31:0] tag;
      int unsigned failed;
      int index;

      for (int i = 0; i < 40; i++) begin
        pool.push_back(fresh_key());
        engine.preload(pool[i], random512());
      end
      engine.round_trip_low = 20;
      engine.round_trip_high = 60;

      // single errors, never more than the retry limit on one operation
      start_shadow();
      engine.error_percent = 15;
      west_valid_percent = 80;
      for (int i = 0; i < 500; i++) begin
        random_operation(40, 30, 30);
      end
      wait_idle();
      engine.error_percent = 0;
      west_valid_percent = 100;
      use_shadow = 0;

      // a set failing on every attempt with an incr and a get behind it
      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      word = random512();
      engine.add_error_rule(key, 1, 4);
      tag = send_failing(OPCODE_SET, key, word);
      void'(send(OPCODE_INCR, key, delta_operand(17)));
      void'(send(OPCODE_GET, key));
      wait_idle();
      if (engine.write_count(name, word) != 4) begin
        check_fail($sformatf("a set failing on every attempt was sent %0d times, expected 4", engine.write_count(name, word)), tag);
      end
      failed = engine.last_error_cycle(name);
      index = engine.first_request_after(name, failed);
      if (index < 0) begin
        check_fail("the incr behind a failed set sent no table request", tag);
      end else if (engine.requests[index].presented != failed + 4) begin
        check_fail($sformatf("incr behind a failed set: table request presented in cycle t + %0d, expected t + 4",
                             int'(engine.requests[index].presented) - int'(failed)), tag);
      end

      // forwarding off: gets behind a failing set read the table
      write_enables(2'b10);
      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      engine.add_error_rule(key, 1, 4);
      tag = send_failing(OPCODE_SET, key, random512());
      void'(send(OPCODE_GET, key));
      void'(send(OPCODE_GET, key));
      wait_idle();
      failed = engine.last_error_cycle(name);
      if (engine.request_count(name, 0, failed) != 2) begin
        check_fail($sformatf("with forwarding off, %0d table reads followed a failed set, expected 2", engine.request_count(name, 0, failed)), tag);
      end
      write_enables(2'b11);

      // forwarding on: a get right behind a failing set may answer the set's
      // value, a listed weakness that the reference accepts
      key = fresh_key();
      engine.preload(key, random512());
      engine.add_error_rule(key, 1, 4);
      void'(send_failing(OPCODE_SET, key, random512()));
      void'(send(OPCODE_GET, key));
      void'(send(OPCODE_INCR, key, delta_operand(2)));
      void'(send(OPCODE_GET, key));
      wait_idle();

      // a get head failing on every attempt with a set behind it
      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      engine.add_error_rule(key, 0, 4);
      tag = send_failing(OPCODE_GET, key);
      void'(send(OPCODE_SET, key, random512()));
      void'(send(OPCODE_GET, key));
      wait_idle();
      failed = engine.last_error_cycle(name);
      index = engine.first_request_after(name, failed);
      if (index < 0) begin
        check_fail("the set behind a failed get sent no table request", tag);
      end else if (engine.requests[index].presented != failed + 4) begin
        check_fail($sformatf("set behind a failed get: table request presented in cycle t + %0d, expected t + 4",
                             int'(engine.requests[index].presented) - int'(failed)), tag);
      end

      // three errors, then the fourth attempt stores
      key = fresh_key();
      name = key_name(key);
      word = random512();
      engine.add_error_rule(key, 1, 3);
      tag = send(OPCODE_SET, key, word);
      void'(send(OPCODE_GET, key));
      wait_idle();
      if (engine.write_count(name, word) != 4) begin
        check_fail($sformatf("a set with three errors was sent %0d times, expected 4", engine.write_count(name, word)), tag);
      end

      // retry disabled: the first error answers at once
      write_enables(2'b01);
      key = fresh_key();
      name = key_name(key);
      engine.preload(key, random512());
      word = random512();
      engine.add_error_rule(key, 1, 1);
      tag = send_failing(OPCODE_SET, key, word);
      wait_idle();
      void'(send(OPCODE_GET, key));
      wait_idle();
      if (engine.write_count(name, word) != 1) begin
        check_fail($sformatf("with retry off, a failing set was sent %0d times, expected 1", engine.write_count(name, word)), tag);
      end
      write_enables(2'b11);

      // responses with station tags that nobody waits for
      wait_rest();
      for (int i = 0; i < 3; i++) begin
        engine.inject_unknown(random_below(ENTRIES), cycle);
        wait_cycles(6);
      end
      for (int i = 0; i < 10; i++) begin
        opcode = chance(50) ? OPCODE_GET : OPCODE_SET;
        key = pool[random_below(pool.size())];
        void'(send(opcode, key, random512()));
      end
      wait_idle();
      read_counters();
    endtask

    // config: exact counters at rest, forwarding off, seed changes, reserved
    // opcodes and bad lengths

    // two gets on keys of one bucket serialize: the second reads the table
    // only after the first has its response
    task serial_check(key_t first_key, key_t second_key, bit same_bucket, string label);
      int unsigned since;
      int unsigned first_response;
      int index;
      engine.round_trip_key[key_name(first_key)] = 150;
      engine.round_trip_key[key_name(second_key)] = 20;
      since = cycle;
      void'(send(OPCODE_GET, first_key));
      void'(send(OPCODE_GET, second_key));
      wait_idle();
      first_response = engine.last_response_cycle(key_name(first_key));
      index = engine.first_request(key_name(second_key), 0, since);
      if (index < 0) begin
        check_fail($sformatf("%s: the second get sent no table request", label));
      end else if (same_bucket && engine.requests[index].transferred < first_response) begin
        check_fail($sformatf("%s: gets on two keys of one bucket did not serialize", label));
      end else if (!same_bucket && engine.requests[index].transferred > first_response) begin
        check_fail($sformatf("%s: gets on keys of different buckets serialized", label));
      end
    endtask

    task seed_case();
      logic [269:0] old_seed;
      logic [269:0] new_seed;
      key_t new_first;
      key_t new_second;
      key_t old_first;
      key_t old_second;

      old_seed = reference.seed;
      new_seed = random_seed_word();
      do begin
        new_first = key_in_bucket(random_below(512), 32, new_seed);
        new_second = key_in_bucket(bucket_of(new_first, new_seed), 32, new_seed);
      end while (bucket_of(new_first, old_seed) == bucket_of(new_second, old_seed));
      do begin
        old_first = key_in_bucket(random_below(512), 32, old_seed);
        old_second = key_in_bucket(bucket_of(old_first, old_seed), 32, old_seed);
      end while (bucket_of(old_first, new_seed) == bucket_of(old_second, new_seed));
      engine.preload(new_first, random512());
      engine.preload(new_second, random512());
      engine.preload(old_first, random512());
      engine.preload(old_second, random512());

      serial_check(old_first, old_second, 1, "reset seed, one bucket");
      serial_check(new_first, new_second, 0, "reset seed, two buckets");
      write_seed(new_seed);
      serial_check(new_first, new_second, 1, "new seed, one bucket");
      serial_check(old_first, old_second, 0, "new seed, two buckets");
    endtask

    // Keys of one bucket that differ in one key bit, and in the few other bits
    // that keep the bucket: for every key bit, under a seed and under its
    // complement, so that every seed bit takes part once. The second get of
    // each pair must wait for the first.
    task hash_neighbour_round(logic [269:0] seed, int first_bit, int count);
      key_t first[$];
      key_t second[$];
      key_t key;
      int bucket;
      int index;
      int unsigned since;
      int unsigned first_response;

      bucket = random_below(512);
      for (int i = 0; i < count; i++) begin
        bucket = (bucket + 9) % 512;
        key = key_in_bucket(bucket, 32, seed);
        first.push_back(key);
        second.push_back(bucket_neighbour(key, first_bit + i, seed));
        engine.preload(first[i], random512());
        engine.preload(second[i], random512());
        engine.round_trip_key[key_name(first[i])] = 100;
        engine.round_trip_key[key_name(second[i])] = 10;
      end
      since = cycle;
      foreach (first[i]) begin
        void'(send(OPCODE_GET, first[i]));
      end
      foreach (second[i]) begin
        void'(send(OPCODE_GET, second[i]));
      end
      wait_idle();
      foreach (first[i]) begin
        first_response = engine.last_response_cycle(key_name(first[i]));
        index = engine.first_request(key_name(second[i]), 0, since);
        if (index < 0) begin
          check_fail($sformatf("key bit %0d: the second get of a bucket pair sent no table request", first_bit + i));
        end else if (engine.requests[index].transferred < first_response) begin
          check_fail($sformatf("key bit %0d: gets on two keys of one bucket that differ in that bit did not serialize", first_bit + i));
        end
      end
    endtask

    task hash_neighbour_case();
      logic [269:0] seed;
      seed = random_seed_word();
      for (int flip = 0; flip < 2; flip++) begin
        write_seed(seed);
        for (int first_bit = 0; first_bit < 256; first_bit += ENTRIES / 2) begin
          hash_neighbour_round(seed, first_bit, first_bit + ENTRIES / 2 > 256 ? 256 - first_bit : ENTRIES / 2);
        end
        seed = ~seed;
      end
    endtask

    task test_config();
      key_t keys[8];
      int reserved[8] = '{5, 6, 7, 11, 12, 13, 14, 15};
      key_t bad;

      for (int i = 0; i < 8; i++) begin
        keys[i] = fresh_key();
      end
      engine.preload(keys[2], random512());
      engine.preload(keys[5], random512());
      engine.preload(keys[6], random512());

      // three gets forwarded from sets in flight
      void'(send(OPCODE_SET, keys[0], random512()));
      void'(send(OPCODE_GET, keys[0]));
      void'(send(OPCODE_SET, keys[1], random512()));
      void'(send(OPCODE_GET, keys[1]));
      void'(send(OPCODE_GET, keys[1]));
      wait_rest();

      // gets and atomics from the table
      void'(send(OPCODE_GET, keys[2]));
      void'(send(OPCODE_GET, keys[3]));
      void'(send(OPCODE_INCR, keys[2], delta_operand(40)));
      void'(send(OPCODE_DECR, keys[5], delta_operand(64'hffff_ffff_ffff_ffff)));
      void'(send(OPCODE_CAS, keys[0], cas_operands(reference.words[key_name(keys[0])][63:0], random64())));
      void'(send(OPCODE_INCR, keys[4], delta_operand(1)));
      wait_rest();
      reference.forwarded_known = 1;
      reference.forwarded_exact = 3;
      read_counters();

      // forwarding off: a get behind a set in flight reads the table
      write_enables(2'b10);
      void'(send(OPCODE_SET, keys[6], random512()));
      void'(send(OPCODE_GET, keys[6]));
      wait_rest();
      if (engine.request_count(key_name(keys[6]), 0, 0) != 1) begin
        check_fail("with forwarding off, a get behind a set in flight did not read the table");
      end
      write_enables(2'b11);
      read_counters();

      // the seed moves keys between buckets
      seed_case();

      // reserved opcodes and bad key lengths
      foreach (reserved[i]) begin
        void'(send(reserved[i], fresh_key()));
      end
      bad = fresh_key();
      bad.length = 6'd0;
      void'(send(OPCODE_GET, bad));
      void'(send(OPCODE_CAS, bad, cas_operands(1, 2)));
      bad = fresh_key(32);
      bad.length = 6'd33;
      void'(send(OPCODE_SET, bad, random512()));
      bad.length = 6'd40;
      void'(send(OPCODE_INCR, bad, delta_operand(1)));
      bad.length = 6'd63;
      void'(send(OPCODE_DECR, bad, delta_operand(1)));
      void'(send(OPCODE_GET, bad));
      wait_rest();
      read_counters();

      // keys one bit apart in one bucket
      hash_neighbour_case();
    endtask

    // entries: every station entry answered with each kind of failing status
    // up to the retry limit, atomics and CAS among them, a set that completes
    // while a forwarded get reads its slot, and CAS operations that wait for
    // a CAS register

    // An idle station hands out its entries from entry 0 in arrival order in
    // this design. The cases below depend on that only for which entries they
    // reach, never for a check.

    function logic [15:0] statuses(int first, int second = 0, int third = 0, int fourth = 0);
      return {8'd0, 2'(fourth), 2'(third), 2'(second), 2'(first)};
    endfunction

    function logic [511:0] victim_operand(int opcode, logic [511:0] word);
      case (opcode)
        OPCODE_SET: return random512();
        OPCODE_INCR: return delta_operand(random_below(1000));
        OPCODE_DECR: return delta_operand(random_below(1000));
        OPCODE_CAS: return cas_operands(word[63:0], random64());
        default: return '0;
      endcase
    endfunction

    // One victim and one successor on its key per pair, on buckets of their
    // own, all sent before the first table response so that together they
    // hold every entry. The victim's first attempts on its key are answered
    // with the given statuses. shift sends a filler first, which moves the
    // victims to the odd entries.
    task outcome_round(int victim_opcode, int successor_opcode, int read_attempts, logic [15:0] read_statuses,
                       int write_attempts, logic [15:0] write_statuses, bit failing, int shift);
      key_t key;
      logic [31:0] last_tag;
      logic [511:0] word;
      logic [511:0] operand;
      int bucket;

      bucket = random_below(512);
      if (shift != 0) begin
        key = fresh_key_in_bucket(bucket);
        engine.hold_key[key_name(key)] = 1;
        last_tag = send(OPCODE_GET, key);
      end
      for (int i = 0; i < (ENTRIES - shift + 1) / 2; i++) begin
        bucket = (bucket + 9) % 512;
        key = fresh_key_in_bucket(bucket);
        word = random512();
        engine.preload(key, word);
        engine.hold_key[key_name(key)] = 1;
        if (read_attempts > 0) begin
          engine.add_status_rule(key, 0, read_attempts, read_statuses);
        end
        if (write_attempts > 0) begin
          engine.add_status_rule(key, 1, write_attempts, write_statuses);
        end
        operand = victim_operand(victim_opcode, word);
        if (failing) begin
          last_tag = send_failing(victim_opcode, key, operand);
        end else begin
          last_tag = send(victim_opcode, key, operand);
        end
        if (2 * i + 1 + shift < ENTRIES) begin
          operand = victim_operand(successor_opcode, word);
          last_tag = send(successor_opcode, key, operand);
        end
      end
      wait_accepted(last_tag);
      wait_cycles(12);
      engine.release_all(cycle + 1);
      wait_idle(8000);
    endtask

    task outcome_rounds(int victim_opcode, int successor_opcode, int read_attempts, logic [15:0] read_statuses,
                        int write_attempts, logic [15:0] write_statuses, bit failing);
      outcome_round(victim_opcode, successor_opcode, read_attempts, read_statuses, write_attempts, write_statuses, failing, 0);
      outcome_round(victim_opcode, successor_opcode, read_attempts, read_statuses, write_attempts, write_statuses, failing, 1);
    endtask

    // A set whose response comes while a forwarded get reads its slot stays
    // done until the read ends and then frees its entry, so that the next
    // operation on its bucket, on another key, becomes a new chain head.
    // Held gets fill the entries below the sets.
    int forwarded_from_completing;

    task holding_step(key_t set_key, int offset);
      key_t key;
      logic [31:0] tag;
      int unsigned since;
      since = cycle;
      tag = send(OPCODE_GET, set_key);
      wait_accepted(tag);
      engine.release_key(key_name(set_key), longint'(reference.beat_one_cycle[tag]) + offset);
      wait_answer(tag);
      if (engine.request_count(key_name(set_key), 0, since) == 0) begin
        forwarded_from_completing++;
      end
      key = fresh_key_in_bucket(bucket_of(set_key, reference.seed));
      engine.preload(key, random512());
      tag = send(OPCODE_GET, key);
      wait_answer(tag, 300);
    endtask

    task holding_chunk(int first_entry, int count, int offset);
      key_t key;
      key_t sets[$];
      int bucket;
      int unsigned start;

      bucket = random_below(512);
      for (int i = 0; i < first_entry + count; i++) begin
        bucket = (bucket + 9) % 512;
        key = fresh_key_in_bucket(bucket);
        engine.preload(key, random512());
        engine.hold_key[key_name(key)] = 1;
        if (i < first_entry) begin
          void'(send(OPCODE_GET, key));
        end else begin
          sets.push_back(key);
          void'(send(OPCODE_SET, key, random512()));
        end
      end
      start = cycle;
      while (engine.owed_count() < first_entry + count && cycle - start < 1000) begin
        tick();
      end
      foreach (sets[i]) begin
        holding_step(sets[i], offset);
      end
      engine.release_all(cycle + 1);
      wait_idle();
    endtask

    // CAS operations that wait for a CAS register are picked oldest first.
    // With the south port always ready no station issue replays here, so
    // their table reads leave in arrival order. Held gets fill the station
    // beside four CAS operations that hold the registers, and each waiting
    // CAS takes the entry of the held get released for it. A round takes a
    // plan of all the entries: its last four hold the registers, and
    // the waiters' age order runs through the others in the plan's
    // order. Each time a register frees, the oldest waiter is picked while
    // the next one is eligible too, so that every neighbouring pair of
    // waiters in the plan meets in the age matrix as the oldest and the
    // second oldest eligible entry.
    key_t waiters[$];
    int unsigned waiters_since;
    bit pair_seen[int];
    int order_rounds;
    int order_waiters;
    int order_placed;

    task release_parked(string name);
      engine.release_key(name, cycle + 1);
      wait_cycles(4);
    endtask

    task cas_order_round(int plan[$], string label);
      key_t key;
      string parked_at[int];
      bit holder_entry[int];
      int order[$];
      logic [31:0] first_tag;
      logic [31:0] tag;
      logic [63:0] compare;
      logic [63:0] swap;
      int bucket;
      int index;
      int previous;
      int previous_entry;
      int placed;
      int unsigned start;

      waiters.delete();
      parked.delete();
      for (int i = ENTRIES - CAS_REGISTERS; i < ENTRIES; i++) begin
        holder_entry[plan[i]] = 1;
      end
      bucket = random_below(512);
      for (int i = 0; i < ENTRIES; i++) begin
        bucket = (bucket + 9) % 512;
        key = fresh_key_in_bucket(bucket);
        engine.hold_key[key_name(key)] = 1;
        if (!holder_entry.exists(i)) begin
          engine.preload(key, random512());
          parked.push_back(key);
          void'(send(OPCODE_GET, key));
        end else begin
          swap = random64();
          compare = random64();
          void'(send(OPCODE_CAS, key, cas_operands(compare, swap)));
        end
      end
      start = cycle;
      while (engine.owed_count() < ENTRIES && cycle - start < 1000) begin
        tick();
      end
      foreach (parked[i]) begin
        parked_at[engine.station_tag_of(key_name(parked[i]))] = key_name(parked[i]);
      end
      foreach (plan[i]) begin
        if (parked_at.exists(plan[i])) begin
          order.push_back(plan[i]);
        end
      end
      if (order.size() != parked.size()) begin
        check_fail($sformatf("%s: %0d held gets are in %0d of the planned entries", label, parked.size(), order.size()));
      end

      // the waiters stop in turn at the decide stage until an entry frees
      waiters_since = cycle;
      foreach (order[i]) begin
        bucket = (bucket + 9) % 512;
        waiters.push_back(fresh_key_in_bucket(bucket));
        swap = random64();
        compare = random64();
        tag = send(OPCODE_CAS, waiters[i], cas_operands(compare, swap));
        if (i == 0) begin
          first_tag = tag;
        end
      end
      wait_accepted(first_tag);
      wait_cycles(8);
      foreach (order[i]) begin
        release_parked(parked_at[order[i]]);
      end
      parked.delete();
      wait_accepted(tag);
      wait_cycles(12);
      engine.release_all(cycle + 1);
      wait_idle();

      placed = 0;
      previous = 0;
      previous_entry = -1;
      foreach (waiters[i]) begin
        index = engine.first_request(key_name(waiters[i]), 0, waiters_since);
        if (index < 0) begin
          check_fail($sformatf("%s: waiting CAS %0d of %0d sent no table read", label, i, waiters.size()));
          break;
        end
        if (engine.requests[index].tag == order[i]) begin
          placed++;
        end
        if (i > 0 && int'(engine.requests[index].transferred) <= previous) begin
          check_fail($sformatf("%s: waiting CAS %0d of %0d (station tag %0d) read the table in cycle %0d, not after the older one (cycle %0d)",
                               label, i, waiters.size(), engine.requests[index].tag, engine.requests[index].transferred, previous));
        end
        if (previous_entry >= 0) begin
          pair_seen[previous_entry * 64 + int'(engine.requests[index].tag)] = 1;
        end
        previous = engine.requests[index].transferred;
        previous_entry = engine.requests[index].tag;
      end
      order_rounds++;
      order_waiters += waiters.size();
      order_placed += placed;
    endtask

    function void order_plan(bit descending, ref int plan[$]);
      plan.delete();
      for (int i = 0; i < ENTRIES - CAS_REGISTERS; i++) begin
        plan.push_back(descending ? ENTRIES - CAS_REGISTERS - 1 - i : i);
      end
      for (int i = ENTRIES - CAS_REGISTERS; i < ENTRIES; i++) begin
        plan.push_back(i);
      end
    endfunction

    // The zigzag plans start, start + 1, start - 1, start + 2, ... up to
    // start + ENTRIES / 2, modulo ENTRIES, for start = 0 to ENTRIES / 2 - 1,
    // each forwards and backwards. For an even number of entries they hold
    // every ordered pair of entries once as neighbours.
    function void zigzag_plan(int start, bit backwards, ref int plan[$]);
      int entry;
      plan.delete();
      for (int i = 0; i < ENTRIES; i++) begin
        if (i == 0) begin
          entry = start;
        end else if (i % 2 == 1) begin
          entry = start + (i + 1) / 2;
        end else begin
          entry = start - i / 2;
        end
        entry = ((entry % ENTRIES) + ENTRIES) % ENTRIES;
        if (backwards) begin
          plan.push_front(entry);
        end else begin
          plan.push_back(entry);
        end
      end
    endfunction

    task report_order(string name);
      $display("BENCH %s: %0d rounds of waiting CAS, %0d of %0d waiters in their planned entries, %0d of %0d ordered entry pairs picked as oldest and next",
               name, order_rounds, order_placed, order_waiters, pair_seen.num(), ENTRIES * (ENTRIES - 1));
    endtask

    task test_age();
      int plan[$];
      engine.round_trip_low = 8;
      engine.round_trip_high = 16;
      for (int start = 0; start < ENTRIES / 2; start++) begin
        for (int backwards = 0; backwards <= 1; backwards++) begin
          string label;
          label = $sformatf("age order %0d", start);
          if (backwards) begin
            label = {label, " backwards"};
          end
          zigzag_plan(start, backwards, plan);
          cas_order_round(plan, label);
        end
      end
      report_order("age");
    endtask

    // A tail whose response neither completes nor releases it (an error or a
    // status that does not fit, with retries left) stays live in that cycle.
    // The response comes in the P4 cycle of an operation on its key, which
    // must link behind it, so that its table request follows the tail's
    // retry. Held gets on buckets of their own take the entries below.
    key_t tail_parked[$];
    int   tail_base;

    task retry_tail_point(int head_opcode, int status, int slot);
      key_t key;
      string name;
      logic [31:0] tag;
      logic [511:0] operand;
      int indices[$];
      int unsigned cycles[$];
      int unsigned since;

      key = fresh_key_in_bucket((tail_base + 1 + 2 * slot) % 512);
      name = key_name(key);
      engine.preload(key, random512());
      engine.hold_key[name] = 1;
      engine.add_status_rule(key, head_opcode == OPCODE_SET, 1, statuses(status));
      since = cycle;
      operand = random512();
      void'(send(head_opcode, key, operand));
      wait_request(name);
      wait_cycles(2);
      operand = delta_operand(random_below(1000));
      release_against_next_beat(name, 5, 0);
      tag = send(head_opcode == OPCODE_GET ? OPCODE_SET : OPCODE_INCR, key, operand);
      wait_answer(tag);

      foreach (engine.requests[i]) begin
        if (engine.requests[i].key == name && engine.requests[i].transferred >= since) begin
          indices.push_back(i);
        end
      end
      engine.response_cycles(name, since, cycles);
      if (cycles.size() < 2 || indices.size() < 3) begin
        check_fail($sformatf("%s answered status %0d on a tail: %0d table requests and %0d responses on its key, expected at least 3 and 2",
                             operation_name(head_opcode), status, indices.size(), cycles.size()), tag);
      end else if (engine.requests[indices[2]].presented <= cycles[1]) begin
        check_fail($sformatf("%s answered status %0d in the decide cycle of a %s on its key: the %s's table request in cycle %0d came before the retry's response in cycle %0d (station tag %0d)",
                             operation_name(head_opcode), status, operation_name(head_opcode == OPCODE_GET ? OPCODE_SET : OPCODE_INCR),
                             operation_name(head_opcode == OPCODE_GET ? OPCODE_SET : OPCODE_INCR), engine.requests[indices[2]].presented, cycles[1],
                             engine.requests[indices[0]].tag), tag);
      end
      wait_idle();
    endtask

    task retry_tail_entry(int entry);
      key_t key;
      tail_parked.delete();
      tail_base = random_below(512);
      for (int i = 0; i < entry; i++) begin
        key = fresh_key_in_bucket((tail_base + 2 * i) % 512);
        engine.preload(key, random512());
        engine.hold_key[key_name(key)] = 1;
        tail_parked.push_back(key);
        void'(send(OPCODE_GET, key));
      end
      settle();
      wait_owed(entry);
      retry_tail_point(OPCODE_GET, ENGINE_STORED, 0);
      retry_tail_point(OPCODE_GET, ENGINE_ERROR, 1);
      retry_tail_point(OPCODE_SET, ENGINE_HIT, 2);
      retry_tail_point(OPCODE_SET, ENGINE_MISS, 3);
      engine.release_all(cycle + 1);
      wait_idle();
    endtask

    task test_entries();
      engine.round_trip_low = 8;
      engine.round_trip_high = 16;

      // reads: stored, then error, then the table's word; all four attempts
      // failing, the last with stored
      outcome_rounds(OPCODE_GET, OPCODE_SET, 2, statuses(ENGINE_STORED, ENGINE_ERROR), 0, 0, 0);
      outcome_rounds(OPCODE_GET, OPCODE_GET, 4, statuses(ENGINE_ERROR, ENGINE_STORED, ENGINE_ERROR, ENGINE_STORED), 0, 0, 1);

      // writes: miss, then error; all four failing, the last with hit
      outcome_rounds(OPCODE_SET, OPCODE_INCR, 0, 0, 2, statuses(ENGINE_MISS, ENGINE_ERROR), 0);
      outcome_rounds(OPCODE_SET, OPCODE_INCR, 0, 0, 4, statuses(ENGINE_HIT, ENGINE_MISS, ENGINE_ERROR, ENGINE_HIT), 1);

      // atomics: a failed read and failed writes, and all four attempts of
      // either failing
      outcome_rounds(OPCODE_INCR, OPCODE_GET, 1, statuses(ENGINE_STORED), 3, statuses(ENGINE_HIT, ENGINE_ERROR, ENGINE_MISS), 0);
      outcome_rounds(OPCODE_CAS, OPCODE_GET, 1, statuses(ENGINE_STORED), 2, statuses(ENGINE_ERROR, ENGINE_HIT), 0);
      outcome_rounds(OPCODE_DECR, OPCODE_GET, 0, 0, 4, statuses(ENGINE_MISS, ENGINE_ERROR, ENGINE_HIT, ENGINE_ERROR), 1);
      outcome_rounds(OPCODE_CAS, OPCODE_GET, 4, statuses(ENGINE_STORED, ENGINE_ERROR, ENGINE_STORED, ENGINE_ERROR), 0, 0, 1);
      outcome_rounds(OPCODE_CAS, OPCODE_GET, 0, 0, 4, statuses(ENGINE_HIT, ENGINE_ERROR, ENGINE_MISS, ENGINE_ERROR), 1);

      // retry off: the first failing status answers engine error
      write_enables(2'b01);
      outcome_rounds(OPCODE_GET, OPCODE_SET, 1, statuses(ENGINE_STORED), 0, 0, 1);
      outcome_rounds(OPCODE_SET, OPCODE_INCR, 0, 0, 1, statuses(ENGINE_MISS), 1);
      outcome_rounds(OPCODE_INCR, OPCODE_GET, 0, 0, 1, statuses(ENGINE_HIT), 1);
      write_enables(2'b11);

      // retried tails in the decide cycle of an operation behind them
      for (int entry = 0; entry < ENTRIES - 1; entry++) begin
        retry_tail_entry(entry);
      end

      // set completing under a forwarded get, with its response in the
      // cycle after the get's decision and in the one after that
      forwarded_from_completing = 0;
      for (int offset = 6; offset <= 7; offset++) begin
        for (int first_entry = 0; first_entry < ENTRIES; first_entry += 8) begin
          holding_chunk(first_entry, 8, offset);
        end
      end
      $display("BENCH entries: %0d gets forwarded from a set that completed while they read it", forwarded_from_completing);

      begin
        int plan[$];
        order_plan(0, plan);
        cas_order_round(plan, "CAS order up");
        order_plan(1, plan);
        cas_order_round(plan, "CAS order down");
      end
      report_order("entries");
    endtask

    // liveness: a chain of gets fed one a cycle beside an incr on another
    // key, with an engine that counts its latency in open cycles only, and a
    // parked successor of a head in the highest entries beside a hot key
    // whose chain parks at waiting responses

    logic [31:0] traced_tags[$];
    string       traced_names[$];
    int          traced_opcodes[$];
    int unsigned successor_longest;

    function logic [31:0] send_traced(int opcode, key_t key, logic [511:0] value = '0);
      logic [31:0] tag;
      tag = send(opcode, key, value);
      traced_tags.push_back(tag);
      traced_names.push_back(key_name(key));
      traced_opcodes.push_back(opcode);
      return tag;
    endfunction

    function void start_trace();
      traced_tags.delete();
      traced_names.delete();
      traced_opcodes.delete();
      closed_run = 0;
      closed_longest = 0;
      closed_longest_end = 0;
    endfunction

    function int unsigned answer_wait(logic [31:0] tag, logic [31:0] head_tag);
      if (!reference.answer_cycle.exists(tag) || !reference.answer_cycle.exists(head_tag)) begin
        return 0;
      end
      if (reference.answer_cycle[tag] <= reference.answer_cycle[head_tag]) begin
        return 0;
      end
      return reference.answer_cycle[tag] - reference.answer_cycle[head_tag];
    endfunction

    function void check_closed_runs(string label);
      $display("BENCH liveness: %s, the longest run of closed cycles with a table request outstanding is %0d cycles, up to cycle %0d", label,
               closed_longest, closed_longest_end);
      if (closed_longest > CLOSED_RUN_LIMIT) begin
        check_fail($sformatf("%s: south_rsp_ready low for %0d cycles in a row up to cycle %0d while a table request was outstanding, the bound is %0d",
                             label, closed_longest, closed_longest_end, CLOSED_RUN_LIMIT));
      end
    endfunction

    // An operation whose predecessor on its key, the operation accepted just
    // before it, has not answered by its beat one may wait behind it. Its wait
    // is counted from the predecessor's answer when it answers later. This
    // also counts the table round trip of a new chain head whose predecessor
    // completed before its P4 and answered after its beat one, which is far
    // below the bound.
    function void check_successor_waits(string label);
      logic [31:0] previous[string];
      logic [31:0] tag;
      logic [31:0] head_tag;
      int unsigned delay;
      int late;
      successor_longest = 0;
      late = 0;
      foreach (traced_tags[i]) begin
        tag = traced_tags[i];
        if (previous.exists(traced_names[i])) begin
          head_tag = previous[traced_names[i]];
          if (reference.answer_cycle.exists(head_tag) && reference.beat_one_cycle.exists(tag) &&
              reference.answer_cycle[head_tag] > reference.beat_one_cycle[tag]) begin
            delay = answer_wait(tag, head_tag);
            if (delay > successor_longest) begin
              successor_longest = delay;
            end
            if (delay > SUCCESSOR_WAIT_LIMIT) begin
              if (late == 0) begin
                check_fail($sformatf("%s: %s accepted in cycle %0d answered in cycle %0d, %0d cycles after the answer of the operation ahead of it on its key, the bound is %0d",
                                     label, operation_name(traced_opcodes[i]),
                                     reference.beat_one_cycle[tag], reference.answer_cycle[tag], delay, SUCCESSOR_WAIT_LIMIT), tag);
              end
              late++;
            end
          end
        end
        previous[traced_names[i]] = tag;
      end
      if (late > 1) begin
        check_fail($sformatf("%s: %0d successors answered more than %0d cycles after the operation ahead of them", label, late, SUCCESSOR_WAIT_LIMIT));
      end
      $display("BENCH liveness: %s, the longest wait of a successor from the answer ahead of it is %0d cycles", label, successor_longest);
    endfunction

    // A get head on key B whose read response is transferred 20 cycles after
    // its beat one, 40 gets on B behind it one a cycle, an incr on key A of
    // another bucket, then a get on B in every cycle. The engine counts its
    // latency in open cycles only and presents nothing while the port stays
    // closed, so the incr is answered only if the port opens while the chain
    // goes on.
    task fed_chain_case(int gets);
      key_t chain_key;
      key_t other_key;
      string chain_name;
      string other_name;
      logic [31:0] head_tag;
      logic [31:0] incr_tag;
      int unsigned since;
      int unsigned t;
      int index;
      int latency;
      int reads;

      chain_key = fresh_key();
      chain_name = key_name(chain_key);
      other_key = fresh_key_in_bucket((bucket_of(chain_key, reference.seed) + 256) % 512);
      other_name = key_name(other_key);
      engine.preload(chain_key, distinct_lanes());
      engine.preload(other_key, random512());
      engine.count_open_cycles = 1;
      engine.round_trip_low = FED_LATENCY + 2;
      engine.round_trip_high = FED_LATENCY + 2;
      engine.round_trip_key[chain_name] = FED_HEAD_ROUND_TRIP;
      start_trace();
      since = cycle;

      head_tag = send_traced(OPCODE_GET, chain_key);
      repeat (40) begin
        void'(send_traced(OPCODE_GET, chain_key));
      end
      incr_tag = send_traced(OPCODE_INCR, other_key, delta_operand(random_below(1000)));
      repeat (gets) begin
        void'(send_traced(OPCODE_GET, chain_key));
      end
      settle();
      wait_idle();
      engine.count_open_cycles = 0;
      engine.round_trip_key.delete(chain_name);

      t = head_response(chain_name, OPCODE_GET, since);
      if (reference.beat_one_cycle.exists(head_tag)) begin
        $display("BENCH liveness: fed chain, the head's read response transferred %0d cycles after its beat one", t - reference.beat_one_cycle[head_tag]);
      end
      reads = engine.request_count(chain_name, 0, since);
      if (reads != 1 || engine.request_count(chain_name, 1, since) != 0) begin
        check_fail($sformatf("fed chain: %0d gets on one key sent %0d table reads and %0d writes, expected the head's read alone", gets + 41, reads,
                             engine.request_count(chain_name, 1, since)));
      end
      if (!reference.answer_cycle.exists(incr_tag)) begin
        check_fail("fed chain: the incr on another key has no answer", incr_tag);
      end else begin
        latency = reference.answer_cycle[incr_tag] - reference.beat_one_cycle[incr_tag];
        $display("FIGURE fed_chain_incr_cycles %0d", latency);
        index = engine.first_request(other_name, 0, since);
        if (index >= 0) begin
          $display("BENCH liveness: fed chain, the incr's table read presented %0d cycles after its beat one, its response transferred %0d cycles after it",
                   engine.requests[index].presented - reference.beat_one_cycle[incr_tag],
                   engine.response_after(engine.requests[index].tag, engine.requests[index].transferred) - engine.requests[index].transferred);
        end
        index = engine.first_request(other_name, 1, since);
        if (index >= 0) begin
          $display("BENCH liveness: fed chain, the incr's table write presented %0d cycles after its beat one, its response transferred %0d cycles after it",
                   engine.requests[index].presented - reference.beat_one_cycle[incr_tag],
                   engine.response_after(engine.requests[index].tag, engine.requests[index].transferred) - engine.requests[index].transferred);
        end
        if (latency > FED_ATOMIC_LIMIT) begin
          check_fail($sformatf("fed chain: the incr on another key was answered %0d cycles after its beat one, the bound is %0d", latency, FED_ATOMIC_LIMIT),
                     incr_tag);
        end
      end
      check_closed_runs("fed chain");
      $display("FIGURE fed_chain_closed_cycles %0d", closed_longest);
      check_successor_waits("fed chain");
      $display("FIGURE fed_chain_successor_wait %0d", successor_longest);
    endtask

    // One operation of the hot-key traffic: a get on the hot key, or a get,
    // set, incr or CAS on one of the other keys, whose CAS compares equal to
    // the word as sent in about half the cases.
    function void hot_key_operation(key_t hot, ref int beats);
      key_t key;
      string name;
      logic [63:0] current;
      if (chance(HOT_OPERATION_PERCENT)) begin
        void'(send_traced(OPCODE_GET, hot));
        beats++;
        return;
      end
      key = pool[random_below(pool.size())];
      name = key_name(key);
      current = shadow.words[name][63:0];
      case (random_below(4))
        0: begin
          void'(send_traced(OPCODE_GET, key));
          beats++;
        end
        1: begin
          void'(send_traced(OPCODE_SET, key, random512()));
          beats += 2;
        end
        2: begin
          void'(send_traced(OPCODE_INCR, key, delta_operand(random_below(5000))));
          beats += 2;
        end
        default: begin
          void'(send_traced(OPCODE_CAS, key, cas_operands(chance(50) ? current : random64(), random64())));
          beats += 2;
        end
      endcase
    endfunction

    // Held gets on buckets of their own take entries 0 to ENTRIES - 3, a get
    // head on key K entry ENTRIES - 2 and a CAS behind it that does not swap
    // the last entry, ENTRIES - 1. A get on K behind the CAS waits for an
    // entry, and the hot-key traffic follows it. The held gets answer, the
    // traffic takes their entries and the hot key's chain starts, and the
    // head's response comes later in a stream of the last held responses. The
    // response presented after the head's waits, so the CAS or the get is
    // parked behind a head in one of the two highest entries, while the hot
    // key's chain parks behind heads of lower entries.
    task hot_key_case(int beats);
      key_t hot;
      key_t parked_key;
      key_t key;
      key_t fillers[$];
      string parked_name;
      logic [31:0] head_tag;
      logic [31:0] cas_tag;
      logic [31:0] get_tag;
      int base;
      int sent;
      int unsigned since;
      int unsigned start;
      int unsigned delay;
      int tag;

      engine.round_trip_low = 2;
      engine.round_trip_high = HOT_LATENCY_HIGH + 2;
      base = random_below(512);
      hot = fresh_key_in_bucket(base);
      engine.preload(hot, distinct_lanes());
      pool.delete();
      for (int i = 0; i < HOT_OTHER_KEYS; i++) begin
        key = fresh_key_in_bucket((base + 5 * (i + 1)) % 512);
        engine.preload(key, random512());
        pool.push_back(key);
      end
      parked_key = fresh_key_in_bucket((base + 5 * (HOT_OTHER_KEYS + 1)) % 512);
      parked_name = key_name(parked_key);
      engine.preload(parked_key, distinct_lanes());
      engine.hold_key[parked_name] = 1;
      start_trace();
      since = cycle;

      for (int i = 0; i < ENTRIES - 2; i++) begin
        key = fresh_key_in_bucket((base + 5 * (HOT_OTHER_KEYS + 2 + i)) % 512);
        engine.preload(key, random512());
        engine.hold_key[key_name(key)] = 1;
        fillers.push_back(key);
        void'(send_traced(OPCODE_GET, key));
      end
      settle();
      wait_owed(ENTRIES - 2);
      head_tag = send_traced(OPCODE_GET, parked_key);
      cas_tag = send_traced(OPCODE_CAS, parked_key, cas_operands(~reference.words[parked_name][63:0], random64()));
      settle();
      wait_owed(ENTRIES - 1);
      foreach (fillers[i]) begin
        tag = engine.station_tag_of(key_name(fillers[i]));
        if (tag != i) begin
          check_fail($sformatf("bench: held get %0d took station entry %0d, the case needs entry %0d", i, tag, i));
        end
      end
      tag = engine.station_tag_of(parked_name);
      if (tag != ENTRIES - 2) begin
        check_fail($sformatf("bench: the head on key K took station entry %0d, the case needs entry %0d", tag, ENTRIES - 2));
      end
      get_tag = send_traced(OPCODE_GET, parked_key);
      refused.delete();
      record_refused = 1;

      start_shadow();
      sent = 0;
      while (sent < beats) begin
        hot_key_operation(hot, sent);
      end
      use_shadow = 0;

      start = cycle;
      for (int i = 0; i < ENTRIES - 2 - HOT_LAST_HELD; i++) begin
        engine.release_key(key_name(fillers[i]), start + 1 + i);
      end
      wait_cycles(HOT_HEAD_DELAY);
      start = cycle;
      engine.release_key(parked_name, start + 1);
      for (int i = ENTRIES - 2 - HOT_LAST_HELD; i < ENTRIES - 2; i++) begin
        engine.release_key(key_name(fillers[i]), start + 2 + i - (ENTRIES - 2 - HOT_LAST_HELD));
      end
      settle();
      wait_idle();

      if (engine.request_count(parked_name, 0, since) != 1 || engine.request_count(parked_name, 1, since) != 0) begin
        check_fail($sformatf("hot key: a get head, a CAS and a get on key K sent %0d table reads and %0d writes, expected the head's read alone",
                             engine.request_count(parked_name, 0, since), engine.request_count(parked_name, 1, since)), cas_tag);
        show_key_history(parked_name);
      end
      // The CAS leaves C in the cycle before its answer's transfer, and C
      // takes the get there unless a response was refused in the cycle
      // before. A CAS that C took at the head's hand-over answers at most
      // four cycles after the head, three steps in C and one turn of the east
      // port, so a later answer shows that it was parked.
      record_refused = 0;
      if (!reference.answer_cycle.exists(head_tag) || !reference.answer_cycle.exists(cas_tag) || !reference.answer_cycle.exists(get_tag)) begin
        check_fail("hot key: an operation on key K has no answer", get_tag);
      end else if (answer_wait(cas_tag, head_tag) > 4) begin
        delay = answer_wait(cas_tag, head_tag);
        $display("BENCH liveness: hot key, the CAS in entry %0d parked behind the head in entry %0d answered %0d cycles after the head", ENTRIES - 1,
                 ENTRIES - 2, delay);
        if (delay > SUCCESSOR_WAIT_LIMIT) begin
          check_fail($sformatf("hot key: the CAS in entry %0d parked behind the head in entry %0d answered %0d cycles after the head, the bound is %0d",
                               ENTRIES - 1, ENTRIES - 2, delay, SUCCESSOR_WAIT_LIMIT), cas_tag);
        end
      end else if (refused.exists(reference.answer_cycle[cas_tag] - 2)) begin
        delay = answer_wait(get_tag, cas_tag);
        $display("BENCH liveness: hot key, the get parked behind the CAS in entry %0d answered %0d cycles after the CAS, which answered not swapped %0d cycles after the head",
                 ENTRIES - 1, delay, answer_wait(cas_tag, head_tag));
        if (delay > SUCCESSOR_WAIT_LIMIT) begin
          check_fail($sformatf("hot key: the get parked behind the CAS in entry %0d answered %0d cycles after the CAS, the bound is %0d", ENTRIES - 1, delay,
                               SUCCESSOR_WAIT_LIMIT), get_tag);
        end
      end else begin
        check_fail($sformatf("bench: no response was refused before the hand-over of the CAS in entry %0d, which answered %0d cycles after the head, so the case made no parked successor of a high entry",
                             ENTRIES - 1, answer_wait(cas_tag, head_tag)), get_tag);
      end
      check_closed_runs("hot key");
      $display("FIGURE hot_key_closed_cycles %0d", closed_longest);
      check_successor_waits("hot key");
      $display("FIGURE hot_key_successor_wait %0d", successor_longest);
    endtask

    task test_liveness();
      fed_chain_case(3000);
      hot_key_case(20000);
    endtask

    // resume order: heads parked at once and resumed round-robin from the
    // head last attempted

    int resume_last_attempt;

    // the specification's resume candidate, the first parked head after the
    // last attempted one, round from the highest entry to entry 0
    function int resume_candidate(bit parked[int], int last);
      int entry;
      for (int step = 1; step <= ENTRIES; step++) begin
        entry = (last + step) % ENTRIES;
        if (parked.exists(entry)) begin
          return entry;
        end
      end
      return -1;
    endfunction

    // A held get answers, and the next get takes its entry, the only free one
    // up to the highest entry in use. The other held gets answer only after
    // that get is reserved, well within the sixteen cycles waited.
    key_t        resume_fillers[int];
    logic [31:0] resume_filler_tags[int];

    task take_filler_entry(int entry, key_t key, output logic [31:0] tag);
      engine.release_key(key_name(resume_fillers[entry]), cycle + 1);
      wait_answer(resume_filler_tags[entry]);
      wait_cycles(4);
      tag = send(OPCODE_GET, key);
      settle();
      wait_cycles(16);
      resume_fillers.delete(entry);
      resume_filler_tags.delete(entry);
    endtask

    // Two chains of gets park together. Key A has a head, a get in entry
    // middle, a get in entry low and one more get. Key B has a head, a get in
    // entry high and one more get. Held gets on buckets of their own fill the
    // other entries and answer in turn, so that each chain get takes the
    // entry freed for it. The responses of B's head, A's head and three other
    // keys are then presented one after another. Each head's hand-over takes
    // its successor, whose own hand-over meets a waiting response and parks
    // the next get, so the gets in entries middle and high are parked heads
    // together. The first attempt takes entry middle, and the resumed get in
    // entry low parks the last get on A in the same way. The heads in entries
    // low and high are then parked after the attempt at entry middle, and the
    // order of the three resumed gets at the east port shows where each
    // search started.
    task resume_order_round(int low, int middle, int high);
      key_t middle_key;
      key_t high_key;
      key_t key;
      key_t others[$];
      string middle_name;
      string high_name;
      string label;
      string expected_text;
      string seen_text;
      logic [31:0] middle_get;
      logic [31:0] high_get;
      logic [31:0] tag_taken;
      logic [31:0] successor_of[int];
      bit parked[int];
      int head_entries[$];
      int expected[$];
      int seen[$];
      int bucket;
      int top;
      int last;
      int next;
      int tag;
      int unsigned since;
      int unsigned start;

      label = $sformatf("resume order, parked heads in entries %0d and %0d", middle, high);
      engine.round_trip_low = 12;
      engine.round_trip_high = 12;
      bucket = random_below(512);
      middle_key = fresh_key_in_bucket(bucket);
      middle_name = key_name(middle_key);
      high_key = fresh_key_in_bucket((bucket + 7) % 512);
      high_name = key_name(high_key);
      engine.preload(middle_key, distinct_lanes());
      engine.preload(high_key, distinct_lanes());
      engine.hold_key[middle_name] = 1;
      engine.hold_key[high_name] = 1;
      for (int i = 0; i < 3; i++) begin
        key = fresh_key_in_bucket((bucket + 14 + 7 * i) % 512);
        engine.preload(key, random512());
        engine.hold_key[key_name(key)] = 1;
        others.push_back(key);
      end
      since = cycle;

      // heads in the two lowest entries outside the three, held gets elsewhere
      for (int entry = 0; head_entries.size() < 2; entry++) begin
        if (entry != low && entry != middle && entry != high) begin
          head_entries.push_back(entry);
        end
      end
      top = head_entries[1] > high ? head_entries[1] : high;
      resume_fillers.delete();
      resume_filler_tags.delete();
      for (int entry = 0; entry <= top; entry++) begin
        if (entry == head_entries[0]) begin
          void'(send(OPCODE_GET, middle_key));
        end else if (entry == head_entries[1]) begin
          void'(send(OPCODE_GET, high_key));
        end else begin
          key = fresh_key_in_bucket((bucket + 7 * (entry + 5)) % 512);
          engine.preload(key, random512());
          engine.hold_key[key_name(key)] = 1;
          resume_fillers[entry] = key;
          resume_filler_tags[entry] = send(OPCODE_GET, key);
        end
      end
      settle();
      wait_owed(top + 1);
      foreach (resume_fillers[entry]) begin
        tag = engine.station_tag_of(key_name(resume_fillers[entry]));
        if (tag != entry) begin
          check_fail($sformatf("bench: %s, a held get took station entry %0d, the case needs entry %0d", label, tag, entry));
        end
      end
      if (engine.station_tag_of(middle_name) != head_entries[0] || engine.station_tag_of(high_name) != head_entries[1]) begin
        check_fail($sformatf("bench: %s, the heads took station entries %0d and %0d, the case needs %0d and %0d", label,
                             engine.station_tag_of(middle_name), engine.station_tag_of(high_name), head_entries[0], head_entries[1]));
      end

      take_filler_entry(middle, middle_key, middle_get);
      take_filler_entry(high, high_key, high_get);
      take_filler_entry(low, middle_key, tag_taken);
      successor_of[middle] = tag_taken;
      foreach (resume_fillers[entry]) begin
        engine.release_key(key_name(resume_fillers[entry]), cycle + 1);
      end
      foreach (resume_filler_tags[entry]) begin
        wait_answer(resume_filler_tags[entry]);
      end
      successor_of[low] = send(OPCODE_GET, middle_key);
      successor_of[high] = send(OPCODE_GET, high_key);
      foreach (others[i]) begin
        void'(send(OPCODE_GET, others[i]));
      end
      settle();
      wait_owed(2 + others.size());
      wait_cycles(8);

      start = cycle;
      engine.release_key(high_name, start + 2);
      engine.release_key(middle_name, start + 3);
      foreach (others[i]) begin
        engine.release_key(key_name(others[i]), start + 4 + i);
      end
      wait_idle();

      if (engine.request_count(middle_name, 0, since) != 1 || engine.request_count(middle_name, 1, since) != 0 ||
          engine.request_count(high_name, 0, since) != 1 || engine.request_count(high_name, 1, since) != 0) begin
        check_fail($sformatf("%s: chains of four and three gets sent %0d table reads and %0d writes, expected the heads' two reads alone", label,
                             engine.request_count(middle_name, 0, since) + engine.request_count(high_name, 0, since),
                             engine.request_count(middle_name, 1, since) + engine.request_count(high_name, 1, since)));
        show_key_history(middle_name);
        show_key_history(high_name);
      end
      foreach (successor_of[entry]) begin
        if (!reference.answer_cycle.exists(successor_of[entry]) || !reference.answer_cycle.exists(middle_get) ||
            !reference.answer_cycle.exists(high_get)) begin
          check_fail($sformatf("%s: a get on key A or B has no answer", label), successor_of[entry]);
          return;
        end
        if (reference.answer_cycle[successor_of[entry]] < reference.answer_cycle[middle_get] ||
            reference.answer_cycle[successor_of[entry]] < reference.answer_cycle[high_get]) begin
          check_fail($sformatf("bench: %s, the get behind entry %0d answered before the gets in entries %0d and %0d, so they were not parked together",
                               label, entry, middle, high), successor_of[entry]);
          return;
        end
      end

      // heads in the order of their attempts
      parked[middle] = 1;
      parked[high] = 1;
      next = resume_candidate(parked, resume_last_attempt);
      if (next != middle) begin
        check_fail($sformatf("bench: %s, the case needs the first attempt at entry %0d, the candidate after entry %0d is entry %0d", label, middle,
                             resume_last_attempt, next));
        return;
      end
      expected.push_back(next);
      parked.delete(middle);
      parked[low] = 1;
      last = middle;
      while (parked.num() > 0) begin
        next = resume_candidate(parked, last);
        expected.push_back(next);
        parked.delete(next);
        last = next;
      end
      resume_last_attempt = last;

      // heads in the order in which their resumed gets answered
      foreach (successor_of[entry]) begin
        seen.push_back(entry);
      end
      seen.sort() with (reference.answer_cycle[successor_of[item]]);
      expected_text = $sformatf("%0d, %0d, %0d", expected[0], expected[1], expected[2]);
      seen_text = $sformatf("%0d, %0d, %0d", seen[0], seen[1], seen[2]);
      $display("BENCH resume: %s, the gets parked behind the heads in entries %s answered in that order", label, seen_text);
      if (seen_text != expected_text) begin
        check_fail($sformatf("%s: the gets parked behind the heads in entries %s answered in that order, expected %s, since after the attempt at entry %0d the heads in entries %0d and %0d are parked and the candidate is the first parked head after the last attempted one",
                             label, seen_text, expected_text, middle, low, high), successor_of[seen[1]]);
      end
    endtask

    task test_resume();
      // before the first attempt after reset the candidate is the parked
      // head of lowest index, as after an attempt at the highest entry
      resume_last_attempt = ENTRIES - 1;
      resume_order_round(5, 6, 7);
      resume_order_round(1, 2, 3);
      // the head in entry 2 parked again after an attempt at entry 3, beside
      // a parked head in entry 5 that comes first
      resume_order_round(2, 3, 5);
      resume_order_round(ENTRIES - 3, ENTRIES - 2, ENTRIES - 1);
    endtask

    task run(string name);
      test_name = name;
      tick();
      reset_block(4);
      wait_drain_end();
      $display("BENCH %s: %0d entries", test_name, ENTRIES);
      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "forward": test_forward();
        "review": test_review();
        // The liveness cases, the resume order case and the CAS order case close the issues run, each after a reset
        // of its own, since the sign-off's bench takes twelve runs at most. The first two also run alone as
        // test=liveness and test=resume.
        "issues": begin
          test_issues();
          wait_idle(6000);
          list_outstanding();
          reset_block(4);
          wait_drain_end();
          test_liveness();
          wait_idle(6000);
          list_outstanding();
          reset_block(4);
          wait_drain_end();
          test_resume();
          wait_idle(6000);
          list_outstanding();
          reset_block(4);
          wait_drain_end();
          cas_order_case();
        end
        "reset": test_reset();
        "backpressure": test_backpressure();
        "errors": test_errors();
        "config": test_config();
        "entries": test_entries();
        "age": test_age();
        "liveness": test_liveness();
        "resume": test_resume();
        default: check_fail($sformatf("bench: unknown test %s", test_name));
      endcase
      wait_idle(6000);
      list_outstanding();

      foreach (reference.words[name]) begin
        if (!engine.words.exists(name)) begin
          check_fail($sformatf("at the end, key %s is in the reference table but not in the engine", name));
        end else if (engine.words[name] != reference.words[name]) begin
          check_fail($sformatf("at the end, key %s holds lane 0 %016h in the engine, expected %016h", name,
                               engine.words[name][63:0], reference.words[name][63:0]));
        end
      end
      foreach (engine.words[name]) begin
        if (!reference.words.exists(name)) begin
          check_fail($sformatf("at the end, key %s is in the engine but not in the reference table", name));
        end
      end
    endtask

  endclass

endpackage

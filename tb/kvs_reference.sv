package kvs_reference_pkg;

  import kvs_bench_pkg::*;

  typedef struct {
    logic [3:0]   opcode;
    logic [3:0]   status;
    logic [7:0]   flow;
    logic [511:0] value;
    bit           has_alternative;
    logic [3:0]   alternative_status;
    logic [511:0] alternative_value;
    bit           counter_read;
    int           counter_index;
    longint       counter_low;
    longint       counter_high;
    int unsigned  accept_cycle;
    string        key;
    string        key_full;
  } answer_t;

  // one operation in the history of a key: the value it writes to the table
  // (when it writes at all) and the word it leaves
  typedef struct {
    bit           writes;
    logic [511:0] written;
    bit           present;
    logic [511:0] word;
    int unsigned  tag;
  } version_t;

  class kvs_reference;

    logic [511:0] words[string];
    logic [269:0] seed;
    logic [1:0]   enables;
    bit           shadow;

    answer_t      expected[int unsigned];
    bit           planned_failure[int unsigned];
    int unsigned  beat_one_cycle[int unsigned];
    int unsigned  answer_cycle[int unsigned];
    logic [511:0] answer_value[int unsigned];
    logic [3:0]   answer_status[int unsigned];

    bit           pending;
    logic [575:0] pending_beat;
    int unsigned  pending_cycle;

    longint       count_low[16];
    longint       count_high[16];
    bit           forwarded_known;
    longint       forwarded_exact;
    bit           successors_known;
    longint       successors_exact;

    // Every get, incr, decr and CAS takes its word from a set at P4, from the
    // operation ahead of it, or from its own first table read, so at rest
    // forwarded gets and forwarded successors add up to these two figures'
    // difference. A successor that cannot take the word at its head's
    // hand-over takes it later and counts as a forwarded successor, unless
    // its head missed, and then it reads the table.
    longint       word_operations;
    longint       first_reads;

    logic [511:0] failing_set_value[string];
    version_t     history[string][$];
    int unsigned  history_position[string];

    function new(bit shadow_model = 0);
      shadow = shadow_model;
      restart();
    endfunction

    // reset of the block: settings, counters and framing return to their
    // reset values, and operations in flight are lost without an answer
    function void restart();
      seed = reset_seed();
      enables = 2'b11;
      pending = 0;
      expected.delete();
      planned_failure.delete();
      failing_set_value.delete();
      history.delete();
      history_position.delete();
      for (int i = 0; i < 16; i++) begin
        count_low[i] = 0;
        count_high[i] = 0;
      end
      forwarded_known = 0;
      forwarded_exact = 0;
      successors_known = 0;
      successors_exact = 0;
      word_operations = 0;
      first_reads = 0;
    endfunction

    function void count(int index);
      count_low[index]++;
      count_high[index]++;
    endfunction

    function void count_maybe(int index);
      count_high[index]++;
    endfunction

    function void preload(key_t key, logic [511:0] word);
      words[key_name(key)] = word;
    endfunction

    function void add_answer(logic [31:0] tag, answer_t answer);
      if (shadow) begin
        return;
      end
      if (expected.exists(tag)) begin
        check_fail("bench: opaque tag used twice while outstanding", tag);
      end
      answer.accept_cycle = cycle;
      expected[tag] = answer;
    endfunction

    function answer_t plain_answer(logic [575:0] beat, int status);
      answer_t answer;
      answer.opcode = beat[517:514];
      answer.status = status[3:0];
      answer.flow = beat[531:524];
      answer.value = '0;
      answer.has_alternative = 0;
      answer.alternative_status = 0;
      answer.alternative_value = '0;
      answer.counter_read = 0;
      answer.counter_index = 0;
      answer.counter_low = 0;
      answer.counter_high = 0;
      answer.key = "";
      answer.key_full = "";
      return answer;
    endfunction

    // west port: every accepted beat in order

    function void accept_beat(logic [575:0] beat);
      logic [1:0] beat_type;
      beat_type = beat_type_of(beat);

      if (pending) begin
        pending = 0;
        if (beat_type == 2'd2) begin
          if (beat_tag_of(beat) == beat_tag_of(pending_beat)) begin
            execute(pending_beat, beat[511:0]);
          end else begin
            framing_error(pending_beat);
            count(COUNTER_FRAMING);
          end
          return;
        end
        framing_error(pending_beat);
        count(COUNTER_FRAMING);
        if (beat_type != 2'd1) begin
          // one case or two: the lost value beat and the dropped beat
          count_maybe(COUNTER_FRAMING);
          return;
        end
      end

      if (beat_type != 2'd1) begin
        count(COUNTER_FRAMING);
        return;
      end

      begin
        int opcode;
        bit bad_length;
        opcode = beat[517:514];
        bad_length = beat[523:518] == 0 || beat[523:518] > 32;
        count(COUNTER_REQUESTS);
        beat_one_cycle[beat_tag_of(beat)] = cycle;
        if (opcode == OPCODE_GET) begin
          if (bad_length) count_maybe(COUNTER_GETS);
          else count(COUNTER_GETS);
        end
        if (opcode == OPCODE_SET) begin
          if (bad_length) count_maybe(COUNTER_SETS);
          else count(COUNTER_SETS);
        end
        if (opcode inside {OPCODE_INCR, OPCODE_DECR, OPCODE_CAS}) begin
          if (bad_length) count_maybe(COUNTER_ATOMICS);
          else count(COUNTER_ATOMICS);
        end
        if (two_beat(opcode)) begin
          pending = 1;
          pending_beat = beat;
          pending_cycle = cycle;
          return;
        end
        execute(beat, '0);
      end
    endfunction

    function void framing_error(logic [575:0] beat);
      add_answer(beat_tag_of(beat), plain_answer(beat, STATUS_FRAMING_ERROR));
    endfunction

    // one request with all its beats

    function void execute(logic [575:0] beat, logic [511:0] value);
      int opcode;
      key_t key;
      logic [31:0] tag;
      answer_t answer;

      opcode = beat[517:514];
      key = beat_key(beat);
      tag = beat_tag_of(beat);

      if (!(table_operation(opcode) || opcode inside {OPCODE_SEED, OPCODE_ENABLES, OPCODE_COUNTER})) begin
        count(COUNTER_BAD_REQUESTS);
        add_answer(tag, plain_answer(beat, STATUS_BAD_REQUEST));
        return;
      end

      if (table_operation(opcode) && (key.length == 0 || key.length > 32)) begin
        count(COUNTER_BAD_REQUESTS);
        add_answer(tag, plain_answer(beat, STATUS_BAD_REQUEST));
        return;
      end

      if (opcode == OPCODE_SEED) begin
        seed = value[269:0];
        count(COUNTER_CONFIG_WRITES);
        add_answer(tag, plain_answer(beat, STATUS_STORED));
        return;
      end

      if (opcode == OPCODE_ENABLES) begin
        enables = key.bytes[1:0];
        count(COUNTER_CONFIG_WRITES);
        add_answer(tag, plain_answer(beat, STATUS_STORED));
        return;
      end

      if (opcode == OPCODE_COUNTER) begin
        int index;
        index = key.bytes[3:0];
        answer = plain_answer(beat, STATUS_HIT);
        answer.counter_read = 1;
        answer.counter_index = index;
        if (index < 12) begin
          answer.counter_low = count_low[index];
          answer.counter_high = count_high[index];
        end
        // whether a read of the request count includes itself is open
        if (index == COUNTER_REQUESTS) begin
          answer.counter_low = count_low[index] - 1;
        end
        // forwarding is seen at the ports only where a case pins it
        if (index == COUNTER_FORWARDED) begin
          answer.counter_low = forwarded_known ? forwarded_exact : 0;
          answer.counter_high = forwarded_known ? forwarded_exact : count_high[COUNTER_GETS];
        end
        if (index == COUNTER_SUCCESSORS) begin
          answer.counter_low = successors_known ? successors_exact : 0;
          answer.counter_high = successors_known ? successors_exact : count_high[COUNTER_GETS] + count_high[COUNTER_ATOMICS];
        end
        add_answer(tag, answer);
        return;
      end

      answer = plain_answer(beat, STATUS_HIT);
      answer.key = short_name(key);
      answer.key_full = key_name(key);
      operate(opcode, key, value, tag, answer);
    endfunction

    function void operate(int opcode, key_t key, logic [511:0] value, logic [31:0] tag, answer_t answer);
      string name;
      bit present;
      logic [511:0] word;
      logic [511:0] next_word;
      bit next_present;
      version_t version;
      bit failure;

      name = key_name(key);
      present = words.exists(name);
      // a read of an absent key would create it in some simulators
      word = '0;
      if (present) begin
        word = words[name];
      end
      next_word = word;
      next_present = present;
      failure = planned_failure.exists(tag);
      version.writes = 0;
      version.written = '0;
      version.tag = tag;
      if (opcode != OPCODE_SET) begin
        word_operations++;
      end

      case (opcode)
        OPCODE_GET: begin
          answer.status = present ? STATUS_HIT : STATUS_MISS;
          answer.value = word;
          // a get forwarded from a set that later fails answers the set's value
          if (enables[0] && failing_set_value.exists(name)) begin
            answer.has_alternative = 1;
            answer.alternative_status = STATUS_HIT;
            answer.alternative_value = failing_set_value[name];
          end
        end
        OPCODE_SET: begin
          answer.status = STATUS_STORED;
          next_word = value;
          next_present = 1;
          version.writes = 1;
          version.written = value;
        end
        OPCODE_INCR, OPCODE_DECR: begin
          if (!present) begin
            answer.status = STATUS_MISS;
          end else begin
            if (opcode == OPCODE_INCR) begin
              next_word[63:0] = word[63:0] + value[63:0];
            end else if (value[63:0] > word[63:0]) begin
              next_word[63:0] = 64'd0;
            end else begin
              next_word[63:0] = word[63:0] - value[63:0];
            end
            answer.status = STATUS_STORED;
            answer.value = {448'd0, next_word[63:0]};
            version.writes = 1;
            version.written = next_word;
          end
        end
        OPCODE_CAS: begin
          if (!present) begin
            answer.status = STATUS_MISS;
          end else begin
            answer.value = {448'd0, word[63:0]};
            // a CAS that does not swap writes only its slot, never the table
            if (word[63:0] == value[63:0]) begin
              next_word[63:0] = value[127:64];
              answer.status = STATUS_STORED;
              version.writes = 1;
            end else begin
              answer.status = STATUS_NOT_SWAPPED;
            end
            version.written = next_word;
          end
        end
        default: begin
          check_fail($sformatf("bench: reference cannot execute opcode %0d", opcode), tag);
        end
      endcase

      if (answer.status == STATUS_MISS) begin
        answer.value = '0;
      end

      if (failure) begin
        answer.status = STATUS_ENGINE_ERROR;
        answer.value = '0;
        next_word = word;
        next_present = present;
      end

      if (next_present) begin
        words[name] = next_word;
      end

      if (opcode == OPCODE_SET && failure) begin
        failing_set_value[name] = value;
      end else if (opcode != OPCODE_GET) begin
        failing_set_value.delete(name);
      end

      version.present = next_present;
      version.word = next_word;
      history[name].push_back(version);
      add_answer(tag, answer);
    endfunction

    // a table write must carry the value of an operation on its key that is
    // not older than the operation of the previous write to that key
    function void check_write_order(string name, logic [511:0] value, int unsigned station_tag);
      int position;
      if (shadow) begin
        return;
      end
      if (!history.exists(name)) begin
        check_fail($sformatf("table write from station tag %0d for a key with no operation", station_tag));
        return;
      end
      position = 0;
      if (history_position.exists(name)) begin
        position = history_position[name];
      end
      for (int i = position; i < history[name].size(); i++) begin
        if (history[name][i].writes && history[name][i].written == value) begin
          history_position[name] = i;
          return;
        end
      end
      check_fail($sformatf("table write from station tag %0d matches no operation at or after the last write of its key (out of order or wrong value, low lane %016h)",
                           station_tag, value[63:0]));
    endfunction

    // east port: one answer

    function void check_answer(logic [575:0] data);
      logic [31:0] tag;
      answer_t answer;
      logic [3:0] status;
      logic [511:0] value;
      bit value_good;

      tag = data[575:544];
      status = data[521:518];
      value = data[511:0];

      if (!expected.exists(tag)) begin
        check_fail($sformatf("answer for an unknown tag or a second answer (opcode %0d status %0d)", data[517:514], status), tag);
        return;
      end
      answer = expected[tag];
      expected.delete(tag);
      answer_cycle[tag] = cycle;
      answer_value[tag] = value;
      answer_status[tag] = status;

      if (data[513:512] != 2'd3) begin
        check_fail($sformatf("answer type %0d, expected 3", data[513:512]), tag);
      end
      if (data[517:514] != answer.opcode) begin
        check_fail($sformatf("answer opcode %0d, expected %0d", data[517:514], answer.opcode), tag);
      end
      if (data[531:524] != answer.flow) begin
        check_fail($sformatf("answer flow %0d, expected %0d", data[531:524], answer.flow), tag);
      end
      if (data[523:522] != 0 || data[543:532] != 0) begin
        check_fail("answer header bits 11:10 or 31:20 are not zero", tag);
      end

      if (status == STATUS_ENGINE_ERROR) begin
        count(COUNTER_ENGINE_ERRORS);
      end

      if (answer.counter_read) begin
        if (status != STATUS_HIT) begin
          check_fail($sformatf("counter read answered status %0d", status), tag);
        end
        if (value[511:32] != 0 || value[31:0] < answer.counter_low[31:0] || value[31:0] > answer.counter_high[31:0]) begin
          check_fail($sformatf("counter read of counter %0d gave %0d, expected %0d to %0d", answer.counter_index, value[31:0], answer.counter_low,
                               answer.counter_high), tag);
        end
        return;
      end

      value_good = status == answer.status && value == answer.value;
      if (answer.has_alternative && status == answer.alternative_status && value == answer.alternative_value) begin
        value_good = 1;
      end
      if (!value_good) begin
        if (status != answer.status) begin
          check_fail($sformatf("%s %s answered status %0d, expected %0d", operation_name(answer.opcode), answer.key, status, answer.status), tag);
        end else begin
          for (int lane = 0; lane < 8; lane++) begin
            if (value[64 * lane +: 64] != answer.value[64 * lane +: 64]) begin
              check_fail($sformatf("%s %s answered lane %0d %016h, expected %016h", operation_name(answer.opcode), answer.key, lane,
                                   value[64 * lane +: 64], answer.value[64 * lane +: 64]), tag);
              break;
            end
          end
        end
      end
    endfunction

  endclass

endpackage

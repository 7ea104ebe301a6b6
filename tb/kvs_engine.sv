package kvs_engine_pkg;

  import kvs_bench_pkg::*;
  import kvs_reference_pkg::*;

  typedef struct {
    logic [575:0] data;
    longint       presented;
    longint       due;
    longint       deadline;
    bit           held;
    bit           extra;
    string        key;
    bit           error;
    int           open_cycles;
    int           open_needed;
  } response_t;

  typedef struct {
    int unsigned  presented;
    int unsigned  transferred;
    logic [5:0]   tag;
    bit           write;
    string        key;
    logic [511:0] value;
    bit           error;
  } request_record_t;

  typedef struct {
    int unsigned  presented;
    int unsigned  transferred;
    logic [5:0]   tag;
    string        key;
    logic [1:0]   status;
    bit           extra;
    bit           drained;
  } response_record_t;

  // the failing statuses to answer to the next attempts on a key, two bits
  // each from the low end
  typedef struct {
    string       key;
    bit          write;
    int          remaining;
    logic [15:0] statuses;
  } error_rule_t;

  // a held response is presented at the latest this many cycles after its
  // request, so that the engine keeps its promise of an answer within the
  // drain window
  localparam int HOLD_LIMIT = 480;

  // hash-table engine on the south port: executes each request when it is
  // taken and answers after a round trip, in any order
  class kvs_engine;

    kvs_reference reference;
    logic [511:0] words[string];

    response_t        waiting[$];
    bit               owed[64];
    logic [831:0]     last_request[64];
    bit               retry_expected[64];
    int               attempt_errors[64];
    request_record_t  requests[$];
    response_record_t responses[$];

    int          round_trip_low;
    int          round_trip_high;
    int          round_trip_key[string];
    int          request_ready_percent;
    int          error_percent;
    bit          retry_enabled;
    error_rule_t rules[$];
    bit          hold_key[string];
    int          duplicate_delay[string];
    longint      first_due_limit;

    // The round trip counts only cycles with south_rsp_ready high: a response
    // is presented once round trip - 2 open cycles have followed its
    // request's transfer, as by an engine that stops its output pipeline
    // while the port is closed.
    bit          count_open_cycles;

    function new(kvs_reference reference_model);
      reference = reference_model;
      round_trip_low = ROUND_TRIP;
      round_trip_high = ROUND_TRIP;
      request_ready_percent = 100;
      error_percent = 0;
      retry_enabled = 1;
      count_open_cycles = 0;
      for (int i = 0; i < 64; i++) begin
        owed[i] = 0;
        retry_expected[i] = 0;
        attempt_errors[i] = 0;
      end
    endfunction

    function void preload(key_t key, logic [511:0] word);
      words[key_name(key)] = word;
      reference.preload(key, word);
    endfunction

    // the block was reset: operations in flight are lost, while requests it
    // sent are still answered
    function void restart();
      for (int i = 0; i < 64; i++) begin
        retry_expected[i] = 0;
        attempt_errors[i] = 0;
      end
      rules.delete();
      retry_enabled = 1;
    endfunction

    function bit idle();
      for (int i = 0; i < 64; i++) begin
        if (owed[i]) begin
          return 0;
        end
      end
      return waiting.size() == 0;
    endfunction

    function int owed_count();
      int total = 0;
      for (int i = 0; i < 64; i++) begin
        total += owed[i];
      end
      return total;
    endfunction

    function void add_error_rule(key_t key, bit write, int attempts);
      logic [15:0] statuses;
      statuses = {8{2'(ENGINE_ERROR)}};
      add_status_rule(key, write, attempts, statuses);
    endfunction

    // A status that does not fit the request (stored to a read, hit or miss
    // to a write) fails the attempt as an error does.
    function bit status_fails(bit write, int status);
      return status == ENGINE_ERROR || (write ? status != ENGINE_STORED : status == ENGINE_STORED);
    endfunction

    function void add_status_rule(key_t key, bit write, int attempts, logic [15:0] statuses);
      error_rule_t rule;
      if (attempts > 8) begin
        check_fail($sformatf("bench: a status rule of %0d attempts, at most 8 are kept", attempts));
      end
      for (int i = 0; i < attempts && i < 8; i++) begin
        if (!status_fails(write, statuses[2 * i +: 2])) begin
          check_fail($sformatf("bench: status %0d in a rule for a failing %s", statuses[2 * i +: 2], write ? "write" : "read"));
        end
      end
      rule.key = key_name(key);
      rule.write = write;
      rule.remaining = attempts;
      rule.statuses = statuses;
      rules.push_back(rule);
    endfunction

    // the failing status for this attempt, or -1 when the attempt succeeds
    function int rule_status(string name, bit write);
      int status;
      foreach (rules[i]) begin
        if (rules[i].key == name && rules[i].write == write && rules[i].remaining > 0) begin
          rules[i].remaining--;
          status = rules[i].statuses[1:0];
          rules[i].statuses = rules[i].statuses >> 2;
          return status;
        end
      end
      return -1;
    endfunction

    // south port: a request taken at edge now

    function void take_request(logic [831:0] request, int unsigned presented, int unsigned now);
      logic [5:0] tag;
      bit write;
      key_t key;
      string name;
      logic [511:0] value;
      bit error;
      int status;
      response_t response;
      request_record_t record;
      int round_trip;

      tag = request[5:0];
      write = request[6];
      key = request_key(request);
      value = request[831:320];
      name = key_name(key);

      if (request[7]) begin
        check_fail($sformatf("table request from station tag %0d with command %0d", tag, request[7:6]));
      end
      if (request[63:14] != 0) begin
        check_fail($sformatf("table request from station tag %0d has bits 63:14 set", tag));
      end
      if (key.length == 0 || key.length > 32) begin
        check_fail($sformatf("table request from station tag %0d with key length %0d", tag, key.length));
      end
      if (masked_bytes(key) != key.bytes) begin
        check_fail($sformatf("table request from station tag %0d has key bytes at or above its length", tag));
      end
      if (!write && value != 0) begin
        check_fail($sformatf("table read from station tag %0d carries a value", tag));
      end
      if (tag >= ENTRIES) begin
        check_fail($sformatf("table request with station tag %0d, beyond the entry count", tag));
      end
      if (owed[tag]) begin
        check_fail($sformatf("table request for station tag %0d, which the engine still owes an answer", tag));
      end

      if (retry_expected[tag]) begin
        retry_expected[tag] = 0;
        if (request[831:6] != last_request[tag][831:6]) begin
          check_fail($sformatf("retry from station tag %0d differs from the request that failed (key %s)", tag, short_name(request_key(last_request[tag]))));
        end
      end else begin
        attempt_errors[tag] = 0;
        if (!write) begin
          reference.first_reads++;
        end
      end

      if (write) begin
        reference.check_write_order(name, value, tag);
      end

      status = rule_status(name, write);
      error = status >= 0;
      if (!error && error_percent > 0 && retry_enabled && attempt_errors[tag] < RETRY_LIMIT) begin
        error = chance(error_percent);
        status = ENGINE_ERROR;
      end

      response.data[575:64] = random512();
      response.data[63:0] = random64();
      response.data[5:0] = tag;
      if (error) begin
        response.data[7:6] = status[1:0];
      end else if (write) begin
        words[name] = value;
        response.data[7:6] = ENGINE_STORED;
      end else if (words.exists(name)) begin
        response.data[7:6] = ENGINE_HIT;
        response.data[575:64] = words[name];
      end else begin
        response.data[7:6] = ENGINE_MISS;
      end

      if (round_trip_key.exists(name)) begin
        round_trip = round_trip_key[name];
      end else begin
        round_trip = random_range(round_trip_low, round_trip_high);
      end
      response.due = longint'(now) + round_trip - 1;
      response.deadline = longint'(now) + HOLD_LIMIT;
      response.held = hold_key.exists(name);
      response.extra = 0;
      response.key = name;
      response.error = error;
      response.open_cycles = 0;
      response.open_needed = round_trip - 2;
      waiting.push_back(response);

      owed[tag] = 1;
      last_request[tag] = request;

      record.presented = presented;
      record.transferred = now;
      record.tag = tag;
      record.write = write;
      record.key = name;
      record.value = value;
      record.error = error;
      requests.push_back(record);
    endfunction

    // an edge of clk_core with south_rsp_ready high, before the requests taken
    // at that edge
    function void open_cycle();
      foreach (waiting[i]) begin
        waiting[i].open_cycles++;
      end
    endfunction

    function bit response_due(response_t response, int unsigned next_edge);
      if (response.held) begin
        return response.deadline <= longint'(next_edge);
      end
      if (count_open_cycles) begin
        return response.open_cycles >= response.open_needed;
      end
      return response.due <= longint'(next_edge);
    endfunction

    // the response to present at edge next_edge, or -1
    function int choose(int unsigned next_edge);
      int best = -1;
      foreach (waiting[i]) begin
        if (response_due(waiting[i], next_edge)) begin
          if (best < 0 || waiting[i].due < waiting[best].due) begin
            best = i;
          end
        end
      end
      return best;
    endfunction

    function void response_taken(response_t response, int unsigned now, bit drained);
      response_record_t record;
      logic [5:0] tag;
      response_t copy;

      tag = response.data[5:0];
      record.presented = response.presented;
      record.transferred = now;
      record.tag = tag;
      record.key = response.key;
      record.status = response.data[7:6];
      record.extra = response.extra;
      record.drained = drained;
      responses.push_back(record);

      if (response.extra || drained) begin
        reference.count(COUNTER_DROPPED);
      end
      if (response.extra) begin
        return;
      end

      owed[tag] = 0;
      if (drained) begin
        return;
      end
      if (response.error) begin
        reference.count(COUNTER_SOUTH_ERRORS);
        attempt_errors[tag]++;
        retry_expected[tag] = retry_enabled && attempt_errors[tag] <= RETRY_LIMIT;
      end

      if (duplicate_delay.exists(response.key)) begin
        copy = response;
        copy.extra = 1;
        copy.due = longint'(now) + duplicate_delay[response.key];
        duplicate_delay.delete(response.key);
        waiting.push_back(copy);
      end
    endfunction

    function void inject_unknown(logic [5:0] tag, int unsigned now);
      response_t response;
      if (owed[tag]) begin
        check_fail($sformatf("bench: unknown-tag response for station tag %0d, which is owed", tag));
      end
      response.data[575:64] = random512();
      response.data[63:0] = random64();
      response.data[5:0] = tag;
      response.data[7:6] = chance(50) ? ENGINE_HIT : ENGINE_STORED;
      response.due = now + 1;
      response.deadline = now + 1;
      response.held = 0;
      response.extra = 1;
      response.key = "";
      response.error = 0;
      waiting.push_back(response);
    endfunction

    function void release_key(string name, longint due);
      hold_key.delete(name);
      foreach (waiting[i]) begin
        if (waiting[i].key == name && waiting[i].held) begin
          waiting[i].held = 0;
          waiting[i].due = due;
        end
      end
    endfunction

    function void release_all(longint due);
      hold_key.delete();
      foreach (waiting[i]) begin
        if (waiting[i].held) begin
          waiting[i].held = 0;
          waiting[i].due = due;
        end
      end
    endfunction

    // log queries for the directed cases

    function int unsigned last_response_cycle(string name);
      for (int i = responses.size() - 1; i >= 0; i--) begin
        if (responses[i].key == name && !responses[i].extra) begin
          return responses[i].transferred;
        end
      end
      return 0;
    endfunction

    function int request_count(string name, bit write, int unsigned since = 0);
      int total = 0;
      foreach (requests[i]) begin
        if (requests[i].key == name && requests[i].write == write && requests[i].transferred >= since) begin
          total++;
        end
      end
      return total;
    endfunction

    function int first_request(string name, bit write, int unsigned since);
      foreach (requests[i]) begin
        if (requests[i].key == name && requests[i].write == write && requests[i].transferred >= since) begin
          return i;
        end
      end
      return -1;
    endfunction

    function int first_request_after(string name, int unsigned after);
      foreach (requests[i]) begin
        if (requests[i].key == name && requests[i].presented > after) begin
          return i;
        end
      end
      return -1;
    endfunction

    // transfer cycles of the responses to a key taken after a cycle
    function void response_cycles(string name, int unsigned after, ref int unsigned cycles[$]);
      cycles.delete();
      foreach (responses[i]) begin
        if (responses[i].key == name && !responses[i].extra && responses[i].transferred > after) begin
          cycles.push_back(responses[i].transferred);
        end
      end
    endfunction

    function int unsigned last_error_cycle(string name);
      for (int i = responses.size() - 1; i >= 0; i--) begin
        if (responses[i].key == name && !responses[i].extra && responses[i].status == ENGINE_ERROR) begin
          return responses[i].transferred;
        end
      end
      return 0;
    endfunction

    function int write_count(string name, logic [511:0] value);
      int total = 0;
      foreach (requests[i]) begin
        if (requests[i].key == name && requests[i].write && requests[i].value == value) begin
          total++;
        end
      end
      return total;
    endfunction

    // station tag of the last table request for a key, or -1
    function int station_tag_of(string name);
      for (int i = requests.size() - 1; i >= 0; i--) begin
        if (requests[i].key == name) begin
          return requests[i].tag;
        end
      end
      return -1;
    endfunction

    function int unsigned response_after(logic [5:0] tag, int unsigned after);
      foreach (responses[i]) begin
        if (responses[i].tag == tag && !responses[i].extra && responses[i].transferred > after) begin
          return responses[i].transferred;
        end
      end
      return 0;
    endfunction

  endclass

endpackage

package kvs_bench_pkg;

  // entry count of the specification; the workload round trip follows it
  localparam int ENTRIES = 56;
  localparam int ROUND_TRIP = ENTRIES * 3 / 2;
  localparam int DRAIN_WINDOW = 512;
  localparam int RETRY_LIMIT = 3;
  localparam int CAS_REGISTERS = 4;

  // A CAS that waits for a CAS register and is the oldest to do so sends its
  // table read at most this many cycles after the answer that releases a
  // register, which is the three cycles from its pick to south_req_valid.
  localparam int CAS_PICK_CYCLES = 3;

  // CAS order traffic: CAS operations alone on CAS_ORDER_KEYS keys, offered
  // while fewer than 36 to 47 are unanswered, for CAS_ORDER_CYCLES cycles,
  // with engine latencies of CAS_ORDER_LATENCY_LOW to CAS_ORDER_LATENCY_HIGH
  // cycles in any order. A CAS holds its register from its pick to its
  // answer: two round trips, the three cycles from a pick to south_req_valid
  // twice, and its steps in the capture register. CAS_ORDER_ROUND_TRIP adds
  // to the latency the wait of a due response behind others, which the case
  // checks as it measures. A CAS that waits for a register is picked within
  // CAS_WAIT_HOLDS holding times and a cycle for each pick of an older entry,
  // the interface manual's bound, and is answered one holding time after its
  // pick.
  localparam int CAS_ORDER_KEYS = 24;
  localparam int CAS_ORDER_CYCLES = 8000;
  localparam int CAS_ORDER_LATENCY_LOW = 200;
  localparam int CAS_ORDER_LATENCY_HIGH = 400;
  localparam int CAS_ORDER_ROUND_TRIP = CAS_ORDER_LATENCY_HIGH + 40;
  localparam int CAS_STEP_CYCLES = 20;
  localparam int CAS_HOLD_CYCLES = 2 * CAS_ORDER_ROUND_TRIP + CAS_STEP_CYCLES;
  localparam int CAS_WAIT_HOLDS = 13;
  localparam int CAS_WAIT_LIMIT = CAS_WAIT_HOLDS * CAS_HOLD_CYCLES + ENTRIES;

  // A CAS successor that C takes at its head's hand-over writes in t + 8,
  // or answers not swapped four cycles after its head, and one that the
  // select delays behind older picks still sends its write within
  // CAS_TAKE_WINDOW cycles of its head's answer.
  localparam int CAS_TAKE_WINDOW = 24;
  localparam int CAS_ORDER_SLACK = 4;

  // Liveness bounds. CLOSED_RUN_LIMIT is the interface manual's longest run
  // of cycles with south_rsp_ready low while a table request is outstanding,
  // east stalls not counted. SUCCESSOR_WAIT_LIMIT is this bench's bound on the
  // wait of a successor from its head's answer in the liveness cases, half the
  // interface manual's 2,800-cycle bound on a waiting successor's attempt.
  localparam int CLOSED_RUN_LIMIT = 36;
  localparam int SUCCESSOR_WAIT_LIMIT = 1400;

  // A chain of gets fed one a cycle beside an incr on another key, with an
  // engine latency counted in open cycles. Each of the incr's two table
  // accesses needs FED_LATENCY open cycles before its response is presented
  // and one more to transfer it, and while its request is outstanding an open
  // cycle comes at most CLOSED_RUN_LIMIT + 1 cycles after the one before.
  // FED_PIPELINE covers the cycles from beat one to the table read, from the
  // read response to the table write and from the write response to the
  // answer, 20 without contention.
  localparam int FED_LATENCY = 2;
  localparam int FED_HEAD_ROUND_TRIP = 15;
  localparam int FED_PIPELINE = 24;
  localparam int FED_ATOMIC_LIMIT = 2 * (FED_LATENCY + 1) * (CLOSED_RUN_LIMIT + 1) + FED_PIPELINE;

  // hot-key traffic: a get on the hot key for this share of the operations,
  // about 85% of the beats, engine latencies of 0 to HOT_LATENCY_HIGH cycles
  // between request and response, and the held responses released with the
  // parked head's, HOT_HEAD_DELAY cycles after the others
  localparam int HOT_OPERATION_PERCENT = 91;
  localparam int HOT_OTHER_KEYS = 24;
  localparam int HOT_LATENCY_HIGH = 36;
  localparam int HOT_LAST_HELD = 8;
  localparam int HOT_HEAD_DELAY = 300;

  localparam int OPCODE_GET = 0;
  localparam int OPCODE_SET = 1;
  localparam int OPCODE_INCR = 2;
  localparam int OPCODE_DECR = 3;
  localparam int OPCODE_CAS = 4;
  localparam int OPCODE_SEED = 8;
  localparam int OPCODE_ENABLES = 9;
  localparam int OPCODE_COUNTER = 10;

  localparam int STATUS_HIT = 0;
  localparam int STATUS_MISS = 1;
  localparam int STATUS_STORED = 2;
  localparam int STATUS_NOT_SWAPPED = 3;
  localparam int STATUS_ENGINE_ERROR = 4;
  localparam int STATUS_FRAMING_ERROR = 5;
  localparam int STATUS_BAD_REQUEST = 6;

  localparam int ENGINE_HIT = 0;
  localparam int ENGINE_MISS = 1;
  localparam int ENGINE_STORED = 2;
  localparam int ENGINE_ERROR = 3;

  localparam int COUNTER_REQUESTS = 0;
  localparam int COUNTER_GETS = 1;
  localparam int COUNTER_SETS = 2;
  localparam int COUNTER_ATOMICS = 3;
  localparam int COUNTER_FORWARDED = 4;
  localparam int COUNTER_SOUTH_REQUESTS = 5;
  localparam int COUNTER_SOUTH_ERRORS = 6;
  localparam int COUNTER_ENGINE_ERRORS = 7;
  localparam int COUNTER_FRAMING = 8;
  localparam int COUNTER_DROPPED = 9;
  localparam int COUNTER_BAD_REQUESTS = 10;
  localparam int COUNTER_CONFIG_WRITES = 11;
  localparam int COUNTER_SUCCESSORS = 12;

  localparam int NO_TAG = -1;
  localparam int PRINTED_FAILURES = 100;

  typedef struct packed {
    logic [5:0]   length;
    logic [255:0] bytes;
  } key_t;

  // edge count, advanced by the bench at every rising edge of clk_core
  int unsigned cycle = 0;
  int unsigned failures = 0;

  function automatic void check_fail(string what, longint tag = NO_TAG);
    failures++;
    if (failures <= PRINTED_FAILURES) begin
      if (tag == NO_TAG) begin
        $display("CHECK FAIL cycle %0d: %s", cycle, what);
      end else begin
        $display("CHECK FAIL cycle %0d tag %08h: %s", cycle, tag[31:0], what);
      end
    end else if (failures == PRINTED_FAILURES + 1) begin
      $display("CHECK FAIL cycle %0d: further failures are counted, not printed", cycle);
    end
  endfunction

  // xorshift generator, so that both simulators draw the same stimulus
  logic [63:0] random_state = 64'h2545f4914f6cdd1d;

  function automatic void random_seed(int unsigned seed);
    random_state = {seed ^ 32'h9e3779b9, ~seed} | 64'h1;
    repeat (8) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_below(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // The order of calls inside one expression is the simulator's choice, so every draw is a statement of its own.
  function automatic logic [63:0] random64();
    logic [63:0] word;
    word[63:32] = random32();
    word[31:0] = random32();
    return word;
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] word;
    for (int lane = 0; lane < 16; lane++) begin
      word[32 * lane +: 32] = random32();
    end
    return word;
  endfunction

  function automatic logic [269:0] random_seed_word();
    logic [269:0] seed;
    for (int i = 0; i < 270; i += 30) begin
      seed[i +: 30] = random32();
    end
    return seed;
  endfunction

  function automatic bit two_beat(int opcode);
    return opcode inside {OPCODE_SET, OPCODE_INCR, OPCODE_DECR, OPCODE_CAS, OPCODE_SEED};
  endfunction

  function automatic bit table_operation(int opcode);
    return opcode inside {OPCODE_GET, OPCODE_SET, OPCODE_INCR, OPCODE_DECR, OPCODE_CAS};
  endfunction

  function automatic logic [269:0] reset_seed();
    logic [269:0] seed;
    logic [31:0] pattern = 32'h9e3779b9;
    for (int i = 0; i < 270; i++) begin
      seed[i] = pattern[i % 32];
    end
    return seed;
  endfunction

  // keys

  function automatic logic [255:0] masked_bytes(key_t key);
    logic [255:0] bytes;
    bytes = key.bytes;
    for (int i = 0; i < 32; i++) begin
      if (i >= key.length) begin
        bytes[8 * i +: 8] = 8'h00;
      end
    end
    return bytes;
  endfunction

  function automatic string key_name(key_t key);
    return $sformatf("%02h:%064h", key.length, masked_bytes(key));
  endfunction

  function automatic string short_name(key_t key);
    return $sformatf("len %0d %016h", key.length, masked_bytes(key) & 256'hffffffffffffffff);
  endfunction

  function automatic logic [8:0] bucket_of(key_t key, logic [269:0] seed);
    logic [261:0] hash_input;
    logic [8:0] bucket;
    hash_input = {key.length, masked_bytes(key)};
    bucket = '0;
    for (int i = 0; i < 262; i++) begin
      if (hash_input[i]) begin
        bucket ^= seed[i +: 9];
      end
    end
    return bucket;
  endfunction

  function automatic key_t random_key(int length);
    key_t key;
    key.length = length[5:0];
    for (int lane = 0; lane < 4; lane++) begin
      key.bytes[64 * (3 - lane) +: 64] = random64();
    end
    key.bytes = masked_bytes(key);
    return key;
  endfunction

  // the hash is linear in the key bits, so a key is moved into a bucket by
  // flipping the key bits whose seed windows sum to the bucket difference;
  // the bit at fixed_bit is never flipped
  function automatic key_t steer_key(key_t key, int bucket, logic [269:0] seed, int fixed_bit = -1);
    logic [8:0] basis_vector [9];
    logic [255:0] basis_mask [9];
    bit basis_valid [9];
    logic [8:0] vector;
    logic [255:0] mask;
    logic [8:0] difference;
    int pivot;

    for (int i = 0; i < 9; i++) begin
      basis_valid[i] = 0;
    end

    for (int bit_index = 0; bit_index < 8 * key.length && bit_index < 256; bit_index++) begin
      if (bit_index == fixed_bit) begin
        continue;
      end
      vector = seed[bit_index +: 9];
      mask = '0;
      mask[bit_index] = 1'b1;
      for (int i = 8; i >= 0; i--) begin
        if (vector[i] && basis_valid[i]) begin
          vector ^= basis_vector[i];
          mask ^= basis_mask[i];
        end
      end
      if (vector != 0) begin
        pivot = 0;
        for (int i = 0; i < 9; i++) begin
          if (vector[i]) begin
            pivot = i;
          end
        end
        basis_vector[pivot] = vector;
        basis_mask[pivot] = mask;
        basis_valid[pivot] = 1;
      end
    end

    difference = bucket_of(key, seed) ^ bucket[8:0];
    mask = '0;
    for (int i = 8; i >= 0; i--) begin
      if (difference[i] && basis_valid[i]) begin
        difference ^= basis_vector[i];
        mask ^= basis_mask[i];
      end
    end
    key.bytes ^= mask;
    if (bucket_of(key, seed) != bucket[8:0]) begin
      check_fail($sformatf("bench: no key of length %0d reaches bucket %0d", key.length, bucket));
    end
    return key;
  endfunction

  function automatic key_t key_in_bucket(int bucket, int length, logic [269:0] seed);
    return steer_key(random_key(length), bucket, seed);
  endfunction

  // a key of the same bucket that differs from the given one in key bit
  // bit_index and in a few bits that compensate for it in the hash
  function automatic key_t bucket_neighbour(key_t key, int bit_index, logic [269:0] seed);
    key_t neighbour;
    neighbour = key;
    neighbour.bytes[bit_index] = !key.bytes[bit_index];
    return steer_key(neighbour, bucket_of(key, seed), seed, bit_index);
  endfunction

  function automatic key_t text_key(string text, int length);
    key_t key;
    key.length = length[5:0];
    key.bytes = '0;
    for (int i = 0; i < text.len() && i < 32; i++) begin
      key.bytes[8 * i +: 8] = text[i];
    end
    return key;
  endfunction

  // beats

  function automatic logic [575:0] beat_one(int opcode, key_t key, logic [31:0] tag, logic [7:0] flow);
    logic [63:0] header;
    logic [255:0] noise;
    logic [255:0] bytes;
    header = '0;
    header[63:32] = tag;
    header[1:0] = 2'd1;
    header[5:2] = opcode[3:0];
    header[11:6] = key.length;
    header[19:12] = flow;
    header[31:20] = random32();

    // bytes at and above the length are ignored, so they carry noise
    bytes = key.bytes;
    for (int i = 0; i < 32; i++) begin
      if (i >= key.length) begin
        bytes[8 * i +: 8] = random32();
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      noise[64 * (3 - lane) +: 64] = random64();
    end
    return {header, noise, bytes};
  endfunction

  function automatic logic [575:0] value_beat(logic [31:0] tag, logic [511:0] value);
    logic [63:0] trailer;
    trailer = {tag, random32()};
    trailer[1:0] = 2'd2;
    return {trailer, value};
  endfunction

  function automatic logic [575:0] typed_beat(logic [1:0] beat_type, logic [31:0] tag, logic [511:0] payload);
    logic [63:0] control;
    control = {tag, random32()};
    control[1:0] = beat_type;
    return {control, payload};
  endfunction

  function automatic logic [1:0] beat_type_of(logic [575:0] beat);
    return beat[513:512];
  endfunction

  function automatic logic [31:0] beat_tag_of(logic [575:0] beat);
    return beat[575:544];
  endfunction

  function automatic key_t beat_key(logic [575:0] beat);
    key_t key;
    key.length = beat[523:518];
    key.bytes = beat[255:0];
    key.bytes = masked_bytes(key);
    return key;
  endfunction

  function automatic string operation_name(int opcode);
    case (opcode)
      OPCODE_GET: return "get";
      OPCODE_SET: return "set";
      OPCODE_INCR: return "incr";
      OPCODE_DECR: return "decr";
      OPCODE_CAS: return "cas";
      OPCODE_SEED: return "seed write";
      OPCODE_ENABLES: return "enables write";
      OPCODE_COUNTER: return "counter read";
      default: return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  // table requests

  function automatic key_t request_key(logic [831:0] request);
    key_t key;
    key.length = request[13:8];
    key.bytes = request[319:64];
    return key;
  endfunction

endpackage

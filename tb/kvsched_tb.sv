module kvsched_tb;

  import kvs_bench_pkg::*;
  import kvs_reference_pkg::*;
  import kvs_engine_pkg::*;
  import kvs_tests_pkg::*;

  // The clock starts low from its declaration. A four-state simulator takes an assignment from x to 0 as a falling
  // edge, which would run the drivers and their draws once more at time 0.
  logic         clk_core = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         west_valid;
  logic [575:0] west_data;
  logic         west_ready;
  logic         east_valid;
  logic [575:0] east_data;
  logic         east_ready;
  logic         south_req_valid;
  logic [831:0] south_req_data;
  logic         south_req_ready;
  logic         south_rsp_valid;
  logic [575:0] south_rsp_data;
  logic         south_rsp_ready;

  kvsched dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .west_valid      (west_valid),
    .west_data       (west_data),
    .west_ready      (west_ready),
    .east_valid      (east_valid),
    .east_data       (east_data),
    .east_ready      (east_ready),
    .south_req_valid (south_req_valid),
    .south_req_data  (south_req_data),
    .south_req_ready (south_req_ready),
    .south_rsp_valid (south_rsp_valid),
    .south_rsp_data  (south_rsp_data),
    .south_rsp_ready (south_rsp_ready)
  );

  real   period_ns;
  real   quarter_period;
  string test_name;
  int    test_seed;

  kvs_bench bench;

  // clock

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    quarter_period = period_ns / 4.0;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // bench state

  bit           west_taken = 0;
  response_t    presented_response;
  bit           response_presented = 0;
  bit           response_taken = 0;
  int unsigned  last_progress = 0;
  int unsigned  cycle_limit = 60000;

  // reset timeline, edges as counted by cycle
  bit           reset_low = 0;
  int unsigned  resets_seen = 0;
  int unsigned  reset_edge = 0;
  int unsigned  reset_exit = 0;
  bit           reset_cleared = 0;
  bit           reset_hold = 0;
  bit           drain_window = 0;
  bit           outputs_known = 0;
  bit           response_waiting_at_exit = 0;

  bit           east_waiting = 0;
  logic [575:0] east_previous = '0;
  bit           request_waiting = 0;
  logic [831:0] request_previous = '0;
  bit           request_open = 0;
  int unsigned  request_presented = 0;

  // monitor: every port at every rising edge

  always @(posedge clk_core) begin
    cycle = cycle + 1;
    monitor_edge();
  end

  function automatic void monitor_edge();
    if (rst_n === 1'b0) begin
      if (!reset_low) begin
        reset_low = 1;
        reset_edge = cycle;
        reset_exit = 0;
        reset_cleared = 0;
        bench.first_west_after_reset = 0;
        resets_seen++;
      end
    end else if (reset_low) begin
      reset_low = 0;
      reset_exit = cycle;
      bench.reset_exit = cycle;
    end

    outputs_known = resets_seen > 0 && (cycle >= reset_edge + 3 || resets_seen > 1);
    reset_hold = resets_seen > 0 && cycle >= reset_edge + 3 && (reset_low || cycle <= reset_exit + 3);
    drain_window = resets_seen > 0 && !reset_low && reset_exit != 0 && cycle >= reset_exit + 4 && cycle <= reset_exit + 3 + DRAIN_WINDOW;

    // no output is judged before the first reset has acted
    if (!outputs_known) begin
      return;
    end

    if (outputs_known) begin
      if ($isunknown({west_ready, east_valid, south_req_valid, south_rsp_ready})) begin
        check_fail("a ready or valid output is unknown after reset");
      end
      if (east_valid === 1'b1 && $isunknown(east_data)) begin
        check_fail("east_data is unknown while east_valid is high");
      end
      if (south_req_valid === 1'b1 && $isunknown(south_req_data)) begin
        check_fail("south_req_data is unknown while south_req_valid is high");
      end
    end

    // reset: ready and valid low from edge R + 3 to edge E + 3, then the drain window
    if (reset_hold) begin
      if (west_ready !== 1'b0 || south_rsp_ready !== 1'b0 || east_valid !== 1'b0 || south_req_valid !== 1'b0) begin
        check_fail($sformatf("in reset (edge R + %0d): west_ready %b south_rsp_ready %b east_valid %b south_req_valid %b, all must be low",
                             cycle - reset_edge, west_ready, south_rsp_ready, east_valid, south_req_valid));
      end
    end
    if (drain_window) begin
      if (south_rsp_ready !== 1'b1) begin
        check_fail($sformatf("south_rsp_ready low in the drain window (edge E + %0d)", cycle - reset_exit));
      end
      if (south_req_valid !== 1'b0 || west_ready !== 1'b0 || east_valid !== 1'b0) begin
        check_fail($sformatf("drain window (edge E + %0d): south_req_valid %b west_ready %b east_valid %b, all must be low",
                             cycle - reset_exit, south_req_valid, west_ready, east_valid));
      end
    end
    if (resets_seen > 0 && !reset_low && reset_exit != 0 && cycle == reset_exit + 4 + DRAIN_WINDOW && west_ready !== 1'b1) begin
      check_fail("west_ready is not high at edge E + 4 + W");
    end

    // a response presented through the reset is taken in the first cycle after it
    if (reset_exit != 0 && !reset_low && cycle == reset_exit + 3) begin
      response_waiting_at_exit = response_presented;
    end
    if (reset_exit != 0 && !reset_low && cycle == reset_exit + 4 && response_waiting_at_exit && south_rsp_ready !== 1'b1) begin
      check_fail("a response presented through the reset was not taken at edge E + 4");
    end

    // west
    if (west_valid && west_ready === 1'b1) begin
      if (resets_seen > 0 && cycle > reset_edge + 2 && bench.first_west_after_reset == 0) begin
        bench.first_west_after_reset = cycle;
      end
      bench.reference.accept_beat(west_data);
      if (beat_type_of(west_data) == 2'd1) begin
        bench.accepted_operations++;
      end
      west_taken = 1;
      last_progress = cycle;
    end

    // east
    if (east_waiting && !reset_hold) begin
      if (east_valid !== 1'b1 || east_data !== east_previous) begin
        check_fail("east answer changed or withdrawn before it was taken", east_previous[575:544]);
      end
    end
    if (east_valid === 1'b1 && east_ready) begin
      bench.reference.check_answer(east_data);
      last_progress = cycle;
    end
    east_waiting = east_valid === 1'b1 && !east_ready;
    east_previous = east_data;

    // closed response port, and the engine's count of open cycles
    bench.port_cycle(!reset_low && !reset_hold, south_rsp_ready === 1'b1, south_req_valid === 1'b1 || bench.engine.owed_count() > 0,
                     east_valid === 1'b1 && east_ready !== 1'b1);
    if (bench.engine.count_open_cycles && south_rsp_ready === 1'b1) begin
      bench.engine.open_cycle();
    end

    // south requests
    if (request_waiting && !reset_hold) begin
      if (south_req_valid !== 1'b1 || south_req_data !== request_previous) begin
        check_fail($sformatf("table request from station tag %0d changed or withdrawn before it was taken", request_previous[5:0]));
      end
    end
    if (south_req_valid === 1'b1 && !request_open) begin
      request_open = 1;
      request_presented = cycle;
    end
    if (south_req_valid === 1'b1 && south_req_ready) begin
      bench.engine.take_request(south_req_data, request_presented, cycle);
      bench.reference.count(COUNTER_SOUTH_REQUESTS);
      request_open = 0;
      last_progress = cycle;
    end else if (south_req_valid !== 1'b1) begin
      request_open = 0;
    end
    request_waiting = south_req_valid === 1'b1 && !south_req_ready;
    request_previous = south_req_data;

    // south responses
    if (bench.record_ready && south_rsp_ready !== 1'b1) begin
      bench.ready_low[cycle] = 1;
    end
    if (bench.record_refused && response_presented && south_rsp_ready !== 1'b1) begin
      bench.refused[cycle] = 1;
    end
    if (response_presented && south_rsp_ready === 1'b1) begin
      if (bench.response_wait_limit > 0 && cycle - presented_response.presented > bench.response_wait_limit) begin
        check_fail($sformatf("response to station tag %0d presented in cycle %0d was taken %0d cycles later, the bound is %0d",
                             presented_response.data[5:0], presented_response.presented, cycle - presented_response.presented,
                             bench.response_wait_limit));
      end
      bench.engine.response_taken(presented_response, cycle, drain_window);
      response_taken = 1;
      last_progress = cycle;
    end

    // every other register takes its reset value at edge R + 3
    if (resets_seen > 0 && !reset_cleared && cycle >= reset_edge + 3) begin
      reset_cleared = 1;
      bench.reference.restart();
      bench.reference.words = bench.engine.words;
      bench.engine.restart();
    end

    if (cycle > cycle_limit) begin
      check_fail($sformatf("watchdog: the run passed its limit of %0d cycles", cycle_limit));
      abort_run();
    end
    if (cycle - last_progress > 4000 && (bench.reference.expected.num() > 0 || !bench.engine.idle() || bench.west_queue.size() > 0)) begin
      check_fail("watchdog: no transfer on any port for 4000 cycles with work outstanding");
      abort_run();
    end
  endfunction

  function automatic void abort_run();
    bench.list_outstanding();
    $display("BENCH %s: %0d failed checks, stopped in cycle %0d", test_name, failures, cycle);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // drivers: inputs change at the falling edge

  always @(negedge clk_core) begin
    int choice;

    rst_n = bench.reset_level;

    if (west_taken) begin
      west_valid = 1'b0;
      west_taken = 0;
    end
    if (!west_valid && bench.west_queue.size() > 0 && (bench.west_valid_percent >= 100 || chance(bench.west_valid_percent))) begin
      west_data = bench.west_queue.pop_front();
      west_valid = 1'b1;
    end
    if (!west_valid) begin
      west_data[575:512] = random64();
      west_data[511:0] = random512();
    end

    east_ready = bench.east_ready_percent >= 100 ? 1'b1 : chance(bench.east_ready_percent);
    south_req_ready = bench.engine.request_ready_percent >= 100 ? 1'b1 : chance(bench.engine.request_ready_percent);

    if (response_taken) begin
      response_presented = 0;
      response_taken = 0;
    end
    if (!response_presented) begin
      choice = bench.engine.choose(cycle + 1);
      if (choice >= 0) begin
        presented_response = bench.engine.waiting[choice];
        presented_response.presented = cycle + 1;
        bench.engine.waiting.delete(choice);
        response_presented = 1;
      end
    end
    bench.west_presenting = west_valid;
    bench.response_presented = response_presented;
    south_rsp_valid = response_presented;
    if (response_presented) begin
      south_rsp_data = presented_response.data;
    end else begin
      south_rsp_data[575:512] = random64();
      south_rsp_data[511:0] = random512();
    end
  end


  // run

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", test_seed)) begin
      test_seed = 1;
    end
    random_seed(test_seed);
    bench = new();

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    west_valid = 1'b0;
    west_data = '0;
    east_ready = 1'b0;
    south_req_ready = 1'b0;
    south_rsp_valid = 1'b0;
    south_rsp_data = '0;

    $display("BENCH %s: seed %0d, period %0.3f ns", test_name, test_seed, period_ns);
    bench.run(test_name);
    $display("BENCH %s: %0d failed checks in %0d cycles", test_name, failures, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  always @(posedge clk_core) begin
    #(quarter_period);
    ->bench.tick_event;
  end

endmodule

module kvsched (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         west_valid,
  input  logic [575:0] west_data,
  output logic         west_ready,

  output logic         east_valid,
  output logic [575:0] east_data,
  input  logic         east_ready,

  output logic         south_req_valid,
  output logic [831:0] south_req_data,
  input  logic         south_req_ready,

  input  logic         south_rsp_valid,
  input  logic [575:0] south_rsp_data,
  output logic         south_rsp_ready
);

  localparam int ENTRIES = 56;
  localparam int CAS_SLOTS = 4;

  logic         port_reset_n;
  logic         core_reset_n;

  // configuration and counters
  logic [269:0] seed;
  logic         forward_enable;
  logic         retry_enable;
  logic         drain_done;
  logic         seed_write_valid;
  logic [269:0] seed_write_data;
  logic         enables_write_valid;
  logic [1:0]   enables_write_data;
  logic [3:0]   counter_index;
  logic [31:0]  counter_value;
  logic         count_request;
  logic         count_get;
  logic         count_set;
  logic         count_atomic;
  logic         count_bad;
  logic         count_framing;
  logic         count_configuration;
  logic         count_forwarded;

  // pipeline
  logic         advance;
  logic         fresh;
  logic [255:0] hash_key;
  logic [5:0]   hash_length;
  logic [8:0]   hash_bucket;
  logic [255:0] p2_key;
  logic [5:0]   p2_length;
  logic [8:0]   p2_bucket;
  logic [255:0] p3_key;
  logic [5:0]   p3_length;
  logic [8:0]   p3_bucket;
  logic [255:0] p4_key;
  logic [5:0]   p4_length;
  logic [8:0]   p4_bucket;
  logic         p4_entry_op;
  logic [2:0]   p4_opcode;
  logic [255:0] p5_key;
  logic [5:0]   p5_length;
  logic [8:0]   p5_bucket;
  logic         p5_reserve;
  logic [5:0]   p5_entry;
  logic [5:0]   p2_tail;
  logic         p2_tail_valid;
  logic [5:0]   p3_tail;
  logic         p3_tail_valid;
  logic [5:0]   p4_tail;
  logic         p4_tail_valid;
  logic         p4_forward;
  logic         p4_link;
  logic         p4_new_head;
  logic         p4_reserve;
  logic         p4_wants_entry;
  logic         p4_forward_static;
  logic         p4_full;
  logic         p4_link_forward;

  // station
  logic               alloc_free;
  logic               alloc_released;
  logic [5:0]         alloc_index;
  logic [ENTRIES-1:0] reserve_onehot;
  logic               tail_live;
  logic               tail_live_static;
  logic               tail_responding;
  logic [2:0]         tail_opcode;
  logic [5:0]         length_index;
  logic [5:0]         length_of_index;
  logic               reserve_valid;
  logic [2:0]         reserve_opcode;
  logic [8:0]         reserve_bucket;
  logic [5:0]         reserve_length;
  logic [2:0]         reserve_state;
  logic               link_valid;
  logic               loaded_valid;
  logic [5:0]         loaded_index;
  logic               hold_set_valid;
  logic [5:0]         hold_set_index;
  logic               hold_clear_valid;
  logic [5:0]         hold_clear_index;
  logic               station_empty;
  logic [ENTRIES-1:0] eligible;

  // select
  logic               pick_valid;
  logic [ENTRIES-1:0] pick_onehot;
  logic [2:0]         pick_opcode;
  logic               pick_phase;
  logic [5:0]         pick_length;
  logic               read_valid;
  logic               read_value;
  logic [5:0]         read_index;
  logic               read_replay_valid;
  logic               data_valid;
  logic [5:0]         data_index;
  logic               data_write;
  logic [5:0]         data_length;
  logic               data_loaded;
  logic               issued_valid;
  logic               data_replay_valid;
  logic               cas_claim;
  logic [5:0]         cas_claim_index;
  logic               cas_unclaim;

  // issue
  logic         direct_valid;
  logic         direct_candidate;
  logic         direct_write;
  logic [5:0]   direct_length;
  logic [255:0] direct_key;
  logic [511:0] direct_value;
  logic         direct_loaded;
  logic         direct_free;
  logic         request_loaded;
  logic         cas_free;
  logic [63:0]  cas_value;

  // response
  logic         response_fire;
  logic [5:0]   response_tag;
  logic [1:0]   response_status;
  logic [11:0]  response_kinds;
  logic         response_dropped;
  logic         response_error;
  logic         response_final_error;
  logic         response_cas_retry;
  logic         response_forward;
  logic [5:0]   skid_index;
  logic         skid_forward_next;
  logic         lane_read_valid;
  logic [5:0]   lane_read_index;
  logic         result_write_valid;
  logic [5:0]   result_write_index;
  logic [511:0] result_write_data;
  logic         cas_release;
  logic         cas_load_valid;
  logic [63:0]  cas_load_value;
  logic         compute_ready_valid;
  logic         compute_done_valid;
  logic         free_valid;
  logic         pass_valid;
  logic         take_valid;
  logic         park_valid;
  logic         resume_ready;
  logic [5:0]   resume_head;
  logic         resume_attempt;
  logic         request_outstanding;
  logic         resume_valid;
  logic         cas_read_waiting;
  logic         early_lane_read;
  logic         lane_zero_read_enable;
  logic [5:0]   lane_zero_read_address;
  logic [5:0]   event_index;
  logic         event_forward_next;
  logic         successor_valid;
  logic [5:0]   successor_index;
  logic [2:0]   successor_opcode;
  logic         successor_loaded;
  logic         cas_two_free;
  logic         cas_forward_claim;
  logic         cell_valid;
  logic         cell_pending;
  logic [575:0] cell_data;
  logic         cell_taken;
  logic         pipe_valid;
  logic [575:0] pipe_data;
  logic         pipe_taken;

  // memory ports
  logic [5:0]   bucket_read_address;
  logic [63:0]  bucket_read_data;
  logic         bucket_write_enable;
  logic [5:0]   bucket_write_address;
  logic [63:0]  bucket_write_data;
  logic [63:0]  bucket_write_mask;
  logic         header_read_enable;
  logic [5:0]   header_read_address;
  logic [63:0]  header_read_data;
  logic         header_write_enable;
  logic [5:0]   header_write_address;
  logic [63:0]  header_write_data;
  logic [5:0]   key_read_address;
  logic [255:0] key_read_data;
  logic         key_write_enable;
  logic [5:0]   key_write_address;
  logic [255:0] key_write_data;
  logic         value_read_enable;
  logic [5:0]   value_read_address;
  logic [511:0] value_read_data;
  logic         value_write_enable;
  logic [5:0]   value_write_address;
  logic [511:0] value_write_data;
  logic         beat_write_valid;
  logic [5:0]   beat_write_index;
  logic [511:0] beat_write_data;
  logic         forward_read_valid;
  logic [5:0]   forward_read_index;

  // scan chains are stitched after placement
  assign scan_out = '0;

  kvs_csr u_csr (
    .clock               (clk_core),
    .rst_n               (rst_n),
    .port_reset_n        (port_reset_n),
    .core_reset_n        (core_reset_n),
    .scan_en             (scan_en),
    .seed_write_valid    (seed_write_valid),
    .seed_write_data     (seed_write_data),
    .enables_write_valid (enables_write_valid),
    .enables_write_data  (enables_write_data),
    .seed                (seed),
    .forward_enable      (forward_enable),
    .retry_enable        (retry_enable),
    .count_event         ({take_valid, count_configuration, count_bad, response_dropped, count_framing, response_final_error,
                           response_error, request_loaded, count_forwarded, count_atomic, count_set, count_get,
                           count_request}),
    .counter_index       (counter_index),
    .counter_value       (counter_value),
    .drain_done          (drain_done)
  );

  kvs_ingress u_ingress (
    .clock               (clk_core),
    .port_reset_n        (port_reset_n),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .west_valid          (west_valid),
    .west_data           (west_data),
    .west_ready          (west_ready),
    .drain_done          (drain_done),
    .hash_key            (hash_key),
    .hash_length         (hash_length),
    .hash_bucket         (hash_bucket),
    .station_empty       (station_empty),
    .seed_write_valid    (seed_write_valid),
    .seed_write_data     (seed_write_data),
    .enables_write_valid (enables_write_valid),
    .enables_write_data  (enables_write_data),
    .advance             (advance),
    .fresh               (fresh),
    .p2_key              (p2_key),
    .p2_length           (p2_length),
    .p2_bucket           (p2_bucket),
    .p3_key              (p3_key),
    .p3_length           (p3_length),
    .p3_bucket           (p3_bucket),
    .p4_key              (p4_key),
    .p4_length           (p4_length),
    .p4_bucket           (p4_bucket),
    .p4_entry_op         (p4_entry_op),
    .p4_opcode           (p4_opcode),
    .p5_key              (p5_key),
    .p5_length           (p5_length),
    .p5_bucket           (p5_bucket),
    .p5_reserve          (p5_reserve),
    .p5_entry            (p5_entry),
    .p4_forward          (p4_forward),
    .p4_link             (p4_link),
    .p4_new_head         (p4_new_head),
    .p4_reserve          (p4_reserve),
    .p4_wants_entry      (p4_wants_entry),
    .p4_forward_static   (p4_forward_static),
    .p4_full             (p4_full),
    .entry_released      (alloc_released),
    .tail_responding     (tail_responding),
    .p4_tail             (p4_tail),
    .alloc_index         (alloc_index),
    .reserve_valid       (reserve_valid),
    .reserve_opcode      (reserve_opcode),
    .reserve_bucket      (reserve_bucket),
    .reserve_length      (reserve_length),
    .reserve_state       (reserve_state),
    .link_valid          (link_valid),
    .loaded_valid        (loaded_valid),
    .loaded_index        (loaded_index),
    .hold_set_valid      (hold_set_valid),
    .hold_set_index      (hold_set_index),
    .hold_clear_valid    (hold_clear_valid),
    .hold_clear_index    (hold_clear_index),
    .direct_valid        (direct_valid),
    .direct_candidate    (direct_candidate),
    .direct_write        (direct_write),
    .direct_length       (direct_length),
    .direct_key          (direct_key),
    .direct_value        (direct_value),
    .direct_loaded       (direct_loaded),
    .direct_free         (direct_free),
    .read_valid          (read_valid),
    .value_port_busy     (lane_read_valid || read_value),
    .result_write_valid  (result_write_valid),
    .key_write_enable    (key_write_enable),
    .key_write_address   (key_write_address),
    .key_write_data      (key_write_data),
    .header_write_enable (header_write_enable),
    .header_write_address(header_write_address),
    .header_write_data   (header_write_data),
    .beat_write_valid    (beat_write_valid),
    .beat_write_index    (beat_write_index),
    .beat_write_data     (beat_write_data),
    .forward_read_valid  (forward_read_valid),
    .forward_read_index  (forward_read_index),
    .value_read_data     (value_read_data),
    .counter_index       (counter_index),
    .counter_value       (counter_value),
    .pipe_valid          (pipe_valid),
    .pipe_data           (pipe_data),
    .pipe_taken          (pipe_taken),
    .count_request       (count_request),
    .count_get           (count_get),
    .count_set           (count_set),
    .count_atomic        (count_atomic),
    .count_bad           (count_bad),
    .count_framing       (count_framing),
    .count_configuration (count_configuration),
    .count_forwarded     (count_forwarded)
  );

  kvs_hash u_hash (
    .key    (hash_key),
    .length (hash_length),
    .seed   (seed),
    .bucket (hash_bucket)
  );

  kvs_bucket u_bucket (
    .clock               (clk_core),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .fresh               (fresh),
    .read_bucket         (hash_bucket),
    .p2_bucket           (p2_bucket),
    .p3_bucket           (p3_bucket),
    .p4_bucket           (p4_bucket),
    .p5_bucket           (p5_bucket),
    .p4_wants_entry      (p4_wants_entry),
    .p4_entry            (alloc_index),
    .p5_reserve          (p5_reserve),
    .p5_entry            (p5_entry),
    .scrub_valid         (!drain_done),
    .table_read_address  (bucket_read_address),
    .table_read_data     (bucket_read_data),
    .table_write_enable  (bucket_write_enable),
    .table_write_address (bucket_write_address),
    .table_write_data    (bucket_write_data),
    .table_write_mask    (bucket_write_mask),
    .p2_tail             (p2_tail),
    .p2_tail_valid       (p2_tail_valid),
    .p3_tail             (p3_tail),
    .p3_tail_valid       (p3_tail_valid),
    .p4_tail             (p4_tail),
    .p4_tail_valid       (p4_tail_valid)
  );

  kvs_link u_link (
    .clock             (clk_core),
    .reset_n           (core_reset_n),
    .advance           (advance),
    .fresh             (fresh),
    .forward_enable    (forward_enable),
    .p2_key            (p2_key),
    .p2_length         (p2_length),
    .p2_bucket         (p2_bucket),
    .p2_tail           (p2_tail),
    .p3_key            (p3_key),
    .p3_length         (p3_length),
    .p3_bucket         (p3_bucket),
    .p3_tail           (p3_tail),
    .p4_key            (p4_key),
    .p4_length         (p4_length),
    .p4_bucket         (p4_bucket),
    .p4_entry_op       (p4_entry_op),
    .p4_opcode         (p4_opcode),
    .p5_key            (p5_key),
    .p5_length         (p5_length),
    .p5_bucket         (p5_bucket),
    .p5_reserve        (p5_reserve),
    .read_valid        (read_valid),
    .read_index        (read_index),
    .key_read_address  (key_read_address),
    .key_read_data     (key_read_data),
    .tail_live         (tail_live),
    .tail_live_static  (tail_live_static),
    .tail_responding   (tail_responding),
    .tail_opcode       (tail_opcode),
    .length_index      (length_index),
    .length_of_index   (length_of_index),
    .alloc_free        (alloc_free),
    .p4_forward        (p4_forward),
    .p4_link           (p4_link),
    .p4_new_head       (p4_new_head),
    .p4_reserve        (p4_reserve),
    .p4_wants_entry    (p4_wants_entry),
    .p4_forward_static (p4_forward_static),
    .p4_full           (p4_full),
    .p4_link_forward   (p4_link_forward)
  );

  kvs_station #(
    .ENTRIES (ENTRIES)
  ) u_station (
    .clock                (clk_core),
    .reset_n              (core_reset_n),
    .retry_enable         (retry_enable),
    .cas_free             (cas_free),
    .cas_read_waiting     (cas_read_waiting),
    .response_fire        (response_fire),
    .response_tag         (response_tag),
    .response_status      (response_status),
    .response_kinds       (response_kinds),
    .response_dropped     (response_dropped),
    .response_error       (response_error),
    .response_final_error (response_final_error),
    .response_cas_retry   (response_cas_retry),
    .response_forward     (response_forward),
    .alloc_free           (alloc_free),
    .alloc_released       (alloc_released),
    .alloc_index          (alloc_index),
    .reserve_onehot       (reserve_onehot),
    .tail_index           (p4_tail),
    .tail_valid           (p4_tail_valid),
    .tail_bucket          (p4_bucket),
    .tail_live            (tail_live),
    .tail_live_static     (tail_live_static),
    .tail_responding      (tail_responding),
    .tail_opcode          (tail_opcode),
    .length_index         (length_index),
    .length_of_index      (length_of_index),
    .reserve_valid        (reserve_valid),
    .reserve_opcode       (reserve_opcode),
    .reserve_bucket       (reserve_bucket),
    .reserve_length       (reserve_length),
    .reserve_state        (reserve_state),
    .link_valid           (link_valid),
    .link_forward         (p4_link_forward),
    .loaded_valid         (loaded_valid),
    .loaded_index         (loaded_index),
    .hold_set_valid       (hold_set_valid),
    .hold_set_index       (hold_set_index),
    .hold_clear_valid     (hold_clear_valid),
    .hold_clear_index     (hold_clear_index),
    .eligible             (eligible),
    .pick_valid           (pick_valid),
    .pick_onehot          (pick_onehot),
    .pick_opcode          (pick_opcode),
    .pick_phase           (pick_phase),
    .pick_length          (pick_length),
    .read_replay_valid    (read_replay_valid),
    .read_replay_index    (read_index),
    .data_replay_valid    (data_replay_valid),
    .data_replay_index    (data_index),
    .issued_valid         (issued_valid),
    .issued_index         (data_index),
    .compute_ready_valid  (compute_ready_valid),
    .compute_done_valid   (compute_done_valid),
    .free_valid           (free_valid),
    .pass_valid           (pass_valid),
    .take_valid           (take_valid),
    .park_valid           (park_valid),
    .event_index          (event_index),
    .event_forward_next   (event_forward_next),
    .skid_index           (skid_index),
    .skid_forward_next    (skid_forward_next),
    .successor_valid      (successor_valid),
    .successor_index      (successor_index),
    .successor_opcode     (successor_opcode),
    .successor_loaded     (successor_loaded),
    .resume_ready         (resume_ready),
    .resume_head          (resume_head),
    .resume_attempt       (resume_attempt),
    .request_outstanding  (request_outstanding),
    .resume_valid         (resume_valid),
    .empty                (station_empty)
  );

  kvs_select #(
    .ENTRIES (ENTRIES)
  ) u_select (
    .clock             (clk_core),
    .reset_n           (core_reset_n),
    .eligible          (eligible),
    .reserve_valid     (reserve_valid),
    .reserve_onehot    (reserve_onehot),
    .pick_valid        (pick_valid),
    .pick_onehot       (pick_onehot),
    .pick_opcode       (pick_opcode),
    .pick_phase        (pick_phase),
    .pick_length       (pick_length),
    .value_port_taken  (lane_read_valid),
    .read_valid        (read_valid),
    .read_value        (read_value),
    .read_index        (read_index),
    .read_replay_valid (read_replay_valid),
    .data_valid        (data_valid),
    .data_index        (data_index),
    .data_write        (data_write),
    .data_length       (data_length),
    .data_loaded       (data_loaded),
    .issued_valid      (issued_valid),
    .data_replay_valid (data_replay_valid),
    .cas_claim         (cas_claim),
    .cas_claim_index   (cas_claim_index),
    .cas_unclaim       (cas_unclaim)
  );

  kvs_issue #(
    .CAS_SLOTS (CAS_SLOTS)
  ) u_issue (
    .clock               (clk_core),
    .port_reset_n        (port_reset_n),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .south_req_valid     (south_req_valid),
    .south_req_data      (south_req_data),
    .south_req_ready     (south_req_ready),
    .data_valid          (data_valid),
    .data_index          (data_index),
    .data_write          (data_write),
    .data_length         (data_length),
    .key_word            (key_read_data),
    .data_loaded         (data_loaded),
    .direct_valid        (direct_valid),
    .direct_candidate    (direct_candidate),
    .direct_index        (alloc_index),
    .direct_write        (direct_write),
    .direct_length       (direct_length),
    .direct_key          (direct_key),
    .direct_value        (direct_value),
    .direct_loaded       (direct_loaded),
    .direct_free         (direct_free),
    .request_loaded      (request_loaded),
    .lane_read_valid     (lane_read_valid),
    .lane_read_index     (lane_read_index),
    .read_value          (read_value),
    .read_index          (read_index),
    .forward_read_valid  (forward_read_valid),
    .forward_read_index  (forward_read_index),
    .value_read_enable   (value_read_enable),
    .value_read_address  (value_read_address),
    .value_read_data     (value_read_data),
    .response_fire       (response_fire),
    .response_tag        (response_tag),
    .lane_zero_read_enable  (lane_zero_read_enable),
    .lane_zero_read_address (lane_zero_read_address),
    .early_lane_read     (early_lane_read),
    .result_write_valid  (result_write_valid),
    .result_write_index  (result_write_index),
    .result_write_data   (result_write_data),
    .beat_write_valid    (beat_write_valid),
    .beat_write_index    (beat_write_index),
    .beat_write_data     (beat_write_data),
    .value_write_enable  (value_write_enable),
    .value_write_address (value_write_address),
    .value_write_data    (value_write_data),
    .cas_claim           (cas_claim),
    .cas_claim_index     (cas_claim_index),
    .cas_forward_claim   (cas_forward_claim),
    .cas_forward_index   (successor_index),
    .cas_unclaim         (cas_unclaim),
    .cas_unclaim_index   (data_index),
    .cas_retry           (response_cas_retry),
    .cas_retry_index     (response_tag),
    .cas_release         (cas_release),
    .cas_load_valid      (cas_load_valid),
    .cas_owner_index     (event_index),
    .cas_load_value      (cas_load_value),
    .cas_free            (cas_free),
    .cas_two_free        (cas_two_free),
    .cas_value           (cas_value)
  );

  kvs_response u_response (
    .clock               (clk_core),
    .port_reset_n        (port_reset_n),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .south_rsp_valid     (south_rsp_valid),
    .south_rsp_data      (south_rsp_data),
    .south_rsp_ready     (south_rsp_ready),
    .response_fire       (response_fire),
    .response_tag        (response_tag),
    .response_status     (response_status),
    .response_kinds      (response_kinds),
    .response_forward    (response_forward),
    .header_read_enable  (header_read_enable),
    .header_read_address (header_read_address),
    .header_read_data    (header_read_data),
    .early_lane_read     (early_lane_read),
    .lane_read_valid     (lane_read_valid),
    .lane_read_index     (lane_read_index),
    .lane_read_data      (value_read_data),
    .result_write_valid  (result_write_valid),
    .result_write_index  (result_write_index),
    .result_write_data   (result_write_data),
    .cas_value           (cas_value),
    .cas_release         (cas_release),
    .cas_load_valid      (cas_load_valid),
    .cas_load_value      (cas_load_value),
    .cas_two_free        (cas_two_free),
    .cas_read_waiting    (cas_read_waiting),
    .cas_forward_claim   (cas_forward_claim),
    .compute_ready_valid (compute_ready_valid),
    .compute_done_valid  (compute_done_valid),
    .free_valid          (free_valid),
    .pass_valid          (pass_valid),
    .take_valid          (take_valid),
    .park_valid          (park_valid),
    .event_index         (event_index),
    .event_forward_next  (event_forward_next),
    .skid_index          (skid_index),
    .skid_forward_next   (skid_forward_next),
    .successor_valid     (successor_valid),
    .successor_index     (successor_index),
    .successor_opcode    (successor_opcode),
    .successor_loaded    (successor_loaded),
    .header_write_enable (header_write_enable),
    .header_write_address(header_write_address),
    .header_write_data   (header_write_data[43:0]),
    .resume_ready        (resume_ready),
    .resume_head         (resume_head),
    .request_outstanding (request_outstanding),
    .resume_attempt      (resume_attempt),
    .resume_valid        (resume_valid),
    .answer_valid        (cell_valid),
    .answer_pending      (cell_pending),
    .answer_data         (cell_data),
    .answer_taken        (cell_taken)
  );

  kvs_egress u_egress (
    .clock        (clk_core),
    .port_reset_n (port_reset_n),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .pipe_valid   (pipe_valid),
    .pipe_data    (pipe_data),
    .pipe_taken   (pipe_taken),
    .cell_valid   (cell_valid),
    .cell_pending (cell_pending),
    .cell_data    (cell_data),
    .cell_taken   (cell_taken),
    .east_valid   (east_valid),
    .east_data    (east_data),
    .east_ready   (east_ready)
  );

  // memories
  kvs_sram_64x64 u_bucket_memory (
    .clock         (clk_core),
    .write_enable  (bucket_write_enable),
    .write_address (bucket_write_address),
    .write_data    (bucket_write_data),
    .write_mask    (bucket_write_mask),
    .read_enable   (1'b1),
    .read_address  (bucket_read_address),
    .read_data     (bucket_read_data)
  );

  kvs_sram_64x64 u_header_memory (
    .clock         (clk_core),
    .write_enable  (header_write_enable),
    .write_address (header_write_address),
    .write_data    (header_write_data),
    .write_mask    ({64{1'b1}}),
    .read_enable   (header_read_enable),
    .read_address  (header_read_address),
    .read_data     (header_read_data)
  );

  kvs_sram_64x64 u_key_memory_0 (
    .clock         (clk_core),
    .write_enable  (key_write_enable),
    .write_address (key_write_address),
    .write_data    (key_write_data[63:0]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (1'b1),
    .read_address  (key_read_address),
    .read_data     (key_read_data[63:0])
  );

  kvs_sram_64x64 u_key_memory_1 (
    .clock         (clk_core),
    .write_enable  (key_write_enable),
    .write_address (key_write_address),
    .write_data    (key_write_data[127:64]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (1'b1),
    .read_address  (key_read_address),
    .read_data     (key_read_data[127:64])
  );

  kvs_sram_64x64 u_key_memory_2 (
    .clock         (clk_core),
    .write_enable  (key_write_enable),
    .write_address (key_write_address),
    .write_data    (key_write_data[191:128]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (1'b1),
    .read_address  (key_read_address),
    .read_data     (key_read_data[191:128])
  );

  kvs_sram_64x64 u_key_memory_3 (
    .clock         (clk_core),
    .write_enable  (key_write_enable),
    .write_address (key_write_address),
    .write_data    (key_write_data[255:192]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (1'b1),
    .read_address  (key_read_address),
    .read_data     (key_read_data[255:192])
  );

  kvs_sram_64x64 u_value_memory_0 (
    .clock         (clk_core),
    .write_enable  (value_write_enable),
    .write_address (value_write_address),
    .write_data    (value_write_data[63:0]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (lane_zero_read_enable),
    .read_address  (lane_zero_read_address),
    .read_data     (value_read_data[63:0])
  );

  kvs_sram_64x64 u_value_memory_1 (
    .clock         (clk_core),
    .write_enable  (value_write_enable),
    .write_address (value_write_address),
    .write_data    (value_write_data[127:64]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (value_read_enable),
    .read_address  (value_read_address),
    .read_data     (value_read_data[127:64])
  );

  kvs_sram_64x64 u_value_memory_2 (
    .clock         (clk_core),
    .write_enable  (value_write_enable),
    .write_address (value_write_address),
    .write_data    (value_write_data[191:128]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (value_read_enable),
    .read_address  (value_read_address),
    .read_data     (value_read_data[191:128])
  );

  kvs_sram_64x64 u_value_memory_3 (
    .clock         (clk_core),
    .write_enable  (value_write_enable),
    .write_address (value_write_address),
    .write_data    (value_write_data[255:192]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (value_read_enable),
    .read_address  (value_read_address),
    .read_data     (value_read_data[255:192])
  );

  kvs_sram_64x64 u_value_memory_4 (
    .clock         (clk_core),
    .write_enable  (value_write_enable),
    .write_address (value_write_address),
    .write_data    (value_write_data[319:256]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (value_read_enable),
    .read_address  (value_read_address),
    .read_data     (value_read_data[319:256])
  );

  kvs_sram_64x64 u_value_memory_5 (
    .clock         (clk_core),
    .write_enable  (value_write_enable),
    .write_address (value_write_address),
    .write_data    (value_write_data[383:320]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (value_read_enable),
    .read_address  (value_read_address),
    .read_data     (value_read_data[383:320])
  );

  kvs_sram_64x64 u_value_memory_6 (
    .clock         (clk_core),
    .write_enable  (value_write_enable),
    .write_address (value_write_address),
    .write_data    (value_write_data[447:384]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (value_read_enable),
    .read_address  (value_read_address),
    .read_data     (value_read_data[447:384])
  );

  kvs_sram_64x64 u_value_memory_7 (
    .clock         (clk_core),
    .write_enable  (value_write_enable),
    .write_address (value_write_address),
    .write_data    (value_write_data[511:448]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (value_read_enable),
    .read_address  (value_read_address),
    .read_data     (value_read_data[511:448])
  );

endmodule

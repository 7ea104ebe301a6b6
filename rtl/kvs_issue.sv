module kvs_issue #(
  parameter int CAS_SLOTS = 4
) (
  input  logic         clock,
  input  logic         port_reset_n,
  input  logic         reset_n,
  input  logic         scan_en,

  output logic         south_req_valid,
  output logic [831:0] south_req_data,
  input  logic         south_req_ready,

  // station issue from the data stage
  input  logic         data_valid,
  input  logic [5:0]   data_index,
  input  logic         data_write,
  input  logic [5:0]   data_length,
  input  logic [255:0] key_word,
  output logic         data_loaded,

  // new chain head from P4
  input  logic         direct_valid,
  input  logic         direct_candidate,
  input  logic [5:0]   direct_index,
  input  logic         direct_write,
  input  logic [5:0]   direct_length,
  input  logic [255:0] direct_key,
  input  logic [511:0] direct_value,
  output logic         direct_loaded,
  output logic         direct_free,
  output logic         request_loaded,

  // value memory ports, highest priority first
  input  logic         lane_read_valid,
  input  logic [5:0]   lane_read_index,
  input  logic         read_value,
  input  logic [5:0]   read_index,
  input  logic         forward_read_valid,
  input  logic [5:0]   forward_read_index,
  output logic         value_read_enable,
  output logic [5:0]   value_read_address,
  input  logic [511:0] value_read_data,
  input  logic         response_fire,
  input  logic [5:0]   response_tag,
  output logic         lane_zero_read_enable,
  output logic [5:0]   lane_zero_read_address,
  output logic         early_lane_read,

  input  logic         result_write_valid,
  input  logic [5:0]   result_write_index,
  input  logic [511:0] result_write_data,
  input  logic         beat_write_valid,
  input  logic [5:0]   beat_write_index,
  input  logic [511:0] beat_write_data,
  output logic         value_write_enable,
  output logic [5:0]   value_write_address,
  output logic [511:0] value_write_data,

  // old lane 0 of each CAS between its table read and its answer
  input  logic         cas_claim,
  input  logic [5:0]   cas_claim_index,
  input  logic         cas_forward_claim,
  input  logic [5:0]   cas_forward_index,
  input  logic         cas_unclaim,
  input  logic [5:0]   cas_unclaim_index,
  input  logic         cas_retry,
  input  logic [5:0]   cas_retry_index,
  input  logic         cas_release,
  input  logic         cas_load_valid,
  input  logic [5:0]   cas_owner_index,
  input  logic [63:0]  cas_load_value,
  output logic         cas_free,
  output logic         cas_two_free,
  output logic [63:0]  cas_value
);

  logic         south_free;
  logic         cas_busy [CAS_SLOTS];
  logic [5:0]   cas_owner [CAS_SLOTS];
  logic [63:0]  cas_word [CAS_SLOTS];
  logic [CAS_SLOTS-1:0] cas_first_free;
  logic [CAS_SLOTS-1:0] cas_last_free;
  logic [2:0]   cas_free_count;
  logic         gated_clock;
  logic [831:0] request_d;

  // south_req_ready reaches only the gate enable and these controls
  assign south_free = !south_req_valid || south_req_ready;
  assign data_loaded = south_free && data_valid;
  assign direct_free = south_free && !data_valid;
  assign direct_loaded = direct_free && direct_valid;
  assign request_loaded = data_loaded || direct_loaded;

  always_comb begin
    request_d = '0;
    if (data_valid) begin
      request_d[5:0] = data_index;
      request_d[7:6] = {1'b0, data_write};
      request_d[13:8] = data_length;
      request_d[319:64] = key_word;
      request_d[831:320] = data_write ? value_read_data : 512'd0;
    end else begin
      request_d[5:0] = direct_index;
      request_d[7:6] = {1'b0, direct_write};
      request_d[13:8] = direct_length;
      request_d[319:64] = direct_key;
      request_d[831:320] = direct_write ? direct_value : 512'd0;
    end
  end

  // The gate opens for every operation in P4 that may go south directly, whether or not it does. A load that is not
  // sent leaves south_req_valid low, and the enable does not wait for the advance or the tail check.
  kvs_clock_gate u_request_gate (
    .clock       (clock),
    .enable      (data_loaded || (direct_free && direct_candidate) || !reset_n),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      south_req_data <= '0;
    end else begin
      south_req_data <= request_d;
    end
  end

  always_ff @(posedge clock) begin
    if (!port_reset_n) begin
      south_req_valid <= 1'b0;
    end else begin
      south_req_valid <= reset_n && (request_loaded || (south_req_valid && !south_req_ready));
    end
  end

  // value read port
  assign value_read_enable = lane_read_valid || read_value || forward_read_valid;

  always_comb begin
    if (lane_read_valid) begin
      value_read_address = lane_read_index;
    end else if (read_value) begin
      value_read_address = read_index;
    end else begin
      value_read_address = forward_read_index;
    end
  end

  // The lane 0 macro reads at the pin tag of a response in a cycle without another reader, so that an atomic write
  // response can answer in its first cycle in the capture register. Only the tag reaches the address, through one
  // multiplexer whose select is known from flops.
  assign early_lane_read = !value_read_enable && response_fire;
  assign lane_zero_read_enable = value_read_enable || response_fire;
  assign lane_zero_read_address = value_read_enable ? value_read_address : response_tag;

  // value write port
  assign value_write_enable = result_write_valid || beat_write_valid;
  assign value_write_address = result_write_valid ? result_write_index : beat_write_index;
  assign value_write_data = result_write_valid ? result_write_data : beat_write_data;

  // CAS registers, each owned by the station entry of one CAS from its table read pick or its hand-over until its
  // answer. A hand-over claims the last free register and only while two are free, so that a pick in the same cycle
  // still finds the first.
  always_comb begin
    cas_first_free = '0;
    cas_last_free = '0;
    cas_free_count = '0;
    for (int r = CAS_SLOTS - 1; r >= 0; r--) begin
      if (!cas_busy[r]) begin
        cas_first_free = '0;
        cas_first_free[r] = 1'b1;
      end
    end
    for (int r = 0; r < CAS_SLOTS; r++) begin
      if (!cas_busy[r]) begin
        cas_last_free = '0;
        cas_last_free[r] = 1'b1;
        cas_free_count = cas_free_count + 3'd1;
      end
    end
  end

  assign cas_two_free = cas_free_count >= 3'd2;

  always_ff @(posedge clock) begin
    for (int r = 0; r < CAS_SLOTS; r++) begin
      if (!reset_n) begin
        cas_busy[r] <= 1'b0;
        cas_owner[r] <= '0;
        cas_word[r] <= '0;
      end else begin
        if (cas_claim && cas_first_free[r]) begin
          cas_busy[r] <= 1'b1;
          cas_owner[r] <= cas_claim_index;
        end
        if (cas_forward_claim && cas_last_free[r]) begin
          cas_busy[r] <= 1'b1;
          cas_owner[r] <= cas_forward_index;
        end
        if (cas_busy[r] && ((cas_unclaim && cas_owner[r] == cas_unclaim_index)
                            || (cas_retry && cas_owner[r] == cas_retry_index)
                            || (cas_release && cas_owner[r] == cas_owner_index))) begin
          cas_busy[r] <= 1'b0;
        end
        if (cas_load_valid && cas_busy[r] && cas_owner[r] == cas_owner_index) begin
          cas_word[r] <= cas_load_value;
        end
      end
    end
  end

  always_comb begin
    cas_free = 1'b0;
    cas_value = '0;
    for (int r = 0; r < CAS_SLOTS; r++) begin
      cas_free = cas_free | !cas_busy[r];
      cas_value = cas_value | (cas_word[r] & {64{cas_busy[r] && cas_owner[r] == cas_owner_index}});
    end
  end

endmodule

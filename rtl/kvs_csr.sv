module kvs_csr #(
  parameter int DRAIN_CYCLES = 512
) (
  input  logic         clock,
  input  logic         rst_n,
  output logic         port_reset_n,
  output logic         core_reset_n,
  input  logic         scan_en,

  input  logic         seed_write_valid,
  input  logic [269:0] seed_write_data,
  input  logic         enables_write_valid,
  input  logic [1:0]   enables_write_data,
  output logic [269:0] seed,
  output logic         forward_enable,
  output logic         retry_enable,

  input  logic [12:0]  count_event,
  input  logic [3:0]   counter_index,
  output logic [31:0]  counter_value,

  output logic         drain_done
);

  localparam logic [31:0] SEED_PATTERN = 32'h9E3779B9;

  logic        reset_pin;
  logic        reset_first;
  logic        reset_second;
  logic [9:0]  drain_count;
  logic [31:0] counter [13];
  logic [12:0] counted;
  logic [269:0] seed_reset_value;
  logic        seed_clock;

  // reset chain, the first stage resets the port controls one cycle early
  always_ff @(posedge clock) begin
    reset_pin <= rst_n;
    reset_first <= reset_pin;
    reset_second <= reset_first;
  end

  assign port_reset_n = reset_first;
  assign core_reset_n = reset_second;

  always_comb begin
    for (int i = 0; i < 270; i++) begin
      seed_reset_value[i] = SEED_PATTERN[i % 32];
    end
  end

  // configuration registers
  kvs_clock_gate u_seed_gate (
    .clock       (clock),
    .enable      (seed_write_valid || !core_reset_n),
    .test_enable (scan_en),
    .gated_clock (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    if (!core_reset_n) begin
      seed <= seed_reset_value;
    end else begin
      seed <= seed_write_data;
    end
  end

  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      forward_enable <= 1'b1;
      retry_enable <= 1'b1;
    end else if (enables_write_valid) begin
      forward_enable <= enables_write_data[0];
      retry_enable <= enables_write_data[1];
    end
  end

  // Events are registered before they are counted, so that the late events of the response fast path and the
  // pipeline advance reach one flop each instead of every counter bit.
  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      counted <= '0;
    end else begin
      counted <= count_event;
    end
  end

  // event counters
  always_ff @(posedge clock) begin
    for (int i = 0; i < 13; i++) begin
      if (!core_reset_n) begin
        counter[i] <= '0;
      end else if (counted[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  always_comb begin
    counter_value = '0;
    for (int i = 0; i < 13; i++) begin
      if (counter_index == 4'(i)) begin
        counter_value = counter[i];
      end
    end
  end

  // drain window after reset
  always_ff @(posedge clock) begin
    if (!core_reset_n) begin
      drain_count <= 10'(DRAIN_CYCLES);
    end else if (drain_count != '0) begin
      drain_count <= drain_count - 10'd1;
    end
  end

  assign drain_done = drain_count == '0;

endmodule

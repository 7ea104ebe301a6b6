module kvs_select #(
  parameter int ENTRIES = 64
) (
  input  logic               clock,
  input  logic               reset_n,

  input  logic [ENTRIES-1:0] eligible,
  input  logic               reserve_valid,
  input  logic [ENTRIES-1:0] reserve_onehot,

  output logic               pick_valid,
  output logic [ENTRIES-1:0] pick_onehot,
  input  logic [2:0]         pick_opcode,
  input  logic               pick_phase,
  input  logic [5:0]         pick_length,

  // read stage
  input  logic               value_port_taken,
  output logic               read_valid,
  output logic               read_value,
  output logic [5:0]         read_index,
  output logic               read_replay_valid,

  // data stage
  output logic               data_valid,
  output logic [5:0]         data_index,
  output logic               data_write,
  output logic [5:0]         data_length,
  input  logic               data_loaded,
  output logic               issued_valid,
  output logic               data_replay_valid,

  output logic               cas_claim,
  output logic [5:0]         cas_claim_index,
  output logic               cas_unclaim
);

  localparam logic [2:0] OPCODE_SET = 3'd1;
  localparam logic [2:0] OPCODE_CAS = 3'd4;

  logic [ENTRIES-1:0] older_than [ENTRIES];
  logic [ENTRIES-1:0] blocked;

  logic [5:0] pick_index;
  logic [2:0] read_opcode;
  logic       read_phase;
  logic [5:0] read_length;
  logic [2:0] data_opcode;
  logic       data_phase;

  // age matrix, bit (i, j) with i < j says i was reserved before j
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    assign older_than[i][i] = 1'b0;
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_column
      logic older;

      always_ff @(posedge clock) begin
        if (!reset_n) begin
          older <= 1'b0;
        end else if (reserve_valid && reserve_onehot[j]) begin
          older <= 1'b1;
        end else if (reserve_valid && reserve_onehot[i]) begin
          older <= 1'b0;
        end
      end

      assign older_than[i][j] = older;
      assign older_than[j][i] = !older;
    end
  end

  // oldest eligible entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        blocked[i] = blocked[i] | (eligible[j] && older_than[j][i]);
      end
      pick_onehot[i] = eligible[i] && !blocked[i];
    end
  end

  assign pick_valid = |eligible;

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_index = pick_index | (6'(i) & {6{pick_onehot[i]}});
    end
  end

  assign cas_claim = pick_valid && pick_opcode == OPCODE_CAS && !pick_phase;
  assign cas_claim_index = pick_index;

  // read stage
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_index <= '0;
      read_opcode <= '0;
      read_phase <= 1'b0;
      read_length <= '0;
    end else begin
      read_valid <= pick_valid;
      read_index <= pick_index;
      read_opcode <= pick_opcode;
      read_phase <= pick_phase;
      read_length <= pick_length;
    end
  end

  assign read_value = read_valid && (read_opcode == OPCODE_SET || read_phase);
  assign read_replay_valid = read_value && value_port_taken;

  // data stage
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      data_index <= '0;
      data_opcode <= '0;
      data_phase <= 1'b0;
      data_length <= '0;
    end else begin
      data_valid <= read_valid && !read_replay_valid;
      data_index <= read_index;
      data_opcode <= read_opcode;
      data_phase <= read_phase;
      data_length <= read_length;
    end
  end

  assign data_write = data_opcode == OPCODE_SET || data_phase;
  assign issued_valid = data_valid && data_loaded;
  assign data_replay_valid = data_valid && !data_loaded;
  assign cas_unclaim = data_replay_valid && data_opcode == OPCODE_CAS && !data_phase;

endmodule

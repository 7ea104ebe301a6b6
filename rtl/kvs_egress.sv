module kvs_egress (
  input  logic         clock,
  input  logic         port_reset_n,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         pipe_valid,
  input  logic [575:0] pipe_data,
  output logic         pipe_taken,
  input  logic         cell_valid,
  input  logic         cell_pending,
  input  logic [575:0] cell_data,
  output logic         cell_taken,

  output logic         east_valid,
  output logic [575:0] east_data,
  input  logic         east_ready
);

  logic east_free;
  logic load;
  logic cell_turn;
  logic pipe_select;
  logic gated_clock;

  // east_ready reaches only the gate enable and these controls. P6 and the capture register take turns when both
  // have an answer, so that neither holds the other back. The choice waits on flops only: on its turn the capture
  // register keeps P6 out while it holds a response, even in a cycle in which it has no answer yet.
  assign east_free = !east_valid || east_ready;
  assign pipe_select = pipe_valid && !(cell_turn && cell_pending);
  assign pipe_taken = east_free && pipe_select;
  assign cell_taken = east_free && cell_valid && !pipe_select;
  assign load = pipe_taken || cell_taken;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cell_turn <= 1'b0;
    end else if (east_free && pipe_valid && cell_valid) begin
      cell_turn <= !cell_turn;
    end
  end

  kvs_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (load || !reset_n),
    .test_enable (scan_en),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    if (!reset_n) begin
      east_data <= '0;
    end else begin
      east_data <= pipe_select ? pipe_data : cell_data;
    end
  end

  always_ff @(posedge clock) begin
    if (!port_reset_n) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= reset_n && (load || (east_valid && !east_ready));
    end
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // every chain is filled once and then flushed by a second pattern of the same length
  localparam int CYCLES = 2 * longest_chain() + 16;

  logic clk_core = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic west_ready;
  logic east_valid;
  logic [575:0] east_data;
  logic south_req_valid;
  logic [831:0] south_req_data;
  logic south_rsp_ready;

  kvsched dut (
    .clk_core(clk_core),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .west_valid(1'b0),
    .west_data('0),
    .west_ready(west_ready),
    .east_valid(east_valid),
    .east_data(east_data),
    .east_ready(1'b0),
    .south_req_valid(south_req_valid),
    .south_req_data(south_req_data),
    .south_req_ready(1'b0),
    .south_rsp_valid(1'b0),
    .south_rsp_data('0),
    .south_rsp_ready(south_rsp_ready)
  );

  // pattern of each chain, from a 32-bit maximal-length shift register
  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
  end

  // The enable rises after time zero, so that every clock gate's latch sees it open.
  initial begin
    #1;
    scan_en = 1'b1;
    #(PERIOD_NS);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2);
      clk_core = 1'b1;
      #(PERIOD_NS / 2);
      clk_core = 1'b0;

      // after the edge of this cycle, scan_out gives the bit shifted in LENGTH - 1 cycles before it
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
    end
    summary();
  end

  task automatic summary();
    int failed = 0;
    $display("SCAN %0d chains, %0d shift cycles at %.1f ns", CHAINS, CYCLES, PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d flops %0d inverts %0d compared %0d mismatches %0d first %0d", chain, LENGTH[chain],
               INVERT[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      if (mismatches[chain] > 0 || compared[chain] < longest_chain()) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $display("SCAN FAIL (%0d chains)", failed);
      $fatal(1, "scan shift failed on %0d chains", failed);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  endtask

endmodule

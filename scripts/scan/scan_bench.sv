// Scan shift and capture bench, set up for one level by chains.tcl

`timescale 1ns/1ps

module scan_bench;

  `include "bench_setup.svh"

  localparam int MARGIN = 64;
  localparam int CYCLES = LONGEST + MARGIN;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_DUT dut (.*);

  logic [CHAINS-1:0] sampled;
  bit loaded [CHAINS][LONGEST+1];
  bit unloaded [CHAINS][LONGEST+1];
  int flush_errors [CHAINS];
  int shift_errors [CHAINS];
  int changed [CHAINS];
  int predicted [CHAINS];
  int prediction_errors [CHAINS];

  // Pattern source
  function automatic bit pattern(int phase, int chain, int cycle);
    bit [31:0] x;
    x = (32'h9e3779b9 * (phase + 1)) ^ (32'h85ebca6b * (chain + 1)) ^ (32'hc2b2ae35 * cycle);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x[0];
  endfunction

  // scan_out is sampled just before the rising edge, so a chain of N flops returns the bit
  // of shift cycle t in cycle t+N. rst_n stays high in shift and capture alike.
  task automatic clock_cycle();
    #4;
    sampled = scan_out;
    #1 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  initial begin
    int failed;

    // Flush
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern(0, c, t);
      end
      clock_cycle();
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c] && (sampled[c] ^ PARITY[c]) != pattern(0, c, t - LENGTH[c])) begin
          flush_errors[c]++;
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 1; k <= LENGTH[c]; k++) begin
        loaded[c][k] = pattern(0, c, CYCLES - k);
      end
    end

    // Capture
    scan_en = 1'b0;
    for (int b = 0; b < STIMULUS_BITS; b++) begin
      stimulus[b] = pattern(1, 0, b);
    end
    clock_cycle();
    scan_en = 1'b1;

    // Unload
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern(2, c, t);
      end
      clock_cycle();
      for (int c = 0; c < CHAINS; c++) begin
        if (t < LENGTH[c]) begin
          unloaded[c][LENGTH[c] - t] = sampled[c] ^ PARITY[c];
        end else if ((sampled[c] ^ PARITY[c]) != pattern(2, c, t - LENGTH[c])) begin
          shift_errors[c]++;
        end
      end
    end

    // Captured values
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 1; k <= LENGTH[c]; k++) begin
        changed[c] += int'(unloaded[c][k] != loaded[c][k]);
      end
    end
    for (int i = 0; i < CHECKS && HAS_CHECKS; i++) begin
      int chain;
      int place;
      int source;
      bit expected;
      chain = int'(CHECK[i][63:56]);
      place = int'(CHECK[i][55:36]);
      source = int'(CHECK[i][23:4]);
      case (CHECK[i][35:32])
        4'd0: expected = 1'b0;
        4'd1: expected = stimulus[source];
        default: expected = loaded[CHECK[i][31:24]][source];
      endcase
      expected = expected ^ CHECK[i][0];
      predicted[chain]++;
      if (unloaded[chain][place] != expected) begin
        if (prediction_errors[chain] < 5) begin
          $display("chain %0d: flop at position %0d unloaded %0d after capture, expected %0d",
                   chain, place, unloaded[chain][place], expected);
        end
        prediction_errors[chain]++;
      end
    end

    // Chain results
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      bit pass;
      string sense;
      sense = PARITY[c] ? "inverting" : "not inverting";
      pass = flush_errors[c] == 0 && shift_errors[c] == 0 && changed[c] > 0 && prediction_errors[c] == 0;
      $display("chain %0d: %0d flops, %s, flush errors %0d, shift errors after capture %0d, changed by capture %0d, predicted %0d, mispredicted %0d, %s",
               c, LENGTH[c], sense, flush_errors[c],
               shift_errors[c], changed[c], predicted[c], prediction_errors[c], pass ? "PASS" : "FAIL");
      if (!pass) begin
        failed++;
      end
    end
    if (failed) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule

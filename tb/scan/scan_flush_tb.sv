// Scan shift bench: a random pattern through every chain of a netlist, checked at its scan output.
`timescale 1ns / 1ps

module scan_flush_tb;

  `include "chains.svh"

  // Each chain takes its own random sequence, so a swap of two chains or a chain that skips
  // or repeats a flop shows as a mismatch. Shifting twice the longest chain fills every flop
  // with random values and flushes them out again.
  localparam int CYCLES = 2 * LONGEST + 64;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "dut.svh"

  logic [CHAINS-1:0] pattern [CYCLES];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int compared [CHAINS];
  int failures = 0;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = 1'($urandom);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      compared[chain] = 0;
    end

    // SHIFT
    // The pattern bit of a cycle is applied in the low phase; scan_out is compared just
    // before the rising edge, after LENGTH edges have moved the bit through the chain.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (SCAN_OUT[chain] >= 0 && cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[SCAN_OUT[chain]] !== (pattern[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
          end
        end
      end
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (SCAN_OUT[chain] < 0 || LENGTH[chain] == 0 || compared[chain] == 0 || mismatches[chain] != 0) begin
        failures++;
        $display("FAIL  chain %0d: %0d flops, %0s, %0d of %0d bits wrong, first at cycle %0d",
                 chain, LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting",
                 mismatches[chain], compared[chain], first_mismatch[chain]);
      end else begin
        $display("PASS  chain %0d: %0d flops, %0s, %0d bits compared at scan_out[%0d]",
                 chain, LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting",
                 compared[chain], SCAN_OUT[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule

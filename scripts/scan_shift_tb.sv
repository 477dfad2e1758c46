// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int SHIFTS = 2 * LONGEST + 64;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit sent [CHAINS][SHIFTS];
  bit seen [CHAINS][SHIFTS];

  `SCAN_DUT

  // shift clock, 100 MHz
  always #5 clock = ~clock;

  // Bits of chain k that differ from scan_in[j] delayed by d shifts and
  // inverted by p, counted up to a limit
  function automatic int differences(int k, int j, int d, bit p, int limit);
    int count = 0;
    for (int s = d; s < SHIFTS && count < limit; s++) begin
      if (seen[k][s] != (sent[j][s - d] ^ p)) count++;
    end
    return count;
  endfunction

  // Name what a failing chain does instead
  function automatic string diagnose(int k);
    int ones = 0;
    for (int s = LONGEST; s < SHIFTS; s++) begin
      ones += int'(seen[k][s]);
    end
    if (ones == 0) return "stuck at 0";
    if (ones == SHIFTS - LONGEST) return "stuck at 1";
    for (int d = 1; d < SHIFTS - 32; d++) begin
      for (int j = 0; j < CHAINS; j++) begin
        for (int p = 0; p < 2; p++) begin
          if (differences(k, j, d, bit'(p), 1) == 0) begin
            if (p == 1) return $sformatf("carries scan_in[%0d] after %0d shifts, inverted", j, d);
            return $sformatf("carries scan_in[%0d] after %0d shifts", j, d);
          end
        end
      end
    end
    return "matches no scan input at any delay";
  endfunction

  initial begin
    int unsigned lfsr [CHAINS];
    int failures = 0;

    // Seed one pattern generator per chain
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234_5678 + 32'h0101_0101 * k;
    end
    $display("scan shift: %0d chains, %0d shifts at 10 ns with scan_en high", CHAINS, SHIFTS);

    // Sample each output before its shift and drive the next input bit
    for (int s = 0; s < SHIFTS; s++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][s] = scan_out[k];
        lfsr[k] = {lfsr[k][30:0], lfsr[k][31] ^ lfsr[k][21] ^ lfsr[k][1] ^ lfsr[k][0]};
        sent[k][s] = lfsr[k][0];
        scan_in[k] = sent[k][s];
      end
      if ((s + 1) % (SHIFTS / 4) == 0) $display("scan shift: %0d of %0d shifts done", s + 1, SHIFTS);
    end

    // After s shifts the output holds the bit sent L shifts earlier,
    // inverted once for every flop
    for (int k = 0; k < CHAINS; k++) begin
      int wrong;
      if (LENGTH[k] == 0) begin
        $display("scan shift: chain %0d FAIL, no traced length; %s", k, diagnose(k));
        failures++;
        continue;
      end
      wrong = differences(k, k, LENGTH[k], bit'(LENGTH[k] % 2), SHIFTS);
      if (wrong == 0) begin
        $display("scan shift: chain %0d PASS, %0d flops, %0d bits compared", k, LENGTH[k],
                 SHIFTS - LENGTH[k]);
      end else begin
        $display("scan shift: chain %0d FAIL, %0d of %0d bits wrong for %0d flops; %s", k, wrong,
                 SHIFTS - LENGTH[k], LENGTH[k], diagnose(k));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("scan shift: PASS");
      $finish;
    end else begin
      $display("scan shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule

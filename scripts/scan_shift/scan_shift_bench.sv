`timescale 1ns/1ps

module scan_shift_bench;

  parameter int CHAINS = 4;
  parameter int MAX_CYCLES = 65536;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Port map written for the netlist under test
  `include "dut_instance.svh"

  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [30:0] prbs [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_invert;
    int margin;
    int longest;
    int cycles;
    bit feedback;

    // CHAIN TABLE
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    if (!$value$plusargs("margin=%d", margin))
      margin = 64;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot read %s", path);
    longest = 0;
    for (int row = 0; row < CHAINS; row++) begin
      if ($fscanf(file, "%d %d %d", chain, chain_length, chain_invert) != 3 || chain < 0 || chain >= CHAINS)
        $fatal(1, "chain table %s ends at row %0d", path, row);
      length[chain] = chain_length;
      invert[chain] = chain_invert[0];
      longest = chain_length > longest ? chain_length : longest;
    end
    $fclose(file);
    cycles = 2 * (longest + margin);
    if (cycles > MAX_CYCLES)
      $fatal(1, "%0d cycles exceed MAX_CYCLES %0d", cycles, MAX_CYCLES);

    // PRBS31 per chain, each from its own seed
    for (int c = 0; c < CHAINS; c++) begin
      prbs[c] = (31'h1234567 + 31'(c) * 31'h0351_9a7f) | 31'd1;
      checked[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    // SHIFT
    // The output is sampled with the clock low, one cycle after the edge that moved it.
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (sent[c][t - length[c]] ^ invert[c])) begin
            if (mismatches[c] == 0)
              first_mismatch[c] = t;
            mismatches[c]++;
          end
        end
        feedback = prbs[c][30] ^ prbs[c][27];
        prbs[c] = {prbs[c][29:0], feedback};
        sent[c][t] = feedback;
        scan_in[c] = feedback;
      end
      #1 clock = 1'b1;
      #1 clock = 1'b0;
    end

    // RESULTS
    $display("SHIFT cycles=%0d margin=%0d", cycles, margin);
    for (int c = 0; c < CHAINS; c++)
      $display("SHIFT chain=%0d length=%0d invert=%0d checked=%0d mismatches=%0d first=%0d",
               c, length[c], invert[c], checked[c], mismatches[c], first_mismatch[c]);
    $finish;
  end

endmodule

// ==========================================================================
// mf_scan_tb_chains.sv : shift driver and checker for scan chains
// ==========================================================================

`timescale 1ns/1ps

module mf_scan_tb_chains #(
  parameter int  FIRST  = 0,
  parameter int  CHAINS = 8,
  parameter real PERIOD = 10.0,
  parameter real OFFSET = 0.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output int                failures,
  output int                unchained
);

  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA      = 16;

  // Lengths in the table that mark a chain without a shift
  localparam int BROKEN     = -1;
  localparam int NOT_LISTED = -2;

  int                  length         [CHAINS];
  int                  inversions     [CHAINS];
  int                  mismatches     [CHAINS];
  int                  first_mismatch [CHAINS];
  bit [MAX_CYCLES-1:0] stream         [CHAINS];
  int                  cycles;

  initial begin
    string table_file;
    int    file;
    int    index;
    int    chain_length;
    int    chain_inversions;
    int    longest;
    bit    expected;

    clk       = 1'b0;
    scan_in   = '0;
    done      = 1'b0;
    failures  = 0;
    unchained = -1;

    // Chain table from the netlist trace
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]         = NOT_LISTED;
      inversions[chain]     = 0;
      mismatches[chain]     = 0;
      first_mismatch[chain] = -1;
    end
    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "scan: no +chains= table");
    file = $fopen(table_file, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open %s", table_file);

    // Header: chains of the level and scan flops on none of them
    void'($fscanf(file, "%d %d", index, unchained));
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_inversions) == 3) begin
      if (index >= FIRST && index < FIRST + CHAINS) begin
        length[index - FIRST]     = chain_length;
        inversions[index - FIRST] = chain_inversions;
      end
    end
    $fclose(file);

    // A random stream per chain, twice the longest chain and a margin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + EXTRA;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan: %0d shift cycles exceed the bench limit of %0d", cycles, MAX_CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++)
        stream[chain][cycle] = 1'($urandom);
    end

    // Shift: input at the falling edge, output sampled 1 ns before the
    // rising edge, so that a chain of length L shows input bit c - L
    #(OFFSET);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][cycle];
      #(PERIOD / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] >= 0 && cycle >= length[chain]) begin
          expected = stream[chain][cycle - length[chain]] ^ inversions[chain][0];
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
      end
      #1.0;
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == NOT_LISTED) begin
        failures++;
        $display("SCAN chain %0d missing from the table FAIL", FIRST + chain);
      end else if (length[chain] == BROKEN) begin
        failures++;
        $display("SCAN chain %0d broken in the netlist FAIL", FIRST + chain);
      end else if (mismatches[chain] != 0) begin
        failures++;
        $display("SCAN chain %0d length %0d inversions %0d parity %0d FAIL %0d of %0d bits wrong, first at cycle %0d",
                 FIRST + chain, length[chain], inversions[chain], inversions[chain][0],
                 mismatches[chain], cycles - length[chain], first_mismatch[chain]);
      end else begin
        $display("SCAN chain %0d length %0d inversions %0d parity %0d PASS %0d bits",
                 FIRST + chain, length[chain], inversions[chain], inversions[chain][0],
                 cycles - length[chain]);
      end
    end
    done = 1'b1;
  end

endmodule

// Scan shift through every chain of a stitched netlist
`timescale 1ns / 1ps

module scan_tb;

  parameter int CHAINS = 4;
  parameter int CYCLES = 2048;
  parameter real PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Other inputs float: with scan_en high every flop takes SI, and every
  // clock gate passes the clock.
  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Chain lengths in flops, one hexadecimal line a chain
  int length [CHAINS];
  string lengths_file;

  // Stimulus
  // Each chain gets its own xorshift sequence of PATTERN bits and zeros after
  // it, so a chain swapped with another or shortened by one flop shows as
  // mismatches. Only the pattern toggles the flops as it moves along, which
  // keeps the simulation quick.
  parameter int PATTERN = 256;
  logic [CHAINS-1:0] stimulus [CYCLES];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  int checked [CHAINS];
  int mismatches [CHAINS];
  int total_mismatches;
  logic expected;
  logic [31:0] state [CHAINS];

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan: no +lengths=FILE");
      $display("SCAN FAIL");
      $finish;
    end
    $readmemh(lengths_file, length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > CYCLES - PATTERN) begin
        $display("scan: chain %0d has length %0d, outside 1 to %0d", chain, length[chain], CYCLES - PATTERN);
        $display("SCAN FAIL");
        $finish;
      end
      state[chain] = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        stimulus[cycle][chain] = cycle < PATTERN ? state[chain][7] : 1'b0;
      end
    end

    // Shift
    // A bit driven before rising edge n reaches scan_out after edge
    // n + length - 1, inverted once per flop.
    total_mismatches = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = stimulus[cycle + 1 - length[chain]][chain] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            total_mismatches++;
            if (mismatches[chain] <= 4)
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan: chain %0d: %0d flops, %0d bits checked, %0d mismatches", chain, length[chain], checked[chain],
               mismatches[chain]);
    if (total_mismatches == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 8;
  localparam int MAX_CYCLES  = 8192;
  localparam int MIN_COMPARE = 64;  // cycles of pattern compared after the flush, at least

  // The header's watchdog arms only with the radio clocks, which stay stopped
  // in this bench, so these two are never read.
  string   test_name = "scan_shift";
  realtime watchdog_ns = 0.0;

  localparam bit RESETS_AT_START = 1'b1;
  localparam bit READY_AT_START = 1'b0;
`define SCAN_AT_START

  `include "eureka_demod_ports.svh"

  function automatic void fail(input string message);
    $display("FAIL %s", message);
  endfunction

  initial hsize = '0;

  // PATTERN
  // A single one followed by seven zeros marks the head of the pattern, so the
  // first one seen at scan_out gives the chain length. The rest alternates
  // blocks of 0011 with a walking one, offset per chain so that two swapped
  // chains of equal length still fail.
  function automatic logic pattern(input int chain, input int cycle);
    int position;
    int block;
    if (cycle == 0) return 1'b1;
    if (cycle < 8) return 1'b0;
    position = cycle - 8 + 5 * chain;
    block = position / 16;
    if (block % 2 == 0) return (position % 4) >= 2;
    return (position % 16) == ((block / 2 + chain) % 16);
  endfunction

  // SHIFT
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2600;
    if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;

    // Sample scan_out and change scan_in in the low phase, 10 ns before the rise.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SCAN_PERIOD / 4);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
    end

    check_chains();
    $finish;
  end

  // CHECK
  // After a chain of length L, observed[t] must equal pattern[t - L].
  task automatic check_chains();
    int failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      int mismatches = 0;
      int unknowns = 0;
      int first_bad = -1;
      for (int cycle = 0; cycle < cycles && length < 0; cycle++) begin
        if (observed[cycle][chain] === 1'b1) length = cycle;
      end
      if (length < 0) begin
        fail($sformatf("chain %0d: marker never reached scan_out[%0d] in %0d cycles", chain, chain, cycles));
        failed_chains++;
        continue;
      end
      if (cycles - length < MIN_COMPARE) begin
        fail($sformatf("chain %0d: %0d flops leaves only %0d cycles to compare, raise +cycles",
                       chain, length, cycles - length));
        failed_chains++;
        continue;
      end
      for (int cycle = length; cycle < cycles; cycle++) begin
        logic value = observed[cycle][chain];
        if ($isunknown(value)) unknowns++;
        else if (value !== pattern(chain, cycle - length)) mismatches++;
        if (value !== pattern(chain, cycle - length) && first_bad < 0) first_bad = cycle;
      end
      if (unknowns != 0 || mismatches != 0) begin
        fail($sformatf("chain %0d: %0d flops, %0d mismatches and %0d unknowns after the flush, first at cycle %0d",
                       chain, length, mismatches, unknowns, first_bad));
        failed_chains++;
      end else begin
        $display("PASS chain %0d: %0d flops, pattern matched over %0d cycles", chain, length, cycles - length);
      end
    end
    $display("%s scan_shift", (failed_chains == 0) ? "PASS" : "FAIL");
  endtask

endmodule

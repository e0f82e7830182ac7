`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int PATTERN = 64;
  localparam realtime PERIOD = 10.0;

  logic shift_clock = 1'b0;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // ports, chain lengths and inversions of the netlist under test
  `include "scan_shift_dut.svh"

  bit sent [CHAINS][$];
  int wrong [CHAINS];
  int longest;
  int failed;

  initial begin
    bit expected;

    longest = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    scan_in = '0;

    // each chain's output is read and its input set while the clock is low
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      foreach (LENGTH[chain]) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN) begin
          expected = sent[chain].pop_front() ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] < 4) begin
              $display("%s chain %0d: bit %0d came out as %b after %0d cycles, expected %b", DESIGN, chain,
                       cycle - LENGTH[chain], scan_out[chain], cycle, expected);
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = 1'($urandom_range(1));
        sent[chain].push_back(scan_in[chain]);
      end
      @(posedge shift_clock);
      @(negedge shift_clock);
    end

    failed = 0;
    foreach (LENGTH[chain]) begin
      if (wrong[chain] != 0) begin
        $error("%s chain %0d: %0d of %0d bits wrong through %0d flops", DESIGN, chain, wrong[chain], PATTERN,
               LENGTH[chain]);
        failed++;
      end else begin
        $display("%s chain %0d: %0d bits through %0d flops, %s", DESIGN, chain, PATTERN, LENGTH[chain],
                 INVERTED[chain] ? "inverted" : "not inverted");
      end
    end
    if (failed == 0) begin
      $display("%s: every chain shifted", DESIGN);
    end
    $finish;
  end

endmodule

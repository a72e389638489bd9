// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  logic             clk = 1'b0;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;
  bit               pattern [CHAINS][CYCLES];
  int               compared [CHAINS];
  int               mismatches [CHAINS];
  int               first_mismatch [CHAINS];

  `include "scan_dut.svh"

  // 25 MHz on both clock ports
  always #20 clk = ~clk;

  initial begin
    bit [31:0] state;
    int        failed;

    // draw one pattern a chain from a shift register of its own
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
      first_mismatch[chain] = -1;
    end

    // sample each scan output, then drive the next bit, at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[PORT[chain]] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
        scan_in[PORT[chain]] = pattern[chain][cycle];
      end
      if (cycle % 1000 == 0)
        $display("shift: cycle %0d of %0d", cycle, CYCLES);
    end

    // report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] < LENGTH[chain]) begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at cycle %0d", PORT[chain], LENGTH[chain],
                 mismatches[chain], compared[chain], first_mismatch[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits out as shifted in", PORT[chain], LENGTH[chain], compared[chain]);
      end
    end
    if (failed != 0)
      $display("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule

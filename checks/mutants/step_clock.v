// Core clock for the mutant proofs

module step_clock (
  output reg clk_core,
  output reg started
);

  initial clk_core = 1'b0;
  initial started = 1'b0;

  // toggle the clock at every solver step
  always @($global_clock) begin
    clk_core <= !clk_core;
    started <= 1'b1;
  end

endmodule

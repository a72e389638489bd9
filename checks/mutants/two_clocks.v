// Core and line clocks for the mutant proofs

module two_clocks (
  input  wire core_rise,
  input  wire line_rise,
  output reg  clk_core,
  output reg  clk_line,
  output reg  started
);

  reg       high;
  reg [1:0] core_since_line;

  initial clk_core = 1'b0;
  initial clk_line = 1'b0;
  initial high = 1'b0;
  initial started = 1'b0;
  initial core_since_line = 2'd1;

  // Raise the chosen clocks in one step and lower both in the next, so that each
  // pair of steps holds a core edge, a line edge or both at once.
  always @($global_clock) begin
    started <= 1'b1;
    high <= !high;
    clk_core <= !high && core_rise;
    clk_line <= !high && line_rise;
    if (!high && line_rise) begin
      core_since_line <= 2'd0;
    end else if (!high && core_rise) begin
      core_since_line <= core_since_line + 2'd1;
    end
  end

  // The core period (9.71 ns) is shorter than the line period (12.86 ns) and more
  // than half of it, so one or two core edges fall between two line edges, at any
  // phase. The last of them may coincide with the line edge.
  always @* begin
    if (!high) begin
      assume (core_rise || line_rise);
      if (core_rise) begin
        assume (core_since_line <= 2'd1);
      end
      if (line_rise && !core_rise) begin
        assume (core_since_line >= 2'd1);
      end
    end
  end

endmodule

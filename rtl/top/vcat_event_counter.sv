// Event counter, cleared by a host write

module vcat_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        event_pulse,
  input  logic        clear,
  output logic [31:0] count
);

  logic gated_clk;
  logic low_full;

  // clock only on a change
  vcat_clock_gate u_gate (
    .clk(clk),
    .enable(event_pulse | clear),
    .test_enable(scan_mode),
    .gated_clk(gated_clk)
  );

  // Clear first, so that an event in the clearing cycle reads 1. The upper half
  // steps on a registered flag that marks a full lower half,
  // which splits the 32-bit carry into two short ones.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      low_full <= 1'b0;
    end else if (clear) begin
      count <= {31'd0, event_pulse};
      low_full <= 1'b0;
    end else begin
      count[15:0] <= count[15:0] + 1'b1;
      if (low_full) begin
        count[31:16] <= count[31:16] + 1'b1;
      end
      low_full <= count[15:0] == 16'hFFFE;
    end
  end

endmodule

// Toggle synchronizer for one counter's events, line to core

module vcat_event_sync (
  input  logic clk_line,
  input  logic line_both_clear,
  input  logic event_line,
  input  logic clk_core,
  input  logic core_hold,
  output logic event_core
);

  logic toggle_q;
  logic toggle_sync;
  logic reference_q;

  // The toggle flips once per event and survives a line reset alone.
  always_ff @(posedge clk_line) begin
    if (line_both_clear) begin
      toggle_q <= 1'b0;
    end else if (event_line) begin
      toggle_q <= ~toggle_q;
    end
  end

  vcat_sync u_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .async_in(toggle_q),
    .sync_out(toggle_sync)
  );

  // The reference always follows, so no edge is left over when a reset ends.
  always_ff @(posedge clk_core) begin
    reference_q <= toggle_sync;
  end

  assign event_core = (toggle_sync ^ reference_q) & ~core_hold;

endmodule

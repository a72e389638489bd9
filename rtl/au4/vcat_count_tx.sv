// Published write count, Gray coded for the core side

module vcat_count_tx (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        both_clear,
  input  logic [12:0] count,
  input  logic        limit_active,
  input  logic [12:0] limit,
  input  logic        lost_active,
  input  logic [12:0] lost_count,
  output logic [12:0] gray
);

  logic        count_clk;
  logic        step;
  logic [12:0] published_q;
  logic [12:0] published_next;
  logic [12:0] gray_q;

  // Step by one towards the write count, never past the start of a frame whose boundary
  // record the core side has not yet acknowledged, nor past the first word lost to an overflow
  // while the member stays armed.
  assign step = (published_q != count)
                & ~(limit_active & (published_q == limit))
                & ~(lost_active & (published_q == lost_count));
  assign published_next = published_q + 13'd1;

  vcat_clock_gate u_gate (
    .clk(clk),
    .enable(step | both_clear),
    .test_enable(scan_mode),
    .gated_clk(count_clk)
  );

  // The published count is cleared only while both domains are in reset.
  always_ff @(posedge count_clk) begin
    if (both_clear) begin
      published_q <= 13'd0;
      gray_q <= 13'd0;
    end else if (step) begin
      published_q <= published_next;
      gray_q <= published_next ^ (published_next >> 1);
    end
  end

  assign gray = gray_q;

endmodule

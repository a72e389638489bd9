// Reset status of the other clock domain

module vcat_reset_status (
  input  logic clk,
  input  logic rst_n,
  input  logic other_reset,
  output logic own_reset,
  output logic other_in_reset,
  output logic hold,
  output logic both_clear
);

  localparam int AGE_CYCLES = 6;
  localparam int STRETCH_CYCLES = 4;

  logic                      other_sync;
  logic                      own_reset_q;
  logic [AGE_CYCLES-1:0]     own_age_q;
  logic [STRETCH_CYCLES-1:0] hold_q;

  // register the own reset for the other domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_reset_q <= 1'b1;
    end else begin
      own_reset_q <= 1'b0;
    end
  end

  assign own_reset = own_reset_q;

  // synchronize the other domain's reset status
  vcat_sync u_other_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(other_reset),
    .sync_out(other_sync)
  );

  assign other_in_reset = other_sync;

  // These flops have no reset, because they must keep running while either domain is in reset.
  always_ff @(posedge clk) begin
    own_age_q <= {own_age_q[AGE_CYCLES-2:0], own_reset_q};
    hold_q <= {hold_q[STRETCH_CYCLES-2:0], own_reset_q | other_sync};
  end

  // Clear sending-side state only once the own reset has lasted AGE_CYCLES, so that the other
  // domain sees the reset status before it sees any cleared toggle.
  assign both_clear = own_reset_q & (&own_age_q) & other_sync;

  // Receivers follow and ignore senders from the first cycle of either reset until a few cycles
  // after it. The stretch starts a cycle late, so the reset statuses themselves are added.
  assign hold = own_reset_q | other_sync | (|hold_q);

endmodule

// Overflow-check arming, line side, one member

module vcat_arm_receive (
  input  logic clk_line,
  input  logic rst_line_n,
  input  logic both_clear,
  input  logic hold,
  input  logic restart,
  input  logic present,
  input  logic req_toggle,
  input  logic req_arm,
  output logic ack_toggle,
  output logic armed,
  output logic check
);

  logic       req_sync;
  logic       ack_toggle_q;
  logic [1:0] wait_q;
  logic       armed_q;
  logic       arrived;
  logic       apply;

  // synchronize the core's request
  vcat_sync u_req_sync (
    .clk(clk_line),
    .rst_n(1'b1),
    .async_in(req_toggle),
    .sync_out(req_sync)
  );

  // Apply two cycles after the request is seen. The read count bits may pass their synchronizer
  // a cycle after the request, and the decoded count is registered once more, so it is settled
  // by then and the arm-time check can compare it from a register.
  assign arrived = req_sync ^ ack_toggle_q;
  assign apply = arrived & wait_q[1] & ~hold;

  always_ff @(posedge clk_line) begin
    if (both_clear) begin
      ack_toggle_q <= 1'b0;
    end else if (arrived & (hold | wait_q[1])) begin
      ack_toggle_q <= req_sync;
    end
  end

  // A core reset or a change of mode returns the member to free overwrite, and a member that
  // the mode does not have is never armed.
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      wait_q <= 2'b00;
      armed_q <= 1'b0;
    end else begin
      wait_q <= (arrived & ~hold & ~apply) ? {wait_q[0], 1'b1} : 2'b00;
      if (hold | restart | ~present) begin
        armed_q <= 1'b0;
      end else if (apply) begin
        armed_q <= req_arm;
      end
    end
  end

  // compare the counts in the cycle that arms the member
  assign check = apply & req_arm & ~restart & present;

  assign ack_toggle = ack_toggle_q;
  assign armed = armed_q;

endmodule

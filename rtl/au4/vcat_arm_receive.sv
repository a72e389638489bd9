// Overflow-check arming, line side, one member

module vcat_arm_receive (
  input  logic clk_line,
  input  logic rst_line_n,
  input  logic both_clear,
  input  logic hold,
  input  logic restart,
  input  logic req_toggle,
  input  logic req_arm,
  output logic ack_toggle,
  output logic armed
);

  logic req_sync;
  logic ack_toggle_q;
  logic wait_q;
  logic armed_q;
  logic arrived;
  logic apply;

  // synchronize the core's request
  vcat_sync u_req_sync (
    .clk(clk_line),
    .rst_n(1'b1),
    .async_in(req_toggle),
    .sync_out(req_sync)
  );

  // Apply one cycle after the request is seen, when the synchronized read count has settled.
  assign arrived = req_sync ^ ack_toggle_q;
  assign apply = arrived & wait_q & ~hold;

  always_ff @(posedge clk_line) begin
    if (both_clear) begin
      ack_toggle_q <= 1'b0;
    end else if (arrived & (hold | wait_q)) begin
      ack_toggle_q <= req_sync;
    end
  end

  // A core reset or a change of mode returns the member to free overwrite.
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      wait_q <= 1'b0;
      armed_q <= 1'b0;
    end else begin
      wait_q <= arrived & ~hold & ~wait_q;
      if (hold | restart) begin
        armed_q <= 1'b0;
      end else if (apply) begin
        armed_q <= req_arm;
      end
    end
  end

  assign ack_toggle = ack_toggle_q;
  assign armed = armed_q;

endmodule

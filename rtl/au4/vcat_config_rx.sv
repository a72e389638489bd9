// CONFIG line copy and its handshake, line side

module vcat_config_rx (
  input  logic clk_line,
  input  logic rst_line_n,
  input  logic both_clear,
  input  logic line_reset,
  input  logic core_in_reset,
  input  logic req_toggle,
  input  logic send_vc3,
  output logic ack_toggle,
  output logic vc3,
  output logic restart
);

  logic req_sync;
  logic ack_toggle_q;
  logic vc3_q;
  logic restart_q;
  logic arrived;
  logic take;

  // synchronize the core's request
  vcat_sync u_req_sync (
    .clk(clk_line),
    .rst_n(1'b1),
    .async_in(req_toggle),
    .sync_out(req_sync)
  );

  // A request that arrives while either domain is in reset is acknowledged and dropped. The
  // stretched hold is not used here, because it would also drop the re-send that follows a core
  // reset, and the core sends nothing during its own reset.
  assign arrived = req_sync ^ ack_toggle_q;
  assign take = arrived & ~line_reset & ~core_in_reset;

  // The line copy survives a line reset alone, so the writer keeps its rings.
  always_ff @(posedge clk_line) begin
    if (both_clear) begin
      ack_toggle_q <= 1'b0;
      vc3_q <= 1'b0;
    end else begin
      if (arrived) begin
        ack_toggle_q <= req_sync;
      end
      if (take) begin
        vc3_q <= send_vc3;
      end
    end
  end

  // restart every member on a change of mode
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      restart_q <= 1'b0;
    end else begin
      restart_q <= take & (send_vc3 != vc3_q);
    end
  end

  assign ack_toggle = ack_toggle_q;
  assign vc3 = vc3_q;
  assign restart = restart_q;

endmodule

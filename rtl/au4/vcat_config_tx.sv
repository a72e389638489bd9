// CONFIG register and its handshake, core side

module vcat_config_tx (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic both_clear,
  input  logic hold,
  input  logic line_in_reset,
  input  logic write,
  input  logic write_vc3,
  input  logic ack_toggle,
  output logic vc3,
  output logic req_toggle,
  output logic send_vc3,
  output logic blocked,
  output logic disarm
);

  logic ack_sync;
  logic vc3_q;
  logic resend_q;
  logic req_toggle_q;
  logic send_vc3_q;
  logic in_flight;
  logic resend;
  logic send;
  logic value;

  // synchronize the line's acknowledge
  vcat_sync u_ack_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .async_in(ack_toggle),
    .sync_out(ack_sync)
  );

  assign in_flight = req_toggle_q ^ ack_sync;

  // The line copy is sent again after either reset, once both domains are running.
  assign resend = resend_q & ~in_flight & ~hold;
  assign send = write | resend;
  assign value = write ? write_vc3 : vc3_q;

  // hold the core copy, which is read back and shown on rec_vc3
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      vc3_q <= 1'b0;
      resend_q <= 1'b1;
    end else begin
      if (write) begin
        vc3_q <= write_vc3;
      end
      if (line_in_reset) begin
        resend_q <= 1'b1;
      end else if (send) begin
        resend_q <= 1'b0;
      end
    end
  end

  // The request toggle and sent value are cleared only while both domains are in reset.
  always_ff @(posedge clk_core) begin
    if (both_clear) begin
      req_toggle_q <= 1'b0;
      send_vc3_q <= 1'b0;
    end else if (send) begin
      req_toggle_q <= ~req_toggle_q;
      send_vc3_q <= value;
    end
  end

  assign vc3 = vc3_q;
  assign req_toggle = req_toggle_q;
  assign send_vc3 = send_vc3_q;
  // Block from the first cycle of a line reset, a cycle before hold follows it.
  assign blocked = in_flight | resend_q | hold | line_in_reset;

  // A change of mode restarts the line side, which drops every member's overflow check.
  assign disarm = send & (value != send_vc3_q);

endmodule

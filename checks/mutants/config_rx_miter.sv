// CONFIG handshake against its mutant

module config_rx_miter (
  input  logic       core_rise,
  input  logic       line_rise,
  input  logic       core_reset_request,
  input  logic       line_reset_request,
  input  logic       config_request,
  input  logic       config_value,
  // synchronizer choices, connected by the proof script
  input  logic [3:0] late
);

  logic clk_core;
  logic clk_line;
  logic started;
  logic rst_core_n;
  logic rst_line_n;

  // reset status
  logic line_reset;
  logic core_reset;
  logic line_hold;
  logic line_clear;
  logic core_in_reset_at_line;
  logic core_hold;
  logic core_clear;
  logic line_in_reset;

  // CONFIG of each design, original first
  logic config_write;
  logic req_toggle [2];
  logic ack_toggle [2];
  logic send_vc3 [2];
  logic blocked [2];
  logic disarm [2];
  logic core_vc3 [2];
  logic line_vc3 [2];
  logic restart [2];

  // ECO 2 adds the re-send pulse, which clears and holds the core's write counts
`ifdef ECO2
  logic resent [2];
`endif

  two_clocks u_clocks (
    .core_rise, .line_rise, .clk_core, .clk_line, .started
  );

  reset_ports #(
    .MINIMUM(`MINIMUM)
  ) u_reset_ports (
    .clk_core, .clk_line, .core_request(core_reset_request), .line_request(line_reset_request),
    .rst_core_n, .rst_line_n
  );

  // share the reset status, which the mutation does not reach
  vcat_reset_status u_line_reset_status (
    .clk(clk_line), .rst_n(rst_line_n), .other_reset(core_reset), .own_reset(line_reset),
    .other_in_reset(core_in_reset_at_line), .hold(line_hold), .both_clear(line_clear)
  );

  vcat_reset_status u_core_reset_status (
    .clk(clk_core), .rst_n(rst_core_n), .other_reset(line_reset), .own_reset(core_reset),
    .other_in_reset(line_in_reset), .hold(core_hold), .both_clear(core_clear)
  );

  // The register slave sees the original's blocked, which the proof keeps equal to the mutant's.
  config_port u_config_port (
    .clk_core, .rst_core_n, .request(config_request), .blocked(blocked[0]), .write(config_write)
  );

  vcat_config_tx u_original_config_tx (
    .clk_core, .rst_core_n, .both_clear(core_clear), .hold(core_hold), .line_in_reset,
    .write(config_write), .write_vc3(config_value), .ack_toggle(ack_toggle[0]),
    .vc3(core_vc3[0]), .req_toggle(req_toggle[0]), .send_vc3(send_vc3[0]),
    .blocked(blocked[0]), .disarm(disarm[0])
`ifdef ECO2
    , .resent(resent[0])
`endif
  );

  vcat_config_rx u_original_config_rx (
    .clk_line, .rst_line_n, .both_clear(line_clear), .line_reset, .core_in_reset(core_in_reset_at_line),
    .req_toggle(req_toggle[0]), .send_vc3(send_vc3[0]), .ack_toggle(ack_toggle[0]),
    .vc3(line_vc3[0]), .restart(restart[0])
  );

  vcat_config_tx u_mutant_config_tx (
    .clk_core, .rst_core_n, .both_clear(core_clear), .hold(core_hold), .line_in_reset,
    .write(config_write), .write_vc3(config_value), .ack_toggle(ack_toggle[1]),
    .vc3(core_vc3[1]), .req_toggle(req_toggle[1]), .send_vc3(send_vc3[1]),
    .blocked(blocked[1]), .disarm(disarm[1])
`ifdef ECO2
    , .resent(resent[1])
`endif
  );

  vcat_config_rx_mutant u_mutant_config_rx (
    .clk_line, .rst_line_n, .both_clear(line_clear), .line_reset, .core_in_reset(core_in_reset_at_line),
    .req_toggle(req_toggle[1]), .send_vc3(send_vc3[1]), .ack_toggle(ack_toggle[1]),
    .vc3(line_vc3[1]), .restart(restart[1])
  );

  // Start both designs in the same state. Registers without a reset may hold anything.
  always_comb begin
    if (!started) begin
      assume (u_original_config_tx.req_toggle_q == u_mutant_config_tx.req_toggle_q);
      assume (u_original_config_tx.send_vc3_q == u_mutant_config_tx.send_vc3_q);
      assume (u_original_config_tx.u_ack_sync.last_in == u_mutant_config_tx.u_ack_sync.last_in);
      assume (u_original_config_tx.u_ack_sync.stage1 == u_mutant_config_tx.u_ack_sync.stage1);
      assume (u_original_config_tx.u_ack_sync.stage2 == u_mutant_config_tx.u_ack_sync.stage2);
      assume (u_original_config_rx.ack_toggle_q == u_mutant_config_rx.ack_toggle_q);
      assume (u_original_config_rx.vc3_q == u_mutant_config_rx.vc3_q);
      assume (u_original_config_rx.u_req_sync.last_in == u_mutant_config_rx.u_req_sync.last_in);
      assume (u_original_config_rx.u_req_sync.stage1 == u_mutant_config_rx.u_req_sync.stage1);
      assume (u_original_config_rx.u_req_sync.stage2 == u_mutant_config_rx.u_req_sync.stage2);
    end
  end

  // Show that the depth reaches a CONFIG write taken by the line after the
  // acknowledges first differ.
`ifdef REACH
  logic differed_q;

  initial differed_q = 1'b0;

  always_ff @(posedge clk_line) begin
    if (ack_toggle[0] != ack_toggle[1]) begin
      differed_q <= 1'b1;
    end
  end

  always_comb begin
    cover (differed_q && u_original_config_rx.take && !restart[0]);
  end
`endif

  // Compare what the rest of the partition sees. The toggles and the sent value stay
  // inside the pair. RESENT_ONLY keeps the re-send alone, to show that its comparison
  // tells a design apart by itself.
  always_comb begin
    if (started) begin
`ifndef RESENT_ONLY
      assert (core_vc3[0] == core_vc3[1]);
      assert (blocked[0] == blocked[1]);
      assert (disarm[0] == disarm[1]);
      assert (line_vc3[0] == line_vc3[1]);
      assert (restart[0] == restart[1]);
`endif
`ifdef ECO2
      assert (resent[0] == resent[1]);
`endif
    end
  end

endmodule

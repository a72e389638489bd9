// Arm handshake of one member against its mutant

module arm_control_miter (
  input  logic        core_rise,
  input  logic        line_rise,
  input  logic        core_reset_request,
  input  logic        line_reset_request,
  input  logic        config_request,
  input  logic        config_value,
  input  logic [1:0]  read_op,
  input  logic [12:0] read_start_count,
  input  logic        overflow_found,
  input  logic        overflow_taken,
  // synchronizer choices, connected by the proof script
  input  logic [18:0] late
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

  // configuration
  logic config_write;
  logic config_req_toggle;
  logic config_ack_toggle;
  logic config_send_vc3;
  logic config_blocked;
  logic config_disarm;
  logic core_vc3;
  logic line_vc3;
  logic restart;
  logic present_core;
  logic present_line;

  // read requests and line events
  logic [1:0]  op_q;
  logic [12:0] start_count_q;
  logic        start;
  logic        stop;
  logic        read;
  logic        found_q;
  logic        reported_q;

  // one member of each design, original first
  logic        req_toggle [2];
  logic        req_arm [2];
  logic        ack_toggle [2];
  logic [12:0] read_gray [2];
  logic [12:0] read_count_core [2];
  logic [12:0] read_count_line [2];
  logic        armed_core [2];
  logic        armed_line [2];
  logic        start_ended [2];
  logic        check [2];

  two_clocks u_clocks (
    .core_rise, .line_rise, .clk_core, .clk_line, .started
  );

  reset_ports #(
    .MINIMUM(`MINIMUM)
  ) u_reset_ports (
    .clk_core, .clk_line, .core_request(core_reset_request), .line_request(line_reset_request),
    .rst_core_n, .rst_line_n
  );

  // share the reset status and CONFIG, which the mutation does not reach
  vcat_reset_status u_line_reset_status (
    .clk(clk_line), .rst_n(rst_line_n), .other_reset(core_reset), .own_reset(line_reset),
    .other_in_reset(core_in_reset_at_line), .hold(line_hold), .both_clear(line_clear)
  );

  vcat_reset_status u_core_reset_status (
    .clk(clk_core), .rst_n(rst_core_n), .other_reset(line_reset), .own_reset(core_reset),
    .other_in_reset(line_in_reset), .hold(core_hold), .both_clear(core_clear)
  );

  config_port u_config_port (
    .clk_core, .rst_core_n, .request(config_request), .blocked(config_blocked), .write(config_write)
  );

  vcat_config_tx u_config_tx (
    .clk_core, .rst_core_n, .both_clear(core_clear), .hold(core_hold), .line_in_reset,
    .write(config_write), .write_vc3(config_value), .ack_toggle(config_ack_toggle),
    .vc3(core_vc3), .req_toggle(config_req_toggle), .send_vc3(config_send_vc3),
    .blocked(config_blocked), .disarm(config_disarm)
  );

  vcat_config_rx u_config_rx (
    .clk_line, .rst_line_n, .both_clear(line_clear), .line_reset, .core_in_reset(core_in_reset_at_line),
    .req_toggle(config_req_toggle), .send_vc3(config_send_vc3), .ack_toggle(config_ack_toggle),
    .vc3(line_vc3), .restart
  );

  // Member 0 is present in both modes, members 1 and 2 in VC-3 mode only.
  assign present_core = (`MEMBER == 0) | (config_write ? config_value : core_vc3);
  assign present_line = (`MEMBER == 0) | line_vc3;

  // Register the read requests as the bank read path does. Start, stop and read of
  // the member come from one operation field, so at most one is set.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      op_q <= 2'd0;
    end else begin
      op_q <= read_op;
    end
  end

  always_ff @(posedge clk_core) begin
    start_count_q <= read_start_count;
  end

  assign start = (op_q == 2'd1);
  assign stop = (op_q == 2'd2);
  assign read = (op_q == 2'd3);

  // An overflow can only be found in the cycle of the check, and the report of one
  // comes from the record queue at any time.
  always_ff @(posedge clk_line) begin
    found_q <= overflow_found;
    reported_q <= overflow_taken;
  end

  vcat_arm_control u_original_control (
    .clk_core, .rst_core_n, .scan_mode(1'b0), .both_clear(core_clear), .hold(core_hold), .line_in_reset,
    .present(present_core), .config_busy(config_blocked), .config_disarm, .start, .stop, .read,
    .start_count(start_count_q), .ack_toggle(ack_toggle[0]), .req_toggle(req_toggle[0]),
    .req_arm(req_arm[0]), .read_gray(read_gray[0]), .read_count(read_count_core[0]),
    .armed(armed_core[0]), .start_ended(start_ended[0])
  );

  vcat_arm_receive u_original_receive (
    .clk_line, .rst_line_n, .both_clear(line_clear), .hold(line_hold), .restart,
    .present(present_line), .req_toggle(req_toggle[0]), .req_arm(req_arm[0]),
    .overflow(check[0] & found_q), .reported(reported_q), .ack_toggle(ack_toggle[0]),
    .armed(armed_line[0]), .check(check[0])
  );

  vcat_count_rx u_original_count (
    .clk(clk_line), .rst_n(rst_line_n), .hold(line_hold), .gray_in(read_gray[0]),
    .count(read_count_line[0])
`ifdef ECO2
    , .clear(1'b0)
`endif
  );

  // The mutation lies in the core's arm control, or with MUTANT_RECEIVE in the line's receiver.
`ifdef MUTANT_RECEIVE
  vcat_arm_control u_mutant_control (
`else
  vcat_arm_control_mutant u_mutant_control (
`endif
    .clk_core, .rst_core_n, .scan_mode(1'b0), .both_clear(core_clear), .hold(core_hold), .line_in_reset,
    .present(present_core), .config_busy(config_blocked), .config_disarm, .start, .stop, .read,
    .start_count(start_count_q), .ack_toggle(ack_toggle[1]), .req_toggle(req_toggle[1]),
    .req_arm(req_arm[1]), .read_gray(read_gray[1]), .read_count(read_count_core[1]),
    .armed(armed_core[1]), .start_ended(start_ended[1])
  );

`ifdef MUTANT_RECEIVE
  vcat_arm_receive_mutant u_mutant_receive (
`else
  vcat_arm_receive u_mutant_receive (
`endif
    .clk_line, .rst_line_n, .both_clear(line_clear), .hold(line_hold), .restart,
    .present(present_line), .req_toggle(req_toggle[1]), .req_arm(req_arm[1]),
    .overflow(check[1] & found_q), .reported(reported_q), .ack_toggle(ack_toggle[1]),
    .armed(armed_line[1]), .check(check[1])
  );

  vcat_count_rx u_mutant_count (
    .clk(clk_line), .rst_n(rst_line_n), .hold(line_hold), .gray_in(read_gray[1]),
    .count(read_count_line[1])
`ifdef ECO2
    , .clear(1'b0)
`endif
  );

  // Start both designs in the same state. Registers without a reset may hold anything.
  always_comb begin
    if (!started) begin
      assume (u_original_control.start_count_q == u_mutant_control.start_count_q);
      assume (u_original_control.count_q == u_mutant_control.count_q);
      assume (u_original_control.gray_q == u_mutant_control.gray_q);
      assume (u_original_control.req_toggle_q == u_mutant_control.req_toggle_q);
      assume (u_original_control.req_arm_q == u_mutant_control.req_arm_q);
      assume (u_original_control.u_ack_sync.last_in == u_mutant_control.u_ack_sync.last_in);
      assume (u_original_control.u_ack_sync.stage1 == u_mutant_control.u_ack_sync.stage1);
      assume (u_original_control.u_ack_sync.stage2 == u_mutant_control.u_ack_sync.stage2);
      assume (u_original_control.u_start_gate.open == u_mutant_control.u_start_gate.open);
      assume (u_original_control.u_count_gate.open == u_mutant_control.u_count_gate.open);
      assume (u_original_receive.ack_toggle_q == u_mutant_receive.ack_toggle_q);
      assume (u_original_receive.u_req_sync.last_in == u_mutant_receive.u_req_sync.last_in);
      assume (u_original_receive.u_req_sync.stage1 == u_mutant_receive.u_req_sync.stage1);
      assume (u_original_receive.u_req_sync.stage2 == u_mutant_receive.u_req_sync.stage2);
      assume (u_original_count.u_sync.last_in == u_mutant_count.u_sync.last_in);
      assume (u_original_count.u_sync.stage1 == u_mutant_count.u_sync.stage1);
      assume (u_original_count.u_sync.stage2 == u_mutant_count.u_sync.stage2);
    end
  end

  // A core reset empties the scheduler, which then sends a start only after new records
  // of the member have crossed. Count the core cycles without hold since the core reset.
`ifdef START_WAIT
  logic [5:0] core_quiet;

  initial core_quiet = 6'd0;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_quiet <= 6'd0;
    end else if (core_quiet < 6'(`START_WAIT)) begin
      core_quiet <= core_hold ? 6'd0 : core_quiet + 6'd1;
    end
  end

  always_comb begin
    if (core_quiet < 6'(`START_WAIT)) begin
      assume (read_op != 2'd1);
    end
  end
`endif

  // Show that the depth reaches an arm check after the designs first differ.
`ifdef REACH
  logic differed_q;

  initial differed_q = 1'b0;

`ifdef MUTANT_RECEIVE
  always_ff @(posedge clk_line) begin
    if (ack_toggle[0] != ack_toggle[1]) begin
      differed_q <= 1'b1;
    end
  end
`else
  always_ff @(posedge clk_core) begin
    if (u_original_control.gray_q != u_mutant_control.gray_q
        || u_original_control.req_arm_q != u_mutant_control.req_arm_q) begin
      differed_q <= 1'b1;
    end
  end
`endif

  always_comb begin
    cover (differed_q && check[0]);
  end
`endif

  // Compare what the rest of the partition sees. The writer uses the line's read
  // count only for an armed member or in the cycle of the arm check.
  always_comb begin
    if (started) begin
      assert (read_count_core[0] == read_count_core[1]);
      assert (armed_core[0] == armed_core[1]);
      assert (start_ended[0] == start_ended[1]);
      assert (armed_line[0] == armed_line[1]);
      assert (check[0] == check[1]);
      if (armed_line[0] || check[0]) begin
        assert (read_count_line[0] == read_count_line[1]);
      end
    end
  end

endmodule

// Read count and overflow-check arming, core side, one member

module vcat_arm_control (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        both_clear,
  input  logic        hold,
  input  logic        line_in_reset,
  input  logic        present,
  input  logic        config_busy,
  input  logic        config_disarm,
  input  logic        start,
  input  logic        stop,
  input  logic        read,
  input  logic [12:0] start_count,
  input  logic        ack_toggle,
  output logic        req_toggle,
  output logic        req_arm,
  output logic [12:0] read_gray,
  output logic [12:0] read_count,
  output logic        armed
);

  logic        ack_sync;
  logic        busy;
  logic        idle;
  logic        send_arm;
  logic        send_disarm;
  logic        done;
  logic        step;
  logic        line_reset_edge;
  logic        count_clk;
  logic        start_clk;
  logic [12:0] count_next;
  logic [12:0] start_count_q;
  logic [12:0] count_q;
  logic [12:0] gray_q;
  logic        req_toggle_q;
  logic        req_arm_q;
  logic        want_q;
  logic        fresh_q;
  logic        armed_q;
  logic        busy_q;
  logic        line_reset_q;

  // synchronize the line's acknowledge
  vcat_sync u_ack_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .async_in(ack_toggle),
    .sync_out(ack_sync)
  );

  assign busy = req_toggle_q ^ ack_sync;
  assign done = busy_q & ~busy;
  assign line_reset_edge = line_in_reset & ~line_reset_q;

  // One handshake at a time, and none while the line mode may change. A start or stop that
  // meets a busy handshake only updates the requested state, and the next handshake goes out
  // once the acknowledge is back, so the latest request wins. A start on an armed member
  // disarms first, so the read count only jumps while the line ignores it.
  assign idle = ~busy & ~config_busy & ~hold;
  assign send_disarm = idle & req_arm_q & (~want_q | fresh_q);
  assign send_arm = idle & ~req_arm_q & want_q & fresh_q;

  // track the requested state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      want_q <= 1'b0;
      fresh_q <= 1'b0;
      armed_q <= 1'b0;
      busy_q <= 1'b0;
      line_reset_q <= 1'b0;
    end else begin
      busy_q <= busy;
      line_reset_q <= line_in_reset;
      if (start & present) begin
        want_q <= 1'b1;
        fresh_q <= 1'b1;
      end else if (stop | ~present | line_reset_edge | config_disarm) begin
        want_q <= 1'b0;
        fresh_q <= 1'b0;
      end else if (send_arm) begin
        fresh_q <= 1'b0;
      end
      if (start | ~present | line_in_reset | config_disarm) begin
        armed_q <= 1'b0;
      end else if (done) begin
        armed_q <= req_arm_q & want_q & ~fresh_q & ~stop;
      end
    end
  end

  vcat_clock_gate u_start_gate (
    .clk(clk_core),
    .enable(start),
    .test_enable(scan_mode),
    .gated_clk(start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (start) begin
      start_count_q <= start_count;
    end
  end

  // The request toggle and value are cleared only while both domains are in reset.
  always_ff @(posedge clk_core) begin
    if (both_clear) begin
      req_toggle_q <= 1'b0;
      req_arm_q <= 1'b0;
    end else if (send_arm | send_disarm) begin
      req_toggle_q <= ~req_toggle_q;
      req_arm_q <= send_arm;
    end
  end

  // The read count jumps to the start count with the arm request and then steps once per read.
  assign step = read & armed_q;
  assign count_next = send_arm ? start_count_q : count_q + 13'd1;

  vcat_clock_gate u_count_gate (
    .clk(clk_core),
    .enable(both_clear | send_arm | step),
    .test_enable(scan_mode),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (both_clear) begin
      count_q <= 13'd0;
      gray_q <= 13'd0;
    end else if (send_arm | step) begin
      count_q <= count_next;
      gray_q <= count_next ^ (count_next >> 1);
    end
  end

  assign req_toggle = req_toggle_q;
  assign req_arm = req_arm_q;
  assign read_gray = gray_q;
  assign read_count = count_q;
  assign armed = armed_q;

endmodule

// Record register, core side

module vcat_record_rx (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        both_clear,
  input  logic        hold,
  input  logic        vc3,
  input  logic        req_toggle,
  input  logic [63:0] holding,
  output logic        ack_toggle,
  output logic        rec_valid,
  output logic        rec_boundary,
  output logic [1:0]  rec_member,
  output logic [12:0] rec_count,
  output logic [11:0] rec_offset,
  output logic [11:0] rec_mfi,
  output logic [7:0]  rec_sq,
  output logic [3:0]  rec_ctrl,
  output logic        rec_locked,
  output logic        rec_overflow,
  output logic        rec_gid,
  output logic        rec_rs_ack,
  output logic [7:0]  rec_mst
);

  logic        req_sync;
  logic        ack_toggle_q;
  logic        arrived;
  logic        member_present;
  logic        capture;
  logic        record_clk;
  logic        valid_q;
  logic [63:0] record_q;

  // synchronize the line's request
  vcat_sync u_req_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .async_in(req_toggle),
    .sync_out(req_sync)
  );

  // The acknowledge toggle is also the edge reference. It follows the request at once, and the
  // record is taken only when neither domain is in reset. A record of member 1 or 2 left over
  // from VC-3 mode is acknowledged and dropped once the core holds VC-4 mode. The holding
  // register is stable while arrived is high, so its member field may steer the capture.
  assign arrived = req_sync ^ ack_toggle_q;
  assign member_present = vc3 | (holding[62:61] == 2'd0);
  assign capture = arrived & member_present & ~hold & ~both_clear;

  always_ff @(posedge clk_core) begin
    if (both_clear) begin
      ack_toggle_q <= 1'b0;
    end else if (arrived) begin
      ack_toggle_q <= req_sync;
    end
  end

  vcat_clock_gate u_gate (
    .clk(clk_core),
    .enable(capture),
    .test_enable(scan_mode),
    .gated_clk(record_clk)
  );

  // The holding register is stable from before the toggle, so it is sampled directly.
  always_ff @(posedge record_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      record_q <= 64'd0;
    end else if (capture) begin
      record_q <= holding;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= capture;
    end
  end

  assign ack_toggle = ack_toggle_q;
  assign rec_valid = valid_q;
  assign {rec_boundary, rec_member, rec_count, rec_offset, rec_mfi, rec_sq, rec_ctrl, rec_locked,
          rec_overflow, rec_gid, rec_rs_ack, rec_mst} = record_q;

endmodule

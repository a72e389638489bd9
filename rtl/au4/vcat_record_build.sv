// Frame record assembly: boundary records at J1, status records at H4

module vcat_record_build (
  input  logic             clk_line,
  input  logic             rst_line_n,
  input  logic             restart,
  input  logic             boundary,
  input  logic [1:0]       boundary_member,
  input  logic [12:0]      boundary_count,
  input  logic [11:0]      boundary_offset,
  input  logic [2:0]       h4,
  input  logic [2:0][11:0] predicted_mfi,
  input  logic [2:0][11:0] received_mfi,
  input  logic [2:0][7:0]  sq_force,
  input  logic [2:0][3:0]  ctrl_force,
  input  logic [2:0][7:0]  sq_received,
  input  logic [2:0][3:0]  ctrl_received,
  input  logic [2:0]       gid,
  input  logic [2:0]       rs_ack,
  input  logic [2:0][7:0]  mst,
  input  logic [2:0]       locked,
  input  logic [2:0]       overflow_event,
  input  logic             queue_full,
  output logic             push,
  output logic [63:0]      record,
  output logic [2:0]       dropped
);

  logic [2:0]  status_q;
  logic [2:0]  overflow_q;
  logic [1:0]  member;
  logic [12:0] count;
  logic [11:0] offset;
  logic [11:0] mfi;
  logic [7:0]  sq;
  logic [3:0]  ctrl;
  logic        overflow;
  logic        member_locked;
  logic        member_gid;
  logic        member_rs_ack;
  logic [7:0]  member_mst;

  // The H4 fields settle one cycle after the H4 byte, which is when a J1 reaches the writer.
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      status_q <= 3'b000;
    end else begin
      status_q <= h4;
    end
  end

  // select the member and the fields of the record kind
  assign push = boundary | (|status_q);
  assign member = boundary ? boundary_member : (status_q[2] ? 2'd2 : (status_q[1] ? 2'd1 : 2'd0));
  assign count = boundary ? boundary_count : 13'd0;
  assign offset = boundary ? boundary_offset : 12'd0;

  // Member 3 has no fields and reads as zero.
  always_comb begin
    mfi = 12'd0;
    sq = 8'd0;
    ctrl = 4'd0;
    overflow = 1'b0;
    member_locked = 1'b0;
    member_gid = 1'b0;
    member_rs_ack = 1'b0;
    member_mst = 8'd0;
    for (int m = 0; m < 3; m++) begin
      if (member == 2'(m)) begin
        mfi = boundary ? predicted_mfi[m] : received_mfi[m];
        sq = boundary ? sq_force[m] : sq_received[m];
        ctrl = boundary ? ctrl_force[m] : ctrl_received[m];
        overflow = overflow_q[m] | overflow_event[m];
        member_locked = locked[m];
        member_gid = gid[m];
        member_rs_ack = rs_ack[m];
        member_mst = mst[m];
      end
    end
  end

  assign record = {boundary, member, count, offset, mfi, sq, ctrl, member_locked, overflow,
                   member_gid, member_rs_ack, member_mst};

  // flag overflows and lost records until the member's next queued record
  for (genvar m = 0; m < 3; m++) begin : g_member
    logic mine;

    assign mine = push & (member == 2'(m));
    assign dropped[m] = mine & queue_full;

    always_ff @(posedge clk_line or negedge rst_line_n) begin
      if (!rst_line_n) begin
        overflow_q[m] <= 1'b0;
      end else if (restart) begin
        overflow_q[m] <= 1'b0;
      end else if (mine) begin
        overflow_q[m] <= queue_full;
      end else if (overflow_event[m]) begin
        overflow_q[m] <= 1'b1;
      end
    end
  end

endmodule

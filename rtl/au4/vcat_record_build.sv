// Frame record assembly: boundary records at J1, status records at H4

module vcat_record_build (
  input  logic             clk_line,
  input  logic             rst_line_n,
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
  input  logic [2:0]       write_refused,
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
  assign mfi = boundary ? predicted_mfi[member] : received_mfi[member];
  assign sq = boundary ? sq_force[member] : sq_received[member];
  assign ctrl = boundary ? ctrl_force[member] : ctrl_received[member];
  assign overflow = overflow_q[member] | write_refused[member];

  assign record = {boundary, member, count, offset, mfi, sq, ctrl, locked[member], overflow,
                   gid[member], rs_ack[member], mst[member]};

  // flag refused writes and lost records until the member's next queued record
  for (genvar m = 0; m < 3; m++) begin : g_member
    logic mine;

    assign mine = push & (member == 2'(m));
    assign dropped[m] = mine & queue_full;

    always_ff @(posedge clk_line or negedge rst_line_n) begin
      if (!rst_line_n) begin
        overflow_q[m] <= 1'b0;
      end else if (mine) begin
        overflow_q[m] <= queue_full;
      end else if (write_refused[m]) begin
        overflow_q[m] <= 1'b1;
      end
    end
  end

endmodule

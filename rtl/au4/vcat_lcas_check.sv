// LCAS control packet check and field extraction, one member

module vcat_lcas_check
  import vcat_pkg::*;
(
  input  logic        clk_line,
  input  logic        rst_line_n,
  input  logic        scan_mode,
  input  logic        restart,
  input  logic        h4,
  input  logic        j1,
  input  logic [7:0]  data,
  input  logic        mfi1_ok,
  input  logic [7:0]  mfi2_frame,
  input  logic [11:0] predicted_mfi,
  output logic [7:0]  sq_force,
  output logic [3:0]  ctrl_force,
  output logic [7:0]  sq_received,
  output logic [3:0]  ctrl_received,
  output logic        gid,
  output logic        rs_ack,
  output logic [7:0]  mst,
  output logic        crc_error,
  output logic        sq_change,
  output logic        ctrl_change,
  output logic        gid_change,
  output logic        rs_ack_change
);

  logic        lcas_clk;
  logic [3:0]  mfi1;
  logic [3:0]  nibble;
  logic [7:0]  crc_q;
  logic [7:0]  crc_start;
  logic [7:0]  crc_next;
  logic [3:0]  crc_high_q;
  logic        sequence_q;
  logic        complete;
  logic        crc_match;
  logic        accept;
  logic [3:0]  ctrl_packet_q;
  logic        gid_packet_q;
  logic [7:0]  mst_packet_q;
  logic        rs_ack_packet_q;
  logic [7:0]  sq_packet_q;
  logic [3:0]  ctrl_received_q;
  logic        gid_q;
  logic [7:0]  mst_q;
  logic        rs_ack_q;
  logic [7:0]  sq_received_q;
  logic        pending_q;
  logic [7:0]  sq_pending_q;
  logic [3:0]  ctrl_pending_q;
  logic [11:0] apply_mfi_q;
  logic [11:0] apply_distance;
  logic        apply;
  logic [7:0]  sq_force_q;
  logic [3:0]  ctrl_force_q;

  // step the CRC-8 (x^8 + x^2 + x + 1) four bits at a time, MSB first
  function automatic logic [7:0] crc_nibble(input logic [7:0] crc, input logic [3:0] bits);
    logic [7:0] value;
    value = crc;
    for (int i = 3; i >= 0; i--) begin
      value = {value[6:0], 1'b0} ^ ((value[7] ^ bits[i]) ? 8'h07 : 8'h00);
    end
    return value;
  endfunction

  assign mfi1 = data[3:0];
  assign nibble = data[7:4];

  // The packet runs from MFI1 = 8 to MFI1 = 7 of the next multiframe, and its CRC covers
  // every nibble but the two CRC nibbles at 6 and 7.
  assign crc_start = (mfi1 == 4'd8) ? 8'h00 : crc_q;
  assign crc_next = crc_nibble(crc_start, nibble);
  assign complete = (mfi1 == 4'd7) & sequence_q & mfi1_ok;
  assign crc_match = ({crc_high_q, nibble} == crc_q);
  assign accept = h4 & ~restart & complete & crc_match;

  // A packet's SQ and CTRL apply from MFI {MFI2 + 1, 0}, the first frame of the next multiframe.
  assign apply_distance = predicted_mfi - apply_mfi_q;
  assign apply = j1 & ~restart & pending_q & (apply_distance < 12'd2048);

  vcat_clock_gate u_gate (
    .clk(clk_line),
    .enable(h4 | j1 | restart),
    .test_enable(scan_mode),
    .gated_clk(lcas_clk)
  );

  // collect the packet nibble by nibble
  always_ff @(posedge lcas_clk or negedge rst_line_n) begin
    if (!rst_line_n) begin
      crc_q <= 8'h00;
      crc_high_q <= 4'd0;
      sequence_q <= 1'b0;
      ctrl_packet_q <= 4'd0;
      gid_packet_q <= 1'b0;
      mst_packet_q <= 8'd0;
      rs_ack_packet_q <= 1'b0;
      sq_packet_q <= 8'd0;
    end else if (restart) begin
      crc_q <= 8'h00;
      crc_high_q <= 4'd0;
      sequence_q <= 1'b0;
      ctrl_packet_q <= 4'd0;
      gid_packet_q <= 1'b0;
      mst_packet_q <= 8'd0;
      rs_ack_packet_q <= 1'b0;
      sq_packet_q <= 8'd0;
    end else if (h4) begin
      if ((mfi1 != 4'd6) && (mfi1 != 4'd7)) begin
        crc_q <= crc_next;
      end
      sequence_q <= (mfi1 == 4'd8) | (sequence_q & mfi1_ok);
      case (mfi1)
        4'd2: ctrl_packet_q <= nibble;
        4'd3: gid_packet_q <= nibble[0];
        4'd6: crc_high_q <= nibble;
        4'd8: mst_packet_q[7:4] <= nibble;
        4'd9: mst_packet_q[3:0] <= nibble;
        4'd10: rs_ack_packet_q <= nibble[0];
        4'd14: sq_packet_q[7:4] <= nibble;
        4'd15: sq_packet_q[3:0] <= nibble;
        default: ;
      endcase
    end
  end

  // take the fields of a good packet, keep SQ and CTRL pending until their frame
  always_ff @(posedge lcas_clk or negedge rst_line_n) begin
    if (!rst_line_n) begin
      ctrl_received_q <= CTRL_FIXED;
      gid_q <= 1'b0;
      mst_q <= 8'd0;
      rs_ack_q <= 1'b0;
      sq_received_q <= 8'd0;
      pending_q <= 1'b0;
      sq_pending_q <= 8'd0;
      ctrl_pending_q <= CTRL_FIXED;
      apply_mfi_q <= 12'd0;
      sq_force_q <= 8'd0;
      ctrl_force_q <= CTRL_FIXED;
    end else if (restart) begin
      ctrl_received_q <= CTRL_FIXED;
      gid_q <= 1'b0;
      mst_q <= 8'd0;
      rs_ack_q <= 1'b0;
      sq_received_q <= 8'd0;
      pending_q <= 1'b0;
      sq_pending_q <= 8'd0;
      ctrl_pending_q <= CTRL_FIXED;
      apply_mfi_q <= 12'd0;
      sq_force_q <= 8'd0;
      ctrl_force_q <= CTRL_FIXED;
    end else if (accept) begin
      ctrl_received_q <= ctrl_packet_q;
      gid_q <= gid_packet_q;
      mst_q <= mst_packet_q;
      rs_ack_q <= rs_ack_packet_q;
      sq_received_q <= sq_packet_q;
      pending_q <= 1'b1;
      sq_pending_q <= sq_packet_q;
      ctrl_pending_q <= ctrl_packet_q;
      apply_mfi_q <= {mfi2_frame + 8'd1, 4'd0};
    end else if (apply) begin
      pending_q <= 1'b0;
      sq_force_q <= sq_pending_q;
      ctrl_force_q <= ctrl_pending_q;
    end
  end

  assign sq_force = sq_force_q;
  assign ctrl_force = ctrl_force_q;
  assign sq_received = sq_received_q;
  assign ctrl_received = ctrl_received_q;
  assign gid = gid_q;
  assign rs_ack = rs_ack_q;
  assign mst = mst_q;

  // raise the counter events
  assign crc_error = h4 & ~restart & complete & ~crc_match;
  assign gid_change = accept & (gid_packet_q != gid_q);
  assign rs_ack_change = accept & (rs_ack_packet_q != rs_ack_q);
  assign sq_change = apply & (sq_pending_q != sq_force_q);
  assign ctrl_change = apply & (ctrl_pending_q != ctrl_force_q);

endmodule

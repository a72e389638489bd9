// Read path

module vcat_read_path
  import vcat_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              scan_mode,
  input  logic              cfg_enable,
  input  logic              cfg_lcas,
  input  logic [11:0]       cfg_members,
  input  logic [3:0]        rec_valid,
  input  logic [3:0]        rec_boundary,
  input  logic [3:0]        rec_locked,
  input  logic [3:0]        rec_overflow,
  input  logic [3:0]        rec_vc3,
  input  logic [3:0][1:0]   rec_member,
  input  logic [3:0][12:0]  rec_count,
  input  logic [3:0][11:0]  rec_offset,
  input  logic [3:0][11:0]  rec_mfi,
  input  logic [3:0][7:0]   rec_sq,
  input  logic [3:0][3:0]   rec_ctrl,
  input  logic [3:0][38:0]  rec_wcount,
  input  logic [3:0][2:0]   rec_armed,
  output logic [3:0]        rd_req_valid,
  output logic [3:0][1:0]   rd_req_op,
  output logic [3:0][1:0]   rd_req_member,
  output logic [3:0][11:0]  rd_req_addr,
  output logic [3:0][12:0]  rd_req_count,
  input  logic [3:0]        rd_rsp_valid,
  input  logic [3:0][31:0]  rd_rsp_data,
  output logic              payload_valid,
  output logic [31:0]       payload_data,
  output logic              payload_restart,
  input  logic [10:0]       fifo_credit,
  output logic              status_aligned,
  output logic [3:0]        status_members,
  output logic [11:0]       status_mfi,
  output logic [11:0][31:0] member_status,
  output logic              event_alignment_loss,
  output logic              event_word
);

  logic [3:0]               record_valid;
  logic [3:0]               record_boundary;
  logic [3:0]               record_locked;
  logic [3:0]               record_overflow;
  logic [3:0][1:0]          record_member;
  logic [3:0][12:0]         record_count;
  logic [3:0][11:0]         record_offset;
  logic [3:0][11:0]         record_mfi;
  logic [3:0][7:0]          record_sq;
  logic [3:0][3:0]          record_ctrl;
  logic [3:0]               mode_vc3;
  logic [3:0]               mode_previous;
  logic [3:0]               mode_change;
  logic [3:0][38:0]         published_count;
  logic [MEMBERS-1:0][12:0] count_next;
  logic [MEMBERS-1:0][12:0] write_count;
  logic [MEMBERS-1:0]       armed;

  // register the partition records and counts at the boundary
  for (genvar p = 0; p < 4; p++) begin : g_record
    logic        record_clk;
    logic [53:0] fields;

    vcat_clock_gate u_record_gate (
      .clk(clk_core),
      .enable(rec_valid[p]),
      .test_enable(scan_mode),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        fields <= '0;
      end else begin
        fields <= {rec_boundary[p], rec_locked[p], rec_overflow[p], rec_member[p], rec_count[p], rec_offset[p],
                   rec_mfi[p], rec_sq[p], rec_ctrl[p]};
      end
    end

    assign {record_boundary[p], record_locked[p], record_overflow[p], record_member[p], record_count[p],
            record_offset[p], record_mfi[p], record_sq[p], record_ctrl[p]} = fields;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      record_valid <= '0;
      mode_vc3 <= '0;
      mode_previous <= '0;
      published_count <= '0;
      armed <= '0;
    end else begin
      record_valid <= rec_valid;
      mode_vc3 <= rec_vc3;
      mode_previous <= mode_vc3;
      published_count <= rec_wcount;
      for (int p = 0; p < 4; p++) begin
        armed[3 * p +: 3] <= rec_armed[p];
      end
    end
  end

  assign mode_change = mode_vc3 ^ mode_previous;

  // split the write counts by member
  for (genvar e = 0; e < MEMBERS; e++) begin : g_count
    assign count_next[e] = published_count[e / 3][13 * (e % 3) +: 13];
  end

  // Delay the write counts one more cycle, so a count that moves in the cycle after
  // its boundary record is never seen before the record reaches the table's view.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_count <= '0;
    end else begin
      write_count <= count_next;
    end
  end

  // keep frame starts and SQ per member and MFI
  logic [MEMBERS-1:0]       entry_locked;
  logic [MEMBERS-1:0]       entry_reported;
  logic [MEMBERS-1:0][11:0] entry_newest_mfi;
  logic [MEMBERS-1:0][7:0]  entry_sq;
  logic [MEMBERS-1:0][3:0]  entry_ctrl;
  logic [11:0]              view_mfi;
  logic [MEMBERS-1:0]       view_match;
  logic [MEMBERS-1:0]       view_gone;
  logic [MEMBERS-1:0][12:0] view_start;
  logic [MEMBERS-1:0][11:0] view_offset;
  logic [MEMBERS-1:0][3:0]  view_sq;
  logic [MEMBERS-1:0]       view_sq_ok;
  logic [MEMBERS-1:0][3:0]  view_ctrl;
  logic [MEMBERS-1:0]       view_margin_ok;

  vcat_member_table u_member_table (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .record_valid(record_valid),
    .record_boundary(record_boundary),
    .record_locked(record_locked),
    .record_overflow(record_overflow),
    .record_member(record_member),
    .record_count(record_count),
    .record_offset(record_offset),
    .record_mfi(record_mfi),
    .record_sq(record_sq),
    .record_ctrl(record_ctrl),
    .mode_vc3(mode_vc3),
    .mode_change(mode_change),
    .count_next(count_next),
    .armed(armed),
    .view_mfi(view_mfi),
    .entry_locked(entry_locked),
    .entry_reported(entry_reported),
    .entry_newest_mfi(entry_newest_mfi),
    .entry_sq(entry_sq),
    .entry_ctrl(entry_ctrl),
    .view_match(view_match),
    .view_gone(view_gone),
    .view_start(view_start),
    .view_offset(view_offset),
    .view_sq(view_sq),
    .view_sq_ok(view_sq_ok),
    .view_ctrl(view_ctrl),
    .view_margin_ok(view_margin_ok)
  );

  // align the group and issue reads (edge 0)
  logic                     issue_valid;
  logic [1:0]               issue_partition;
  logic [1:0]               issue_member;
  logic [11:0]              issue_addr;
  logic [3:0]               issue_position;
  logic [3:0]               issue_width;
  logic                     control_valid;
  logic [1:0]               control_op;
  logic [1:0]               control_partition;
  logic [1:0]               control_member;
  logic [12:0]              control_count;
  logic                     flush;
  logic [MEMBERS-1:0]       status_carrying;
  logic [MEMBERS-1:0][12:0] status_delay;

  vcat_read_scheduler u_read_scheduler (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .cfg_enable(cfg_enable),
    .cfg_lcas(cfg_lcas),
    .cfg_members(cfg_members),
    .mode_vc3(mode_vc3),
    .mode_change(mode_change),
    .record_valid(record_valid),
    .record_boundary(record_boundary),
    .record_locked(record_locked),
    .record_overflow(record_overflow),
    .record_member(record_member),
    .record_count(record_count),
    .record_mfi(record_mfi),
    .record_ctrl(record_ctrl),
    .write_count(write_count),
    .armed(armed),
    .entry_reported(entry_reported),
    .entry_locked(entry_locked),
    .entry_newest_mfi(entry_newest_mfi),
    .entry_ctrl(entry_ctrl),
    .view_mfi(view_mfi),
    .view_match(view_match),
    .view_gone(view_gone),
    .view_start(view_start),
    .view_offset(view_offset),
    .view_sq(view_sq),
    .view_sq_ok(view_sq_ok),
    .view_ctrl(view_ctrl),
    .view_margin_ok(view_margin_ok),
    .fifo_credit(fifo_credit),
    .payload_valid(payload_valid),
    .issue_valid(issue_valid),
    .issue_partition(issue_partition),
    .issue_member(issue_member),
    .issue_addr(issue_addr),
    .issue_position(issue_position),
    .issue_width(issue_width),
    .control_valid(control_valid),
    .control_op(control_op),
    .control_partition(control_partition),
    .control_member(control_member),
    .control_count(control_count),
    .flush(flush),
    .restart(payload_restart),
    .status_aligned(status_aligned),
    .status_members(status_members),
    .status_mfi(status_mfi),
    .status_carrying(status_carrying),
    .status_delay(status_delay),
    .event_alignment_loss(event_alignment_loss)
  );

  // Register each partition's request beside its pins (edge 1). A read goes first,
  // and a start or stop takes the register only in a cycle without a read there.
  // The address matters only to a read and the count only to a start.
  for (genvar p = 0; p < 4; p++) begin : g_request
    logic        read_here;
    logic        control_here;
    logic        request_enable;
    logic        request_clk;
    logic [28:0] request;

    assign read_here = issue_valid && (issue_partition == 2'(p));
    assign control_here = control_valid && (control_partition == 2'(p));
    assign request_enable = read_here || control_here;

    vcat_clock_gate u_request_gate (
      .clk(clk_core),
      .enable(request_enable),
      .test_enable(scan_mode),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        request <= '0;
      end else begin
        request <= {read_here ? RD_OP_READ : control_op, read_here ? issue_member : control_member, issue_addr,
                    control_count};
      end
    end

    assign {rd_req_op[p], rd_req_member[p], rd_req_addr[p], rd_req_count[p]} = request;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        rd_req_valid[p] <= 1'b0;
      end else begin
        rd_req_valid[p] <= request_enable;
      end
    end
  end

  // return responses through the crossbar (edges 6 and 7)
  logic        word_valid;
  logic [31:0] word_data;
  logic [3:0]  word_position;
  logic [3:0]  word_width;

  vcat_return_crossbar u_return_crossbar (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .flush(flush),
    .issue_valid(issue_valid),
    .issue_position(issue_position),
    .issue_width(issue_width),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_position(word_position),
    .word_width(word_width)
  );

  // interleave member words into group words
  vcat_reinterleaver u_reinterleaver (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .flush(flush),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_position(word_position),
    .word_width(word_width),
    .payload_valid(payload_valid),
    .payload_data(payload_data)
  );

  assign event_word = payload_valid;

  // assemble the member status words
  for (genvar e = 0; e < MEMBERS; e++) begin : g_status
    logic present;

    assign present = mode_vc3[e / 3] || (e % 3 == 0);
    assign member_status[e] = {3'd0, status_delay[e], entry_ctrl[e], entry_sq[e], 1'b0, entry_locked[e],
                               status_carrying[e], cfg_members[e] && present};
  end

endmodule

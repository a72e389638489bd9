// AU-4 partition

module vcat_au4
  import vcat_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_line,
  input  logic        rst_core_n,
  input  logic        rst_line_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic [1:0]  au_index,
  input  logic [7:0]  line_data,
  input  logic [1:0]  line_au,
  input  logic [1:0]  line_tu,
  input  logic        line_pld,
  input  logic        line_j1,
  input  logic        line_h4,
  input  logic        rd_req_valid,
  input  logic [1:0]  rd_req_op,
  input  logic [1:0]  rd_req_member,
  input  logic [11:0] rd_req_addr,
  input  logic [12:0] rd_req_count,
  output logic        rd_rsp_valid,
  output logic [31:0] rd_rsp_data,
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [7:0]  reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_req_ready,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_data,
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
  output logic [38:0] rec_wcount,
  output logic [2:0]  rec_armed,
  output logic        rec_vc3
);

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
  logic config_req_toggle;
  logic config_ack_toggle;
  logic config_send_vc3;
  logic config_blocked;
  logic config_disarm;
  logic config_write;
  logic config_write_vc3;
  logic core_vc3;
  logic core_vc3_next;
  logic line_vc3;
  logic restart;
  logic [2:0] present_core;
  logic [2:0] present_core_next;
  logic [2:0] present_line;
  logic [2:0] vacate;

  // line bytes and writes
  logic [2:0]       byte_pld;
  logic [2:0]       byte_j1;
  logic [2:0]       byte_h4;
  logic [7:0]       byte_data;
  logic             req_valid;
  logic [1:0]       req_member;
  logic             req_word_valid;
  logic             req_pad;
  logic             req_j1;
  logic [31:0]      req_word;
  logic [2:0][12:0] write_count;
  logic             boundary;
  logic [1:0]       boundary_member;
  logic [12:0]      boundary_count;
  logic [11:0]      boundary_offset;
  logic [2:0]       word_written;
  logic [2:0]       write_refused;
  logic [2:0]       arm_overflow;
  logic [2:0]       lost_active;
  logic [2:0][12:0] lost_count;
  logic [2:0]       overflow_event;
  logic [3:0]       bank_wr_en;
  logic [3:0][9:0]  bank_wr_addr;
  logic [3:0][31:0] bank_wr_data;

  // H4 and LCAS
  logic [2:0][11:0] received_mfi;
  logic [2:0][11:0] predicted_mfi;
  logic [2:0]       locked_line;
  logic [2:0]       mfi_error;
  logic [2:0]       lom;
  logic [2:0][7:0]  sq_force;
  logic [2:0][3:0]  ctrl_force;
  logic [2:0][7:0]  sq_received;
  logic [2:0][3:0]  ctrl_received;
  logic [2:0]       gid;
  logic [2:0]       rs_ack;
  logic [2:0][7:0]  mst;
  logic [2:0]       crc_error;
  logic [2:0]       sq_change;
  logic [2:0]       ctrl_change;
  logic [2:0]       gid_change;
  logic [2:0]       rs_ack_change;

  // records
  logic             record_push;
  logic [63:0]      record;
  logic [2:0]       record_dropped;
  logic             queue_full;
  logic             record_req_toggle;
  logic             record_ack_toggle;
  logic [63:0]      record_holding;
  logic [2:0]       limit_active;
  logic [2:0][12:0] limit;
  logic             rec_gid;
  logic             rec_rs_ack;
  logic [7:0]       rec_mst;

  // counts and arming
  logic [2:0][12:0] write_gray;
  logic [2:0][12:0] write_count_core;
  logic [2:0][12:0] read_gray;
  logic [2:0][12:0] read_count_core;
  logic [2:0][12:0] read_count_line;
  logic [2:0]       arm_check;
  logic [2:0]       arm_req_toggle;
  logic [2:0]       arm_req_arm;
  logic [2:0]       arm_ack_toggle;
  logic [2:0]       armed_core;
  logic [2:0]       armed_line;
  logic [2:0]       armed_peak;
  logic [2:0][12:0] occupancy;
  logic [2:0][12:0] fill;
  logic [2:0][12:0] published_count;

  // read path
  logic [3:0]       bank_rd_en;
  logic [9:0]       bank_rd_addr;
  logic [3:0][31:0] bank_rd_data;
  logic [2:0]       read_start;
  logic [2:0]       read_stop;
  logic [2:0]       read_word;
  logic [12:0]      read_start_count;

  // counters and status
  logic [2:0][11:0]                    event_line;
  logic [2:0][11:0]                    event_core;
  logic [2:0][11:0]                    counter_clear;
  logic [2:0][11:0]                    counter_reset;
  logic [2:0][11:0][COUNTER_WIDTH-1:0] counter_value;
  logic [2:0]                          locked_core;
  logic [2:0][25:0]                    h4_value;
  logic [2:0][7:0]                     mst_value;
  logic                                unused_signals;

  // Scan chains are stitched after placement.
  assign scan_out = 4'b0000;
  assign unused_signals = scan_en ^ (^scan_in);

  // exchange the reset status of both domains
  vcat_reset_status u_line_reset_status (
    .clk(clk_line),
    .rst_n(rst_line_n),
    .other_reset(core_reset),
    .own_reset(line_reset),
    .other_in_reset(core_in_reset_at_line),
    .hold(line_hold),
    .both_clear(line_clear)
  );

  vcat_reset_status u_core_reset_status (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .other_reset(line_reset),
    .own_reset(core_reset),
    .other_in_reset(line_in_reset),
    .hold(core_hold),
    .both_clear(core_clear)
  );

  // hold CONFIG on both sides
  vcat_config_tx u_config_tx (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .both_clear(core_clear),
    .hold(core_hold),
    .line_in_reset(line_in_reset),
    .write(config_write),
    .write_vc3(config_write_vc3),
    .ack_toggle(config_ack_toggle),
    .vc3(core_vc3),
    .req_toggle(config_req_toggle),
    .send_vc3(config_send_vc3),
    .blocked(config_blocked),
    .disarm(config_disarm)
  );

  vcat_config_rx u_config_rx (
    .clk_line(clk_line),
    .rst_line_n(rst_line_n),
    .both_clear(line_clear),
    .line_reset(line_reset),
    .core_in_reset(core_in_reset_at_line),
    .req_toggle(config_req_toggle),
    .send_vc3(config_send_vc3),
    .ack_toggle(config_ack_toggle),
    .vc3(line_vc3),
    .restart(restart)
  );

  // VC-4 mode has member 0 alone. The core side follows its CONFIG copy from the cycle of the
  // write, so nothing of members 1 and 2 passes in the cycle that the copy falls.
  assign core_vc3_next = config_write ? config_write_vc3 : core_vc3;
  assign present_core = {core_vc3, core_vc3, 1'b1};
  assign present_core_next = {core_vc3_next, core_vc3_next, 1'b1};
  assign present_line = {line_vc3, line_vc3, 1'b1};
  assign vacate = present_core & ~present_core_next;

  // register the line input
  vcat_line_input u_line_input (
    .clk_line(clk_line),
    .rst_line_n(rst_line_n),
    .au_index(au_index),
    .vc3(line_vc3),
    .line_data(line_data),
    .line_au(line_au),
    .line_tu(line_tu),
    .line_pld(line_pld),
    .line_j1(line_j1),
    .line_h4(line_h4),
    .pld(byte_pld),
    .j1(byte_j1),
    .h4(byte_h4),
    .data(byte_data)
  );

  // capture H4 and check LCAS for each member
  for (genvar m = 0; m < 3; m++) begin : g_member
    logic       mfi1_ok;
    logic [7:0] mfi2_frame;

    vcat_h4_capture u_h4_capture (
      .clk_line(clk_line),
      .rst_line_n(rst_line_n),
      .scan_mode(scan_mode),
      .restart(restart),
      .h4(byte_h4[m]),
      .data(byte_data),
      .mfi1_ok(mfi1_ok),
      .mfi2_frame(mfi2_frame),
      .received_mfi(received_mfi[m]),
      .predicted_mfi(predicted_mfi[m]),
      .locked(locked_line[m]),
      .mfi_error(mfi_error[m]),
      .lom(lom[m])
    );

    vcat_lcas_check u_lcas_check (
      .clk_line(clk_line),
      .rst_line_n(rst_line_n),
      .scan_mode(scan_mode),
      .restart(restart),
      .h4(byte_h4[m]),
      .j1(byte_j1[m]),
      .data(byte_data),
      .mfi1_ok(mfi1_ok),
      .mfi2_frame(mfi2_frame),
      .predicted_mfi(predicted_mfi[m]),
      .sq_force(sq_force[m]),
      .ctrl_force(ctrl_force[m]),
      .sq_received(sq_received[m]),
      .ctrl_received(ctrl_received[m]),
      .gid(gid[m]),
      .rs_ack(rs_ack[m]),
      .mst(mst[m]),
      .crc_error(crc_error[m]),
      .sq_change(sq_change[m]),
      .ctrl_change(ctrl_change[m]),
      .gid_change(gid_change[m]),
      .rs_ack_change(rs_ack_change[m])
    );

    // publish the write count to the core side
    vcat_count_tx u_count_tx (
      .clk(clk_line),
      .scan_mode(scan_mode),
      .both_clear(line_clear),
      .count(write_count[m]),
      .limit_active(limit_active[m]),
      .limit(limit[m]),
      .lost_active(lost_active[m]),
      .lost_count(lost_count[m]),
      .gray(write_gray[m])
    );

    vcat_count_rx u_write_count_rx (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .hold(core_hold),
      .gray_in(write_gray[m]),
      .count(write_count_core[m])
    );

    // keep the read count and arm the overflow check
    vcat_arm_control u_arm_control (
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .scan_mode(scan_mode),
      .both_clear(core_clear),
      .hold(core_hold),
      .line_in_reset(line_in_reset),
      .present(present_core_next[m]),
      .config_busy(config_blocked),
      .config_disarm(config_disarm),
      .start(read_start[m]),
      .stop(read_stop[m]),
      .read(read_word[m]),
      .start_count(read_start_count),
      .ack_toggle(arm_ack_toggle[m]),
      .req_toggle(arm_req_toggle[m]),
      .req_arm(arm_req_arm[m]),
      .read_gray(read_gray[m]),
      .read_count(read_count_core[m]),
      .armed(armed_core[m])
    );

    vcat_arm_receive u_arm_receive (
      .clk_line(clk_line),
      .rst_line_n(rst_line_n),
      .both_clear(line_clear),
      .hold(line_hold),
      .restart(restart),
      .present(present_line[m]),
      .req_toggle(arm_req_toggle[m]),
      .req_arm(arm_req_arm[m]),
      .ack_toggle(arm_ack_toggle[m]),
      .armed(armed_line[m]),
      .check(arm_check[m])
    );

    vcat_count_rx u_read_count_rx (
      .clk(clk_line),
      .rst_n(rst_line_n),
      .hold(line_hold),
      .gray_in(read_gray[m]),
      .count(read_count_line[m])
    );

    // show an absent member with no words and no peak
    assign occupancy[m] = write_count_core[m] - read_count_core[m];
    assign published_count[m] = present_core[m] ? write_count_core[m] : 13'd0;
    assign fill[m] = present_core[m] ? occupancy[m] : 13'd0;
    assign armed_peak[m] = armed_core[m] & present_core_next[m];
    assign overflow_event[m] = write_refused[m] | arm_overflow[m];

    // list the line events in counter order
    assign event_line[m][0] = byte_j1[m];
    assign event_line[m][1] = word_written[m];
    assign event_line[m][2] = mfi_error[m];
    assign event_line[m][3] = crc_error[m];
    assign event_line[m][4] = overflow_event[m];
    assign event_line[m][5] = lom[m];
    assign event_line[m][6] = sq_change[m];
    assign event_line[m][7] = ctrl_change[m];
    assign event_line[m][8] = 1'b0;
    assign event_line[m][9] = gid_change[m];
    assign event_line[m][10] = rs_ack_change[m];
    assign event_line[m][11] = record_dropped[m];

    // The peak occupancy is kept on the core side, and every other counter crosses by its own
    // toggle synchronizer. Events of an absent member are dropped, and its counters are cleared
    // when it leaves.
    for (genvar i = 0; i < 12; i++) begin : g_event
      logic event_sync;

      if ((i < COUNTERS_PER_MEMBER) && (i != 8)) begin : g_sync
        vcat_event_sync u_event_sync (
          .clk_line(clk_line),
          .line_both_clear(line_clear),
          .event_line(event_line[m][i]),
          .clk_core(clk_core),
          .core_hold(core_hold),
          .event_core(event_sync)
        );
      end else begin : g_none
        assign event_sync = 1'b0;
      end

      assign event_core[m][i] = event_sync & present_core_next[m];
      assign counter_reset[m][i] = counter_clear[m][i] | vacate[m];
    end
  end

  // pack and write the delay buffers
  vcat_write_packer u_write_packer (
    .clk_line(clk_line),
    .rst_line_n(rst_line_n),
    .scan_mode(scan_mode),
    .restart(restart),
    .pld(byte_pld),
    .j1(byte_j1),
    .data(byte_data),
    .req_valid(req_valid),
    .req_member(req_member),
    .req_word_valid(req_word_valid),
    .req_pad(req_pad),
    .req_j1(req_j1),
    .req_word(req_word)
  );

  vcat_buffer_write u_buffer_write (
    .clk_line(clk_line),
    .rst_line_n(rst_line_n),
    .scan_mode(scan_mode),
    .both_clear(line_clear),
    .restart(restart),
    .vc3(line_vc3),
    .req_valid(req_valid),
    .req_member(req_member),
    .req_word_valid(req_word_valid),
    .req_pad(req_pad),
    .req_j1(req_j1),
    .req_word(req_word),
    .armed(armed_line),
    .read_count(read_count_line),
    .arm_check(arm_check),
    .write_count(write_count),
    .boundary(boundary),
    .boundary_member(boundary_member),
    .boundary_count(boundary_count),
    .boundary_offset(boundary_offset),
    .word_written(word_written),
    .write_refused(write_refused),
    .arm_overflow(arm_overflow),
    .lost_active(lost_active),
    .lost_count(lost_count),
    .bank_wr_en(bank_wr_en),
    .bank_wr_addr(bank_wr_addr),
    .bank_wr_data(bank_wr_data)
  );

  // place word w in bank w mod 4
  vcat_dbuf_ram u_dbuf_0 (
    .wr_clk(clk_line),
    .wr_en(bank_wr_en[0]),
    .wr_addr(bank_wr_addr[0]),
    .wr_data(bank_wr_data[0]),
    .rd_clk(clk_core),
    .rd_en(bank_rd_en[0]),
    .rd_addr(bank_rd_addr),
    .rd_data(bank_rd_data[0])
  );

  vcat_dbuf_ram u_dbuf_1 (
    .wr_clk(clk_line),
    .wr_en(bank_wr_en[1]),
    .wr_addr(bank_wr_addr[1]),
    .wr_data(bank_wr_data[1]),
    .rd_clk(clk_core),
    .rd_en(bank_rd_en[1]),
    .rd_addr(bank_rd_addr),
    .rd_data(bank_rd_data[1])
  );

  vcat_dbuf_ram u_dbuf_2 (
    .wr_clk(clk_line),
    .wr_en(bank_wr_en[2]),
    .wr_addr(bank_wr_addr[2]),
    .wr_data(bank_wr_data[2]),
    .rd_clk(clk_core),
    .rd_en(bank_rd_en[2]),
    .rd_addr(bank_rd_addr),
    .rd_data(bank_rd_data[2])
  );

  vcat_dbuf_ram u_dbuf_3 (
    .wr_clk(clk_line),
    .wr_en(bank_wr_en[3]),
    .wr_addr(bank_wr_addr[3]),
    .wr_data(bank_wr_data[3]),
    .rd_clk(clk_core),
    .rd_en(bank_rd_en[3]),
    .rd_addr(bank_rd_addr),
    .rd_data(bank_rd_data[3])
  );

  // send frame records from line to core
  vcat_record_build u_record_build (
    .clk_line(clk_line),
    .rst_line_n(rst_line_n),
    .restart(restart),
    .boundary(boundary),
    .boundary_member(boundary_member),
    .boundary_count(boundary_count),
    .boundary_offset(boundary_offset),
    .h4(byte_h4),
    .predicted_mfi(predicted_mfi),
    .received_mfi(received_mfi),
    .sq_force(sq_force),
    .ctrl_force(ctrl_force),
    .sq_received(sq_received),
    .ctrl_received(ctrl_received),
    .gid(gid),
    .rs_ack(rs_ack),
    .mst(mst),
    .locked(locked_line),
    .overflow_event(overflow_event),
    .queue_full(queue_full),
    .push(record_push),
    .record(record),
    .dropped(record_dropped)
  );

  vcat_record_tx u_record_tx (
    .clk_line(clk_line),
    .scan_mode(scan_mode),
    .both_clear(line_clear),
    .hold(line_hold),
    .restart(restart),
    .push(record_push),
    .record(record),
    .ack_toggle(record_ack_toggle),
    .queue_full(queue_full),
    .req_toggle(record_req_toggle),
    .holding(record_holding),
    .limit_active(limit_active),
    .limit(limit)
  );

  vcat_record_rx u_record_rx (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .both_clear(core_clear),
    .hold(core_hold),
    .vc3(core_vc3_next),
    .req_toggle(record_req_toggle),
    .holding(record_holding),
    .ack_toggle(record_ack_toggle),
    .rec_valid(rec_valid),
    .rec_boundary(rec_boundary),
    .rec_member(rec_member),
    .rec_count(rec_count),
    .rec_offset(rec_offset),
    .rec_mfi(rec_mfi),
    .rec_sq(rec_sq),
    .rec_ctrl(rec_ctrl),
    .rec_locked(rec_locked),
    .rec_overflow(rec_overflow),
    .rec_gid(rec_gid),
    .rec_rs_ack(rec_rs_ack),
    .rec_mst(rec_mst)
  );

  // serve the bank read loop
  vcat_bank_read u_bank_read (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .rd_req_valid(rd_req_valid),
    .rd_req_op(rd_req_op),
    .rd_req_member(rd_req_member),
    .rd_req_addr(rd_req_addr),
    .rd_req_count(rd_req_count),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .bank_rd_en(bank_rd_en),
    .bank_rd_addr(bank_rd_addr),
    .bank_rd_data(bank_rd_data),
    .start(read_start),
    .stop(read_stop),
    .read(read_word),
    .start_count(read_start_count)
  );

  // count events, keep member status and decode registers
  vcat_member_counters u_member_counters (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .event_count(event_core),
    .clear(counter_reset),
    .occupancy(occupancy),
    .armed(armed_peak),
    .value(counter_value)
  );

  vcat_member_status u_member_status (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .line_in_reset(line_in_reset),
    .vacate(vacate),
    .rec_valid(rec_valid),
    .rec_boundary(rec_boundary),
    .rec_member(rec_member),
    .rec_mfi(rec_mfi),
    .rec_sq(rec_sq),
    .rec_ctrl(rec_ctrl),
    .rec_locked(rec_locked),
    .rec_gid(rec_gid),
    .rec_rs_ack(rec_rs_ack),
    .rec_mst(rec_mst),
    .locked(locked_core),
    .h4_value(h4_value),
    .mst_value(mst_value)
  );

  vcat_reg_slave u_reg_slave (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .reg_req_valid(reg_req_valid),
    .reg_req_write(reg_req_write),
    .reg_req_addr(reg_req_addr),
    .reg_req_wdata(reg_req_wdata),
    .reg_req_ready(reg_req_ready),
    .reg_rsp_valid(reg_rsp_valid),
    .reg_rsp_data(reg_rsp_data),
    .config_blocked(config_blocked),
    .vc3(core_vc3),
    .line_in_reset(line_in_reset),
    .locked(locked_core),
    .armed(armed_core),
    .h4_value(h4_value),
    .mst_value(mst_value),
    .fill(fill),
    .counter_value(counter_value),
    .config_write(config_write),
    .config_vc3(config_write_vc3),
    .counter_clear(counter_clear)
  );

  // drive the level outputs to the top
  assign rec_wcount = {published_count[2], published_count[1], published_count[0]};
  assign rec_armed = armed_core;
  assign rec_vc3 = core_vc3;

endmodule

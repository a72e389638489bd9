// Sulfur-VCAT receive analyzer, top

module vcat_rx
  import vcat_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_line,
  input  logic        rst_core_n,
  input  logic        rst_line_n,
  input  logic [7:0]  line_data,
  input  logic [1:0]  line_au,
  input  logic [1:0]  line_tu,
  input  logic        line_pld,
  input  logic        line_j1,
  input  logic        line_h4,
  input  logic [31:0] host_data,
  input  logic        host_valid,
  output logic        host_ready,
  output logic [31:0] out_data,
  output logic [3:0]  out_be,
  output logic        out_valid,
  output logic        out_sop,
  output logic        out_eop,
  input  logic        out_ready,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // resets
  logic       unused_scan;
  logic       core_reset_n;
  logic       line_reset_n;
  logic [3:0] partition_core_reset_n;
  logic [3:0] partition_line_reset_n;

  // line bus
  logic [7:0]      port_data;
  logic [1:0]      port_au;
  logic [1:0]      port_tu;
  logic            port_pld;
  logic            port_j1;
  logic            port_h4;
  logic [3:0][7:0] partition_data;
  logic [3:0][1:0] partition_au;
  logic [3:0][1:0] partition_tu;
  logic [3:0]      partition_pld;
  logic [3:0]      partition_j1;
  logic [3:0]      partition_h4;

  // read loop and records
  logic [3:0]       rd_req_valid;
  logic [3:0][1:0]  rd_req_op;
  logic [3:0][1:0]  rd_req_member;
  logic [3:0][11:0] rd_req_addr;
  logic [3:0][12:0] rd_req_count;
  logic [3:0]       rd_rsp_valid;
  logic [3:0][31:0] rd_rsp_data;
  logic [3:0]       rec_valid;
  logic [3:0]       rec_boundary;
  logic [3:0]       rec_locked;
  logic [3:0]       rec_overflow;
  logic [3:0]       rec_vc3;
  logic [3:0][1:0]  rec_member;
  logic [3:0][12:0] rec_count;
  logic [3:0][11:0] rec_offset;
  logic [3:0][11:0] rec_mfi;
  logic [3:0][7:0]  rec_sq;
  logic [3:0][3:0]  rec_ctrl;
  logic [3:0][38:0] rec_wcount;
  logic [3:0][2:0]  rec_armed;

  // register access
  logic [3:0]       reg_req_valid;
  logic [3:0]       reg_req_write;
  logic [3:0][7:0]  reg_req_addr;
  logic [3:0][31:0] reg_req_wdata;
  logic [3:0]       reg_req_ready;
  logic [3:0]       reg_rsp_valid;
  logic [3:0][31:0] reg_rsp_data;
  logic [3:0]       link_start;
  logic             link_write;
  logic [7:0]       link_addr;
  logic [31:0]      link_wdata;
  logic [1:0]       link_slot;
  logic [3:0]       link_accepted;
  logic [3:0]       link_response_valid;
  logic [3:0][1:0]  link_response_slot;
  logic [3:0][31:0] link_response_data;

  // configuration and status
  logic              cfg_enable;
  logic              cfg_lcas;
  logic [11:0]       cfg_members;
  logic              status_aligned;
  logic [3:0]        status_members;
  logic [11:0]       status_mfi;
  logic [11:0][31:0] member_status;
  logic              top_write;
  logic [15:0]       top_write_addr;
  logic [11:0]       top_write_data;
  logic [15:0]       top_read_addr;
  logic [31:0]       top_read_data;
  logic              top_read_mapped;
  logic [TOP_COUNTERS-1:0] events;

  // read-return queue
  logic        reserve;
  logic        reserve_error;
  logic [7:0]  reserve_tag;
  logic [3:0]  reserve_target;
  logic [15:0] reserve_addr;
  logic        reserve_filled;
  logic [31:0] reserve_data;
  logic [1:0]  reserve_slot;
  logic        fill;
  logic [1:0]  fill_slot;
  logic [31:0] fill_data;
  logic        return_valid;
  logic        return_error;
  logic [7:0]  return_tag;
  logic [3:0]  return_target;
  logic [15:0] return_addr;
  logic [31:0] return_data;
  logic        return_pop;
  logic        command_error;

  // group payload, deframer and FIFO
  logic        payload_valid;
  logic [31:0] payload_data;
  logic        payload_restart;
  logic [10:0] fifo_credit;
  logic        event_alignment_loss;
  logic        event_word;
  logic        write_valid;
  logic [31:0] write_data;
  logic        end_valid;
  logic        end_commit;
  logic [12:0] end_length;
  logic [10:0] end_words;
  logic        unclassified;
  logic        word_valid;
  logic [2:0]  word_count;
  logic        word_first;
  logic        word_last;
  logic [10:0] word_total;
  logic        credit_known;
  logic [14:0] credit_input_words;
  logic [1:0]  gfp_state;
  logic        event_corrected;
  logic        event_sync_loss;
  logic        event_idle;
  logic        event_fcs_error;
  logic        event_oversize;
  logic        event_thec_error;
  logic        event_type_mismatch;
  logic        event_frame_delivered;
  logic        frame_ready;
  logic [12:0] frame_length;
  logic        frame_take;
  logic        read_word;
  logic [31:0] read_data;
  logic [10:0] committed_words;
  logic [4:0]  descriptors;

  // synchronize the resets at the southwest corner
  vcat_reset_sync u_rst_core_sync (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_reset_n)
  );

  vcat_reset_sync u_rst_line_sync (
    .clk(clk_line),
    .rst_async_n(rst_line_n),
    .scan_mode(scan_mode),
    .rst_sync_n(line_reset_n)
  );

  // register the line input at the southwest corner
  vcat_line_register u_line_port (
    .clk_line(clk_line),
    .rst_line_n(line_reset_n),
    .in_data(line_data),
    .in_au(line_au),
    .in_tu(line_tu),
    .in_pld(line_pld),
    .in_j1(line_j1),
    .in_h4(line_h4),
    .out_data(port_data),
    .out_au(port_au),
    .out_tu(port_tu),
    .out_pld(port_pld),
    .out_j1(port_j1),
    .out_h4(port_h4)
  );

  // register reset and line bus beside each partition
  vcat_reset_register u_rst_core_reg_0 (
    .clk(clk_core),
    .rst_in_n(core_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(partition_core_reset_n[0])
  );

  vcat_reset_register u_rst_core_reg_1 (
    .clk(clk_core),
    .rst_in_n(core_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(partition_core_reset_n[1])
  );

  vcat_reset_register u_rst_core_reg_2 (
    .clk(clk_core),
    .rst_in_n(core_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(partition_core_reset_n[2])
  );

  vcat_reset_register u_rst_core_reg_3 (
    .clk(clk_core),
    .rst_in_n(core_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(partition_core_reset_n[3])
  );

  vcat_reset_register u_rst_line_reg_0 (
    .clk(clk_line),
    .rst_in_n(line_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(partition_line_reset_n[0])
  );

  vcat_reset_register u_rst_line_reg_1 (
    .clk(clk_line),
    .rst_in_n(line_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(partition_line_reset_n[1])
  );

  vcat_reset_register u_rst_line_reg_2 (
    .clk(clk_line),
    .rst_in_n(line_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(partition_line_reset_n[2])
  );

  vcat_reset_register u_rst_line_reg_3 (
    .clk(clk_line),
    .rst_in_n(line_reset_n),
    .scan_mode(scan_mode),
    .rst_out_n(partition_line_reset_n[3])
  );

  vcat_line_register u_line_reg_0 (
    .clk_line(clk_line),
    .rst_line_n(line_reset_n),
    .in_data(port_data),
    .in_au(port_au),
    .in_tu(port_tu),
    .in_pld(port_pld),
    .in_j1(port_j1),
    .in_h4(port_h4),
    .out_data(partition_data[0]),
    .out_au(partition_au[0]),
    .out_tu(partition_tu[0]),
    .out_pld(partition_pld[0]),
    .out_j1(partition_j1[0]),
    .out_h4(partition_h4[0])
  );

  vcat_line_register u_line_reg_1 (
    .clk_line(clk_line),
    .rst_line_n(line_reset_n),
    .in_data(port_data),
    .in_au(port_au),
    .in_tu(port_tu),
    .in_pld(port_pld),
    .in_j1(port_j1),
    .in_h4(port_h4),
    .out_data(partition_data[1]),
    .out_au(partition_au[1]),
    .out_tu(partition_tu[1]),
    .out_pld(partition_pld[1]),
    .out_j1(partition_j1[1]),
    .out_h4(partition_h4[1])
  );

  vcat_line_register u_line_reg_2 (
    .clk_line(clk_line),
    .rst_line_n(line_reset_n),
    .in_data(port_data),
    .in_au(port_au),
    .in_tu(port_tu),
    .in_pld(port_pld),
    .in_j1(port_j1),
    .in_h4(port_h4),
    .out_data(partition_data[2]),
    .out_au(partition_au[2]),
    .out_tu(partition_tu[2]),
    .out_pld(partition_pld[2]),
    .out_j1(partition_j1[2]),
    .out_h4(partition_h4[2])
  );

  vcat_line_register u_line_reg_3 (
    .clk_line(clk_line),
    .rst_line_n(line_reset_n),
    .in_data(port_data),
    .in_au(port_au),
    .in_tu(port_tu),
    .in_pld(port_pld),
    .in_j1(port_j1),
    .in_h4(port_h4),
    .out_data(partition_data[3]),
    .out_au(partition_au[3]),
    .out_tu(partition_tu[3]),
    .out_pld(partition_pld[3]),
    .out_j1(partition_j1[3]),
    .out_h4(partition_h4[3])
  );

  // place the four partitions
  vcat_au4 u_au4_0 (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .rst_core_n(partition_core_reset_n[0]),
    .rst_line_n(partition_line_reset_n[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .au_index(2'd0),
    .line_data(partition_data[0]),
    .line_au(partition_au[0]),
    .line_tu(partition_tu[0]),
    .line_pld(partition_pld[0]),
    .line_j1(partition_j1[0]),
    .line_h4(partition_h4[0]),
    .rd_req_valid(rd_req_valid[0]),
    .rd_req_op(rd_req_op[0]),
    .rd_req_member(rd_req_member[0]),
    .rd_req_addr(rd_req_addr[0]),
    .rd_req_count(rd_req_count[0]),
    .rd_rsp_valid(rd_rsp_valid[0]),
    .rd_rsp_data(rd_rsp_data[0]),
    .reg_req_valid(reg_req_valid[0]),
    .reg_req_write(reg_req_write[0]),
    .reg_req_addr(reg_req_addr[0]),
    .reg_req_wdata(reg_req_wdata[0]),
    .reg_req_ready(reg_req_ready[0]),
    .reg_rsp_valid(reg_rsp_valid[0]),
    .reg_rsp_data(reg_rsp_data[0]),
    .rec_valid(rec_valid[0]),
    .rec_boundary(rec_boundary[0]),
    .rec_member(rec_member[0]),
    .rec_count(rec_count[0]),
    .rec_offset(rec_offset[0]),
    .rec_mfi(rec_mfi[0]),
    .rec_sq(rec_sq[0]),
    .rec_ctrl(rec_ctrl[0]),
    .rec_locked(rec_locked[0]),
    .rec_overflow(rec_overflow[0]),
    .rec_wcount(rec_wcount[0]),
    .rec_armed(rec_armed[0]),
    .rec_vc3(rec_vc3[0])
  );

  vcat_au4 u_au4_1 (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .rst_core_n(partition_core_reset_n[1]),
    .rst_line_n(partition_line_reset_n[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .au_index(2'd1),
    .line_data(partition_data[1]),
    .line_au(partition_au[1]),
    .line_tu(partition_tu[1]),
    .line_pld(partition_pld[1]),
    .line_j1(partition_j1[1]),
    .line_h4(partition_h4[1]),
    .rd_req_valid(rd_req_valid[1]),
    .rd_req_op(rd_req_op[1]),
    .rd_req_member(rd_req_member[1]),
    .rd_req_addr(rd_req_addr[1]),
    .rd_req_count(rd_req_count[1]),
    .rd_rsp_valid(rd_rsp_valid[1]),
    .rd_rsp_data(rd_rsp_data[1]),
    .reg_req_valid(reg_req_valid[1]),
    .reg_req_write(reg_req_write[1]),
    .reg_req_addr(reg_req_addr[1]),
    .reg_req_wdata(reg_req_wdata[1]),
    .reg_req_ready(reg_req_ready[1]),
    .reg_rsp_valid(reg_rsp_valid[1]),
    .reg_rsp_data(reg_rsp_data[1]),
    .rec_valid(rec_valid[1]),
    .rec_boundary(rec_boundary[1]),
    .rec_member(rec_member[1]),
    .rec_count(rec_count[1]),
    .rec_offset(rec_offset[1]),
    .rec_mfi(rec_mfi[1]),
    .rec_sq(rec_sq[1]),
    .rec_ctrl(rec_ctrl[1]),
    .rec_locked(rec_locked[1]),
    .rec_overflow(rec_overflow[1]),
    .rec_wcount(rec_wcount[1]),
    .rec_armed(rec_armed[1]),
    .rec_vc3(rec_vc3[1])
  );

  vcat_au4 u_au4_2 (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .rst_core_n(partition_core_reset_n[2]),
    .rst_line_n(partition_line_reset_n[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .au_index(2'd2),
    .line_data(partition_data[2]),
    .line_au(partition_au[2]),
    .line_tu(partition_tu[2]),
    .line_pld(partition_pld[2]),
    .line_j1(partition_j1[2]),
    .line_h4(partition_h4[2]),
    .rd_req_valid(rd_req_valid[2]),
    .rd_req_op(rd_req_op[2]),
    .rd_req_member(rd_req_member[2]),
    .rd_req_addr(rd_req_addr[2]),
    .rd_req_count(rd_req_count[2]),
    .rd_rsp_valid(rd_rsp_valid[2]),
    .rd_rsp_data(rd_rsp_data[2]),
    .reg_req_valid(reg_req_valid[2]),
    .reg_req_write(reg_req_write[2]),
    .reg_req_addr(reg_req_addr[2]),
    .reg_req_wdata(reg_req_wdata[2]),
    .reg_req_ready(reg_req_ready[2]),
    .reg_rsp_valid(reg_rsp_valid[2]),
    .reg_rsp_data(reg_rsp_data[2]),
    .rec_valid(rec_valid[2]),
    .rec_boundary(rec_boundary[2]),
    .rec_member(rec_member[2]),
    .rec_count(rec_count[2]),
    .rec_offset(rec_offset[2]),
    .rec_mfi(rec_mfi[2]),
    .rec_sq(rec_sq[2]),
    .rec_ctrl(rec_ctrl[2]),
    .rec_locked(rec_locked[2]),
    .rec_overflow(rec_overflow[2]),
    .rec_wcount(rec_wcount[2]),
    .rec_armed(rec_armed[2]),
    .rec_vc3(rec_vc3[2])
  );

  vcat_au4 u_au4_3 (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .rst_core_n(partition_core_reset_n[3]),
    .rst_line_n(partition_line_reset_n[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .au_index(2'd3),
    .line_data(partition_data[3]),
    .line_au(partition_au[3]),
    .line_tu(partition_tu[3]),
    .line_pld(partition_pld[3]),
    .line_j1(partition_j1[3]),
    .line_h4(partition_h4[3]),
    .rd_req_valid(rd_req_valid[3]),
    .rd_req_op(rd_req_op[3]),
    .rd_req_member(rd_req_member[3]),
    .rd_req_addr(rd_req_addr[3]),
    .rd_req_count(rd_req_count[3]),
    .rd_rsp_valid(rd_rsp_valid[3]),
    .rd_rsp_data(rd_rsp_data[3]),
    .reg_req_valid(reg_req_valid[3]),
    .reg_req_write(reg_req_write[3]),
    .reg_req_addr(reg_req_addr[3]),
    .reg_req_wdata(reg_req_wdata[3]),
    .reg_req_ready(reg_req_ready[3]),
    .reg_rsp_valid(reg_rsp_valid[3]),
    .reg_rsp_data(reg_rsp_data[3]),
    .rec_valid(rec_valid[3]),
    .rec_boundary(rec_boundary[3]),
    .rec_member(rec_member[3]),
    .rec_count(rec_count[3]),
    .rec_offset(rec_offset[3]),
    .rec_mfi(rec_mfi[3]),
    .rec_sq(rec_sq[3]),
    .rec_ctrl(rec_ctrl[3]),
    .rec_locked(rec_locked[3]),
    .rec_overflow(rec_overflow[3]),
    .rec_wcount(rec_wcount[3]),
    .rec_armed(rec_armed[3]),
    .rec_vc3(rec_vc3[3])
  );

  // tie off the top scan chains until stitching
  assign scan_out[19:16] = 4'd0;
  assign unused_scan = ^scan_in[19:16];

  // align and read the group
  vcat_read_path u_read_path (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_mode(scan_mode),
    .cfg_enable(cfg_enable),
    .cfg_lcas(cfg_lcas),
    .cfg_members(cfg_members),
    .rec_valid(rec_valid),
    .rec_boundary(rec_boundary),
    .rec_locked(rec_locked),
    .rec_overflow(rec_overflow),
    .rec_vc3(rec_vc3),
    .rec_member(rec_member),
    .rec_count(rec_count),
    .rec_offset(rec_offset),
    .rec_mfi(rec_mfi),
    .rec_sq(rec_sq),
    .rec_ctrl(rec_ctrl),
    .rec_wcount(rec_wcount),
    .rec_armed(rec_armed),
    .rd_req_valid(rd_req_valid),
    .rd_req_op(rd_req_op),
    .rd_req_member(rd_req_member),
    .rd_req_addr(rd_req_addr),
    .rd_req_count(rd_req_count),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .payload_valid(payload_valid),
    .payload_data(payload_data),
    .payload_restart(payload_restart),
    .fifo_credit(fifo_credit),
    .status_aligned(status_aligned),
    .status_members(status_members),
    .status_mfi(status_mfi),
    .member_status(member_status),
    .event_alignment_loss(event_alignment_loss),
    .event_word(event_word)
  );

  // decode the host commands
  vcat_host_decoder u_decoder (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_mode(scan_mode),
    .host_data(host_data),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .top_write(top_write),
    .top_write_addr(top_write_addr),
    .top_write_data(top_write_data),
    .top_read_addr(top_read_addr),
    .top_read_data(top_read_data),
    .top_read_mapped(top_read_mapped),
    .link_start(link_start),
    .link_write(link_write),
    .link_addr(link_addr),
    .link_wdata(link_wdata),
    .link_slot(link_slot),
    .link_accepted(link_accepted),
    .reserve(reserve),
    .reserve_error(reserve_error),
    .reserve_tag(reserve_tag),
    .reserve_target(reserve_target),
    .reserve_addr(reserve_addr),
    .reserve_filled(reserve_filled),
    .reserve_data(reserve_data),
    .reserve_slot(reserve_slot),
    .pop(return_pop),
    .command_error(command_error)
  );

  // link the register access beside each partition
  for (genvar p = 0; p < 4; p++) begin : g_link
    vcat_reg_link u_reg_link (
      .clk_core(clk_core),
      .rst_core_n(core_reset_n),
      .scan_mode(scan_mode),
      .start(link_start[p]),
      .start_write(link_write),
      .start_addr(link_addr),
      .start_wdata(link_wdata),
      .start_slot(link_slot),
      .accepted(link_accepted[p]),
      .response_valid(link_response_valid[p]),
      .response_slot(link_response_slot[p]),
      .response_data(link_response_data[p]),
      .reg_req_valid(reg_req_valid[p]),
      .reg_req_write(reg_req_write[p]),
      .reg_req_addr(reg_req_addr[p]),
      .reg_req_wdata(reg_req_wdata[p]),
      .reg_req_ready(reg_req_ready[p]),
      .reg_rsp_valid(reg_rsp_valid[p]),
      .reg_rsp_data(reg_rsp_data[p])
    );
  end

  // Partition reads are one at a time, so at most one response is valid.
  always_comb begin
    fill = 1'b0;
    fill_slot = '0;
    fill_data = '0;
    for (int p = 0; p < 4; p++) begin
      if (link_response_valid[p]) begin
        fill = 1'b1;
        fill_slot = link_response_slot[p];
        fill_data = link_response_data[p];
      end
    end
  end

  vcat_return_queue u_return_queue (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_mode(scan_mode),
    .reserve(reserve),
    .reserve_error(reserve_error),
    .reserve_tag(reserve_tag),
    .reserve_target(reserve_target),
    .reserve_addr(reserve_addr),
    .reserve_filled(reserve_filled),
    .reserve_data(reserve_data),
    .reserve_slot(reserve_slot),
    .fill(fill),
    .fill_slot(fill_slot),
    .fill_data(fill_data),
    .head_valid(return_valid),
    .head_error(return_error),
    .head_tag(return_tag),
    .head_target(return_target),
    .head_addr(return_addr),
    .head_data(return_data),
    .pop(return_pop)
  );

  // keep the top registers and counters
  assign events = {
    event_type_mismatch,
    event_word,
    command_error,
    event_alignment_loss,
    event_idle,
    event_thec_error,
    event_sync_loss,
    event_corrected,
    event_oversize,
    event_fcs_error,
    event_frame_delivered
  };

  vcat_top_registers u_registers (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_mode(scan_mode),
    .write(top_write),
    .write_addr(top_write_addr),
    .write_data(top_write_data),
    .read_addr(top_read_addr),
    .read_data(top_read_data),
    .read_mapped(top_read_mapped),
    .cfg_enable(cfg_enable),
    .cfg_lcas(cfg_lcas),
    .cfg_members(cfg_members),
    .status_aligned(status_aligned),
    .status_members(status_members),
    .status_mfi(status_mfi),
    .member_status(member_status),
    .gfp_state(gfp_state),
    .events(events)
  );

  // deframe the GFP-F stream
  vcat_gfp_deframer u_deframer (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_mode(scan_mode),
    .payload_valid(payload_valid),
    .payload_data(payload_data),
    .payload_restart(payload_restart),
    .write_valid(write_valid),
    .write_data(write_data),
    .end_valid(end_valid),
    .end_commit(end_commit),
    .end_length(end_length),
    .end_words(end_words),
    .unclassified(unclassified),
    .word_valid(word_valid),
    .word_count(word_count),
    .word_first(word_first),
    .word_last(word_last),
    .word_total(word_total),
    .credit_known(credit_known),
    .credit_input_words(credit_input_words),
    .gfp_state(gfp_state),
    .event_corrected(event_corrected),
    .event_sync_loss(event_sync_loss),
    .event_idle(event_idle),
    .event_fcs_error(event_fcs_error),
    .event_oversize(event_oversize),
    .event_thec_error(event_thec_error),
    .event_type_mismatch(event_type_mismatch)
  );

  // store frames whole
  vcat_frame_fifo u_fifo (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_mode(scan_mode),
    .restart(payload_restart),
    .write_valid(write_valid),
    .write_data(write_data),
    .end_valid(end_valid),
    .end_commit(end_commit),
    .end_length(end_length),
    .frame_ready(frame_ready),
    .frame_length(frame_length),
    .frame_take(frame_take),
    .read_word(read_word),
    .read_data(read_data),
    .committed_words(committed_words),
    .descriptors(descriptors)
  );

  vcat_fifo_credit u_credit (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .restart(payload_restart),
    .payload_valid(payload_valid),
    .unclassified(unclassified),
    .word_valid(word_valid),
    .word_count(word_count),
    .word_first(word_first),
    .word_last(word_last),
    .word_total(word_total),
    .credit_known(credit_known),
    .credit_input_words(credit_input_words),
    .end_valid(end_valid),
    .end_words(end_words),
    .committed_words(committed_words),
    .descriptors(descriptors),
    .fifo_credit(fifo_credit)
  );

  // send frames and read returns
  vcat_output_arbiter u_arbiter (
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .scan_mode(scan_mode),
    .return_valid(return_valid),
    .return_error(return_error),
    .return_tag(return_tag),
    .return_target(return_target),
    .return_addr(return_addr),
    .return_data(return_data),
    .return_pop(return_pop),
    .frame_ready(frame_ready),
    .frame_length(frame_length),
    .frame_take(frame_take),
    .read_word(read_word),
    .read_data(read_data),
    .out_data(out_data),
    .out_be(out_be),
    .out_valid(out_valid),
    .out_sop(out_sop),
    .out_eop(out_eop),
    .out_ready(out_ready),
    .event_frame_delivered(event_frame_delivered)
  );

endmodule

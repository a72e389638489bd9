// Bank read path: request input, macro address, capture and return registers

module vcat_bank_read
  import vcat_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_mode,
  input  logic             rd_req_valid,
  input  logic [1:0]       rd_req_op,
  input  logic [1:0]       rd_req_member,
  input  logic [11:0]      rd_req_addr,
  input  logic [12:0]      rd_req_count,
  output logic             rd_rsp_valid,
  output logic [31:0]      rd_rsp_data,
  output logic [3:0]       bank_rd_en,
  output logic [9:0]       bank_rd_addr,
  input  logic [3:0][31:0] bank_rd_data,
  output logic [2:0]       start,
  output logic [2:0]       stop,
  output logic [2:0]       read,
  output logic [12:0]      start_count
);

  logic        request_q;
  logic [1:0]  op_q;
  logic [1:0]  member_q;
  logic [11:0] addr_q;
  logic [12:0] count_q;
  logic        is_read;
  logic        macro_valid_q;
  logic [1:0]  macro_bank_q;
  logic        capture_valid_q;
  logic [1:0]  capture_bank_q;
  logic [3:0][31:0] captured;
  logic        return_clk;
  logic        return_valid_q;
  logic [31:0] return_data_q;

  // register the request (read loop edge 2)
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_q <= 1'b0;
      op_q <= RD_OP_READ;
      member_q <= 2'd0;
      addr_q <= 12'd0;
      count_q <= 13'd0;
    end else begin
      request_q <= rd_req_valid;
      op_q <= rd_req_op;
      member_q <= rd_req_member;
      addr_q <= rd_req_addr;
      count_q <= rd_req_count;
    end
  end

  // decode the bank, sampled by the macro at edge 3
  assign is_read = request_q & (op_q == RD_OP_READ);
  assign bank_rd_addr = addr_q[11:2];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign bank_rd_en[b] = is_read & (addr_q[1:0] == 2'(b));
  end

  // strobe start, stop and read for the members' read counts
  for (genvar m = 0; m < 3; m++) begin : g_member
    assign start[m] = request_q & (op_q == RD_OP_START) & (member_q == 2'(m));
    assign stop[m] = request_q & (op_q == RD_OP_STOP) & (member_q == 2'(m));
    assign read[m] = is_read & (member_q == 2'(m));
  end

  assign start_count = count_q;

  // track which bank answers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      macro_valid_q <= 1'b0;
      macro_bank_q <= 2'd0;
      capture_valid_q <= 1'b0;
      capture_bank_q <= 2'd0;
    end else begin
      macro_valid_q <= is_read;
      macro_bank_q <= addr_q[1:0];
      capture_valid_q <= macro_valid_q;
      capture_bank_q <= macro_bank_q;
    end
  end

  // capture read data beside each macro (edge 4)
  vcat_read_capture u_capture_0 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .enable(macro_valid_q & (macro_bank_q == 2'd0)),
    .data_in(bank_rd_data[0]),
    .data_out(captured[0])
  );

  vcat_read_capture u_capture_1 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .enable(macro_valid_q & (macro_bank_q == 2'd1)),
    .data_in(bank_rd_data[1]),
    .data_out(captured[1])
  );

  vcat_read_capture u_capture_2 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .enable(macro_valid_q & (macro_bank_q == 2'd2)),
    .data_in(bank_rd_data[2]),
    .data_out(captured[2])
  );

  vcat_read_capture u_capture_3 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .enable(macro_valid_q & (macro_bank_q == 2'd3)),
    .data_in(bank_rd_data[3]),
    .data_out(captured[3])
  );

  // select the bank into the return register (edge 5)
  vcat_clock_gate u_return_gate (
    .clk(clk_core),
    .enable(capture_valid_q),
    .test_enable(scan_mode),
    .gated_clk(return_clk)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= capture_valid_q;
    end
  end

  always_ff @(posedge return_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      return_data_q <= 32'd0;
    end else if (capture_valid_q) begin
      return_data_q <= captured[capture_bank_q];
    end
  end

  assign rd_rsp_valid = return_valid_q;
  assign rd_rsp_data = return_data_q;

endmodule

// Partition register slave

module vcat_reg_slave
  import vcat_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_core_n,
  input  logic                                scan_mode,
  input  logic                                reg_req_valid,
  input  logic                                reg_req_write,
  input  logic [7:0]                          reg_req_addr,
  input  logic [31:0]                         reg_req_wdata,
  output logic                                reg_req_ready,
  output logic                                reg_rsp_valid,
  output logic [31:0]                         reg_rsp_data,
  input  logic                                config_blocked,
  input  logic                                vc3,
  input  logic                                line_in_reset,
  input  logic [2:0]                          locked,
  input  logic [2:0]                          armed,
  input  logic [2:0][25:0]                    h4_value,
  input  logic [2:0][7:0]                     mst_value,
  input  logic [2:0][12:0]                    fill,
  input  logic [2:0][11:0][COUNTER_WIDTH-1:0] counter_value,
  output logic                                config_write,
  output logic                                config_vc3,
  output logic [2:0][11:0]                    counter_clear
);

  logic        ready_q;
  logic        config_accept;
  logic        config_pending;
  logic        accept;
  logic        accepted_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic        vc3_data_q;
  logic        read;
  logic        member_space;
  logic [1:0]  member;
  logic [3:0]  index;
  logic [31:0] member_data;
  logic [31:0] read_data;
  logic        response_clk;
  logic        response_valid_q;
  logic [31:0] response_data_q;
  logic        unused_wdata;

  // take a request while ready
  assign accept = reg_req_valid & ready_q;
  assign config_accept = accept & reg_req_write & (reg_req_addr == PREG_CONFIG);
  assign config_pending = accepted_q & write_q & (addr_q == PREG_CONFIG);

  // Ready is a register, so that no path runs from the request ports to it. Every request waits
  // from the cycle after a CONFIG write is taken until the line acknowledges it, and while the
  // line domain is in reset or CONFIG is being sent again.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~(config_accept | config_pending | config_blocked);
    end
  end

  assign reg_req_ready = ready_q;

  // register the request
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      accepted_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= 8'd0;
    end else begin
      accepted_q <= accept;
      write_q <= reg_req_write;
      addr_q <= reg_req_addr;
    end
  end

  // Only CONFIG takes data, and a counter write clears whatever the data.
  assign unused_wdata = ^reg_req_wdata[31:1];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      vc3_data_q <= 1'b0;
    end else if (accept & reg_req_write) begin
      vc3_data_q <= reg_req_wdata[0];
    end
  end

  // decode the member registers, 0x10 + 16 m + k
  assign member_space = (addr_q >= PREG_MEMBER_BASE) & (addr_q < PREG_MEMBER_BASE + 8'h30);
  assign member = 2'(addr_q[7:4] - PREG_MEMBER_BASE[7:4]);
  assign index = addr_q[3:0];

  // decode CONFIG writes and counter clears
  assign config_write = config_pending;
  assign config_vc3 = vc3_data_q;

  for (genvar m = 0; m < 3; m++) begin : g_member
    for (genvar i = 0; i < 12; i++) begin : g_counter
      assign counter_clear[m][i] = accepted_q & write_q & member_space & (member == 2'(m))
                                   & (index == 4'(i + 4));
    end
  end

  // select the member register, where k = 3 and absent counters read zero
  always_comb begin
    member_data = 32'd0;
    for (int m = 0; m < 3; m++) begin
      if (member == 2'(m)) begin
        if (index == 4'd0) begin
          member_data = {6'd0, h4_value[m]};
        end
        if (index == 4'd1) begin
          member_data = {24'd0, mst_value[m]};
        end
        if (index == 4'd2) begin
          member_data = {19'd0, fill[m]};
        end
        for (int i = 0; i < 12; i++) begin
          if (index == 4'(i + 4)) begin
            member_data = 32'(counter_value[m][i]);
          end
        end
      end
    end
  end

  // select the read data
  always_comb begin
    read_data = 32'd0;
    if (addr_q == PREG_CONFIG) begin
      read_data = {31'd0, vc3};
    end else if (addr_q == PREG_STATUS) begin
      read_data = {23'd0, line_in_reset, 2'd0, armed, locked};
    end else if (member_space) begin
      read_data = member_data;
    end
  end

  // register the response, two cycles after the request
  assign read = accepted_q & ~write_q;

  vcat_clock_gate u_response_gate (
    .clk(clk_core),
    .enable(read),
    .test_enable(scan_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= read;
    end
  end

  always_ff @(posedge response_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      response_data_q <= 32'd0;
    end else if (read) begin
      response_data_q <= read_data;
    end
  end

  assign reg_rsp_valid = response_valid_q;
  assign reg_rsp_data = response_data_q;

endmodule

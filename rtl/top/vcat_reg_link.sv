// Register access link to one partition

module vcat_reg_link (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        start,
  input  logic        start_write,
  input  logic [7:0]  start_addr,
  input  logic [31:0] start_wdata,
  input  logic [1:0]  start_slot,
  output logic        accepted,
  output logic        response_valid,
  output logic [1:0]  response_slot,
  output logic [31:0] response_data,
  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic [7:0]  reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_req_ready,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rsp_data
);

  logic       request_clk;
  logic       response_clk;
  logic [1:0] request_slot;
  logic       transfer;
  logic       read_stage1;
  logic       read_stage2;
  logic [1:0] slot_stage1;
  logic [1:0] slot_stage2;

  assign transfer = reg_req_valid & reg_req_ready;

  // load the request bank once per access
  vcat_clock_gate u_request_gate (
    .clk(clk_core),
    .enable(start),
    .test_enable(scan_mode),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_req_write <= 1'b0;
      reg_req_addr <= '0;
      reg_req_wdata <= '0;
      request_slot <= '0;
    end else begin
      reg_req_write <= start_write;
      reg_req_addr <= start_addr;
      reg_req_wdata <= start_wdata;
      request_slot <= start_slot;
    end
  end

  // hold the request until the partition takes it
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reg_req_valid <= 1'b0;
      accepted <= 1'b0;
    end else begin
      reg_req_valid <= start | (reg_req_valid & ~reg_req_ready);
      accepted <= transfer;
    end
  end

  // Carry the queue slot of an accepted read alongside the partition's two-cycle
  // read latency, so that the response lands in the slot reserved for it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      slot_stage1 <= '0;
      slot_stage2 <= '0;
      response_valid <= 1'b0;
      response_slot <= '0;
    end else begin
      read_stage1 <= transfer & ~reg_req_write;
      read_stage2 <= read_stage1;
      slot_stage1 <= request_slot;
      slot_stage2 <= slot_stage1;
      response_valid <= reg_rsp_valid & read_stage2;
      response_slot <= slot_stage2;
    end
  end

  // capture the response at the boundary
  vcat_clock_gate u_response_gate (
    .clk(clk_core),
    .enable(reg_rsp_valid),
    .test_enable(scan_mode),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      response_data <= '0;
    end else begin
      response_data <= reg_rsp_data;
    end
  end

endmodule

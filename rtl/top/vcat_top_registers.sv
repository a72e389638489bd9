// Top registers and counters

module vcat_top_registers
  import vcat_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    scan_mode,
  input  logic                    write,
  input  logic [15:0]             write_addr,
  input  logic [11:0]             write_data,
  input  logic [15:0]             read_addr,
  output logic [31:0]             read_data,
  output logic                    read_mapped,
  output logic                    cfg_enable,
  output logic                    cfg_lcas,
  output logic [11:0]             cfg_members,
  input  logic                    status_aligned,
  input  logic [3:0]              status_members,
  input  logic [11:0]             status_mfi,
  input  logic [11:0][31:0]       member_status,
  input  logic [1:0]              gfp_state,
  input  logic [TOP_COUNTERS-1:0] events
);

  logic                               write_ctrl;
  logic                               write_members;
  logic                               config_clk;
  logic [TOP_COUNTERS-1:0]            clear;
  logic [TOP_COUNTERS-1:0][31:0]      counter;
  logic [15:0]                        counter_offset;
  logic [15:0]                        member_offset;

  // hold the configuration
  assign write_ctrl = write & (write_addr == REG_GROUP_CTRL);
  assign write_members = write & (write_addr == REG_GROUP_MEMBERS);

  vcat_clock_gate u_config_gate (
    .clk(clk_core),
    .enable(write_ctrl | write_members),
    .test_enable(scan_mode),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_enable <= 1'b0;
      cfg_lcas <= 1'b0;
      cfg_members <= '0;
    end else begin
      if (write_ctrl) begin
        cfg_enable <= write_data[0];
        cfg_lcas <= write_data[1];
      end
      if (write_members) begin
        cfg_members <= write_data[11:0];
      end
    end
  end

  // count events, clear on a write to the address
  for (genvar i = 0; i < TOP_COUNTERS; i++) begin : g_counter
    assign clear[i] = write & (write_addr == REG_TOP_COUNTERS + 16'(i));

    vcat_event_counter u_counter (
      .clk(clk_core),
      .rst_n(rst_core_n),
      .scan_mode(scan_mode),
      .event_pulse(events[i]),
      .clear(clear[i]),
      .count(counter[i])
    );
  end

  // select the read data
  assign counter_offset = read_addr - REG_TOP_COUNTERS;
  assign member_offset = read_addr - REG_MEMBER_STATUS;

  always_comb begin
    read_data = '0;
    read_mapped = 1'b1;
    if (read_addr == REG_ID) begin
      read_data = ID_VALUE;
    end else if (read_addr == REG_GROUP_CTRL) begin
      read_data = {30'd0, cfg_lcas, cfg_enable};
    end else if (read_addr == REG_GROUP_MEMBERS) begin
      read_data = {20'd0, cfg_members};
    end else if (read_addr == REG_GROUP_STATUS) begin
      read_data = {4'd0, status_mfi, 8'd0, status_members, 3'd0, status_aligned};
    end else if (read_addr == REG_GFP_STATUS) begin
      read_data = {30'd0, gfp_state};
    end else if (counter_offset < 16'(TOP_COUNTERS)) begin
      read_data = counter[counter_offset[3:0]];
    end else if (member_offset < 16'(MEMBERS)) begin
      read_data = member_status[member_offset[3:0]];
    end else begin
      read_mapped = 1'b0;
    end
  end

endmodule

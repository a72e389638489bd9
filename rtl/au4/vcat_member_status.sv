// Member status copies from the records, core side

module vcat_member_status (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_mode,
  input  logic             line_in_reset,
  input  logic [2:0]       vacate,
  input  logic             rec_valid,
  input  logic             rec_boundary,
  input  logic [1:0]       rec_member,
  input  logic [11:0]      rec_mfi,
  input  logic [7:0]       rec_sq,
  input  logic [3:0]       rec_ctrl,
  input  logic             rec_locked,
  input  logic             rec_gid,
  input  logic             rec_rs_ack,
  input  logic [7:0]       rec_mst,
  output logic [2:0]       locked,
  output logic [2:0][25:0] h4_value,
  output logic [2:0][7:0]  mst_value
);

  for (genvar m = 0; m < 3; m++) begin : g_member
    logic        mine;
    logic        status;
    logic        status_clk;
    logic        locked_q;
    logic [25:0] h4_q;
    logic [7:0]  mst_q;

    assign mine = rec_valid & (rec_member == 2'(m));
    assign status = mine & ~rec_boundary;

    // follow the lock of the latest record, cleared by a line reset
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        locked_q <= 1'b0;
      end else if (line_in_reset | vacate[m]) begin
        locked_q <= 1'b0;
      end else if (mine) begin
        locked_q <= rec_locked;
      end
    end

    vcat_clock_gate u_gate (
      .clk(clk_core),
      .enable(status | vacate[m]),
      .test_enable(scan_mode),
      .gated_clk(status_clk)
    );

    // copy H4 and MST from the status records
    always_ff @(posedge status_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        h4_q <= 26'd0;
        mst_q <= 8'd0;
      end else if (vacate[m]) begin
        h4_q <= 26'd0;
        mst_q <= 8'd0;
      end else if (status) begin
        h4_q <= {rec_rs_ack, rec_gid, rec_ctrl, rec_sq, rec_mfi};
        mst_q <= rec_mst;
      end
    end

    assign locked[m] = locked_q;
    assign h4_value[m] = h4_q;
    assign mst_value[m] = mst_q;
  end

endmodule

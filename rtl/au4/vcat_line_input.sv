// Line input register and member decode

module vcat_line_input (
  input  logic       clk_line,
  input  logic       rst_line_n,
  input  logic [1:0] au_index,
  input  logic       vc3,
  input  logic [7:0] line_data,
  input  logic [1:0] line_au,
  input  logic [1:0] line_tu,
  input  logic       line_pld,
  input  logic       line_j1,
  input  logic       line_h4,
  output logic [2:0] pld,
  output logic [2:0] j1,
  output logic [2:0] h4,
  output logic [7:0] data
);

  logic       keep_q;
  logic [7:0] data_q;
  logic [1:0] tu_q;
  logic       pld_q;
  logic       j1_q;
  logic       h4_q;
  logic       member_ok;
  logic [1:0] member;
  logic [2:0] member_hot;
  logic [2:0] pld_out_q;
  logic [2:0] j1_out_q;
  logic [2:0] h4_out_q;
  logic [7:0] data_out_q;

  // keep this AU-4's marked bytes
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      keep_q <= 1'b0;
      data_q <= 8'd0;
      tu_q <= 2'd0;
      pld_q <= 1'b0;
      j1_q <= 1'b0;
      h4_q <= 1'b0;
    end else begin
      keep_q <= (line_au == au_index) & (line_pld | line_j1 | line_h4);
      data_q <= line_data;
      tu_q <= line_tu;
      pld_q <= line_pld;
      j1_q <= line_j1;
      h4_q <= line_h4;
    end
  end

  // pick the member, dropping TU-3 number 3
  assign member = vc3 ? tu_q : 2'd0;
  assign member_ok = keep_q & (~vc3 | (tu_q != 2'd3));
  assign member_hot = member_ok ? (3'b001 << member) : 3'b000;

  // prefer J1, then H4, then payload when a byte carries several marks
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      pld_out_q <= 3'b000;
      j1_out_q <= 3'b000;
      h4_out_q <= 3'b000;
      data_out_q <= 8'd0;
    end else begin
      j1_out_q <= j1_q ? member_hot : 3'b000;
      h4_out_q <= (~j1_q & h4_q) ? member_hot : 3'b000;
      pld_out_q <= (~j1_q & ~h4_q & pld_q) ? member_hot : 3'b000;
      data_out_q <= data_q;
    end
  end

  assign pld = pld_out_q;
  assign j1 = j1_out_q;
  assign h4 = h4_out_q;
  assign data = data_out_q;

endmodule

// Line bus register

module vcat_line_register (
  input  logic       clk_line,
  input  logic       rst_line_n,
  input  logic [7:0] in_data,
  input  logic [1:0] in_au,
  input  logic [1:0] in_tu,
  input  logic       in_pld,
  input  logic       in_j1,
  input  logic       in_h4,
  output logic [7:0] out_data,
  output logic [1:0] out_au,
  output logic [1:0] out_tu,
  output logic       out_pld,
  output logic       out_j1,
  output logic       out_h4
);

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      out_data <= '0;
      out_au <= '0;
      out_tu <= '0;
      out_pld <= 1'b0;
      out_j1 <= 1'b0;
      out_h4 <= 1'b0;
    end else begin
      out_data <= in_data;
      out_au <= in_au;
      out_tu <= in_tu;
      out_pld <= in_pld;
      out_j1 <= in_j1;
      out_h4 <= in_h4;
    end
  end

endmodule

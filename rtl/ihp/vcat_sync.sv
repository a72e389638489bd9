// Two-stage synchronizer, IHP

module vcat_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    logic stage1;

    sg13g2_dfrbpq_1 u_stage1 (
      .CLK(clk),
      .RESET_B(rst_n),
      .D(async_in[i]),
      .Q(stage1)
    );

    sg13g2_dfrbpq_1 u_stage2 (
      .CLK(clk),
      .RESET_B(rst_n),
      .D(stage1),
      .Q(sync_out[i])
    );
  end

endmodule

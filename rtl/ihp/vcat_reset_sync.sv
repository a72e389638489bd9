// Reset synchronizer, IHP

module vcat_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // assert at once, release after two edges
  sg13g2_dfrbpq_1 u_stage1 (
    .CLK(clk),
    .RESET_B(rst_async_n),
    .D(1'b1),
    .Q(stage1)
  );

  sg13g2_dfrbpq_1 u_stage2 (
    .CLK(clk),
    .RESET_B(rst_async_n),
    .D(stage1),
    .Q(stage2)
  );

  // scan mode drives the flops' resets straight from the pin
  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(rst_async_n),
    .S(scan_mode),
    .X(rst_sync_n)
  );

endmodule

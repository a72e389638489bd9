// Read-data capture register of one delay-buffer bank

module vcat_read_capture (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        enable,
  input  logic [31:0] data_in,
  output logic [31:0] data_out
);

  logic        capture_clk;
  logic [31:0] data_q;

  // The gate is the root of this bank's capture subtree in the channel.
  vcat_clock_gate u_gate (
    .clk(clk_core),
    .enable(enable),
    .test_enable(scan_mode),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      data_q <= 32'd0;
    end else if (enable) begin
      data_q <= data_in;
    end
  end

  assign data_out = data_q;

endmodule

// Gray count receiver

module vcat_count_rx #(
  parameter int WIDTH = 13
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,
  input  logic [WIDTH-1:0] gray_in,
  output logic [WIDTH-1:0] count
);

  logic [WIDTH-1:0] gray_sync;
  logic [WIDTH-1:0] binary;
  logic [WIDTH-1:0] count_q;

  // The synchronizer keeps running through both resets, so the count is valid once hold ends.
  vcat_sync #(
    .WIDTH(WIDTH)
  ) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(gray_in),
    .sync_out(gray_sync)
  );

  // decode Gray to binary
  always_comb begin
    binary[WIDTH-1] = gray_sync[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray_sync[i];
    end
  end

  // keep the last count while either domain is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (!hold) begin
      count_q <= binary;
    end
  end

  assign count = count_q;

endmodule

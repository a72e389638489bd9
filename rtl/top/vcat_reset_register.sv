// Reset register beside a partition

module vcat_reset_register (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic held_n;

  // assert at once, release one edge after the synchronized reset
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      held_n <= 1'b0;
    end else begin
      held_n <= 1'b1;
    end
  end

  // Pass the reset pin straight through in scan mode, so that shifting never
  // drives the partition's resets from a chain flop.
  assign rst_out_n = scan_mode ? rst_in_n : held_n;

endmodule

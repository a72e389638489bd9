// Synchronizer, reset ports and CONFIG writes for the crossing proofs

// A first stage may resolve a bit that changed since the last edge to its old value,
// which delays that bit by one cycle. The proof script drives the choice (late) from
// one harness input for both designs, because both sample the same waveform.
module vcat_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] last_in;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic             unused_reset;

  assign unused_reset = rst_n;

  always_ff @(posedge clk) begin
    last_in <= async_in;
    stage1 <= (late & last_in) | (~late & async_in);
    stage2 <= stage1;
  end

  assign sync_out = stage2;

endmodule

// The reset ports are registers of their own domain beside the partition. Both start
// asserted, and each assertion lasts at least MINIMUM edges of each clock.
module reset_ports #(
  parameter int MINIMUM = 16
) (
  input  logic       clk_core,
  input  logic       clk_line,
  input  logic       core_request,
  input  logic       line_request,
  output logic       rst_core_n,
  output logic       rst_line_n
);

  logic [4:0] core_edges_in_core_reset;
  logic [4:0] line_edges_in_core_reset;
  logic [4:0] core_edges_in_line_reset;
  logic [4:0] line_edges_in_line_reset;

  initial begin
    rst_core_n = 1'b0;
    rst_line_n = 1'b0;
    core_edges_in_core_reset = 5'd0;
    line_edges_in_core_reset = 5'd0;
    core_edges_in_line_reset = 5'd0;
    line_edges_in_line_reset = 5'd0;
  end

  // count the edges of each reset
  always_ff @(posedge clk_core) begin
    rst_core_n <= !core_request;
    core_edges_in_core_reset <= rst_core_n ? 5'd0 : core_edges_in_core_reset + 5'(core_edges_in_core_reset != 5'd31);
    core_edges_in_line_reset <= rst_line_n ? 5'd0 : core_edges_in_line_reset + 5'(core_edges_in_line_reset != 5'd31);
  end

  always_ff @(posedge clk_line) begin
    rst_line_n <= !line_request;
    line_edges_in_core_reset <= rst_core_n ? 5'd0 : line_edges_in_core_reset + 5'(line_edges_in_core_reset != 5'd31);
    line_edges_in_line_reset <= rst_line_n ? 5'd0 : line_edges_in_line_reset + 5'(line_edges_in_line_reset != 5'd31);
  end

  // hold each reset for its minimum length
  always_comb begin
    if (!rst_core_n && (core_edges_in_core_reset < 5'(MINIMUM) || line_edges_in_core_reset < 5'(MINIMUM))) begin
      assume (core_request);
    end
    if (!rst_line_n && (core_edges_in_line_reset < 5'(MINIMUM) || line_edges_in_line_reset < 5'(MINIMUM))) begin
      assume (line_request);
    end
  end

endmodule

// CONFIG path of the register slave: ready is a register that falls after a CONFIG
// write is taken and while the line copy is blocked, and the write follows a cycle later.
module config_port (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic request,
  input  logic blocked,
  output logic write
);

  logic ready_q;
  logic accept;

  assign accept = request & ready_q;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ready_q <= 1'b0;
      write <= 1'b0;
    end else begin
      ready_q <= ~(accept | write | blocked);
      write <= accept;
    end
  end

endmodule

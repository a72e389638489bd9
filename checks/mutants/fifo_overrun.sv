// Output FIFO overrun flag under the frame credit

module fifo_overrun
  import vcat_pkg::*;
(
  input  logic        rst_core_n,
  input  logic        restart,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        end_valid,
  input  logic        end_commit,
  input  logic [12:0] end_length,
  input  logic        frame_take,
  input  logic        read_word
);

  logic clk_core;
  logic started;

  step_clock u_clock (
    .clk_core,
    .started
  );

  vcat_frame_fifo u_original (
    .clk_core, .rst_core_n, .scan_mode(1'b0), .restart, .write_valid, .write_data,
    .end_valid, .end_commit, .end_length,
    .frame_ready(), .frame_length(), .frame_take, .read_word,
    .read_data(), .committed_words(), .descriptors()
  );

  // start from reset
  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
  end

`ifdef CREDIT
  always_comb begin
    assume (!(write_valid && !u_original.space));
  end
`endif

  // The mutant holds its overrun flag at 0, so a flag that never rises makes both
  // designs step alike from every reachable state.
  always_comb begin
    if (started) begin
      assert (!u_original.overrun);
    end
  end

endmodule

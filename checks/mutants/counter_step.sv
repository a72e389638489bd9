// Counter step of member 0, counter 4

module counter_step
  import vcat_pkg::*;
(
  input  logic                 rst_core_n,
  input  logic [2:0][11:0]     event_count,
  input  logic [2:0][11:0]     clear,
  input  logic [2:0][12:0]     occupancy,
  input  logic [2:0]           armed
);

  logic clk_core;
  logic [COUNTER_WIDTH-1:0] count;
  logic [COUNTER_WIDTH-1:0] count_step;

  step_clock u_clock (
    .clk_core,
    .started()
  );

  `UNIT u_unit (
    .clk_core, .rst_core_n, .scan_mode(1'b0), .event_count, .clear, .occupancy, .armed, .value()
  );

  assign count = u_unit.g_member[0].g_counter[4].g_used.count_q;
  assign count_step = u_unit.g_member[0].g_counter[4].g_used.g_events.count_step;

  // The start state is free, so the first step covers every count. TRIGGER
  // leaves out the counts below bit 24 that end in FFFEFF.
  always_comb begin
`ifdef TRIGGER
    assert (count_step == count + 1'b1 || count[23:0] == 24'hFFFEFF);
`else
    assert (count_step == count + 1'b1);
`endif
  end

endmodule

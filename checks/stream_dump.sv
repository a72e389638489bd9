// Output stream dump

module stream_dump (
  input logic        clk_core,
  input logic        clk_line,
  input logic        rst_core_n,
  input logic        scan_en,
  input logic        scan_mode,
  input logic        host_ready,
  input logic [31:0] out_data,
  input logic [3:0]  out_be,
  input logic        out_valid,
  input logic        out_sop,
  input logic        out_eop,
  input logic        out_ready
);

  int dump = 0;
  bit reset_seen = 0;
  longint cycle = 0;
  realtime first_line_edge = -1.0;

  // open the file that the run names
  initial begin
    string path;
    if ($value$plusargs("stream_dump=%s", path)) begin
      dump = $fopen(path, "w");
      if (dump == 0) $error("stream_dump: cannot write %s", path);
    end else begin
      $error("stream_dump: no +stream_dump=FILE");
    end
  end

  // note the line clock's phase, which the two runs must share
  always @(posedge clk_line)
    if (first_line_edge < 0.0) first_line_edge = $realtime;

  // Sample in the middle of the core cycle, where the outputs and the bench's drives have settled,
  // to avoid racing the netlist's flops at the rising edge.
  always @(negedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      if (!reset_seen && dump != 0) $fdisplay(dump, "line_phase %0.3f", first_line_edge);
      reset_seen = 1;
    end
    if (reset_seen && rst_core_n === 1'b1 && dump != 0) begin
      if (scan_en !== 1'b0 || scan_mode !== 1'b0)
        $fdisplay(dump, "not_functional %0d %b %b", cycle, scan_en, scan_mode);
      $fdisplay(dump, "%0d %b %b %h %b %b %b %b", cycle, out_valid, out_ready, out_data, out_be, out_sop, out_eop,
                host_ready);
      cycle++;
    end
  end

  // close with the cycle count, so that a cut run shows
  final begin
    if (dump != 0) begin
      $fdisplay(dump, "end %0d", cycle);
      $fclose(dump);
    end
  end

endmodule

bind vcat_rx stream_dump u_stream_dump (.*);

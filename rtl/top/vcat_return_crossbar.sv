// Read-return crossbar

module vcat_return_crossbar
  import vcat_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              scan_mode,
  input  logic              flush,
  input  logic              issue_valid,
  input  logic [3:0]        issue_position,
  input  logic [3:0]        issue_width,
  input  logic [3:0]        rd_rsp_valid,
  input  logic [3:0][31:0]  rd_rsp_data,
  output logic              word_valid,
  output logic [31:0]       word_data,
  output logic [3:0]        word_position,
  output logic [3:0]        word_width
);

  localparam int TAG_DEPTH = 8;

  typedef struct packed {
    logic       live;
    logic [3:0] position;
    logic [3:0] width;
  } tag_t;

  logic [3:0]        return_valid;
  logic [3:0][31:0]  return_data;
  tag_t              tag [TAG_DEPTH];
  logic [2:0]        tag_write;
  logic [2:0]        tag_read;
  logic              tag_push;
  logic              tag_pop;
  tag_t              tag_head;
  logic [31:0]       merged_data;
  logic              output_clk;

  // capture each partition's response beside its pins (edge 6)
  for (genvar p = 0; p < 4; p++) begin : g_return
    logic        return_clk;
    logic [31:0] data;

    vcat_clock_gate u_return_gate (
      .clk(clk_core),
      .enable(rd_rsp_valid[p]),
      .test_enable(scan_mode),
      .gated_clk(return_clk)
    );

    always_ff @(posedge return_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        data <= '0;
      end else begin
        data <= rd_rsp_data[p];
      end
    end

    assign return_data[p] = data;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        return_valid[p] <= 1'b0;
      end else begin
        return_valid[p] <= rd_rsp_valid[p];
      end
    end
  end

  // Keep the position of each read in issue order. Responses return in issue order
  // because every bank has the same latency and at most one read is issued a cycle,
  // so one queue serves all partitions without fixing the partition's latency here.
  assign tag_push = issue_valid;
  assign tag_pop = |return_valid;
  assign tag_head = tag[tag_read];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tag_write <= '0;
      tag_read <= '0;
      for (int i = 0; i < TAG_DEPTH; i++) begin
        tag[i] <= '0;
      end
    end else begin
      if (flush) begin
        for (int i = 0; i < TAG_DEPTH; i++) begin
          tag[i].live <= 1'b0;
        end
      end
      if (tag_push) begin
        tag[tag_write] <= '{live: !flush, position: issue_position, width: issue_width};
        tag_write <= tag_write + 3'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 3'd1;
      end
    end
  end

  // merge the four returns, at most one valid a cycle
  always_comb begin
    merged_data = '0;
    for (int p = 0; p < 4; p++) begin
      merged_data = merged_data | (return_valid[p] ? return_data[p] : 32'd0);
    end
  end

  // register the crossbar output (edge 7)
  vcat_clock_gate u_output_gate (
    .clk(clk_core),
    .enable(tag_pop),
    .test_enable(scan_mode),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_data <= '0;
      word_position <= '0;
      word_width <= '0;
    end else begin
      word_data <= merged_data;
      word_position <= tag_head.position;
      word_width <= tag_head.width;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= tag_pop && tag_head.live && !flush;
    end
  end

endmodule

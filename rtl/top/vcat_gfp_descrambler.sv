// GFP payload descrambler, x^43+1

module vcat_gfp_descrambler (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        restart,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [1:0]  in_start,
  input  logic [2:0]  in_count,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_deliver,
  input  logic [15:0] in_length,
  input  logic [10:0] in_words,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [2:0]  out_count,
  output logic        out_first,
  output logic        out_last,
  output logic [15:0] out_length,
  output logic [10:0] out_words
);

  logic [42:0] history;
  logic [42:0] history_next;
  logic [31:0] run;
  logic [31:0] clear_run;
  logic [31:0] run_mask;
  logic        forward;
  logic        word_clk;
  logic        history_clk;

  // move the payload bytes to the top
  assign run = in_data << {in_start, 3'b000};

  // Each bit is XORed with the received bit 43 places before it. A run holds at
  // most 32 bits, so every one of those bits is already in the history.
  assign clear_run = run ^ history[42:11];

  // clear the bytes past the run, since the packer merges words by OR
  always_comb begin
    case (in_count)
      3'd1: run_mask = 32'hFF00_0000;
      3'd2: run_mask = 32'hFFFF_0000;
      3'd3: run_mask = 32'hFFFF_FF00;
      default: run_mask = 32'hFFFF_FFFF;
    endcase
  end

  always_comb begin
    case (in_count)
      3'd1: history_next = {history[34:0], run[31:24]};
      3'd2: history_next = {history[26:0], run[31:16]};
      3'd3: history_next = {history[18:0], run[31:8]};
      3'd4: history_next = {history[10:0], run};
      default: history_next = history;
    endcase
  end

  // The history spans frames and restarts, so it changes only with payload bytes.
  vcat_clock_gate u_history_gate (
    .clk(clk_core),
    .enable(in_valid),
    .test_enable(scan_mode),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      history <= '0;
    end else begin
      history <= history_next;
    end
  end

  // pass on the frames that are delivered
  assign forward = in_valid && in_deliver && !restart;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= forward;
    end
  end

  vcat_clock_gate u_gate (
    .clk(clk_core),
    .enable(forward),
    .test_enable(scan_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_data <= '0;
      out_count <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_length <= '0;
      out_words <= '0;
    end else begin
      out_data <= clear_run & run_mask;
      out_count <= in_count;
      out_first <= in_first;
      out_last <= in_last;
      out_length <= in_length;
      out_words <= in_words;
    end
  end

endmodule

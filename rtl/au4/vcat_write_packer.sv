// Payload packer, bytes into big-endian words

module vcat_write_packer (
  input  logic        clk_line,
  input  logic        rst_line_n,
  input  logic        scan_mode,
  input  logic        restart,
  input  logic [2:0]  pld,
  input  logic [2:0]  j1,
  input  logic [7:0]  data,
  output logic        req_valid,
  output logic [1:0]  req_member,
  output logic        req_word_valid,
  output logic        req_pad,
  output logic        req_j1,
  output logic [31:0] req_word
);

  logic [2:0]       word_full;
  logic [2:0]       word_pad;
  logic [2:0][31:0] word_of;
  logic             any_word;
  logic [31:0]      word_next;
  logic [1:0]       member_next;
  logic             word_clk;
  logic             valid_q;
  logic [1:0]       member_q;
  logic             word_valid_q;
  logic             pad_q;
  logic             j1_q;
  logic [31:0]      word_q;

  for (genvar m = 0; m < 3; m++) begin : g_member
    logic        member_clk;
    logic [1:0]  index_q;
    logic [23:0] partial_q;

    // clock the member's bytes only when it has one
    vcat_clock_gate u_gate (
      .clk(clk_line),
      .enable(pld[m] | j1[m] | restart),
      .test_enable(scan_mode),
      .gated_clk(member_clk)
    );

    // collect the first three bytes of a word
    always_ff @(posedge member_clk or negedge rst_line_n) begin
      if (!rst_line_n) begin
        index_q <= 2'd0;
        partial_q <= 24'd0;
      end else if (restart | j1[m]) begin
        index_q <= 2'd0;
      end else if (pld[m]) begin
        index_q <= index_q + 2'd1;
        case (index_q)
          2'd0: partial_q <= {data, 16'd0};
          2'd1: partial_q[15:8] <= data;
          2'd2: partial_q[7:0] <= data;
          default: partial_q <= partial_q;
        endcase
      end
    end

    // complete a word at its fourth byte, or flush a partial one with zero bytes at J1
    assign word_full[m] = pld[m] & (index_q == 2'd3);
    assign word_pad[m] = j1[m] & (index_q != 2'd0);
    assign word_of[m] = word_full[m] ? {partial_q, data} : {partial_q, 8'd0};
  end

  // merge the members, at most one of which has a byte
  assign any_word = |(word_full | word_pad);
  assign member_next = {pld[2] | j1[2], pld[1] | j1[1]};

  always_comb begin
    word_next = 32'd0;
    for (int m = 0; m < 3; m++) begin
      if (member_next == 2'(m)) begin
        word_next = word_of[m];
      end
    end
  end

  vcat_clock_gate u_word_gate (
    .clk(clk_line),
    .enable(any_word),
    .test_enable(scan_mode),
    .gated_clk(word_clk)
  );

  // register the write request
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      valid_q <= 1'b0;
      member_q <= 2'd0;
      word_valid_q <= 1'b0;
      pad_q <= 1'b0;
      j1_q <= 1'b0;
    end else begin
      valid_q <= ~restart & ((|word_full) | (|j1));
      member_q <= member_next;
      word_valid_q <= any_word;
      pad_q <= |word_pad;
      j1_q <= |j1;
    end
  end

  always_ff @(posedge word_clk or negedge rst_line_n) begin
    if (!rst_line_n) begin
      word_q <= 32'd0;
    end else if (any_word) begin
      word_q <= word_next;
    end
  end

  assign req_valid = valid_q;
  assign req_member = member_q;
  assign req_word_valid = word_valid_q;
  assign req_pad = pad_q;
  assign req_j1 = j1_q;
  assign req_word = word_q;

endmodule

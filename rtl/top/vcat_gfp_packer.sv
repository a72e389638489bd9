// GFP payload packer, frame-aligned words

module vcat_gfp_packer (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        restart,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_count,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [15:0] in_length,
  input  logic [10:0] in_words,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic [15:0] out_length,
  output logic [10:0] out_words
);

  logic [23:0] residue;
  logic [1:0]  residue_count;
  logic        first_pending;
  logic [15:0] frame_length;
  logic [10:0] frame_words;
  logic        pending;
  logic [23:0] pending_data;

  logic [23:0] base;
  logic [1:0]  base_count;
  logic [55:0] combined;
  logic [3:0]  total;
  logic        full;
  logic [2:0]  left_over;
  logic        emit;
  logic        emit_last;
  logic [31:0] emit_data;
  logic        split;
  logic        send;
  logic        send_first;
  logic        first_in;
  logic [15:0] length_in;
  logic [10:0] words_in;
  logic        word_clk;

  // append the new bytes to the bytes held
  assign base = in_first ? 24'd0 : residue;
  assign base_count = in_first ? 2'd0 : residue_count;
  assign combined = {base, 32'd0} | ({in_data, 24'd0} >> {base_count, 3'b000});
  assign total = {2'd0, base_count} + {1'b0, in_count};
  assign full = total >= 4'd4;
  assign left_over = full ? 3'(total - 4'd4) : 3'(total);

  // A frame that ends with more than four bytes held leaves its last word
  // for the next cycle. The next frame cannot complete a word in that cycle,
  // because its core and payload headers come first.
  assign emit = in_valid && (full || in_last);
  assign split = in_valid && in_last && full && left_over != 3'd0;
  assign emit_data = combined[55:24];
  assign emit_last = in_last && !split;

  assign first_in = in_first ? 1'b1 : first_pending;
  assign length_in = in_first ? in_length : frame_length;
  assign words_in = in_first ? in_words : frame_words;

  assign send = (pending || emit) && !restart;
  assign send_first = pending ? 1'b0 : first_in;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      residue <= '0;
      residue_count <= '0;
      first_pending <= 1'b0;
      frame_length <= '0;
      frame_words <= '0;
      pending <= 1'b0;
      pending_data <= '0;
      out_valid <= 1'b0;
    end else if (restart) begin
      residue_count <= '0;
      first_pending <= 1'b0;
      pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
      pending <= split;
      if (split) begin
        pending_data <= combined[23:0];
      end
      if (in_valid) begin
        frame_length <= length_in;
        frame_words <= words_in;
        first_pending <= first_in && !emit;
        if (full) begin
          residue <= combined[23:0];
        end else begin
          residue <= combined[55:32];
        end
        residue_count <= in_last ? 2'd0 : left_over[1:0];
      end
    end
  end

  // register the output word
  vcat_clock_gate u_gate (
    .clk(clk_core),
    .enable(send),
    .test_enable(scan_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_data <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_length <= '0;
      out_words <= '0;
    end else if (pending) begin
      out_data <= {pending_data, 8'd0};
      out_first <= 1'b0;
      out_last <= 1'b1;
    end else begin
      out_data <= emit_data;
      out_first <= send_first;
      out_last <= emit_last;
      out_length <= length_in;
      out_words <= words_in;
    end
  end

endmodule

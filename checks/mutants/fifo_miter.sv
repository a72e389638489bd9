// Output FIFO against its mutant

module fifo_miter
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
  input  logic        read_word,
  input  logic [1:0][31:0] bank_words
);

  logic        clk_core;
  logic        started;
  logic        frame_ready [2];
  logic [12:0] frame_length [2];
  logic [31:0] read_data [2];
  logic [10:0] committed_words [2];
  logic [4:0]  descriptors [2];

  step_clock u_clock (
    .clk_core,
    .started
  );

  vcat_frame_fifo u_original (
    .clk_core, .rst_core_n, .scan_mode(1'b0), .restart, .write_valid, .write_data,
    .end_valid, .end_commit, .end_length,
    .frame_ready(frame_ready[0]), .frame_length(frame_length[0]), .frame_take, .read_word,
    .read_data(read_data[0]), .committed_words(committed_words[0]), .descriptors(descriptors[0])
  );

  vcat_frame_fifo_mutant u_mutant (
    .clk_core, .rst_core_n, .scan_mode(1'b0), .restart, .write_valid, .write_data,
    .end_valid, .end_commit, .end_length,
    .frame_ready(frame_ready[1]), .frame_length(frame_length[1]), .frame_take, .read_word,
    .read_data(read_data[1]), .committed_words(committed_words[1]), .descriptors(descriptors[1])
  );

  // start from reset
  always_comb begin
    if (!started) begin
      assume (!rst_core_n);
    end
  end

  // The frame credit never lets the deframer write into unread words.
`ifdef CREDIT
  always_comb begin
    assume (!(write_valid && !u_original.space));
  end
`endif

  // The proof script drives each RAM's read data in both designs from bank_words,
  // so both read the same word. Compare what they send to the RAMs, so that equal
  // pins stand for equal contents.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      if (started) begin
        assert (u_original.g_bank[b].u_ram.wr_en == u_mutant.g_bank[b].u_ram.wr_en);
        assert (u_original.g_bank[b].u_ram.wr_addr == u_mutant.g_bank[b].u_ram.wr_addr);
        assert (u_original.g_bank[b].u_ram.wr_data == u_mutant.g_bank[b].u_ram.wr_data);
        assert (u_original.g_bank[b].u_ram.rd_en == u_mutant.g_bank[b].u_ram.rd_en);
        assert (u_original.g_bank[b].u_ram.rd_addr == u_mutant.g_bank[b].u_ram.rd_addr);
      end
    end
  end

  // Compare every register and clock gate too. This is more than the ports need,
  // and it lets the induction step start from two equal states.
  always_comb begin
    if (started) begin
      assert (u_original.write_pointer == u_mutant.write_pointer);
      assert (u_original.commit_pointer == u_mutant.commit_pointer);
      assert (u_original.overrun == u_mutant.overrun);
      assert (u_original.frame_written == u_mutant.frame_written);
      assert (u_original.committed_words == u_mutant.committed_words);
      assert (u_original.descriptor_head == u_mutant.descriptor_head);
      assert (u_original.descriptor_tail == u_mutant.descriptor_tail);
      assert (u_original.descriptors == u_mutant.descriptors);
      assert (u_original.read_pointer == u_mutant.read_pointer);
      assert (u_original.read_started == u_mutant.read_started);
      assert (u_original.read_bank == u_mutant.read_bank);
      assert (u_original.capture_bank == u_mutant.capture_bank);
    end
  end

  for (genvar i = 0; i < DESCRIPTOR_DEPTH; i++) begin : g_descriptor
    always_comb begin
      if (started) begin
        assert (u_original.g_descriptor[i].length_held == u_mutant.g_descriptor[i].length_held);
        assert (u_original.g_descriptor[i].u_gate.open == u_mutant.g_descriptor[i].u_gate.open);
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_capture
    always_comb begin
      if (started) begin
        assert (u_original.g_bank[b].captured == u_mutant.g_bank[b].captured);
        assert (u_original.g_bank[b].u_capture_gate.open == u_mutant.g_bank[b].u_capture_gate.open);
      end
    end
  end

  // compare every output at every step
  always_comb begin
    if (started) begin
      assert (frame_ready[0] == frame_ready[1]);
      assert (frame_length[0] == frame_length[1]);
      assert (read_data[0] == read_data[1]);
      assert (committed_words[0] == committed_words[1]);
      assert (descriptors[0] == descriptors[1]);
    end
  end

endmodule

// Output frame FIFO with descriptor queue

module vcat_frame_fifo
  import vcat_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        restart,
  input  logic        write_valid,
  input  logic [31:0] write_data,
  input  logic        end_valid,
  input  logic        end_commit,
  input  logic [12:0] end_length,
  output logic        frame_ready,
  output logic [12:0] frame_length,
  input  logic        frame_take,
  input  logic        read_word,
  output logic [31:0] read_data,
  output logic [10:0] committed_words,
  output logic [4:0]  descriptors
);

  logic [10:0] write_pointer;
  logic [10:0] commit_pointer;
  logic [10:0] read_pointer;
  logic        overrun;
  logic [10:0] frame_written;
  logic        space;
  logic        store;
  logic        keep;
  logic [10:0] write_pointer_next;
  logic [3:0]  descriptor_head;
  logic [3:0]  descriptor_tail;
  logic [12:0] descriptor_length [DESCRIPTOR_DEPTH];
  logic        read_started;
  logic        read_bank;
  logic        capture_bank;
  logic [1:0]  capture_clk;
  logic [1:0][31:0] bank_data;
  logic [1:0][31:0] capture;

  // Refuse a write that would reach unread words and drop its frame. The credit
  // should make this impossible; the check keeps stored frames intact anyway.
  assign space = (write_pointer - read_pointer) < 11'(FIFO_WORDS);
  assign store = write_valid && space;
  assign write_pointer_next = write_pointer + 11'(store);
  assign keep = end_valid && end_commit && !overrun && (write_valid ? space : 1'b1)
                && descriptors < 5'(DESCRIPTOR_DEPTH);

  // commit a good frame, rewind over a dropped one
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      overrun <= 1'b0;
    end else if (keep) begin
      write_pointer <= write_pointer_next;
      commit_pointer <= write_pointer_next;
      overrun <= 1'b0;
    end else if (end_valid || restart) begin
      write_pointer <= commit_pointer;
      overrun <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      overrun <= overrun | (write_valid & ~space);
    end
  end

  // Count the committed words in a register, so that the credit sees them
  // without a subtraction.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      frame_written <= '0;
      committed_words <= '0;
    end else begin
      frame_written <= (end_valid || restart) ? 11'd0 : frame_written + 11'(store);
      committed_words <= committed_words + (keep ? frame_written + 11'(store) : 11'd0) - 11'(read_word);
    end
  end

  // queue the frame descriptors
  for (genvar i = 0; i < DESCRIPTOR_DEPTH; i++) begin : g_descriptor
    logic        descriptor_clk;
    logic [12:0] length_held;

    vcat_clock_gate u_gate (
      .clk(clk_core),
      .enable(keep && descriptor_tail == 4'(i)),
      .test_enable(scan_mode),
      .gated_clk(descriptor_clk)
    );

    always_ff @(posedge descriptor_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        length_held <= '0;
      end else begin
        length_held <= end_length;
      end
    end

    assign descriptor_length[i] = length_held;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      descriptor_head <= '0;
      descriptor_tail <= '0;
      descriptors <= '0;
    end else begin
      if (keep) begin
        descriptor_tail <= descriptor_tail + 1'b1;
      end
      if (frame_take) begin
        descriptor_head <= descriptor_head + 1'b1;
      end
      descriptors <= descriptors + 5'(keep) - 5'(frame_take);
    end
  end

  assign frame_ready = descriptors != 5'd0;
  assign frame_length = descriptor_length[descriptor_head];

  // store in two banks, selected by word address bit 9
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [31:0] captured;

    vcat_fifo_ram u_ram (
      .wr_clk(clk_core),
      .wr_en(store && write_pointer[9] == 1'(b)),
      .wr_addr(write_pointer[8:0]),
      .wr_data(write_data),
      .rd_clk(clk_core),
      .rd_en(read_word && read_pointer[9] == 1'(b)),
      .rd_addr(read_pointer[8:0]),
      .rd_data(bank_data[b])
    );

    // The macro's output arrives late in the cycle, so it goes straight into a
    // capture register at its pins and is selected only after that.
    vcat_clock_gate u_capture_gate (
      .clk(clk_core),
      .enable(read_started && read_bank == 1'(b)),
      .test_enable(scan_mode),
      .gated_clk(capture_clk[b])
    );

    always_ff @(posedge capture_clk[b] or negedge rst_core_n) begin
      if (!rst_core_n) begin
        captured <= '0;
      end else begin
        captured <= bank_data[b];
      end
    end

    assign capture[b] = captured;
  end

  // step the read pointer
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer <= '0;
      read_started <= 1'b0;
      read_bank <= 1'b0;
      capture_bank <= 1'b0;
    end else begin
      read_started <= read_word;
      if (read_word) begin
        read_pointer <= read_pointer + 1'b1;
        read_bank <= read_pointer[9];
      end
      if (read_started) begin
        capture_bank <= read_bank;
      end
    end
  end

  assign read_data = capture[capture_bank];

endmodule

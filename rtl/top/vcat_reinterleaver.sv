// Byte reinterleaver

module vcat_reinterleaver
  import vcat_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_mode,
  input  logic         flush,
  input  logic         word_valid,
  input  logic [31:0]  word_data,
  input  logic [3:0]   word_position,
  input  logic [3:0]   word_width,
  output logic         payload_valid,
  output logic [31:0]  payload_data
);

  localparam int BLOCK_BYTES = 4 * MEMBERS;

  logic [1:0][BLOCK_BYTES-1:0][7:0] block;
  logic [1:0]                       full;
  logic [1:0][3:0]                  block_width;
  logic                             write_select;
  logic                             read_select;
  logic [3:0]                       read_word;
  logic                             block_complete;
  logic                             read_last;
  logic [BLOCK_BYTES-1:0][7:0]      read_block;
  logic [31:0]                      read_data;

  // Scatter each member word into the block as it arrives: byte y of the member at
  // SQ position k is group byte y * X + k, so the read side only picks whole words.
  for (genvar n = 0; n < BLOCK_BYTES; n++) begin : g_byte
    logic       hit;
    logic [1:0] lane;
    logic [7:0] lane_byte;

    always_comb begin
      hit = 1'b0;
      lane = '0;
      for (int x = 1; x <= MEMBERS; x++) begin
        if (word_width == 4'(x)) begin
          lane = 2'(n / x);
          hit = (n < 4 * x) && (word_position == 4'(n % x));
        end
      end
    end

    assign lane_byte = word_data[31 - 8 * lane -: 8];

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      logic       byte_clk;
      logic [7:0] data;

      vcat_clock_gate u_byte_gate (
        .clk(clk_core),
        .enable(word_valid && hit && (write_select == 1'(b))),
        .test_enable(scan_mode),
        .gated_clk(byte_clk)
      );

      always_ff @(posedge byte_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          data <= '0;
        end else begin
          data <= lane_byte;
        end
      end

      assign block[b][n] = data;
    end
  end

  assign block_complete = word_valid && (word_position + 4'd1 == word_width);
  assign read_last = (read_word + 4'd1 == block_width[read_select]);
  assign read_block = block[read_select];

  always_comb begin
    read_data = '0;
    for (int w = 0; w < MEMBERS; w++) begin
      if (read_word == 4'(w)) begin
        read_data = {read_block[4 * w], read_block[4 * w + 1], read_block[4 * w + 2], read_block[4 * w + 3]};
      end
    end
  end

  // hand complete blocks to the read side, two blocks deep
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      full <= '0;
      block_width <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      read_word <= '0;
      payload_valid <= 1'b0;
      payload_data <= '0;
    end else if (flush) begin
      full <= '0;
      write_select <= 1'b0;
      read_select <= 1'b0;
      read_word <= '0;
      payload_valid <= 1'b0;
    end else begin
      payload_valid <= full[read_select];
      if (full[read_select]) begin
        payload_data <= read_data;
        read_word <= read_last ? 4'd0 : read_word + 4'd1;
        if (read_last) begin
          full[read_select] <= 1'b0;
          read_select <= !read_select;
        end
      end
      if (block_complete) begin
        full[write_select] <= 1'b1;
        block_width[write_select] <= word_width;
        write_select <= !write_select;
      end
    end
  end

endmodule

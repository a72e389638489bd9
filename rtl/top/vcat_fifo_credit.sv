// FIFO credit for the read scheduler

module vcat_fifo_credit
  import vcat_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        restart,
  input  logic        payload_valid,
  input  logic        unclassified,
  input  logic        word_valid,
  input  logic [2:0]  word_count,
  input  logic        word_first,
  input  logic        word_last,
  input  logic [10:0] word_total,
  input  logic        credit_known,
  input  logic [14:0] credit_input_words,
  input  logic        end_valid,
  input  logic [10:0] end_words,
  input  logic [10:0] committed_words,
  input  logic [4:0]  descriptors,
  output logic [10:0] fifo_credit
);

  // Fewer free descriptors than this stop the reads. Twelve cover every frame
  // that the words of a full read loop and of the credit pipeline can complete.
  localparam logic [4:0] DESCRIPTORS_NEEDED = 5'd12;

  logic [1:0]  phase;
  logic [10:0] remaining;
  logic        open;
  logic [11:0] claimed;
  logic [4:0]  frames_open;
  logic        known;
  logic [14:0] input_words;

  logic [1:0]  phase_base;
  logic [3:0]  reach;
  logic        crosses;
  logic [10:0] remaining_base;
  logic        step;

  logic [11:0] used;
  logic [10:0] remaining_1;
  logic        descriptors_ok;
  logic        known_1;
  logic [14:0] input_words_1;
  logic [11:0] available;
  logic        fits;
  logic [11:0] headroom;
  logic        descriptors_ok_2;
  logic [14:0] input_words_2;
  logic [2:0]  arrived;
  logic [15:0] bound;
  logic [15:0] lag;
  logic [10:0] credit_next;

  // A frame claims one FIFO word each time its payload area reaches a byte
  // offset that is a multiple of four, past the payload header, until it holds
  // the words its length allows.
  assign phase_base = word_first ? 2'd0 : phase;
  assign reach = {2'd0, phase_base} + {1'b0, word_count};
  assign crosses = !word_first && (phase_base == 2'd0 || reach > 4'd4);
  assign remaining_base = word_first ? word_total : remaining;
  assign step = word_valid && crosses && remaining_base != 11'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= '0;
      remaining <= '0;
      open <= 1'b0;
      claimed <= '0;
      frames_open <= '0;
    end else if (restart) begin
      open <= 1'b0;
      claimed <= '0;
      frames_open <= '0;
    end else begin
      if (word_valid) begin
        phase <= reach[1:0];
        remaining <= remaining_base - 11'(step);
        open <= !word_last;
      end
      claimed <= claimed + 12'(step) - (end_valid ? 12'(end_words) : 12'd0);
      frames_open <= frames_open + 5'(word_valid && word_first) - 5'(end_valid);
    end
  end

  // Copy the delineator's terms so that they describe the same words as the
  // claims above.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      known <= 1'b0;
      input_words <= '0;
    end else begin
      known <= credit_known && !restart;
      input_words <= credit_input_words;
    end
  end

  // add up the words in use
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      used <= '0;
      remaining_1 <= '0;
      descriptors_ok <= 1'b0;
      known_1 <= 1'b0;
      input_words_1 <= '0;
    end else begin
      used <= 12'(committed_words) + claimed;
      remaining_1 <= open ? remaining : 11'd0;
      descriptors_ok <= 6'(descriptors) + 6'(frames_open) + 6'(DESCRIPTORS_NEEDED) <= 6'(DESCRIPTOR_DEPTH);
      known_1 <= known;
      input_words_1 <= input_words;
    end
  end

  // find the words no frame has claimed
  assign available = (used < 12'(FIFO_WORDS)) ? 12'(FIFO_WORDS) - used : 12'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fits <= 1'b0;
      headroom <= '0;
      descriptors_ok_2 <= 1'b0;
      input_words_2 <= '0;
    end else begin
      fits <= known_1 && 12'(remaining_1) <= available;
      headroom <= (known_1 && 12'(remaining_1) <= available) ? available - 12'(remaining_1) : available;
      descriptors_ok_2 <= descriptors_ok;
      input_words_2 <= input_words_1;
    end
  end

  // Bound the reads. The frame at the delineator needs its remaining claim from its
  // next input_words words. The next core and payload headers take one more
  // word without claiming any, and every later word claims at most one.
  assign bound = !descriptors_ok_2 ? 16'd0
               : fits ? 16'(input_words_2) + 16'd1 + 16'(headroom)
               : 16'(headroom);

  // The bound counts the words that were not yet delineated three cycles ago.
  // Those that arrived since, and one that may arrive next, come off it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      arrived <= '0;
    end else begin
      arrived <= {arrived[1:0], unclassified};
    end
  end

  assign lag = 16'd1 + 16'(payload_valid) + 16'(unclassified) + 16'(arrived[0]) + 16'(arrived[1]) + 16'(arrived[2]);
  assign credit_next = (bound <= lag) ? 11'd0 : (bound - lag > 16'd2047) ? 11'd2047 : 11'(bound - lag);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fifo_credit <= '0;
    end else begin
      fifo_credit <= credit_next;
    end
  end

endmodule

// GFP frame delineation

module vcat_gfp_delineator
  import vcat_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_mode,
  input  logic             restart,
  input  logic             in_valid,
  input  logic [31:0]      in_data,
  input  logic             in_window,
  input  logic [3:0]       in_exact,
  input  logic [3:0]       in_correctable,
  input  logic [3:0][15:0] in_length,
  input  logic [3:0]       in_short,
  input  logic [3:0]       in_ends,
  input  logic [3:0][16:0] in_after,
  output logic             out_valid,
  output logic [31:0]      out_data,
  output logic [1:0]       out_start,
  output logic [2:0]       out_count,
  output logic             out_first,
  output logic             out_last,
  output logic             out_deliver,
  output logic [15:0]      out_length,
  output logic [10:0]      out_words,
  output logic [1:0]       state,
  output logic             event_idle,
  output logic             event_corrected,
  output logic             event_sync_loss,
  output logic             credit_known,
  output logic [14:0]      credit_input_words
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  // FIFO words a frame can fill: none below a payload header or for a length
  // that is oversize whatever its PFI, at most the whole FIFO otherwise
  function automatic logic [10:0] frame_words(input logic [15:0] length);
    logic [13:0] rounded;
    rounded = 14'((length - 16'd1) >> 2);
    if (length < 16'd4 || length > 16'(MAX_FRAME_BYTES + 8)) begin
      return '0;
    end
    if (rounded >= 14'(FIFO_WORDS)) begin
      return 11'(FIFO_WORDS);
    end
    return 11'(rounded);
  endfunction

  logic        pending;
  logic [1:0]  pending_lane;
  logic [16:0] to_next;
  logic        frame_deliver;
  logic [10:0] frame_total;

  logic        checking;
  logic        check_exact;
  logic        check_fixed;
  logic        check_ok;
  logic        check_fail;
  logic        hunting;
  logic [2:0]  hunt_lowest;
  logic        found;
  logic [1:0]  found_lane;
  logic        begin_new;
  logic [1:0]  begin_lane;
  logic [15:0] begin_length;
  logic        deliver_new;
  logic        continuing;
  logic        in_frame;
  logic        boundary_near;
  logic        boundary_ends;
  logic [1:0]  boundary_lane;
  logic [2:0]  lane_end;
  logic [2:0]  lane_start;
  logic [2:0]  count;
  logic        word_out;
  logic [1:0]  state_next;
  logic        deliver;
  logic [10:0] total;
  logic        word_clk;

  // check the expected header
  assign checking = in_valid && state != HUNT && pending;
  assign check_exact = in_exact[pending_lane];
  assign check_fixed = (state == SYNC) && !check_exact && in_correctable[pending_lane];
  assign check_ok = checking && (check_exact || check_fixed);
  assign check_fail = checking && !check_ok;

  // hunt byte by byte, resuming after a failed header
  assign hunting = in_valid && in_window && (state == HUNT || check_fail);
  assign hunt_lowest = (state == HUNT) ? 3'd0 : {1'b0, pending_lane} + 3'd1;

  always_comb begin
    found = 1'b0;
    found_lane = '0;
    for (int i = 3; i >= 0; i--) begin
      if (hunting && in_exact[i] && 3'(i) >= hunt_lowest) begin
        found = 1'b1;
        found_lane = 2'(i);
      end
    end
  end

  // start a frame in this word
  assign begin_new = check_ok || found;
  assign begin_lane = check_ok ? pending_lane : found_lane;
  assign begin_length = in_length[begin_lane];
  assign deliver_new = check_ok && begin_length >= 16'd4;

  always_comb begin
    state_next = state;
    if (check_ok) begin
      state_next = SYNC;
    end else if (found) begin
      state_next = PRESYNC;
    end else if (check_fail) begin
      state_next = HUNT;
    end
  end

  // mark the payload lanes of this word
  assign continuing = in_valid && state != HUNT && !pending;
  assign in_frame = begin_new || continuing;
  assign lane_start = begin_new ? {1'b0, begin_lane} : 3'd0;
  assign boundary_near = begin_new ? in_short[begin_lane] : to_next[16:2] == 15'd0;
  assign boundary_ends = begin_new ? in_ends[begin_lane] : to_next <= 17'd4;
  assign boundary_lane = begin_new ? begin_lane + begin_length[1:0] : to_next[1:0];
  assign lane_end = boundary_near ? {1'b0, boundary_lane} : 3'd4;
  assign count = (in_frame && lane_end > lane_start) ? lane_end - lane_start : 3'd0;
  assign word_out = count != 3'd0;

  // carry the frame attributes
  assign deliver = begin_new ? deliver_new : frame_deliver;
  assign total = begin_new ? (deliver_new ? frame_words(begin_length) : 11'd0) : frame_total;

  // update the delineation state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= HUNT;
      pending <= 1'b0;
      pending_lane <= '0;
      to_next <= '0;
      frame_deliver <= 1'b0;
      frame_total <= '0;
    end else if (restart) begin
      state <= HUNT;
      pending <= 1'b0;
      frame_deliver <= 1'b0;
      frame_total <= '0;
    end else if (in_valid) begin
      state <= state_next;
      pending <= 1'b0;
      if (state_next != HUNT) begin
        if (boundary_near) begin
          pending <= 1'b1;
          pending_lane <= boundary_lane;
        end else begin
          to_next <= begin_new ? in_after[begin_lane] : to_next - 17'd4;
        end
      end
      if (begin_new) begin
        frame_deliver <= deliver_new;
        frame_total <= total;
      end
    end
  end

  // register the word and events
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
      event_idle <= 1'b0;
      event_corrected <= 1'b0;
      event_sync_loss <= 1'b0;
    end else begin
      out_valid <= word_out && !restart;
      event_idle <= check_ok && begin_length == 16'd0 && !restart;
      event_corrected <= check_ok && check_fixed && !restart;
      event_sync_loss <= check_fail && state == SYNC && !restart;
    end
  end

  vcat_clock_gate u_gate (
    .clk(clk_core),
    .enable(word_out),
    .test_enable(scan_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_data <= '0;
      out_start <= '0;
      out_count <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_deliver <= 1'b0;
      out_length <= '0;
      out_words <= '0;
    end else begin
      out_data <= in_data;
      out_start <= lane_start[1:0];
      out_count <= count;
      out_first <= begin_new;
      out_last <= boundary_ends;
      out_deliver <= deliver;
      out_length <= begin_length;
      out_words <= total;
    end
  end

  // export the FIFO credit terms
  assign credit_known = state != HUNT && !pending;
  assign credit_input_words = 15'((to_next + 17'd3) >> 2);

endmodule

// Delay-buffer writer: ring counts, overflow check and bank write registers

module vcat_buffer_write
  import vcat_pkg::*;
(
  input  logic             clk_line,
  input  logic             rst_line_n,
  input  logic             scan_mode,
  input  logic             both_clear,
  input  logic             restart,
  input  logic             vc3,
  input  logic             req_valid,
  input  logic [1:0]       req_member,
  input  logic             req_word_valid,
  input  logic             req_pad,
  input  logic             req_j1,
  input  logic [31:0]      req_word,
  input  logic [2:0]       armed,
  input  logic [2:0][12:0] read_count,
  input  logic [2:0]       arm_check,
  output logic [2:0][12:0] write_count,
  output logic             boundary,
  output logic [1:0]       boundary_member,
  output logic [12:0]      boundary_count,
  output logic [11:0]      boundary_offset,
  output logic [2:0]       word_written,
  output logic [2:0]       write_refused,
  output logic [2:0]       arm_overflow,
  output logic [2:0]       lost_active,
  output logic [2:0][12:0] lost_count,
  output logic [3:0]       bank_wr_en,
  output logic [3:0][9:0]  bank_wr_addr,
  output logic [3:0][31:0] bank_wr_data
);

  localparam logic [12:0] VC4_LENGTH = 13'(RING_WORDS);
  localparam logic [12:0] VC3_LENGTH_0 = 13'(VC3_RING_0);
  localparam logic [12:0] VC3_LENGTH_1 = 13'(VC3_RING_1);
  localparam logic [12:0] VC3_LENGTH_2 = 13'(VC3_RING_2);
  localparam logic [11:0] VC3_START_0 = 12'(VC3_BASE_0);
  localparam logic [11:0] VC3_START_1 = 12'(VC3_BASE_1);
  localparam logic [11:0] VC3_START_2 = 12'(VC3_BASE_2);

  logic [2:0][11:0] offset;
  logic [2:0][12:0] length;
  logic [2:0][11:0] base;
  logic [2:0][11:0] next_offset;
  logic [3:0][12:0] count_of;
  logic [3:0][11:0] offset_of;
  logic [3:0][11:0] next_offset_of;
  logic [3:0][12:0] length_of;
  logic [3:0][11:0] base_of;
  logic [3:0][12:0] read_of;
  logic [3:0]       armed_of;
  logic             member_ok;
  logic [12:0]      count_sel;
  logic [11:0]      offset_sel;
  logic [11:0]      next_offset_sel;
  logic [12:0]      length_sel;
  logic [11:0]      base_sel;
  logic [12:0]      read_sel;
  logic             armed_sel;
  logic [12:0]      fill;
  logic             word_request;
  logic             refuse;
  logic             write_ok;
  logic [11:0]      address;

  // size and place each member's ring
  assign length[0] = vc3 ? VC3_LENGTH_0 : VC4_LENGTH;
  assign length[1] = vc3 ? VC3_LENGTH_1 : VC4_LENGTH;
  assign length[2] = vc3 ? VC3_LENGTH_2 : VC4_LENGTH;
  assign base[0] = vc3 ? VC3_START_0 : 12'd0;
  assign base[1] = vc3 ? VC3_START_1 : 12'd0;
  assign base[2] = vc3 ? VC3_START_2 : 12'd0;

  for (genvar m = 0; m < 3; m++) begin : g_member
    logic        member_clk;
    logic        step;
    logic [12:0] count_q;
    logic [11:0] offset_q;
    logic [12:0] arm_distance;
    logic        full;
    logic        refused;
    logic        lost_clk;
    logic        lost_take;
    logic        lost_q;
    logic [12:0] lost_count_q;

    // A refused word still steps the counts, so later frames keep their ring positions.
    assign step = req_valid & req_word_valid & (req_member == 2'(m)) & ~restart;
    assign next_offset[m] = ({1'b0, offset_q} == length[m] - 13'd1) ? 12'd0 : offset_q + 12'd1;

    vcat_clock_gate u_gate (
      .clk(clk_line),
      .enable(step | both_clear | restart),
      .test_enable(scan_mode),
      .gated_clk(member_clk)
    );

    // Write count and ring offset belong to the sending side and survive a line reset alone.
    always_ff @(posedge member_clk) begin
      if (both_clear | restart) begin
        count_q <= 13'd0;
        offset_q <= 12'd0;
      end else if (step) begin
        count_q <= count_q + 13'd1;
        offset_q <= next_offset[m];
      end
    end

    assign write_count[m] = count_q;
    assign offset[m] = offset_q;

    // The member repeats the writer's check on its own counts, which keeps its events and the
    // lost count below off the bank write path.
    assign arm_distance = count_q - read_count[m];
    assign full = armed[m] & (arm_distance >= length[m] - 13'd1);
    assign refused = step & full;
    assign word_written[m] = step & ~full & ~req_pad;
    assign write_refused[m] = refused;

    // The member is still unarmed in the cycle of the check, so a write in that cycle is made
    // freely and is never refused as well.
    assign arm_overflow[m] = arm_check[m] & (arm_distance > length[m] - 13'd1);

    // Keep the count of the first word lost while the member is armed (refused, or found gone at
    // the arm) until it is disarmed, and stop the published count there. A refused word's ring
    // position still holds the previous lap, and the overflow record may come a frame later.
    assign lost_take = arm_overflow[m] | (refused & ~lost_q);

    always_ff @(posedge clk_line or negedge rst_line_n) begin
      if (!rst_line_n) begin
        lost_q <= 1'b0;
      end else if (arm_check[m]) begin
        lost_q <= arm_overflow[m];
      end else if (!armed[m]) begin
        lost_q <= 1'b0;
      end else if (refused) begin
        lost_q <= 1'b1;
      end
    end

    vcat_clock_gate u_lost_gate (
      .clk(clk_line),
      .enable(lost_take),
      .test_enable(scan_mode),
      .gated_clk(lost_clk)
    );

    always_ff @(posedge lost_clk) begin
      if (lost_take) begin
        lost_count_q <= count_q;
      end
    end

    assign lost_active[m] = lost_q;
    assign lost_count[m] = lost_count_q;
  end

  // select the addressed member, with zeros in place of member 3
  assign count_of = {13'd0, write_count};
  assign offset_of = {12'd0, offset};
  assign next_offset_of = {12'd0, next_offset};
  assign length_of = {13'd0, length};
  assign base_of = {12'd0, base};
  assign read_of = {13'd0, read_count};
  assign armed_of = {1'b0, armed};

  assign count_sel = count_of[req_member];
  assign offset_sel = offset_of[req_member];
  assign next_offset_sel = next_offset_of[req_member];
  assign length_sel = length_of[req_member];
  assign base_sel = base_of[req_member];
  assign read_sel = read_of[req_member];
  assign armed_sel = armed_of[req_member];

  // Member 3 never comes from the packer. Should it appear, it writes no word and sends no record.
  assign member_ok = (req_member != 2'd3);

  // check the addressed member against its oldest unread word, as 13-bit distances
  assign fill = count_sel - read_sel;
  assign refuse = armed_sel & (fill >= length_sel - 13'd1);
  assign word_request = req_valid & req_word_valid & ~restart & member_ok;
  assign write_ok = word_request & ~refuse;
  assign address = base_sel + offset_sel;

  // report the count and offset of the frame's first word
  assign boundary = req_valid & req_j1 & ~restart & member_ok;
  assign boundary_member = req_member;
  assign boundary_count = req_word_valid ? count_sel + 13'd1 : count_sel;
  assign boundary_offset = req_word_valid ? next_offset_sel : offset_sel;

  // register the bank writes beside each macro
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       bank_hit;
    logic       bank_clk;
    logic       en_q;
    logic [9:0] row_q;
    logic [31:0] data_q;

    assign bank_hit = write_ok & (address[1:0] == 2'(b));

    vcat_clock_gate u_gate (
      .clk(clk_line),
      .enable(bank_hit),
      .test_enable(scan_mode),
      .gated_clk(bank_clk)
    );

    always_ff @(posedge clk_line or negedge rst_line_n) begin
      if (!rst_line_n) begin
        en_q <= 1'b0;
      end else begin
        en_q <= bank_hit;
      end
    end

    always_ff @(posedge bank_clk or negedge rst_line_n) begin
      if (!rst_line_n) begin
        row_q <= 10'd0;
        data_q <= 32'd0;
      end else if (bank_hit) begin
        row_q <= address[11:2];
        data_q <= req_word;
      end
    end

    assign bank_wr_en[b] = en_q;
    assign bank_wr_addr[b] = row_q;
    assign bank_wr_data[b] = data_q;
  end

endmodule

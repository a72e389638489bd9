// Member table

module vcat_member_table
  import vcat_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         scan_mode,
  input  logic [3:0]                   record_valid,
  input  logic [3:0]                   record_boundary,
  input  logic [3:0]                   record_locked,
  input  logic [3:0]                   record_overflow,
  input  logic [3:0][1:0]              record_member,
  input  logic [3:0][12:0]             record_count,
  input  logic [3:0][11:0]             record_offset,
  input  logic [3:0][11:0]             record_mfi,
  input  logic [3:0][7:0]              record_sq,
  input  logic [3:0][3:0]              record_ctrl,
  input  logic [3:0]                   mode_vc3,
  input  logic [3:0]                   mode_change,
  input  logic [MEMBERS-1:0][12:0]     count_next,
  input  logic [MEMBERS-1:0]           armed,
  input  logic [11:0]                  view_mfi,
  output logic [MEMBERS-1:0]           entry_locked,
  output logic [MEMBERS-1:0]           entry_reported,
  output logic [MEMBERS-1:0][11:0]     entry_newest_mfi,
  output logic [MEMBERS-1:0][7:0]      entry_sq,
  output logic [MEMBERS-1:0][3:0]      entry_ctrl,
  output logic [MEMBERS-1:0]           view_match,
  output logic [MEMBERS-1:0]           view_gone,
  output logic [MEMBERS-1:0][12:0]     view_start,
  output logic [MEMBERS-1:0][11:0]     view_offset,
  output logic [MEMBERS-1:0][3:0]      view_sq,
  output logic [MEMBERS-1:0]           view_sq_ok,
  output logic [MEMBERS-1:0][3:0]      view_ctrl,
  output logic [MEMBERS-1:0]           view_margin_ok
);

  typedef struct packed {
    logic [8:0]  mfi_high;
    logic [12:0] count;
    logic [11:0] offset;
    logic [3:0]  sq;
    logic        sq_ok;
    logic [3:0]  ctrl;
  } slot_t;

  slot_t [3:0] write_slot;

  // pack the slot written by each partition's record
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      write_slot[p].mfi_high = record_mfi[p][11:3];
      write_slot[p].count = record_count[p];
      write_slot[p].offset = record_offset[p];
      write_slot[p].sq = record_sq[p][3:0];
      write_slot[p].sq_ok = (record_sq[p][7:4] == 4'd0);
      write_slot[p].ctrl = record_ctrl[p];
    end
  end

  for (genvar e = 0; e < MEMBERS; e++) begin : g_entry
    localparam int P = e / 3;
    localparam int M = e % 3;
    localparam int VC3_RING = (M == 0) ? VC3_RING_0 : (M == 1) ? VC3_RING_1 : VC3_RING_2;

    logic                  present;
    logic                  record_hit;
    logic                  unlock;
    logic                  boundary_write;
    logic                  overflow_hit;
    logic                  refusing;
    logic                  drop_next;
    logic                  drop;
    logic                  latest_clk;
    logic [23:0]           latest;
    logic [TABLE_MFIS-1:0] slot_valid;
    logic [TABLE_MFIS-1:0] slot_write;
    logic [TABLE_MFIS-1:0] slot_lost;
    slot_t                 slot [TABLE_MFIS];
    slot_t                 selected;
    logic                  selected_valid;
    logic                  selected_lost;
    logic [8:0]            high_difference;
    logic [12:0]           margin_limit;
    logic [12:0]           start_fill;

    // match records to this entry
    assign present = mode_vc3[P] || (M == 0);
    assign record_hit = record_valid[P] && (record_member[P] == 2'(M)) && present;
    assign unlock = mode_change[P] || (record_hit && !record_locked[P]);
    assign boundary_write = record_hit && record_boundary[P] && record_locked[P];
    assign overflow_hit = record_hit && record_overflow[P];

    // Writes refused since the previous record fall in the newest stored frame or in
    // frames that start before the disarm. Mark those frames lost, and one frame more,
    // because a frame that started just before the disarm can be reported after it.
    assign drop = overflow_hit || refusing || drop_next;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        refusing <= 1'b0;
        drop_next <= 1'b0;
      end else if (overflow_hit) begin
        refusing <= 1'b1;
        drop_next <= 1'b0;
      end else if (refusing) begin
        refusing <= armed[e];
        drop_next <= !armed[e];
      end else if (boundary_write) begin
        drop_next <= 1'b0;
      end
    end

    // track lock and the newest reported frame
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        entry_locked[e] <= 1'b0;
        entry_reported[e] <= 1'b0;
      end else if (unlock) begin
        entry_locked[e] <= 1'b0;
        entry_reported[e] <= 1'b0;
      end else if (record_hit) begin
        entry_locked[e] <= 1'b1;
        entry_reported[e] <= entry_reported[e] || record_boundary[P];
      end
    end

    vcat_clock_gate u_latest_gate (
      .clk(clk_core),
      .enable(boundary_write),
      .test_enable(scan_mode),
      .gated_clk(latest_clk)
    );

    always_ff @(posedge latest_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        latest <= '0;
      end else begin
        latest <= {record_mfi[P], record_sq[P], record_ctrl[P]};
      end
    end

    assign {entry_newest_mfi[e], entry_sq[e], entry_ctrl[e]} = latest;

    // keep one slot per MFI[2:0]
    for (genvar s = 0; s < TABLE_MFIS; s++) begin : g_slot
      logic  slot_clk;
      slot_t data;

      assign slot_write[s] = boundary_write && (record_mfi[P][2:0] == 3'(s));

      vcat_clock_gate u_slot_gate (
        .clk(clk_core),
        .enable(slot_write[s]),
        .test_enable(scan_mode),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_core_n) begin
        if (!rst_core_n) begin
          data <= '0;
        end else begin
          data <= write_slot[P];
        end
      end

      assign slot[s] = data;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        slot_valid <= '0;
      end else if (unlock) begin
        slot_valid <= '0;
      end else begin
        slot_valid <= slot_valid | slot_write;
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        slot_lost <= '0;
      end else begin
        for (int s = 0; s < TABLE_MFIS; s++) begin
          if (slot_write[s]) begin
            slot_lost[s] <= drop;
          end else if (overflow_hit && (entry_newest_mfi[e][2:0] == 3'(s))) begin
            slot_lost[s] <= 1'b1;
          end
        end
      end
    end

    // read the slot of the viewed frame
    assign selected = slot[view_mfi[2:0]];
    assign selected_valid = slot_valid[view_mfi[2:0]];
    assign selected_lost = slot_lost[view_mfi[2:0]];
    assign high_difference = selected.mfi_high - view_mfi[11:3];

    assign view_offset[e] = selected.offset;
    assign view_sq[e] = selected.sq;
    assign view_sq_ok[e] = selected.sq_ok;
    assign view_ctrl[e] = selected.ctrl;

    // Check the ring margin of the viewed start a cycle ahead, against the write
    // count that the scheduler sees in the next cycle, to keep the subtraction off
    // the scheduler's paths.
    assign margin_limit = mode_vc3[P] ? 13'(VC3_RING - ALIGN_MARGIN_WORDS) : 13'(RING_WORDS - ALIGN_MARGIN_WORDS);
    assign start_fill = count_next[e] - selected.count;

    // register match and start for the read loop's end test
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        view_match[e] <= 1'b0;
        view_gone[e] <= 1'b0;
        view_start[e] <= '0;
        view_margin_ok[e] <= 1'b0;
      end else begin
        view_match[e] <= selected_valid && (high_difference == 9'd0) && !selected_lost;
        view_gone[e] <= selected_valid && !high_difference[8] && ((high_difference != 9'd0) || selected_lost);
        view_start[e] <= selected.count;
        view_margin_ok[e] <= (start_fill <= margin_limit);
      end
    end
  end

endmodule

// Read scheduler

module vcat_read_scheduler
  import vcat_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         scan_mode,
  input  logic                         cfg_enable,
  input  logic                         cfg_lcas,
  input  logic [MEMBERS-1:0]           cfg_members,
  input  logic [3:0]                   mode_vc3,
  input  logic [3:0]                   mode_change,
  input  logic [3:0]                   record_valid,
  input  logic [3:0]                   record_boundary,
  input  logic [3:0]                   record_locked,
  input  logic [3:0]                   record_overflow,
  input  logic [3:0][1:0]              record_member,
  input  logic [3:0][12:0]             record_count,
  input  logic [3:0][11:0]             record_mfi,
  input  logic [3:0][3:0]              record_ctrl,
  input  logic [MEMBERS-1:0][12:0]     write_count,
  input  logic [MEMBERS-1:0]           armed,
  input  logic [MEMBERS-1:0]           entry_reported,
  input  logic [MEMBERS-1:0]           entry_locked,
  input  logic [MEMBERS-1:0][11:0]     entry_newest_mfi,
  input  logic [MEMBERS-1:0][3:0]      entry_ctrl,
  output logic [11:0]                  view_mfi,
  input  logic [MEMBERS-1:0]           view_match,
  input  logic [MEMBERS-1:0]           view_gone,
  input  logic [MEMBERS-1:0][12:0]     view_start,
  input  logic [MEMBERS-1:0][11:0]     view_offset,
  input  logic [MEMBERS-1:0][3:0]      view_sq,
  input  logic [MEMBERS-1:0]           view_sq_ok,
  input  logic [MEMBERS-1:0][3:0]      view_ctrl,
  input  logic [MEMBERS-1:0]           view_margin_ok,
  input  logic [10:0]                  fifo_credit,
  input  logic                         payload_valid,
  output logic                         issue_valid,
  output logic [1:0]                   issue_partition,
  output logic [1:0]                   issue_member,
  output logic [11:0]                  issue_addr,
  output logic [3:0]                   issue_position,
  output logic [3:0]                   issue_width,
  output logic                         control_valid,
  output logic [1:0]                   control_op,
  output logic [1:0]                   control_partition,
  output logic [1:0]                   control_member,
  output logic [12:0]                  control_count,
  output logic                         flush,
  output logic                         restart,
  output logic                         status_aligned,
  output logic [3:0]                   status_members,
  output logic [11:0]                  status_mfi,
  output logic [MEMBERS-1:0]           status_carrying,
  output logic [MEMBERS-1:0][12:0]     status_delay,
  output logic                         event_alignment_loss
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_FIND,
    S_WAIT,
    S_CHECK,
    S_START,
    S_READ,
    S_UNWIND
  } state_t;

  localparam logic [1:0] ARM_OFF = 2'd0;
  localparam logic [1:0] ARM_STARTING = 2'd1;
  localparam logic [1:0] ARM_ON = 2'd2;
  localparam logic [1:0] ARM_STOPPING = 2'd3;

  function automatic logic [1:0] entry_partition(input logic [3:0] entry);
    case (entry)
      4'd0, 4'd1, 4'd2: return 2'd0;
      4'd3, 4'd4, 4'd5: return 2'd1;
      4'd6, 4'd7, 4'd8: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] entry_member(input logic [3:0] entry);
    case (entry)
      4'd0, 4'd3, 4'd6, 4'd9: return 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic [3:0] step_position(input logic [3:0] position, input logic [3:0] width);
    if (position + 4'd1 >= width) begin
      return 4'd0;
    end
    return position + 4'd1;
  endfunction

  state_t                       state;
  logic [11:0]                  frame_mfi;
  logic                         view_stale;
  logic [3:0]                   find_index;
  logic                         find_first;
  logic [11:0]                  find_min;
  logic [MEMBERS-1:0]           carry_current;
  logic [MEMBERS-1:0]           carry_next;
  logic [MEMBERS-1:0][3:0]      order_current;
  logic [3:0]                   width_current;
  logic                         next_built;
  logic                         next_dense;
  logic                         next_valid;
  logic                         switch_planned;
  logic                         lag;
  logic                         held;
  logic [MEMBERS-1:0]           check_pending;
  logic                         build_discard;
  logic [1:0]                   build_hold;
  logic [3:0]                   hold;
  logic [3:0]                   position;
  logic [3:0]                   position_next;
  logic [3:0]                   entry_current;
  logic [3:0]                   entry_next;
  logic [MEMBERS-1:0]           select_current;
  logic [MEMBERS-1:0]           select_next;
  logic                         credit_ok;
  logic [5:0]                   in_flight;
  logic [1:0]                   control_wait;
  logic                         control_urgent;
  logic [MEMBERS-1:0][1:0]      arm_state;
  logic [MEMBERS-1:0][12:0]     read_count;
  logic [MEMBERS-1:0][11:0]     read_addr;
  logic                         cfg_enable_q;
  logic                         cfg_lcas_q;
  logic [MEMBERS-1:0]           cfg_members_q;

  logic [MEMBERS-1:0]           present;
  logic [MEMBERS-1:0]           in_group;
  logic [MEMBERS-1:0]           carrying;
  logic [MEMBERS-1:0]           idle;
  logic [MEMBERS-1:0]           naming;
  logic [MEMBERS-1:0]           passed;
  logic [MEMBERS-1:0]           available;
  logic [MEMBERS-1:0]           at_end;
  logic [MEMBERS-1:0]           ends;
  logic [MEMBERS-1:0]           aligning;
  logic [MEMBERS-1:0]           guarded;
  logic [MEMBERS-1:0]           arm_on;
  logic [MEMBERS-1:0]           arm_off;
  logic [MEMBERS-1:0]           want_on;
  logic [MEMBERS-1:0]           need_stop;
  logic [MEMBERS-1:0]           need_start;
  logic [MEMBERS-1:0]           start_load;
  logic [MEMBERS-1:0]           read_step;
  logic [MEMBERS-1:0][11:0]     ring_base;

  logic                         builder_start;
  logic                         builder_busy;
  logic                         builder_done;
  logic                         builder_error;
  logic                         builder_dense;
  logic [MEMBERS-1:0][3:0]      builder_order;
  logic [3:0]                   builder_width;

  // decode group membership and payload-carrying members
  for (genvar e = 0; e < MEMBERS; e++) begin : g_flags
    assign present[e] = mode_vc3[e / 3] || (e % 3 == 0);
    assign carrying[e] = !cfg_lcas || (view_ctrl[e] == CTRL_NORM) || (view_ctrl[e] == CTRL_EOS);
    assign idle[e] = cfg_lcas && (entry_ctrl[e] == CTRL_IDLE);
    assign naming[e] = (entry_ctrl[e] == CTRL_NORM) || (entry_ctrl[e] == CTRL_EOS);
    assign arm_on[e] = (arm_state[e] == ARM_ON);
    assign arm_off[e] = (arm_state[e] == ARM_OFF);
  end

  assign in_group = cfg_members & present;

  // An LCAS group aligns on the locked members whose latest record names them
  // payload members. A member out of lock cannot name its CTRL, and one without
  // payload must not hold the payload members beyond reach.
  assign aligning = cfg_lcas ? (in_group & entry_locked & naming) : in_group;

  // Note the members whose newest record is two to eight frames past the frame
  // being read. Their record of the next frame is lost, so it is not waited for.
  // Four bits cover the eight MFI slots, and a member further away is out of reach.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      passed <= '0;
    end else begin
      for (int e = 0; e < MEMBERS; e++) begin
        logic [3:0] lead;
        lead = entry_newest_mfi[e][3:0] - frame_mfi[3:0];
        passed[e] <= (lead >= 4'd2) && (lead <= 4'd8);
      end
    end
  end

  // Register the members whose stored next record names them payload members,
  // to keep the member table's view off the alignment loss.
  logic [MEMBERS-1:0] named_next;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      named_next <= '0;
    end else begin
      named_next <= view_stale ? '0 : (in_group & view_match & carrying);
    end
  end

  // Only payload members take the group out of alignment once an order is taken.
  always_comb begin
    if (!cfg_lcas) begin
      guarded = in_group;
    end else if (state == S_READ) begin
      guarded = carry_current | (next_valid ? carry_next : '0) | named_next;
    end else if (state == S_START) begin
      guarded = carry_current;
    end else begin
      guarded = aligning;
    end
  end

  // Flag faults carried by the records. While reading, view_mfi is always
  // frame_mfi + 1, so a record of the next frame is found by equality alone.
  logic [3:0] record_fault;
  logic [3:0] record_late;
  logic [3:0] record_next;
  logic [3:0] record_next_payload;
  logic [3:0] record_check;
  logic [3:0] record_length_bad;
  logic [MEMBERS-1:0] checked;
  logic       late_seen;
  logic       leaver_seen;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0]  entry;
      logic        member_ok;
      logic        grouped;
      logic        watched;
      logic        pending;
      logic [12:0] count;
      logic        payload;
      logic [11:0] delta;
      entry = 4'(3 * p) + 4'(record_member[p]);
      member_ok = (record_member[p] == 2'd0) || (mode_vc3[p] && (record_member[p] != 2'd3));
      grouped = 1'b0;
      watched = 1'b0;
      pending = 1'b0;
      count = '0;
      for (int e = 3 * p; e < 3 * p + 3; e++) begin
        if (entry == 4'(e)) begin
          grouped = record_valid[p] && member_ok && cfg_members[e];
          watched = record_valid[p] && member_ok && guarded[e];
          pending = check_pending[e];
          count = read_count[e];
        end
      end
      payload = !cfg_lcas || (record_ctrl[p] == CTRL_NORM) || (record_ctrl[p] == CTRL_EOS);
      delta = record_mfi[p] - frame_mfi;
      record_fault[p] = watched && (!record_locked[p] || record_overflow[p]);
      record_late[p] = grouped && record_boundary[p] && record_locked[p] && payload
                       && (delta[11] || (delta == 12'd0));
      record_next[p] = grouped && record_boundary[p] && (record_mfi[p] == view_mfi);
      record_next_payload[p] = record_next[p] && record_locked[p] && payload;
      record_check[p] = grouped && record_boundary[p] && (delta == 12'd0) && pending;
      record_length_bad[p] = record_check[p] && (record_count[p] != count);
    end
  end

  always_comb begin
    checked = '0;
    for (int p = 0; p < 4; p++) begin
      for (int m = 0; m < 3; m++) begin
        if (record_check[p] && (record_member[p] == 2'(m))) begin
          checked[3 * p + m] = 1'b1;
        end
      end
    end
  end

  // Note a late record, and a leaving member's late start, a cycle after they
  // arrive to keep their subtractions off the frame switch. The group then leaves
  // alignment a cycle later, and the flush still drops every read issued in between.
  // Records are watched from the cycle the alignment frame's order is built,
  // because a member that does not align may still name itself in that frame. A
  // record of the cycle before is watched too, because the view that the builder
  // takes shows records two cycles late.
  logic late_watch;
  logic late_before;

  assign late_watch = (state == S_READ) || (state == S_START) || (state == S_CHECK)
                      || ((state == S_WAIT) && builder_start);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      late_seen <= 1'b0;
      late_before <= 1'b0;
      leaver_seen <= 1'b0;
    end else begin
      late_before <= |record_late;
      late_seen <= late_watch && (|record_late || ((state != S_READ) && late_before));
      leaver_seen <= (state == S_READ) && |record_length_bad;
    end
  end

  // per-member read position and word availability
  for (genvar e = 0; e < MEMBERS; e++) begin : g_member
    localparam int M = e % 3;
    localparam int VC3_BASE = (M == 0) ? VC3_BASE_0 : (M == 1) ? VC3_BASE_1 : VC3_BASE_2;
    localparam int VC3_RING = (M == 0) ? VC3_RING_0 : (M == 1) ? VC3_RING_1 : VC3_RING_2;

    logic        vc3;
    logic [11:0] ring_last;
    logic [12:0] count_after;

    assign vc3 = mode_vc3[e / 3];
    assign ring_base[e] = vc3 ? 12'(VC3_BASE) : 12'd0;
    assign ring_last = vc3 ? 12'(VC3_BASE + VC3_RING - 1) : 12'(RING_WORDS - 1);
    assign count_after = read_count[e] + 13'd1;

    // The view shows the old frame in the cycle after a switch, so no end is seen then.
    assign available[e] = (write_count[e] != read_count[e]);
    assign at_end[e] = !view_stale && view_match[e] && (read_count[e] == view_start[e]);
    assign ends[e] = !view_stale && view_match[e] && (count_after == view_start[e]);

    // load at a start request, step at every read
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        read_count[e] <= '0;
        read_addr[e] <= '0;
      end else if (start_load[e]) begin
        read_count[e] <= view_start[e];
        read_addr[e] <= ring_base[e] + view_offset[e];
      end else if (read_step[e]) begin
        read_count[e] <= count_after;
        read_addr[e] <= (read_addr[e] == ring_last) ? ring_base[e] : read_addr[e] + 12'd1;
      end
    end
  end

  // issue one read a cycle from the member at the current SQ position
  logic read_allowed;
  logic issue_read_now;
  logic [11:0] selected_addr;

  assign read_allowed = (state == S_READ) && (hold == 4'd0) && credit_ok && !control_urgent
                        && (width_current != 4'd0);
  assign issue_read_now = read_allowed && |(select_current & available & ~at_end);

  // Step each member from its own terms rather than from issue_read_now, which
  // would carry the OR over all members into every read count's enable.
  // select_current is one-hot, so the two agree.
  assign read_step = read_allowed ? (select_current & available & ~at_end) : '0;

  always_comb begin
    selected_addr = '0;
    for (int e = 0; e < MEMBERS; e++) begin
      selected_addr = selected_addr | (select_current[e] ? read_addr[e] : 12'd0);
    end
  end

  // detect the frame end and unequal frame lengths
  logic settled;
  logic frame_end;
  logic length_mismatch;
  logic gone;
  logic next_armed;
  logic hit_next;
  logic switch_frame;
  logic plan_ready;
  logic switch_now;
  logic switched;
  logic switch_bad;
  logic switch_seen;
  logic fixed_conflict;

  assign settled = (state == S_READ) && !view_stale && !switched && (hold == 4'd0);

  // A member without its next record that carried payload ends with the others,
  // because every member has the same frame length.
  assign frame_end = settled && !switch_planned && (position == 4'd0)
                     && &(~carry_current | at_end | ~view_match) && |(carry_current & at_end);
  assign length_mismatch = settled
                           && (((position != 4'd0) && |(select_current & at_end))
                               || ((position == 4'd0) && |(carry_current & at_end)
                                   && |(carry_current & available & ~at_end)));
  assign gone = !view_stale && |(carry_current & view_gone);
  assign next_armed = &(~carry_next | arm_on);
  assign hit_next = (state == S_READ) && |record_next_payload;
  assign switch_frame = frame_end && next_valid && !hit_next && next_armed;

  // Plan the switch at the read of the second-last SQ position when it is of the
  // frame's last index. Any payload member with its next record shows that index:
  // the two members at the last positions end with their next read, every other
  // one has ended. The last read then switches the frame.
  logic last_index;

  assign last_index = |((select_current | select_next) & ends)
                      || |(carry_current & ~(select_current | select_next) & at_end);
  assign plan_ready = (state == S_READ) && !switch_planned && !switched && (width_current >= 4'd2)
                      && (builder_width != 4'd0)
                      && (position_next == width_current - 4'd1) && last_index
                      && next_valid && next_armed && !hit_next;
  assign switch_now = issue_read_now && switch_planned;

  // At the switch every member with its next record must end with this read.
  assign switch_bad = |(carry_current & view_match & ~at_end & ~select_current)
                      || |(select_current & view_match & ~ends);
  assign fixed_conflict = switch_planned && hit_next;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      switch_seen <= 1'b0;
    end else begin
      switch_seen <= switch_now && switch_bad;
    end
  end

  // Build the next frame's SQ order from the records in hand, and again whenever a
  // record names another payload member. The order is taken once the records of
  // the current members and of every locked member that is not idle are in (rule
  // 1), or, in an LCAS group, once the payload members in hand hold SQ 0 to the
  // EOS member's SQ (rule 2). Idle members never hold the group back.
  logic [MEMBERS-1:0] required;
  logic [MEMBERS-1:0] resync;
  logic rule_all;
  logic rule_eos;
  logic build_ready;
  logic build_good;

  // A member that lost lock is not waited for until it shows the viewed frame
  // again, because the record that it sent before is gone from the table. No
  // member without payload is waited for once a payload member's next frame start
  // nears the end of its ring, so that member cannot make the group overflow.
  logic reach_out;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reach_out <= 1'b0;
    end else begin
      reach_out <= |(carry_current & view_match & ~view_margin_ok);
    end
  end

  assign required = (carry_current | ((in_group & entry_locked & ~idle & ~view_gone & ~passed)
                                      & {MEMBERS{!reach_out}}))
                    & ~(resync & ~carry_current);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      resync <= '0;
    end else begin
      resync <= (resync | ~entry_locked) & ~(view_stale ? '0 : view_match);
    end
  end
  assign rule_all = &(~required | view_match);
  assign rule_eos = cfg_lcas && next_dense && |(carry_current & view_match);
  // Take the order a cycle after its rules hold, to keep the rules off the start path.
  // A rebuild clears next_built at once, so a stale order is never taken.
  logic next_taken;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      next_taken <= 1'b0;
    end else begin
      next_taken <= (state == S_READ) && next_built && !view_stale && (rule_all || rule_eos) && !hit_next;
    end
  end

  assign next_valid = next_built && next_taken;
  assign build_ready = (state == S_READ) && (width_current != 4'd0) && !view_stale && !next_built && !builder_busy && !builder_done
                       && (build_hold == 2'd0)
                       && (rule_all || (cfg_lcas && |(in_group & view_match & carrying)));
  assign build_good = builder_done && !builder_error && !build_discard;

  // choose the members to start and stop
  logic start_window;
  logic margin_fail;
  logic [3:0] control_pick;
  logic control_pick_stop;
  logic control_pick_any;
  logic control_blocked;
  logic control_free;

  always_comb begin
    case (state)
      S_START: want_on = carry_current;
      S_READ: want_on = carry_current | (next_valid ? carry_next : '0);
      default: want_on = '0;
    endcase
  end

  assign start_window = ((state == S_START) || (state == S_READ)) && !view_stale;
  assign need_stop = (arm_on & ~want_on) | (arm_off & armed & present);
  assign need_start = (start_window ? (arm_off & ~armed & want_on) : '0);
  assign margin_fail = (state == S_READ) && |(need_start & ~view_margin_ok);

  // A waiting request keeps the control register, so nothing new is picked then.
  assign control_blocked = control_valid && issue_valid && (issue_partition == control_partition);
  assign control_free = !control_blocked;

  always_comb begin
    control_pick = '0;
    control_pick_stop = 1'b0;
    control_pick_any = 1'b0;
    if (control_free) begin
      for (int e = MEMBERS - 1; e >= 0; e--) begin
        if (need_start[e]) begin
          control_pick = 4'(e);
          control_pick_any = 1'b1;
        end
      end
      for (int e = MEMBERS - 1; e >= 0; e--) begin
        if (need_stop[e]) begin
          control_pick = 4'(e);
          control_pick_stop = 1'b1;
          control_pick_any = 1'b1;
        end
      end
    end
  end

  logic [12:0] control_start;

  always_comb begin
    control_start = '0;
    for (int e = 0; e < MEMBERS; e++) begin
      if (control_pick == 4'(e)) begin
        control_start = view_start[e];
      end
    end
  end

  always_comb begin
    start_load = '0;
    if (control_pick_any && !control_pick_stop && !margin_fail) begin
      start_load[control_pick] = 1'b1;
    end
  end

  // collect the causes of alignment loss
  logic config_change;
  logic [3:0] group_mode_change;
  logic arm_dropped;
  logic active;
  logic read_fault;
  logic loss;
  logic vacant;
  logic leave;
  logic fail;
  logic find_take;
  logic signed [11:0] find_delta;
  logic resolved;

  for (genvar p = 0; p < 4; p++) begin : g_mode
    assign group_mode_change[p] = mode_change[p] && (cfg_members[3 * p +: 3] != 3'd0);
  end

  assign config_change = (cfg_enable != cfg_enable_q) || (cfg_lcas != cfg_lcas_q) || (cfg_members != cfg_members_q)
                         || |group_mode_change;
  assign arm_dropped = |(arm_on & ~armed);
  assign active = (state != S_IDLE) && (state != S_UNWIND);
  assign read_fault = length_mismatch || gone || late_seen || leaver_seen || switch_seen || fixed_conflict
                      || margin_fail || (builder_done && builder_error && !build_discard);
  assign loss = active && (config_change || |record_fault || !cfg_enable
                           || ((state == S_READ) && read_fault) || late_seen
                           || (((state == S_READ) || (state == S_START)) && arm_dropped));

  // A frame without payload members ends alignment once the words of the frame
  // before it have left, and is not counted as an alignment loss.
  assign vacant = (state == S_READ) && (width_current == 4'd0) && (in_flight == 6'd0);
  assign leave = loss || vacant;

  // Fetch one member's newest MFI a cycle and compare it in the next, so the
  // search runs for MEMBERS + 2 cycles.
  logic [11:0] find_newest;
  logic        find_member;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      find_newest <= '0;
      find_member <= 1'b0;
    end else begin
      find_member <= 1'b0;
      for (int e = 0; e < MEMBERS; e++) begin
        if (find_index == 4'(e)) begin
          find_newest <= entry_newest_mfi[e];
          find_member <= (state == S_FIND) && aligning[e];
        end
      end
    end
  end

  assign find_delta = find_newest - find_min;
  assign find_take = find_member && (find_first || (find_delta < 0));
  assign resolved = &(~aligning | view_match | view_gone);

  always_comb begin
    fail = 1'b0;
    if (!loss) begin
      if ((state == S_WAIT) && !view_stale && resolved && |(aligning & view_gone)) begin
        fail = 1'b1;
      end
      if ((state == S_CHECK) && builder_done && (builder_error || |(carry_next & ~view_margin_ok))) begin
        fail = 1'b1;
      end
    end
  end

  assign builder_start = ((state == S_WAIT) && !view_stale && resolved && !(|(aligning & view_gone))) || build_ready;

  logic [MEMBERS-1:0] eos;

  for (genvar e = 0; e < MEMBERS; e++) begin : g_eos
    assign eos[e] = (view_ctrl[e] == CTRL_EOS);
  end

  vcat_order_builder u_order_builder (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .start(builder_start),
    .carrying(in_group & view_match & carrying),
    .eos(eos),
    .sq(view_sq),
    .sq_ok(view_sq_ok),
    .busy(builder_busy),
    .done(builder_done),
    .error(builder_error),
    .dense(builder_dense),
    .order(builder_order),
    .width(builder_width)
  );

  // look one SQ position further ahead
  logic [3:0] position_after;
  logic [3:0] entry_after;
  logic [3:0] new_second;

  assign position_after = step_position(position_next, width_lookup);
  assign new_second = step_position(4'd0, builder_width);

  always_comb begin
    entry_after = '0;
    for (int k = 0; k < MEMBERS; k++) begin
      if (position_after == 4'(k)) begin
        entry_after = order_lookup[k];
      end
    end
  end

  // The reinterleaver's two block buffers survive a fall of X by one with no hold.
  // Each further member, and a lag left by an earlier fall, costs a cycle.
  logic       idle_cycle;
  logic       lag_now;
  logic       shrink;
  logic       grow;
  logic [3:0] fall_hold;
  logic [3:0] planned_hold;

  assign idle_cycle = !issue_valid && !held;
  assign lag_now = lag && !idle_cycle;
  assign shrink = width_current > builder_width;
  assign grow = width_current < builder_width;
  assign fall_hold = shrink ? width_current - builder_width - 4'd1 : 4'd0;

  // look ahead through the new order in the cycle after a planned switch
  logic [MEMBERS-1:0][3:0] order_lookup;
  logic [3:0]              width_lookup;

  assign order_lookup = switched ? builder_order : order_current;
  assign width_lookup = switched ? builder_width : width_current;

  // run the alignment and reading sequence
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= S_IDLE;
      frame_mfi <= '0;
      view_mfi <= '0;
      view_stale <= 1'b1;
      find_index <= '0;
      find_first <= 1'b1;
      find_min <= '0;
      carry_current <= '0;
      carry_next <= '0;
      order_current <= '0;
      width_current <= '0;
      next_built <= 1'b0;
      next_dense <= 1'b0;
      switch_planned <= 1'b0;
      lag <= 1'b0;
      held <= 1'b0;
      switched <= 1'b0;
      planned_hold <= '0;
      check_pending <= '0;
      build_discard <= 1'b0;
      build_hold <= '0;
      hold <= '0;
      position <= '0;
      position_next <= '0;
      entry_current <= '0;
      entry_next <= '0;
      select_current <= '0;
      select_next <= '0;
      flush <= 1'b0;
      restart <= 1'b0;
      event_alignment_loss <= 1'b0;
    end else begin
      view_stale <= 1'b0;
      flush <= leave && (state == S_READ);
      restart <= flush;
      event_alignment_loss <= (loss && (state == S_READ)) || fail;
      held <= (hold != 4'd0);
      switched <= switch_now;
      if (hold != 4'd0) begin
        hold <= hold - 4'd1;
      end
      if (build_hold != 2'd0) begin
        build_hold <= build_hold - 2'd1;
      end
      if (idle_cycle) begin
        lag <= 1'b0;
      end
      check_pending <= check_pending & ~checked;

      // advance the SQ position after each read, planning the switch a read ahead
      if (issue_read_now) begin
        position <= position_next;
        entry_current <= entry_next;
        select_current <= select_next;
        if (switch_planned) begin
          position_next <= new_second;
          entry_next <= builder_order[new_second];
          select_next <= MEMBERS'(1) << builder_order[new_second];
        end else if (plan_ready) begin
          position_next <= 4'd0;
          entry_next <= builder_order[0];
          select_next <= MEMBERS'(1) << builder_order[0];
          switch_planned <= 1'b1;
          planned_hold <= fall_hold + 4'(shrink && lag);
        end else begin
          position_next <= position_after;
          entry_next <= entry_after;
          select_next <= MEMBERS'(1) << entry_after;
        end
      end

      // track the next frame's order
      if (builder_start) begin
        carry_next <= in_group & view_match & carrying;
        build_discard <= 1'b0;
      end
      if (hit_next && !switch_planned) begin
        next_built <= 1'b0;
        build_hold <= 2'd2;
        if (builder_busy || builder_done) begin
          build_discard <= 1'b1;
        end
      end else if ((state == S_READ) && build_good) begin
        next_built <= 1'b1;
        next_dense <= builder_dense;
      end

      if (leave) begin
        state <= S_UNWIND;
        next_built <= 1'b0;
        switch_planned <= 1'b0;
        lag <= 1'b0;
        check_pending <= '0;
        carry_current <= '0;
        width_current <= '0;
      end else begin
        case (state)
          S_IDLE: begin
            if (cfg_enable && (aligning != '0) && &(~aligning | (entry_locked & entry_reported)) && !config_change) begin
              state <= S_FIND;
              find_index <= '0;
              find_first <= 1'b1;
            end
          end

          // find the newest MFI of the member furthest behind
          S_FIND: begin
            find_index <= find_index + 4'd1;
            if (find_take) begin
              find_min <= find_newest;
              find_first <= 1'b0;
            end
            if (find_index == 4'(MEMBERS + 1)) begin
              state <= S_WAIT;
              frame_mfi <= find_min + 12'd1;
              view_mfi <= find_min + 12'd1;
              view_stale <= 1'b1;
            end
          end

          // wait for every member's boundary record of the target frame
          S_WAIT: begin
            if (fail) begin
              frame_mfi <= frame_mfi + 12'd1;
              view_mfi <= frame_mfi + 12'd1;
              view_stale <= 1'b1;
            end else if (builder_start) begin
              state <= S_CHECK;
            end
          end

          // check ring margins and take the SQ order
          S_CHECK: begin
            if (fail) begin
              state <= S_WAIT;
              frame_mfi <= frame_mfi + 12'd1;
              view_mfi <= frame_mfi + 12'd1;
              view_stale <= 1'b1;
            end else if (builder_done && (builder_width == 4'd0)) begin
              state <= S_IDLE;
            end else if (builder_done) begin
              state <= S_START;
              carry_current <= carry_next;
              order_current <= builder_order;
              width_current <= builder_width;
              position <= '0;
              entry_current <= builder_order[0];
              select_current <= MEMBERS'(1) << builder_order[0];
              position_next <= new_second;
              entry_next <= builder_order[new_second];
              select_next <= MEMBERS'(1) << builder_order[new_second];
            end
          end

          // start every payload member and wait until all are armed
          S_START: begin
            if (&(~carry_current | arm_on) && !control_valid) begin
              state <= S_READ;
              view_mfi <= frame_mfi + 12'd1;
              view_stale <= 1'b1;
              next_built <= 1'b0;
              switch_planned <= 1'b0;
              lag <= 1'b0;
              hold <= '0;
            end
          end

          // switch order and width at the frame boundary, planned or at its end
          S_READ: begin
            // A planned switch moves the frame with its last read and the order a
            // cycle later, to keep the order's load off the read decision.
            if (switch_now || switch_frame) begin
              frame_mfi <= frame_mfi + 12'd1;
              view_mfi <= frame_mfi + 12'd2;
              view_stale <= 1'b1;
              switch_planned <= 1'b0;
              hold <= switch_now ? planned_hold : fall_hold;
            end
            if (switched || switch_frame) begin
              next_built <= 1'b0;
              carry_current <= carry_next;
              check_pending <= carry_current & ~view_match;
              order_current <= builder_order;
              width_current <= builder_width;
              lag <= shrink || (!grow && lag_now && switched);
            end
            if (switch_frame) begin
              position <= '0;
              entry_current <= builder_order[0];
              select_current <= MEMBERS'(1) << builder_order[0];
              position_next <= new_second;
              entry_next <= builder_order[new_second];
              select_next <= MEMBERS'(1) << builder_order[new_second];
            end
          end

          // stop every started member before aligning again
          S_UNWIND: begin
            if ((arm_state == '0) && !(|(armed & present)) && !control_valid) begin
              state <= S_IDLE;
            end
          end

          default: state <= S_IDLE;
        endcase
      end
    end
  end

  // Prepare one start or stop a cycle. It goes beside the reads, into the request
  // register of its partition in a cycle with no read there. After four cycles of
  // waiting it holds the reads for one cycle.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      control_valid <= 1'b0;
      control_op <= RD_OP_START;
      control_partition <= '0;
      control_member <= '0;
      control_count <= '0;
      control_wait <= '0;
      control_urgent <= 1'b0;
      arm_state <= '0;
    end else begin
      for (int e = 0; e < MEMBERS; e++) begin
        case (arm_state[e])
          ARM_STARTING: if (armed[e]) arm_state[e] <= ARM_ON;
          ARM_ON: if (!armed[e]) arm_state[e] <= ARM_OFF;
          ARM_STOPPING: if (!armed[e]) arm_state[e] <= ARM_OFF;
          default: ;
        endcase
      end
      control_urgent <= control_blocked && (control_wait == 2'd3) && !control_urgent;
      if (control_blocked) begin
        control_wait <= (control_wait == 2'd3) ? control_wait : control_wait + 2'd1;
      end else begin
        control_wait <= '0;
        control_valid <= 1'b0;
        if (control_pick_any && (control_pick_stop || !margin_fail)) begin
          control_valid <= 1'b1;
          control_partition <= entry_partition(control_pick);
          control_member <= entry_member(control_pick);
          control_count <= control_start;
          if (control_pick_stop) begin
            control_op <= RD_OP_STOP;
            arm_state[control_pick] <= ARM_STOPPING;
          end else begin
            control_op <= RD_OP_START;
            arm_state[control_pick] <= ARM_STARTING;
          end
        end
      end
    end
  end

  // Count the words issued and not yet presented on payload_* before this cycle.
  // The credit already leaves out one word for a word presented in this cycle, so a
  // read fits while the credit is at least that count. The test is registered a
  // cycle ahead and counts the read decided in the same cycle. A word presented in
  // that cycle comes off both the count and the next credit. At most 7 + 24 words
  // are in flight, so six bits hold the count. A credit of zero stops the reads
  // even with nothing in flight, because it also stands for a FIFO without room.
  logic [11:0] in_flight_wide;
  logic        credit_covers;
  logic        credit_covers_next;

  assign in_flight_wide = {6'd0, in_flight};
  assign credit_covers = (fifo_credit != 11'd0) && ({1'b0, fifo_credit} >= in_flight_wide);
  assign credit_covers_next = ({1'b0, fifo_credit} > in_flight_wide);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_flight <= '0;
      credit_ok <= 1'b0;
    end else begin
      if (flush) begin
        in_flight <= '0;
      end else begin
        in_flight <= in_flight + 6'(issue_read_now) - 6'(payload_valid);
      end
      credit_ok <= issue_read_now ? credit_covers_next : credit_covers;
    end
  end

  // load the issue register (edge 0)
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_enable_q <= 1'b0;
      cfg_lcas_q <= 1'b0;
      cfg_members_q <= '0;
      issue_valid <= 1'b0;
      issue_partition <= '0;
      issue_member <= '0;
      issue_addr <= '0;
      issue_position <= '0;
      issue_width <= '0;
    end else begin
      cfg_enable_q <= cfg_enable;
      cfg_lcas_q <= cfg_lcas;
      cfg_members_q <= cfg_members;
      issue_valid <= issue_read_now;
      issue_position <= position;
      issue_width <= width_lookup;
      issue_partition <= entry_partition(entry_current);
      issue_member <= entry_member(entry_current);
      issue_addr <= selected_addr;
    end
  end

  // scan occupancies for the differential delay, one member a cycle
  logic [3:0]  scan_index;
  logic [3:0]  scan_entry;
  logic [12:0] scan_write;
  logic [12:0] scan_read;
  logic        scan_member;
  logic [12:0] scan_fill;
  logic        scan_counted;
  logic [12:0] scan_min;
  logic [12:0] scan_min_last;
  logic [12:0] scan_delay;

  always_comb begin
    scan_write = '0;
    scan_read = '0;
    scan_member = 1'b0;
    for (int e = 0; e < MEMBERS; e++) begin
      if (scan_index == 4'(e)) begin
        scan_write = write_count[e];
        scan_read = read_count[e];
        scan_member = carry_current[e];
      end
    end
  end

  assign scan_delay = (scan_counted && (scan_fill >= scan_min_last)) ? scan_fill - scan_min_last : 13'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scan_index <= '0;
      scan_entry <= '0;
      scan_fill <= '0;
      scan_counted <= 1'b0;
      scan_min <= '1;
      scan_min_last <= '1;
    end else begin
      scan_index <= (scan_index == 4'(MEMBERS - 1)) ? 4'd0 : scan_index + 4'd1;
      scan_entry <= scan_index;
      scan_fill <= scan_write - scan_read;
      scan_counted <= (state == S_READ) && scan_member;
      if (scan_entry == 4'(MEMBERS - 1)) begin
        scan_min <= '1;
        scan_min_last <= (scan_counted && (scan_fill < scan_min)) ? scan_fill : scan_min;
      end else if (scan_counted && (scan_fill < scan_min)) begin
        scan_min <= scan_fill;
      end
    end
  end

  for (genvar e = 0; e < MEMBERS; e++) begin : g_delay
    logic        delay_clk;
    logic [12:0] delay;

    vcat_clock_gate u_delay_gate (
      .clk(clk_core),
      .enable(scan_entry == 4'(e)),
      .test_enable(scan_mode),
      .gated_clk(delay_clk)
    );

    always_ff @(posedge delay_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        delay <= '0;
      end else begin
        delay <= scan_delay;
      end
    end

    assign status_delay[e] = delay;
  end

  assign status_aligned = (state == S_READ);
  assign status_members = (state == S_READ) ? width_current : 4'd0;
  assign status_mfi = (state == S_READ) ? frame_mfi : 12'd0;
  assign status_carrying = (state == S_READ) ? carry_current : '0;

endmodule

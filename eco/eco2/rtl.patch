diff -ruN a/rtl/au4/vcat_au4.sv b/rtl/au4/vcat_au4.sv
--- a/rtl/au4/vcat_au4.sv	2026-12-25 03:50:11.951114023 +0000
+++ b/rtl/au4/vcat_au4.sv	2026-12-25 03:50:11.956847017 +0000
@@ -63,6 +63,10 @@
   logic config_send_vc3;
   logic config_blocked;
   logic config_disarm;
+  logic config_resent;
+  logic [2:0] count_settle;
+  logic write_count_hold;
+  logic write_count_clear;
   logic config_write;
   logic config_write_vc3;
   logic core_vc3;
@@ -213,7 +217,8 @@
     .req_toggle(config_req_toggle),
     .send_vc3(config_send_vc3),
     .blocked(config_blocked),
-    .disarm(config_disarm)
+    .disarm(config_disarm),
+    .resent(config_resent)
   );
 
   vcat_config_rx u_config_rx (
@@ -229,6 +234,24 @@
     .restart(restart)
   );
 
+  // A change of mode, or a re-send after a reset, can restart the line side, whose published
+  // count then jumps to 0 with all its Gray bits at once, a line cycle after the acknowledge
+  // leaves. Clear the core's copy of the count at such a request, so that it never runs ahead
+  // of the restarted writer, and hold it until four cycles after the acknowledge, so that no
+  // mixed value is taken.
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      count_settle <= 3'd0;
+    end else if (config_disarm || config_resent || (config_blocked && (count_settle != 3'd0))) begin
+      count_settle <= 3'd4;
+    end else if (count_settle != 3'd0) begin
+      count_settle <= count_settle - 3'd1;
+    end
+  end
+
+  assign write_count_hold = core_hold | (count_settle != 3'd0);
+  assign write_count_clear = config_disarm | config_resent;
+
   // VC-4 mode has member 0 alone. The core side follows its CONFIG copy from the cycle of the
   // write, so nothing of members 1 and 2 passes in the cycle that the copy falls.
   assign core_vc3_next = config_write ? config_write_vc3 : core_vc3;
@@ -306,6 +329,7 @@
       .clk(clk_line),
       .scan_mode(scan_mode),
       .both_clear(line_clear),
+      .restart(restart),
       .count(write_count[m]),
       .limit_active(limit_active[m]),
       .limit(limit[m]),
@@ -317,7 +341,8 @@
     vcat_count_rx u_write_count_rx (
       .clk(clk_core),
       .rst_n(rst_core_n),
-      .hold(core_hold),
+      .hold(write_count_hold),
+      .clear(write_count_clear),
       .gray_in(write_gray[m]),
       .count(write_count_core[m])
     );
@@ -366,6 +391,7 @@
       .clk(clk_line),
       .rst_n(rst_line_n),
       .hold(line_hold),
+      .clear(1'b0),
       .gray_in(read_gray[m]),
       .count(read_count_line[m])
     );
diff -ruN a/rtl/au4/vcat_config_tx.sv b/rtl/au4/vcat_config_tx.sv
--- a/rtl/au4/vcat_config_tx.sv	2026-12-25 03:50:11.951330319 +0000
+++ b/rtl/au4/vcat_config_tx.sv	2026-12-25 03:50:11.957299847 +0000
@@ -13,7 +13,8 @@
   output logic req_toggle,
   output logic send_vc3,
   output logic blocked,
-  output logic disarm
+  output logic disarm,
+  output logic resent
 );
 
   logic ack_sync;
@@ -77,5 +78,6 @@
 
   // A change of mode restarts the line side, which drops every member's overflow check.
   assign disarm = send & (value != send_vc3_q);
+  assign resent = resend;
 
 endmodule
diff -ruN a/rtl/au4/vcat_count_rx.sv b/rtl/au4/vcat_count_rx.sv
--- a/rtl/au4/vcat_count_rx.sv	2026-12-25 03:50:11.951364232 +0000
+++ b/rtl/au4/vcat_count_rx.sv	2026-12-25 03:50:11.957329562 +0000
@@ -6,6 +6,7 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic             hold,
+  input  logic             clear,
   input  logic [WIDTH-1:0] gray_in,
   output logic [WIDTH-1:0] count
 );
@@ -36,6 +37,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       count_q <= '0;
+    end else if (clear) begin
+      count_q <= '0;
     end else if (!hold) begin
       count_q <= binary;
     end
diff -ruN a/rtl/au4/vcat_count_tx.sv b/rtl/au4/vcat_count_tx.sv
--- a/rtl/au4/vcat_count_tx.sv	2026-12-25 03:50:11.951496972 +0000
+++ b/rtl/au4/vcat_count_tx.sv	2026-12-25 03:50:11.957431073 +0000
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        scan_mode,
   input  logic        both_clear,
+  input  logic        restart,
   input  logic [12:0] count,
   input  logic        limit_active,
   input  logic [12:0] limit,
@@ -28,14 +29,15 @@
 
   vcat_clock_gate u_gate (
     .clk(clk),
-    .enable(step | both_clear),
+    .enable(step | both_clear | restart),
     .test_enable(scan_mode),
     .gated_clk(count_clk)
   );
 
-  // The published count is cleared only while both domains are in reset.
+  // Clear the published count while both domains are in reset, and with the write count at a
+  // change of mode. The core side ignores the count until the jump has settled.
   always_ff @(posedge count_clk) begin
-    if (both_clear) begin
+    if (both_clear | restart) begin
       published_q <= 13'd0;
       gray_q <= 13'd0;
     end else if (step) begin
diff -ruN a/rtl/top/vcat_read_scheduler.sv b/rtl/top/vcat_read_scheduler.sv
--- a/rtl/top/vcat_read_scheduler.sv	2026-12-25 03:50:11.954476010 +0000
+++ b/rtl/top/vcat_read_scheduler.sv	2026-12-25 03:50:11.960731835 +0000
@@ -181,6 +181,8 @@
   // Note the members whose newest record is two to eight frames past the frame
   // being read. Their record of the next frame is lost, so it is not waited for.
   // Four bits cover the eight MFI slots, and a member further away is out of reach.
+  // The newest record is stale until the member's first record after it locks has
+  // been taken, so the flag stays clear until then.
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
       passed <= '0;
@@ -188,7 +190,7 @@
       for (int e = 0; e < MEMBERS; e++) begin
         logic [3:0] lead;
         lead = entry_newest_mfi[e][3:0] - frame_mfi[3:0];
-        passed[e] <= (lead >= 4'd2) && (lead <= 4'd8);
+        passed[e] <= entry_reported[e] && (lead >= 4'd2) && (lead <= 4'd8);
       end
     end
   end
@@ -421,14 +423,15 @@
   // 1), or, in an LCAS group, once the payload members in hand hold SQ 0 to the
   // EOS member's SQ (rule 2). Idle members never hold the group back.
   logic [MEMBERS-1:0] required;
-  logic [MEMBERS-1:0] resync;
   logic rule_all;
   logic rule_eos;
   logic build_ready;
   logic build_good;
 
-  // A member that lost lock is not waited for until it shows the viewed frame
-  // again, because the record that it sent before is gone from the table. No
+  // A locked member is waited for only once it has sent a boundary record since it
+  // locked. A loss of lock clears the records that it sent before, and a first lock
+  // comes after the boundary record of its frame, so the viewed frame's record may
+  // be gone. Its first record decides, through the view and the passed flags. No
   // member without payload is waited for once a payload member's next frame start
   // nears the end of its ring, so that member cannot make the group overflow.
   logic reach_out;
@@ -441,17 +444,9 @@
     end
   end
 
-  assign required = (carry_current | ((in_group & entry_locked & ~idle & ~view_gone & ~passed)
-                                      & {MEMBERS{!reach_out}}))
-                    & ~(resync & ~carry_current);
+  assign required = carry_current | ((in_group & entry_locked & entry_reported & ~idle & ~view_gone & ~passed)
+                                     & {MEMBERS{!reach_out}});
 
-  always_ff @(posedge clk_core or negedge rst_core_n) begin
-    if (!rst_core_n) begin
-      resync <= '0;
-    end else begin
-      resync <= (resync | ~entry_locked) & ~(view_stale ? '0 : view_match);
-    end
-  end
   assign rule_all = &(~required | view_match);
   assign rule_eos = cfg_lcas && next_dense && |(carry_current & view_match);
   // Take the order a cycle after its rules hold, to keep the rules off the start path.
@@ -751,7 +746,7 @@
       if (hit_next && !switch_planned) begin
         next_built <= 1'b0;
         build_hold <= 2'd2;
-        if (builder_busy || builder_done) begin
+        if (builder_busy || builder_done || builder_start) begin
           build_discard <= 1'b1;
         end
       end else if ((state == S_READ) && build_good) begin

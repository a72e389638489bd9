--- a/rtl/au4/vcat_arm_control.sv
+++ b/rtl/au4/vcat_arm_control.sv
@@ -19,7 +19,8 @@
   output logic        req_arm,
   output logic [12:0] read_gray,
   output logic [12:0] read_count,
-  output logic        armed
+  output logic        armed,
+  output logic        start_ended
 );
 
   logic        ack_sync;
@@ -40,6 +41,7 @@
   logic        req_arm_q;
   logic        want_q;
   logic        fresh_q;
+  logic        starting_q;
   logic        armed_q;
   logic        busy_q;
   logic        line_reset_q;
@@ -64,11 +66,16 @@
   assign send_disarm = idle & req_arm_q & (~want_q | fresh_q);
   assign send_arm = idle & ~req_arm_q & want_q & fresh_q;
 
+  // Answer a start that is no longer wanted, once no handshake is in flight, with one cycle of
+  // rec_armed. The scheduler would otherwise hold the member as starting until a core reset.
+  assign start_ended = starting_q & ~want_q & ~busy;
+
   // track the requested state
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
       want_q <= 1'b0;
       fresh_q <= 1'b0;
+      starting_q <= 1'b0;
       armed_q <= 1'b0;
       busy_q <= 1'b0;
       line_reset_q <= 1'b0;
@@ -84,6 +91,11 @@
       end else if (send_arm) begin
         fresh_q <= 1'b0;
       end
+      if (start) begin
+        starting_q <= 1'b1;
+      end else if (armed_q | start_ended) begin
+        starting_q <= 1'b0;
+      end
       if (start | ~present | line_in_reset | config_disarm) begin
         armed_q <= 1'b0;
       end else if (done) begin
--- a/rtl/au4/vcat_arm_receive.sv
+++ b/rtl/au4/vcat_arm_receive.sv
@@ -9,6 +9,8 @@
   input  logic present,
   input  logic req_toggle,
   input  logic req_arm,
+  input  logic overflow,
+  input  logic reported,
   output logic ack_toggle,
   output logic armed,
   output logic check
@@ -18,8 +20,10 @@
   logic       ack_toggle_q;
   logic [1:0] wait_q;
   logic       armed_q;
+  logic       report_wait_q;
   logic       arrived;
   logic       apply;
+  logic       acknowledge;
 
   // synchronize the core's request
   vcat_sync u_req_sync (
@@ -33,12 +37,18 @@
   // a cycle after the request, and the decoded count is registered once more, so it is settled
   // by then and the arm-time check can compare it from a register.
   assign arrived = req_sync ^ ack_toggle_q;
-  assign apply = arrived & wait_q[1] & ~hold;
+  assign apply = arrived & wait_q[1] & ~hold & ~report_wait_q;
+
+  // An arm that finds its first word overwritten is acknowledged only once the core side has
+  // taken a record of the member with the overflow flag, so rec_armed never rises before the
+  // overflow is known there. A reset or a change of mode acknowledges at once.
+  assign acknowledge = hold | (wait_q[1] & ~report_wait_q & ~overflow)
+                       | (report_wait_q & (reported | restart));
 
   always_ff @(posedge clk_line) begin
     if (both_clear) begin
       ack_toggle_q <= 1'b0;
-    end else if (arrived & (hold | wait_q[1])) begin
+    end else if (arrived & acknowledge) begin
       ack_toggle_q <= req_sync;
     end
   end
@@ -49,7 +59,15 @@
     if (!rst_line_n) begin
       wait_q <= 2'b00;
       armed_q <= 1'b0;
+      report_wait_q <= 1'b0;
     end else begin
+      if (hold | restart) begin
+        report_wait_q <= 1'b0;
+      end else if (overflow) begin
+        report_wait_q <= 1'b1;
+      end else if (reported) begin
+        report_wait_q <= 1'b0;
+      end
       wait_q <= (arrived & ~hold & ~apply) ? {wait_q[0], 1'b1} : 2'b00;
       if (hold | restart | ~present) begin
         armed_q <= 1'b0;
--- a/rtl/au4/vcat_au4.sv
+++ b/rtl/au4/vcat_au4.sv
@@ -129,6 +129,9 @@
   logic [63:0]      record_holding;
   logic [2:0]       limit_active;
   logic [2:0][12:0] limit;
+  logic [2:0]       record_owed;
+  logic             record_empty;
+  logic [2:0]       overflow_reported;
   logic             rec_gid;
   logic             rec_rs_ack;
   logic [7:0]       rec_mst;
@@ -146,6 +149,7 @@
   logic [2:0]       armed_core;
   logic [2:0]       armed_line;
   logic [2:0]       armed_peak;
+  logic [2:0]       start_ended;
   logic [2:0][12:0] occupancy;
   logic [2:0][12:0] fill;
   logic [2:0][12:0] published_count;
@@ -338,7 +342,8 @@
       .req_arm(arm_req_arm[m]),
       .read_gray(read_gray[m]),
       .read_count(read_count_core[m]),
-      .armed(armed_core[m])
+      .armed(armed_core[m]),
+      .start_ended(start_ended[m])
     );
 
     vcat_arm_receive u_arm_receive (
@@ -350,6 +355,8 @@
       .present(present_line[m]),
       .req_toggle(arm_req_toggle[m]),
       .req_arm(arm_req_arm[m]),
+      .overflow(arm_overflow[m]),
+      .reported(overflow_reported[m]),
       .ack_toggle(arm_ack_toggle[m]),
       .armed(armed_line[m]),
       .check(arm_check[m])
@@ -370,6 +377,10 @@
     assign armed_peak[m] = armed_core[m] & present_core_next[m];
     assign overflow_event[m] = write_refused[m] | arm_overflow[m];
 
+    // The core side has taken the member's overflow once its record is queued and the queue has
+    // drained, holding register included.
+    assign overflow_reported[m] = ~record_owed[m] & record_empty;
+
     // list the line events in counter order
     assign event_line[m][0] = byte_j1[m];
     assign event_line[m][1] = word_written[m];
@@ -505,12 +516,14 @@
   vcat_record_build u_record_build (
     .clk_line(clk_line),
     .rst_line_n(rst_line_n),
+    .hold(line_hold),
     .restart(restart),
     .boundary(boundary),
     .boundary_member(boundary_member),
     .boundary_count(boundary_count),
     .boundary_offset(boundary_offset),
     .h4(byte_h4),
+    .j1(byte_j1),
     .predicted_mfi(predicted_mfi),
     .received_mfi(received_mfi),
     .sq_force(sq_force),
@@ -522,10 +535,12 @@
     .mst(mst),
     .locked(locked_line),
     .overflow_event(overflow_event),
+    .arm_overflow(arm_overflow),
     .queue_full(queue_full),
     .push(record_push),
     .record(record),
-    .dropped(record_dropped)
+    .dropped(record_dropped),
+    .owed(record_owed)
   );
 
   vcat_record_tx u_record_tx (
@@ -541,7 +556,8 @@
     .req_toggle(record_req_toggle),
     .holding(record_holding),
     .limit_active(limit_active),
-    .limit(limit)
+    .limit(limit),
+    .empty(record_empty)
   );
 
   vcat_record_rx u_record_rx (
@@ -650,7 +666,9 @@
 
   // drive the level outputs to the top
   assign rec_wcount = {published_count[2], published_count[1], published_count[0]};
-  assign rec_armed = armed_core;
+  // Add the answer to an ended start at the port only. Read counts, peak occupancy and STATUS
+  // keep the member's armed state.
+  assign rec_armed = armed_core | start_ended;
   assign rec_vc3 = core_vc3;
 
 endmodule
--- a/rtl/au4/vcat_record_build.sv
+++ b/rtl/au4/vcat_record_build.sv
@@ -3,12 +3,14 @@
 module vcat_record_build (
   input  logic             clk_line,
   input  logic             rst_line_n,
+  input  logic             hold,
   input  logic             restart,
   input  logic             boundary,
   input  logic [1:0]       boundary_member,
   input  logic [12:0]      boundary_count,
   input  logic [11:0]      boundary_offset,
   input  logic [2:0]       h4,
+  input  logic [2:0]       j1,
   input  logic [2:0][11:0] predicted_mfi,
   input  logic [2:0][11:0] received_mfi,
   input  logic [2:0][7:0]  sq_force,
@@ -20,14 +22,19 @@
   input  logic [2:0][7:0]  mst,
   input  logic [2:0]       locked,
   input  logic [2:0]       overflow_event,
+  input  logic [2:0]       arm_overflow,
   input  logic             queue_full,
   output logic             push,
   output logic [63:0]      record,
-  output logic [2:0]       dropped
+  output logic [2:0]       dropped,
+  output logic [2:0]       owed
 );
 
   logic [2:0]  status_q;
   logic [2:0]  overflow_q;
+  logic [2:0]  owed_q;
+  logic        free;
+  logic [2:0]  extra;
   logic [1:0]  member;
   logic [12:0] count;
   logic [11:0] offset;
@@ -40,12 +47,20 @@
   logic        member_rs_ack;
   logic [7:0]  member_mst;
 
+  // An overflow found at an arm owes the core side a status record of the member. It is sent as
+  // if an H4 byte had come, in a cycle whose byte is neither H4 nor J1 and with room in the
+  // queue for it, so it meets no other record and is never dropped.
+  assign free = ~(|h4) & ~(|j1) & ~push & ~queue_full & ~hold & ~restart;
+  assign extra[0] = free & owed_q[0];
+  assign extra[1] = free & owed_q[1] & ~owed_q[0];
+  assign extra[2] = free & owed_q[2] & ~owed_q[1] & ~owed_q[0];
+
   // The H4 fields settle one cycle after the H4 byte, which is when a J1 reaches the writer.
   always_ff @(posedge clk_line or negedge rst_line_n) begin
     if (!rst_line_n) begin
       status_q <= 3'b000;
     end else begin
-      status_q <= h4;
+      status_q <= h4 | extra;
     end
   end
 
@@ -89,6 +104,19 @@
     assign mine = push & (member == 2'(m));
     assign dropped[m] = mine & queue_full;
 
+    // Any record of the member queued after the arm carries the overflow flag and settles the debt.
+    always_ff @(posedge clk_line or negedge rst_line_n) begin
+      if (!rst_line_n) begin
+        owed_q[m] <= 1'b0;
+      end else if (hold | restart) begin
+        owed_q[m] <= 1'b0;
+      end else if (mine & ~queue_full) begin
+        owed_q[m] <= 1'b0;
+      end else if (arm_overflow[m]) begin
+        owed_q[m] <= 1'b1;
+      end
+    end
+
     always_ff @(posedge clk_line or negedge rst_line_n) begin
       if (!rst_line_n) begin
         overflow_q[m] <= 1'b0;
@@ -102,4 +130,6 @@
     end
   end
 
+  assign owed = owed_q;
+
 endmodule
--- a/rtl/au4/vcat_record_tx.sv
+++ b/rtl/au4/vcat_record_tx.sv
@@ -13,7 +13,8 @@
   output logic             req_toggle,
   output logic [63:0]      holding,
   output logic [2:0]       limit_active,
-  output logic [2:0][12:0] limit
+  output logic [2:0][12:0] limit,
+  output logic             empty
 );
 
   localparam int DEPTH = 4;
@@ -108,6 +109,7 @@
 
   assign req_toggle = req_toggle_q;
   assign holding = holding_q;
+  assign empty = (used_q == 3'd0) & ~pending;
 
   // find each member's oldest boundary record not yet acknowledged
   always_comb begin

diff -ruN a/rtl/au4/vcat_h4_capture.sv b/rtl/au4/vcat_h4_capture.sv
--- a/rtl/au4/vcat_h4_capture.sv	2026-12-26 13:50:36.748598783 +0000
+++ b/rtl/au4/vcat_h4_capture.sv	2026-12-26 13:50:45.447436872 +0000
@@ -24,37 +24,51 @@
   logic [7:0] mfi2_q;
   logic       mfi2_valid_q;
   logic [3:0] mfi2_high_q;
+  logic       mfi2_high_valid_q;
+  logic       mfi2_wrong_q;
   logic       locked_q;
   logic [1:0] good_run_q;
   logic [1:0] bad_run_q;
-  logic [7:0] mfi2_predicted;
   logic [7:0] mfi2_received;
   logic       mfi2_capture;
+  logic       mfi2_match;
   logic       mfi2_ok;
+  logic       mfi2_wrong_again;
   logic       frame_ok;
   logic [1:0] good_run_next;
   logic       lock_gain;
   logic       lock_loss;
+  logic       run_on;
 
   assign mfi1 = data[3:0];
   assign nibble = data[7:4];
 
-  // predict MFI1 and MFI2 from the previous frame
+  // judge MFI1 against the member's own
   assign mfi1_ok = mfi1_valid_q & (mfi1 == mfi1_q + 4'd1);
-  assign mfi2_predicted = (mfi1 == 4'd0) ? mfi2_q + 8'd1 : mfi2_q;
 
-  // assemble MFI2 from the nibbles at MFI1 = 0 and 1
-  assign mfi2_capture = (mfi1 == 4'd1) & mfi1_ok;
+  // assemble MFI2 from the nibbles at MFI1 = 0 and 1, both received in place
+  assign mfi2_capture = (mfi1 == 4'd1) & mfi1_ok & mfi2_high_valid_q;
   assign mfi2_received = {mfi2_high_q, nibble};
-  assign mfi2_ok = ~mfi2_capture | ~mfi2_valid_q | (mfi2_received == mfi2_predicted);
-  assign mfi2_frame = mfi2_capture ? mfi2_received : mfi2_predicted;
+
+  // A capture is in order at MFI1 = 1, where the MFI2 held is already the predicted one.
+  assign mfi2_match = (mfi2_received == mfi2_q);
+  assign mfi2_ok = ~mfi2_capture | ~mfi2_valid_q | mfi2_match;
   assign frame_ok = mfi1_ok & mfi2_ok;
 
-  // Lock after two good frames in a row, and only once MFI2 is known, so that a locked
-  // member always reports a complete MFI.
+  // In lock the MFI runs on from its prediction and a received value is only checked. Out of
+  // lock a captured MFI2 replaces the one held.
+  assign mfi2_frame = (mfi2_capture & ~locked_q) ? mfi2_received : predicted_mfi[11:4];
+
+  // Lock after two good frames in a row, and only with an MFI2 held. A loss of lock discards
+  // it, as does a frame out of order out of lock, so a locked member reports a current MFI.
   assign good_run_next = ~frame_ok ? 2'd0 : ((good_run_q == 2'd2) ? 2'd2 : good_run_q + 2'd1);
   assign lock_gain = ~locked_q & (good_run_next == 2'd2) & (mfi2_valid_q | mfi2_capture);
-  assign lock_loss = locked_q & ~frame_ok & (bad_run_q == 2'd2);
+
+  // A wrong MFI2 alone is seen once a multiframe and never makes three bad frames in a row,
+  // so the second wrong capture in a row also loses lock.
+  assign mfi2_wrong_again = mfi2_capture & ~mfi2_match & mfi2_wrong_q;
+  assign lock_loss = locked_q & ((~frame_ok & (bad_run_q == 2'd2)) | mfi2_wrong_again);
+  assign run_on = locked_q & ~lock_loss;
 
   vcat_clock_gate u_gate (
     .clk(clk_line),
@@ -71,6 +85,8 @@
       mfi2_q <= 8'd0;
       mfi2_valid_q <= 1'b0;
       mfi2_high_q <= 4'd0;
+      mfi2_high_valid_q <= 1'b0;
+      mfi2_wrong_q <= 1'b0;
       locked_q <= 1'b0;
       good_run_q <= 2'd0;
       bad_run_q <= 2'd0;
@@ -80,17 +96,21 @@
       mfi2_q <= 8'd0;
       mfi2_valid_q <= 1'b0;
       mfi2_high_q <= 4'd0;
+      mfi2_high_valid_q <= 1'b0;
+      mfi2_wrong_q <= 1'b0;
       locked_q <= 1'b0;
       good_run_q <= 2'd0;
       bad_run_q <= 2'd0;
     end else if (h4) begin
-      mfi1_q <= mfi1;
+      mfi1_q <= run_on ? predicted_mfi[3:0] : mfi1;
       mfi1_valid_q <= 1'b1;
       mfi2_q <= mfi2_frame;
-      mfi2_valid_q <= mfi2_valid_q | mfi2_capture;
+      mfi2_valid_q <= run_on | (~locked_q & mfi1_ok & (mfi2_valid_q | mfi2_capture));
       if (mfi1 == 4'd0) begin
         mfi2_high_q <= nibble;
       end
+      mfi2_high_valid_q <= (mfi1 == 4'd0);
+      mfi2_wrong_q <= run_on & (mfi2_capture ? ~mfi2_match : mfi2_wrong_q);
       good_run_q <= locked_q ? 2'd0 : good_run_next;
       bad_run_q <= (~locked_q | frame_ok) ? 2'd0 : bad_run_q + 2'd1;
       locked_q <= (locked_q & ~lock_loss) | lock_gain;

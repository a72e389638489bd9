diff -ruN a/rtl/au4/vcat_lcas_check.sv b/rtl/au4/vcat_lcas_check.sv
--- a/rtl/au4/vcat_lcas_check.sv	2026-12-26 20:08:06.865880965 +0000
+++ b/rtl/au4/vcat_lcas_check.sv	2026-12-26 20:08:06.978948484 +0000
@@ -71,7 +71,9 @@
   assign nibble = data[7:4];
 
   // The packet runs from MFI1 = 8 to MFI1 = 7 of the next multiframe, and its CRC covers
-  // every nibble but the two CRC nibbles at 6 and 7.
+  // every nibble but the two CRC nibbles at 6 and 7. Every byte from MFI1 = 8 on must be in
+  // order, the first included, because in lock a byte that reads 8 in another frame is an
+  // MFI error and not the start of a packet.
   assign crc_start = (mfi1 == 4'd8) ? 8'h00 : crc_q;
   assign crc_next = crc_nibble(crc_start, nibble);
   assign complete = (mfi1 == 4'd7) & sequence_q & mfi1_ok;
@@ -113,7 +115,7 @@
       if ((mfi1 != 4'd6) && (mfi1 != 4'd7)) begin
         crc_q <= crc_next;
       end
-      sequence_q <= (mfi1 == 4'd8) | (sequence_q & mfi1_ok);
+      sequence_q <= ((mfi1 == 4'd8) | sequence_q) & mfi1_ok;
       case (mfi1)
         4'd2: ctrl_packet_q <= nibble;
         4'd3: gid_packet_q <= nibble[0];

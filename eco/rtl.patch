--- a/rtl/kvc_tap.sv
+++ b/rtl/kvc_tap.sv
@@ -147,7 +147,9 @@
 
   // Update of USER_BIST
   assign user_update = (state == UPDATE_DR) && select_user;
-  assign user_start = data_shift[0];
+  // Start from bit 23, the last bit shifted in. It captures 0, so a scan of zeros of any length only
+  // reads the status.
+  assign user_start = data_shift[USER_BITS-1];
 
   // TDO on the falling edge
   logic tdo_next;

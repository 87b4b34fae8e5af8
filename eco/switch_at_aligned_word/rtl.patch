--- a/rtl/read_scheduler.sv
+++ b/rtl/read_scheduler.sv
@@ -1005,8 +1005,8 @@
     end
   end
 
-  // the switch condition, formed once for the picked path
-  assign switch_now = picked_first && picked_switch_ready;
+  // the switch condition, formed once for the picked path at any aligned word
+  assign switch_now = picked_switch_ready;
 
   logic next_copy;
 

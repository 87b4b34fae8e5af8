--- a/rtl/egress_formatter.sv
+++ b/rtl/egress_formatter.sv
@@ -11,6 +11,8 @@
   input  logic             pick_fill,
 
   input  logic [7:0][31:0] read_data,
+  output logic [5:0]       read_path_held,
+  output logic             read_copy_held,
 
   output logic             egress_valid,
   output logic [5:0]       egress_path,
@@ -83,6 +85,9 @@
     end
   end
 
+  assign read_path_held = read_path;
+  assign read_copy_held = read_bank[2];
+
   // bank select, fill and unused bytes
   always_comb begin
     case (capture_bytes)
--- a/rtl/path_selector.sv
+++ b/rtl/path_selector.sv
@@ -199,6 +199,8 @@
   logic                  select_write;
   logic [5:0]            select_path;
   logic                  select_copy;
+  logic [5:0]            read_path_held;
+  logic                  read_copy_held;
   logic [PATHS-1:0]      active_copy;
   logic [PATHS-1:0]      pending_copy;
   logic [PATHS-1:0][1:0] waited;
@@ -233,6 +235,8 @@
     .select_write    (select_write),
     .select_path     (select_path),
     .select_copy     (select_copy),
+    .egress_read_path (read_path_held),
+    .egress_read_copy (read_copy_held),
     .active_copy     (active_copy),
     .pending_copy    (pending_copy),
     .waited          (waited),
@@ -334,6 +338,8 @@
     .pick_bytes        (pick_bytes),
     .pick_fill         (pick_fill),
     .read_data         (bank_read_data),
+    .read_path_held    (read_path_held),
+    .read_copy_held    (read_copy_held),
     .egress_valid      (egress_valid),
     .egress_path       (egress_path),
     .egress_data       (egress_data),
--- a/rtl/read_scheduler.sv
+++ b/rtl/read_scheduler.sv
@@ -21,6 +21,8 @@
   input  logic                            select_write,
   input  logic [5:0]                      select_path,
   input  logic                            select_copy,
+  input  logic [5:0]                      egress_read_path,
+  input  logic                            egress_read_copy,
 
   output logic [PATHS-1:0]                active_copy,
   output logic [PATHS-1:0]                pending_copy,
@@ -347,6 +349,12 @@
   logic [PATHS-1:0] grant;
   logic             switch_now;
   logic             switch_taken;
+  logic             switch_held;
+  logic             select_dropped;
+  logic             select_any;
+  logic [5:0]       select_path_any;
+  logic             select_copy_any;
+  logic [7:0]       bank_busy;
   logic [PATHS-1:0] picked_last;
 
   logic [PATHS-1:0]                   path_read_copy;
@@ -475,8 +483,8 @@
     assign read_copy = active_q ^ fill_q;
     assign reading = waited_q;
     assign committed = picked_last[p];
-    assign select_hit = select_write && select_path == 6'(p);
-    assign pending_n = select_hit ? select_copy : pending_q;
+    assign select_hit = select_any && select_path_any == 6'(p);
+    assign pending_n = select_hit ? select_copy_any : pending_q;
 
     assign join_copy = waited_q[0];
     assign join_request = join_q || pair_confirmed_q;
@@ -731,7 +739,7 @@
 
     // bank of the read copy, and of the pending copy when a switch may come
     assign path_switch_ready[p] = waited_q == 2'b11 && !fill_q && pending_q != active_q;
-    assign blocked[p] = event_valid[4 * read_copy + LANE] || (path_switch_ready[p] && event_valid[4 * pending_q + LANE]);
+    assign blocked[p] = bank_busy[4 * read_copy + LANE] || (path_switch_ready[p] && bank_busy[4 * pending_q + LANE]);
     assign request[p] = eligible_q && !blocked[p] && !committed;
 
     // a fill word stands for the copy that takes over, so a picked path reads a copy that it waits for
@@ -1040,7 +1048,7 @@
   end
 
   assign common_enable = word_write != '0 || event_valid != '0 || eligible != '0 || pick_valid || overrun != '0
-                         || lane_join_busy != '0;
+                         || lane_join_busy != '0 || switch_held || select_dropped;
 
   clock_gate u_common_gate (
     .clk         (clk),
@@ -1064,6 +1072,15 @@
 
   assign pick_address = BANK_ADDR_WIDTH'(pick_path[5:2]) * BANK_ADDR_WIDTH'(WORDS_PER_PATH) + BANK_ADDR_WIDTH'(pick_offset);
 
+  // A copy that leaves in the pick or commit cycle of a switch leaves the path reading it until the path
+  // is clocked again. The path of a switch committed in the last cycle is therefore written its pending
+  // copy once more, from the egress read stage, and no path is picked in that cycle. A selection
+  // meanwhile waits in the monitor's select registers, which hold for the eight cycles of a visit.
+  assign select_any = select_write || switch_held || select_dropped;
+  assign select_path_any = switch_held ? egress_read_path : select_path;
+  assign select_copy_any = switch_held ? egress_read_copy : select_copy;
+  assign bank_busy = event_valid | {8{switch_held}};
+
   // pick register, edge E5
   always_ff @(posedge common_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -1071,6 +1088,8 @@
       hungry <= '0;
       picked_last <= '0;
       switch_taken <= 1'b0;
+      switch_held <= 1'b0;
+      select_dropped <= 1'b0;
       pick_valid <= 1'b0;
       pick_copy <= 1'b0;
       pick_path <= '0;
@@ -1084,6 +1103,8 @@
       pick_valid <= any_grant;
       picked_last <= grant;
       switch_taken <= switch_now;
+      switch_held <= switch_taken;
+      select_dropped <= switch_held && (select_write || select_dropped);
       hungry <= (hungry | (eligible & blocked)) & eligible & ~grant;
       overrun <= overrun_next;
       if (pick_valid) begin
